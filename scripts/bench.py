#!/usr/bin/env python3
"""Builds the sign-off bench of design.json in Verilator and runs each of its runs.

Prints one line a run (PASS/FAIL, seconds, FIGURE lines) and exits non-zero if any run
fails. Runs named on the command line (e.g. test=burst) narrow the set.

    scripts/bench.py --out build/bench-runs [test=burst ...]
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.sv"]
MACRO_MODELS = ["models/rut_fault_pkg.sv", "models/fakeregfile_128x64.sv",
                "models/fakeram7_2048x39.sv"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bench-runs")
    parser.add_argument("--threads", default="4")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    files = []
    for name in MACRO_MODELS + CELL_MODELS + design["files"] + bench["files"]:
        if name not in files:
            files.append(name)
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--timescale", "1ns/1ps", "-j", args.threads,
             "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"]
    build += [str(ROOT / name) for name in files]
    log = out / "build.log"
    with log.open("w") as handle:
        if subprocess.run(build, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"bench: build failed, see {log}")
            print("0 passed, 1 failed")
            return 1

    runs = bench["plusargs"]
    if args.runs:
        runs = [run for run in runs if run_name(run) in args.runs]
    passed = failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        start = time.time()
        result = subprocess.run([str(out / "obj" / "bench")] + plusargs.split()
                                + [f"+period_ns={period}"], cwd=ROOT, capture_output=True,
                                text=True, timeout=600)
        seconds = time.time() - start
        text = result.stdout + result.stderr
        (out / f"{name}.log").write_text(text)
        # the simulator's own closing lines start with "- "
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        ok = (result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
              and "BENCH FAIL" not in text and not re.search(r"%Error|Assertion failed", text))
        figures = [line.strip() for line in lines if line.startswith("FIGURE")]
        print(f"{'PASS' if ok else 'FAIL'} {name:24s} {seconds:6.1f} s  {'  '.join(figures)}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
