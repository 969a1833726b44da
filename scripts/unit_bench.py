#!/usr/bin/env python3
"""Builds the unit benches tb/unit/rut_<name>_tb.sv with the compiled simulator (VERILATOR, from the
environment or tools/*.mk through tools/toolcmd.py) and runs each over seeds.

Each bench is built as scripts/bench.py builds the top bench (--binary --timing --assert,
-Wno-fatal -Wno-lint -Wno-style, --timescale 1ns/1ps), from the macro and cell models, the
RTL files of design.json, the bench's own extra files and the bench file, with the bench's
first module as top, in OUT/<name>/obj; each run's log is OUT/<name>/seed<N>.log. A run
passes only if the bench exits 0, its last line that is not the simulator's own ("- ...") is
BENCH PASS, and no line says BENCH FAIL, %Error or Assertion failed. A missing bench file,
a failed build and a timeout fail. Prints one line a bench and seed (a failing run also
shows its first ERROR lines), then a summary; exits non-zero if any run or build failed.

Seeds 1..5 a bench, 1..20 for decpath (about 1 s a run); --seeds 1-3 sets them for all.
--jobs N builds or runs N benches' tasks at a time; each build gets 12 // N simulator build
threads, at most 4, and each run is one thread, so that the total stays at or under 12.

    scripts/unit_bench.py                          # all seven, build/unit
    scripts/unit_bench.py --out build/unit-x --seeds 1-2 decpath victim
"""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
from toolcmd import ToolCommandError, command as command_of  # noqa: E402
BENCHES = ["bank", "decpath", "intake", "links", "mbist", "ring", "victim"]
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.sv"]
MACRO_MODELS = ["models/rut_fault_pkg.sv", "models/fakeregfile_128x64.sv",
                "models/fakeram7_2048x39.sv"]
# bench files beyond the bench itself: rut_bank_tb binds the collision checker into its macro
EXTRA = {"bank": ["tb/rut_tb_collision.sv"]}
# seeds a bench runs unless --seeds is given; decpath runs in about 1 s, so it takes more
DEFAULT_SEEDS = {"decpath": "1-20"}
MAX_THREADS = 12


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            lo, hi = part.split("-")
            seeds += list(range(int(lo), int(hi) + 1))
        elif part:
            seeds.append(int(part))
    return seeds


def top_module(path):
    match = re.search(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
    return match.group(1) if match else None


def build(name, out, threads, timeout):
    """Builds one bench; returns (ok, message)."""
    source = ROOT / f"tb/unit/rut_{name}_tb.sv"
    if not source.is_file():
        return False, f"bench file {source.relative_to(ROOT)} missing"
    top = top_module(source)
    if top is None:
        return False, f"no module in {source.relative_to(ROOT)}"
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for item in MACRO_MODELS + CELL_MODELS + design["files"] + EXTRA.get(name, []):
        if item not in files:
            files.append(item)
    missing = [item for item in files if not (ROOT / item).is_file()]
    if missing:
        return False, f"files missing: {' '.join(missing)}"
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / name
    if binary.exists():
        binary.unlink()  # a failed build must not leave an old binary to run
    try:
        simulator = command_of("VERILATOR")
    except ToolCommandError as error:
        return False, str(error)
    command = simulator + ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-j", str(threads), "--top-module", top,
               "--Mdir", str(folder / "obj"), "-o", name]
    command += [str(ROOT / item) for item in files] + [str(source)]
    log = folder / "build.log"
    start = time.time()
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return False, f"build timed out after {timeout} s, see {log.relative_to(ROOT)}"
    if code or not binary.is_file():
        return False, f"build failed (exit {code}), see {log.relative_to(ROOT)}"
    return True, f"built in {time.time() - start:.1f} s"


