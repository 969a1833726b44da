#!/usr/bin/env python3
"""Tool names outside tools/ (review R7-6): fails when a committed script outside tools/ names a tool.

Function: reads the rule file (tools/tool_names.txt: names, scanned globs, skipped globs, allowed
patterns and files, each allowance with its reason), lists the committed files of the repository
(git ls-files, or --files for a planted case), and in every scanned file outside tools/ looks for
each name as a whole word in any case but all capitals, after blanking the allowed patterns. Prints
one line per hit (path:line: name: text) and 'tool-names: FAIL, N hits in M files', or
'tool-names: PASS, N files scanned, no tool name outside tools/'.
Fails (exit 1) on a hit, an unreadable rule line, an allowance without a reason, no file scanned, or
a file it cannot read. Latency: under a second.

    tools/tool_names.py --rules tools/tool_names.txt [--files PATH ...]
"""

import argparse
import fnmatch
import re
import subprocess
import sys


class RuleError(Exception):
    pass


def read_rules(path):
    rules = {"name": [], "scan": [], "skip": [], "allow": [], "allow-file": []}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            body, _, reason = raw.rstrip("\n").partition("  #")
            body = body.strip()
            if not body or body.startswith("#"):
                continue
            kind, _, value = body.partition(" ")
            value = value.strip()
            if kind not in rules or not value:
                raise RuleError(f"{path}:{number}: unread rule line: {raw.strip()}")
            if kind in ("skip", "allow", "allow-file") and not reason.strip():
                raise RuleError(f"{path}:{number}: '{kind}' without a reason")
            if kind == "allow":
                try:
                    value = re.compile(value)
                except re.error as error:
                    raise RuleError(f"{path}:{number}: bad pattern: {error}")
            rules[kind].append(value)
    if not rules["name"] or not rules["scan"]:
        raise RuleError(f"{path}: no names or no scanned globs")
    return rules


def scanned(rules, files):
    out = []
    for path in files:
        if path.startswith("tools/"):
            continue
        name = path.rsplit("/", 1)[-1]
        if not any(fnmatch.fnmatch(path, glob) or fnmatch.fnmatch(name, glob) for glob in rules["scan"]):
            continue
        if any(fnmatch.fnmatch(path, glob) for glob in rules["skip"]):
            continue
        if path in rules["allow-file"]:
            continue
        out.append(path)
    return out


def hits_in(path, rules, word):
    found = []
    with open(path, encoding="utf-8", errors="strict") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            blanked = text
            for pattern in rules["allow"]:
                blanked = pattern.sub(lambda m: " " * len(m.group(0)), blanked)
            for match in word.finditer(blanked):
                if match.group(0).isupper():
                    continue
                found.append((number, match.group(0), text.strip()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--files", nargs="+", help="files to scan as given, instead of git ls-files (planted cases)")
    args = parser.parse_args()
    try:
        rules = read_rules(args.rules)
        if args.files:
            files = args.files
        else:
            listed = subprocess.run(["git", "ls-files"], capture_output=True, text=True)
            if listed.returncode:
                raise RuleError(f"git ls-files failed: {listed.stderr.strip()}")
            files = listed.stdout.split()
        word = re.compile(r"(?<![\w.-])(" + "|".join(re.escape(n) for n in rules["name"]) + r")(?![\w-])", re.IGNORECASE)
        # planted cases are scanned as given; the repository's files through the scan and skip globs
        paths = [path for path in files if path not in rules["allow-file"]] if args.files else scanned(rules, files)
        if not paths:
            raise RuleError("no file scanned")
        total = 0
        bad_files = 0
        for path in paths:
            found = hits_in(path, rules, word)
            if found:
                bad_files += 1
            for number, name, text in found:
                total += 1
                print(f"{path}:{number}: {name}: {text[:140]}")
    except (RuleError, OSError, UnicodeDecodeError) as error:
        print(f"tool-names: FAIL: {error}")
        return 1
    if total:
        print(f"tool-names: FAIL, {total} hits in {bad_files} files (rules {args.rules})")
        return 1
    print(f"tool-names: PASS, {len(paths)} files scanned, no tool name outside tools/ (rules {args.rules})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
