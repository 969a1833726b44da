#!/usr/bin/env python3
"""Planted-defect twin of `make wrapper-bench` (tb/wrapper.mk): the +test=wrapper run with its
probe must end in BENCH FAIL on each planted wrapper defect.

For each case tests/cases/NAME.patch (a unified diff of rtl/ files against the repository root,
its header lines before '---' saying what it plants, and one or more 'expect: TEXT' lines:
the probe's error and, where the port checks see the defect too, theirs), the script
copies design.json, rtl/, models/, tb/, tools/ (bench.py takes its commands from tools/) and scripts/bench.py into WORK/NAME, applies the patch
there with `patch -p0`, and builds and runs the bench in that copy:

    bench.py --out out --add-run "+test=wrapper +wrapper_probe" test=wrapper,wrapper_probe \
        --extra tb/rut_tb_wrapper_probe.sv

A case is caught when the patch applies, the build succeeds, the run's log ends in BENCH FAIL
and for each TEXT an ERROR line holds it. A patch that does not apply, a failed build, a time-out, a pass
or a failure on other grounds is a miss. Prints one line a case and exits 1 on any miss.

    scripts/wrapper_fail.py --work build/wrapper-fail --jobs 3 tests/cases/wrapper_*.patch
"""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["design.json", "rtl", "models", "tb", "scripts/bench.py", "tools"]
RUN = "+test=wrapper +wrapper_probe"
RUN_NAME = "test=wrapper,wrapper_probe"
PROBE = "tb/rut_tb_wrapper_probe.sv"


def expected_texts(patch):
    texts = []
    for line in patch.read_text().splitlines():
        if line.startswith("---"):
            break
        if line.startswith("expect:"):
            texts.append(line[len("expect:"):].strip())
    return [text for text in texts if text]


def run_case(patch, work, threads, timeout):
    name = patch.stem
    start = time.time()
    wants = expected_texts(patch)
    if not wants:
        return False, f"MISS {name}: no 'expect:' line in the patch header"
    copy = work / name
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for item in COPIED:
        source = ROOT / item
        target = copy / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
    applied = subprocess.run(["patch", "-p0", "--batch", "--forward", "-i", str(patch.resolve())], cwd=copy,
                             capture_output=True, text=True)
    if applied.returncode:
        return False, f"MISS {name}: patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    command = [sys.executable, "scripts/bench.py", "--out", "out", "--threads", str(threads), "--add-run", RUN,
               RUN_NAME, "--extra", PROBE]
    try:
        bench = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"MISS {name}: timed out after {timeout} s"
    seconds = time.time() - start
    log = copy / "out" / f"{RUN_NAME}.log"
    if not log.is_file():
        return False, f"MISS {name}: no run log ({bench.stdout.strip().splitlines()[-2:]})"
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if not lines or lines[-1].strip() != "BENCH FAIL":
        return False, f"MISS {name}: the run did not end in BENCH FAIL ({lines[-1] if lines else 'empty log'})"
    hits = []
    for want in wants:
        found = [line for line in errors if want in line]
        if not found:
            first = errors[0] if errors else "no ERROR line"
            return False, f"MISS {name}: failed, but no ERROR line holds '{want}' (first: {first})"
        hits.append(found[0])
    shown = "\n    ".join(hits)
    return True, f"CAUGHT {name} {seconds:6.1f} s  {len(errors)} ERROR lines shown, among them:\n    {shown}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default="build/wrapper-fail")
    parser.add_argument("--jobs", type=int, default=1, help="cases at a time")
    parser.add_argument("--threads", type=int, default=1, help="bench build threads a case")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a case")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    patches = [ROOT / name for name in args.patches]
    missing = [str(patch) for patch in patches if not patch.is_file()]
    if missing:
        print(f"wrapper-fail: no such case {' '.join(missing)}")
        return 1
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for ok, line in pool.map(lambda patch: run_case(patch, work, args.threads, args.timeout), patches):
            print(line, flush=True)
            caught += ok
    print(f"wrapper-fail: {caught} of {len(patches)} planted defects caught")
    return 0 if caught == len(patches) else 1


if __name__ == "__main__":
    sys.exit(main())
