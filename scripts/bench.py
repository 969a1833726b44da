#!/usr/bin/env python3
"""Builds the sign-off bench of design.json with the compiled simulator and runs each of its runs.

The simulator's command is VERILATOR, from the environment or tools/*.mk (tools/toolcmd.py), so
that sign-off's fault runs, which call this script directly, find it too.

Prints one line a run (PASS/FAIL, seconds, FIGURE lines) and exits non-zero if any run
fails. Runs named on the command line (e.g. test=burst) narrow the set. --seeds 1-20 runs
each named run (its name without +seed) once a seed, --jobs N runs N simulations at a time
(each is one thread). --extra FILE... adds bench files after design.json's, such as the
collision checker that sign-off's bench check refuses in design.json (it binds inside the
design); runs are named before --extra, or after "--". --add-run PLUSARGS adds a run that
design.json does not list (sign-off's bench takes twelve at most), such as +test=wrapper with
its probe (tb/rut_tb_wrapper_probe.sv, make wrapper-bench).

    scripts/bench.py --out build/bench-runs [test=burst ...]
    scripts/bench.py --out build/bench-seeds --seeds 1-20 --jobs 12 test=lists test=random
    scripts/bench.py --out build/bench-collision [test=burst ...] \
        --extra tb/rut_tb_collision.sv tb/rut_tb_collision_bind.sv
    scripts/bench.py --out build/bench-wrapper --add-run "+test=wrapper +wrapper_probe" \
        test=wrapper,wrapper_probe --extra tb/rut_tb_wrapper_probe.sv
"""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
from toolcmd import ToolCommandError, command as tool_command  # noqa: E402
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.sv"]
MACRO_MODELS = ["models/rut_fault_pkg.sv", "models/fakeregfile_128x64.sv",
                "models/fakeram7_2048x39.sv"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def base_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+seed="))


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            lo, hi = part.split("-")
            seeds += list(range(int(lo), int(hi) + 1))
        elif part:
            seeds.append(int(part))
    return seeds


def run_one(out, plusargs, period):
    name = run_name(plusargs)
    start = time.time()
    try:
        result = subprocess.run([str(out / "obj" / "bench")] + plusargs.split()
                                + [f"+period_ns={period}"], cwd=ROOT, capture_output=True,
                                text=True, timeout=600)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as err:
        text = f"bench: run timed out after {err.timeout} s\n"
        code = 1
    seconds = time.time() - start
    (out / f"{name}.log").write_text(text)
    # the simulator's own closing lines start with "- "
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    ok = (code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
          and "BENCH FAIL" not in text and not re.search(r"%Error|Assertion failed", text))
    figures = [line.strip() for line in lines if line.startswith("FIGURE")]
    return ok, f"{'PASS' if ok else 'FAIL'} {name:24s} {seconds:6.1f} s  {'  '.join(figures)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bench-runs")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seeds", default="", help="e.g. 1-20: each named run once a seed")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at a time")
    parser.add_argument("--extra", nargs="+", default=[], metavar="FILE",
                        help="bench files added after design.json's, in this order")
    parser.add_argument("--add-run", action="append", default=[], metavar="PLUSARGS",
                        help="a run not in design.json, e.g. \"+test=wrapper +wrapper_probe\"")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    missing = [name for name in args.extra if not (ROOT / name).is_file()]
    if missing:
        print(f"bench: extra file {' '.join(missing)} not found (name runs before --extra or after --)")
        print("0 passed, 1 failed")
        return 1
    files = []
    for name in MACRO_MODELS + CELL_MODELS + design["files"] + bench["files"] + args.extra:
        if name not in files:
            files.append(name)
    try:
        simulator = tool_command("VERILATOR")
    except ToolCommandError as error:
        print(f"bench: {error}")
        print("0 passed, 1 failed")
        return 1
    build = simulator + ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--timescale", "1ns/1ps", "-j", args.threads,
             "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"]
    build += [str(ROOT / name) for name in files]
    log = out / "build.log"
    with log.open("w") as handle:
        if subprocess.run(build, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"bench: build failed, see {log}")
            print("0 passed, 1 failed")
            return 1

    runs = bench["plusargs"] + [plusargs for plusargs in args.add_run if plusargs not in bench["plusargs"]]
    if args.seeds:
        names = set(args.runs)
        chosen = []
        for plusargs in runs:
            base = base_name(plusargs)
            if names and base not in names:
                continue
            words = [word for word in plusargs.split() if not word.startswith("+seed=")]
            chosen += [" ".join(words + [f"+seed={seed}"]) for seed in parse_seeds(args.seeds)]
        runs = chosen
    elif args.runs:
        runs = [run for run in runs if run_name(run) in args.runs]
    if not runs:
        print("bench: no run selected")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for ok, line in pool.map(lambda plusargs: run_one(out, plusargs, period), runs):
            print(line, flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
