#!/usr/bin/env python3
"""ATPG front-end unit case, end to end: netlist -> model -> reference classes -> engine -> pattern
file -> report, with the hand-derived expected classes of the case.

Steps (each failure ends the case with ATPG UNIT FAIL and the step's message):
  1. scripts/atpg/netlist_model.py on tests/cases/atpg_front_<case>.v and its chain file;
  2. model_sim.py check-model (random-pattern structure checks of the model);
  3. model_sim.py classify (exhaustive reference classes) and the expected classes of
     tests/cases/atpg_front_<case>.expect against it;
  4. the engine (--engine) on the model; its classes against the expect file and against the
     reference for every fault: DT only where the reference says DT, UD and AU exactly where the
     reference says so, no ND or PT where the reference has a definite class;
  5. model_sim.py verify: the engine's obs strings and each DT fault at its first pattern;
  6. scripts/atpg/patterns.py (pattern file), scripts/atpg/tap_sim.py write and credit (the TAP
     pattern file of the case and its credit, against
     tests/cases/atpg_front_<case>.tap_expect where it exists) and scripts/atpg/report.py (report).
Ends with ATPG UNIT PASS <case> or ATPG UNIT FAIL <case>: <reason>. --expect can name another
expect file (the failing run plants a wrong one).
"""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIMEOUT_S = 600


def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write(f"$ {' '.join(command)}\ntimed out after {TIMEOUT_S} s\n")
        return 1, f"timed out after {TIMEOUT_S} s"
    log.write(f"$ {' '.join(command)}\n{result.stdout}")
    return result.returncode, result.stdout


def read_expect(path):
    expected = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4 or words[2] not in ("0", "1") or words[3] not in ("DT", "PT", "UD", "AU", "ND"):
                raise SystemExit(f"ATPG UNIT FAIL: {path}:{number}: unparsed line: {raw.strip()}")
            expected.append((words[0], words[1], int(words[2]), words[3]))
    if not expected:
        raise SystemExit(f"ATPG UNIT FAIL: {path}: no expected class")
    return expected


def site_names(model_path):
    names = {}
    with open(model_path) as handle:
        for line in handle:
            if line.startswith("site "):
                words = line.split()
                names[(words[4], words[5])] = int(words[1])
    return names


