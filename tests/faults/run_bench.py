#!/usr/bin/env python3
"""Runs bench runs through scripts/bench.py and, for each run that fails, prints the first
ERROR lines of its log, so that a [[fault]] entry's 'says' can name what the bench reported
(bench.py itself prints one line a run). Exits with bench.py's status.

    tests/faults/run_bench.py --out build/bench-fault test=mbist
"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/bench-fault")
    parser.add_argument("--lines", type=int, default=20, help="ERROR lines shown a failing run")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    bench = subprocess.run([sys.executable, str(ROOT / "scripts/bench.py"), "--out", args.out] + args.runs,
                           cwd=ROOT, capture_output=True, text=True)
    print(bench.stdout, end="")
    print(bench.stderr, end="", file=sys.stderr)
    for line in bench.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "FAIL":
            log = ROOT / args.out / f"{words[1]}.log"
            errors = [text for text in log.read_text().splitlines() if text.startswith("ERROR")] if log.is_file() else []
            for text in errors[:args.lines]:
                print(f"{words[1]}: {text}")
            if not errors:
                print(f"{words[1]}: no ERROR line in {log}")
    return bench.returncode


if __name__ == "__main__":
    sys.exit(main())
