#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."
log=build/ci
mkdir -p "$log"
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"$log/$name.log" 2>&1; then
    echo "   pass ($name)"
    passed=$((passed + 1))
  else
    echo "   FAIL ($name), last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log" | sed 's/^/   | /'
    failed=$((failed + 1))
    names+=("$name")
  fi
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

echo "ci: failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
