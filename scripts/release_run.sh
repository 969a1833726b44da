#!/usr/bin/env bash
# Release run of rut (R6-3): run in a clean clone of the release's commit, with HOME empty and no
# build/ at the start. The steps run one after the other, never side by side; each step's output goes
# to release-STEP.log in the clone and its exit status, start and end (epoch seconds) to
# release-status.txt, which scripts/release_record.py reads. The run stops at the first step that
# exits other than 0 (the record then fails on the missing steps).
#
#   scripts/release_run.sh            (from the clone's top folder)
#
# Steps, in order:
#   signoff  make signoff SIGNOFF_ARGS=--record   layout, GDS, views, the whole sign-off, chain flush,
#                                                 polarity, checks-final, port slacks, model comparison
#   release  signoff run signoff/rut.toml --release -j 4 --out build/signoff/rut.release
#   handoff  make handoff                         GDS written twice and compared, hand-off set, manifest
#   atpg     make atpg atpg-validate atpg-validate-fail atpg-crosscheck model-compare-fail atpg-doc model-doc-check link-macro-doc scan-scope test-doc
#                                                 patterns and coverage of the routed netlist, their
#                                                 gate-level validation and its planted cases, the
#                                                 fault-simulator cross-check, the model comparison's
#                                                 planted cases, and the generated sections committed
#                                                 before the run (coverage, models, link memory, scan
#                                                 scope, chains) equal to what this run gives
set -u
cd "$(dirname "$0")/.."

if [ -e build ] && [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "release_run: build/ is not empty: a release run starts from a clean clone"; exit 1
fi
if [ -n "$(git status --porcelain)" ]; then
  echo "release_run: the clone has changes: a release run starts from a clean clone"; exit 1
fi

status=release-status.txt
: > "$status"
echo "commit $(git rev-parse HEAD)" >> "$status"

step() {
  local name=$1; shift
  local start end rc
  start=$(date +%s)
  echo "release_run: step $name: $*"
  "$@" > "release-$name.log" 2>&1
  rc=$?
  end=$(date +%s)
  echo "step $name $rc $start $end $*" >> "$status"
  echo "release_run: step $name exit $rc after $(( end - start )) s"
  if [ "$rc" -ne 0 ]; then
    echo "release_run: FAIL at step $name (release-$name.log)"; exit "$rc"
  fi
}

step signoff make signoff SIGNOFF_ARGS=--record
step release signoff run signoff/rut.toml --release -j 4 --out build/signoff/rut.release
step handoff make handoff
step atpg make atpg atpg-validate atpg-validate-fail atpg-crosscheck model-compare-fail atpg-doc model-doc-check link-macro-doc scan-scope test-doc
echo "release_run: all steps exit 0"