def read_classes(path, reference):
    classes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            classes[(int(words[0]), int(words[1]))] = words[2]
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--expect", help="expected classes (default tests/cases/atpg_front_<case>.expect)")
    parser.add_argument("--engine", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--no-tms", action="store_true", help="the case has no tms port (tap_sim.py --no-tms)")
    args = parser.parse_args()
    case = args.case
    netlist = os.path.join(args.cases, f"atpg_front_{case}.v")
    chains = os.path.join(args.cases, f"atpg_front_{case}_chains.txt")
    expect = args.expect or os.path.join(args.cases, f"atpg_front_{case}.expect")
    work = os.path.join(args.work, case)
    os.makedirs(work, exist_ok=True)
    model = os.path.join(work, "model.txt")
    side = os.path.join(work, "model.json")
    ref = os.path.join(work, "reference.txt")
    run_dir = os.path.join(work, "run")
    tool = lambda name: [args.python, os.path.join(HERE, name)]  # noqa: E731

    def fail(reason):
        print(f"ATPG UNIT FAIL {case}: {reason}")
        return 1

    with open(os.path.join(work, "unit.log"), "w") as log:
        code, out = run(tool("netlist_model.py") + ["--netlist", netlist, "--chains", chains, "--liberty", *args.liberty,
                                                    "--out", model, "--sites-json", side], log)
        if code:
            return fail(f"netlist_model: {out.strip().splitlines()[-1] if out.strip() else code}")
        code, out = run(tool("model_sim.py") + ["check-model", "--model", model, "--links", os.path.join(work, "links.txt")], log)
        if code:
            return fail(f"check-model: {out.strip().splitlines()[-1] if out.strip() else code}")
        code, out = run(tool("model_sim.py") + ["classify", "--model", model, "--out", ref], log)
        if code:
            return fail(f"classify: {out.strip().splitlines()[-1] if out.strip() else code}")
        reference = read_classes(ref, None)
        names = site_names(model)
        expected = read_expect(expect)
        for inst, pin, value, cls in expected:
            if (inst, pin) not in names:
                return fail(f"{expect}: no site {inst}/{pin} in the model")
            got = reference[(names[(inst, pin)], value)]
            if got != cls:
                return fail(f"{expect}: {inst}/{pin} sa{value}: expected {cls}, the exhaustive reference gives {got}")
        print(f"atpg-unit {case}: {len(expected)} expected classes agree with the exhaustive reference "
              f"({len(reference)} faults)")
        if not os.access(args.engine, os.X_OK):
            return fail(f"no engine at {args.engine}")
        code, out = run([args.engine, "--model", model, "--out", run_dir, "--threads", args.threads, "--seed", args.seed,
                         "--time-limit", "120"], log)
        if code:
            return fail(f"engine exit {code}: {out.strip().splitlines()[-1] if out.strip() else ''}")
        engine = read_classes(os.path.join(run_dir, "faults.txt"), None)
        if set(engine) != set(reference):
            return fail(f"engine lists {len(engine)} faults, the model has {len(reference)}")
        for inst, pin, value, cls in expected:
            got = engine[(names[(inst, pin)], value)]
            if got != cls:
                return fail(f"{expect}: {inst}/{pin} sa{value}: expected {cls}, the engine gives {got}")
        by_sid = {sid: key for key, sid in names.items()}
        for key in sorted(reference):
            want, got = reference[key], engine[key]
            if want != got:
                inst, pin = by_sid[key[0]]
                return fail(f"{inst}/{pin} sa{key[1]}: engine {got}, exhaustive reference {want}")
        print(f"atpg-unit {case}: engine classes equal the reference for all {len(reference)} faults")
        code, out = run(tool("model_sim.py") + ["verify", "--model", model, "--raw", os.path.join(run_dir, "patterns.raw"),
                                                "--faults", os.path.join(run_dir, "faults.txt")], log)
        if code:
            return fail(f"verify: {out.strip().splitlines()[-1] if out.strip() else code}")
        patterns = os.path.join(work, "patterns.txt")
        code, out = run(tool("patterns.py") + ["--netlist", netlist, "--chains", chains, "--liberty", *args.liberty,
                                               "--model", model, "--raw", os.path.join(run_dir, "patterns.raw"),
                                               "--links", os.path.join(work, "links.txt"), "--out", patterns], log)
        if code:
            return fail(f"patterns: {out.strip().splitlines()[-1] if out.strip() else code}")
        tap = os.path.join(work, "tap.txt")
        tap_patterns = os.path.join(work, "tap_patterns.txt")
        tap_args = ["--model", model, "--netlist", netlist, "--chains", chains, "--liberty", *args.liberty] + \
            (["--no-tms"] if args.no_tms else [])
        code, out = run(tool("tap_sim.py") + ["write"] + tap_args + ["--out", tap_patterns], log)
        if code:
            return fail(f"tap_sim write: {out.strip().splitlines()[-1] if out.strip() else code}")
        code, out = run(tool("tap_sim.py") + ["credit"] + tap_args + ["--patterns", tap_patterns, "--out", tap], log)
        if code:
            return fail(f"tap_sim credit: {out.strip().splitlines()[-1] if out.strip() else code}")
        tap_expect = os.path.join(args.cases, f"atpg_front_{case}.tap_expect")
        if os.path.exists(tap_expect):
            found = set()
            with open(tap) as handle:
                for line in handle:
                    words = line.split("#", 1)[0].split()
                    if words and words[2] != "-":
                        found.add((int(words[0]), int(words[1])))
            with open(tap_expect) as handle:
                for number, raw in enumerate(handle, 1):
                    words = raw.split("#", 1)[0].split()
                    if not words:
                        continue
                    if len(words) != 4 or words[3] not in ("detected", "undetected") or (words[0], words[1]) not in names:
                        return fail(f"{tap_expect}:{number}: unparsed line: {raw.strip()}")
                    key = (names[(words[0], words[1])], int(words[2]))
                    if (key in found) != (words[3] == "detected"):
                        return fail(f"{tap_expect}: {words[0]}/{words[1]} sa{words[2]}: expected {words[3]} by the TAP pattern set")
            print(f"atpg-unit {case}: TAP pattern set credit agrees with {tap_expect}")
        code, out = run(tool("report.py") + ["--model", model, "--model-json", side, "--run", run_dir, "--patterns", patterns,
                                             "--tap", tap, "--report", os.path.join(work, "report.txt")], log)
        if code:
            return fail(f"report: {out.strip().splitlines()[-1] if out.strip() else code}")
    print(f"ATPG UNIT PASS {case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
