#!/usr/bin/env python3
"""X check: runs tb/xcheck_tb.sv in four states from an all-X start on the RTL top and on the
synthesized netlist, and prints XCHECK PASS only if every run ends in BENCH PASS. A patch file
(the failing run) edits one RTL file in a copy before the RTL run; the netlist run is then left
out, since the netlist does not follow the patch."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TIMEOUT_S = 1800


def patched_copy(patch, work):
    """Applies the patch to a copy of the RTL file it names; returns (original, copy)."""
    with open(patch) as handle:
        match = re.search(r"^\+\+\+ (\S+)", handle.read(), re.M)
    if match is None:
        raise SystemExit(f"xcheck: {patch} names no file")
    original = match.group(1)
    # patch refuses to write through the symbolic link of the build folder
    copy = os.path.join(os.path.realpath(work), os.path.basename(original))
    result = subprocess.run(["patch", "--quiet", "--forward", "--reject-file=-", "-o", copy, original, patch],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise SystemExit(f"xcheck: {patch} does not apply to {original}: {result.stdout.strip()}")
    print(f"xcheck: {original} patched by {patch}")
    return original, copy


def run(name, files, simulator, work):
    list_path = os.path.join(work, f"{name}.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(work, f"{name}.log")
    started = time.time()
    try:
        result = subprocess.run(simulator + [list_path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"xcheck: timed out after {TIMEOUT_S} s\n"
        code = -1
    with open(log_path, "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith(("xcheck_tb:", "ERROR:", "BENCH")):
            print(f"xcheck: {name}: {line}")
    passed = code == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
    if not passed and "BENCH" not in output:
        print(f"xcheck: {name}: no verdict, exit {code}; last lines of {log_path}:")
        for line in output.splitlines()[-10:]:
            print(f"  {line}")
    print(f"xcheck: {name}: {'pass' if passed else 'FAIL'} in {time.time() - started:.1f} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, to which the file list is appended")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the top, package first")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models, packages first")
    parser.add_argument("--netlist", help="synthesized netlist of the top")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models of the netlist")
    parser.add_argument("--bench", default="tb/xcheck_tb.sv")
    parser.add_argument("--patch", help="an edit of one RTL file, for the failing run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    simulator = shlex.split(args.simulator)
    rtl = list(args.rtl)
    if args.patch:
        original, copy = patched_copy(args.patch, args.work)
        if original not in rtl:
            raise SystemExit(f"xcheck: {original} is not among the RTL files")
        rtl[rtl.index(original)] = copy

    results = [run("rtl", rtl + args.models + [args.bench], simulator, args.work)]
    if args.netlist and not args.patch:
        results.append(run("netlist", args.models + args.cells + [args.netlist, args.bench], simulator, args.work))
    passed = all(results)
    print("XCHECK PASS" if passed else "XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