def run(name, seed, out, timeout, shown):
    """Runs one seed of a built bench; returns (ok, line)."""
    folder = out / name
    log = folder / f"seed{seed}.log"
    start = time.time()
    note = ""
    try:
        result = subprocess.run([str(folder / "obj" / name), f"+seed={seed}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as err:
        text = (err.stdout or b"").decode(errors="replace") if isinstance(err.stdout, bytes) else (err.stdout or "")
        code = 1
        note = f"timed out after {timeout} s"
        text += f"\nunit_bench: run {note}\n"
    except OSError as err:
        text = f"unit_bench: cannot run: {err}\n"
        code = 1
        note = "cannot run"
    seconds = time.time() - start
    log.write_text(text)
    # the simulator's own closing lines start with "- "
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    ok = (code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
          and "BENCH FAIL" not in text and not re.search(r"%Error|Assertion failed", text))
    figures = [line.strip() for line in lines if line.startswith("FIGURE")]
    head = f"{'PASS' if ok else 'FAIL'} {name:8s} seed {seed:<3d} {seconds:7.1f} s"
    if ok:
        return True, f"{head}  {'  '.join(figures)}".rstrip()
    if not note:
        reasons = [f"exit {code}"] if code else []
        if not lines or lines[-1].strip() != "BENCH PASS":
            reasons.append("last line not BENCH PASS")
        if "BENCH FAIL" in text:
            reasons.append("BENCH FAIL printed")
        if re.search(r"%Error|Assertion failed", text):
            reasons.append("%Error or assertion failure printed")
        note = ", ".join(reasons)
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line
              or "BENCH FAIL" in line]
    if not errors:
        errors = lines[-2:] if lines else ["(no output)"]
    detail = "".join(f"\n    {name} seed {seed}: {line}" for line in errors[:shown])
    return False, f"{head}  {note}, see {log.relative_to(ROOT)}{detail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/unit", help="build folder, one sub-folder a bench")
    parser.add_argument("--seeds", default="", help="e.g. 1-20 or 1,4,9; default 1-5, decpath 1-20")
    parser.add_argument("--jobs", type=int, default=4, help="tasks at a time (builds or runs)")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a run may take")
    parser.add_argument("--build-timeout", type=float, default=900, help="seconds a build may take")
    parser.add_argument("--lines", type=int, default=5, help="error lines shown a failing run")
    parser.add_argument("benches", nargs="*", help=f"a subset of {' '.join(BENCHES)}")
    args = parser.parse_args()

    if not 1 <= args.jobs <= MAX_THREADS:
        print(f"unit_bench: --jobs must be 1..{MAX_THREADS}")
        return 1
    threads = max(1, min(4, MAX_THREADS // args.jobs))
    unknown = [name for name in args.benches if name not in BENCHES]
    if unknown:
        print(f"unit_bench: no bench {' '.join(unknown)} (benches: {' '.join(BENCHES)})")
        return 1
    names = args.benches or BENCHES
    seeds = {name: parse_seeds(args.seeds or DEFAULT_SEEDS.get(name, "1-5")) for name in names}
    if not all(seeds.values()):
        print("unit_bench: no seed selected")
        return 1
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    lock = threading.Lock()
    results = {name: {} for name in names}  # name -> {seed or "build": ok}
    messages = {}
    pending = []

    def say(line):
        with lock:
            print(line, flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        builds = {pool.submit(build, name, out, threads, args.build_timeout): name for name in names}
        for future in concurrent.futures.as_completed(builds):
            name = builds[future]
            ok, message = future.result()
            results[name]["build"] = ok
            messages[name] = message
            say(f"{'BUILT' if ok else 'FAIL'} {name:8s} {message}")
            if ok:
                for seed in seeds[name]:
                    pending.append((name, seed, pool.submit(run, name, seed, out, args.timeout, args.lines)))
        for name, seed, future in pending:
            ok, line = future.result()
            results[name][seed] = ok
            say(line)

    print("summary:")
    benches_ok = 0
    runs_ok = runs_bad = 0
    for name in names:
        outcome = results[name]
        if not outcome.get("build"):
            print(f"  FAIL {name:8s} not run: {messages[name]}")
            runs_bad += len(seeds[name])
            continue
        good = [seed for seed in seeds[name] if outcome.get(seed)]
        bad = [seed for seed in seeds[name] if not outcome.get(seed)]
        runs_ok += len(good)
        runs_bad += len(bad)
        benches_ok += not bad
        failed = f"; failed seeds {','.join(str(seed) for seed in bad)}" if bad else ""
        print(f"  {'PASS' if not bad else 'FAIL'} {name:8s} {len(good)} of {len(seeds[name])} seeds passed{failed}")
    print(f"{benches_ok} of {len(names)} benches passed; {runs_ok} runs passed, {runs_bad} failed")
    return 0 if benches_ok == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
