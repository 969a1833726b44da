#!/usr/bin/env python3
"""Gate-level replay of the TAP pattern set and the seeded cross-check of its fault credit
(review item R7-1; doc/atpg_validation.rst, "TAP pattern set").

validate    builds the bench (scripts/atpg/bench_gen.py, tb/atpg/tap_bench.cpp, $(VERILATOR) without
            --timing, the kit's cell models) of the netlist, checks that the tester file names this
            netlist's digest, and replays the file once per simulation seed (X sources start random
            by seed): every strobe whose expected tdo is 0 or 1 is compared; a run passes with all of
            them compared (none is a fail) and no mismatch. Ends BENCH PASS or BENCH FAIL.
  --flip CASE    planted: a copy of the file with one expected tdo flipped ("flip <first|last|
                 first-one|cycle>"); the run must fail with exactly that one mismatch;
  --inject CASE  planted: one fault the credit calls DT, drawn as CASE says ("inject tap seed <n>"),
                 active in the fault bench of 'crosscheck' (same sample arguments); the run must fail
                 with a mismatch at the credit's first detecting cycle.
                 The verdict line of a planted case is 'tap_validate: planted ... caught' or '... missed'.
crosscheck  samples with a stated seed the faults the credit calls DT (from tap.txt of
            scripts/atpg/tap_sim.py credit; with --faults only those report.py credits, i.e. classed
            AU, ND or PT by the engine) and the TAP-unit faults it leaves undetected, builds one fault
            bench in which atpg_fsel selects the fault, and replays the whole file per fault and per
            simulation seed. Every DT fault must show a mismatch, at the credit's first detecting cycle
            when its credit is a single three-valued run (clock-pin faults of tck flops, credited over
            two power-up variants, only need a mismatch); the fault-free run of the fault bench must
            pass. Undetected faults the bench detects are reported, not failed: the credit is
            conservative (three-valued X, power-up states unknown). Ends CROSSCHECK PASS or FAIL.
  --plant-ud-as-dt  planted: only one UD fault of the engine ('unused': no path to any observe
                 point; any UD fault where there is none), listed as DT; it must be the one disagreement.
Exit 0 only on a pass.
"""

import argparse
import os
import random
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import simbench  # noqa: E402
import tap_sim  # noqa: E402

HARNESS = os.path.join(simbench.ROOT, "tb", "atpg", "tap_bench.cpp")
BINARY = "tap_bench"
SUMMARY = re.compile(r"^tap_bench: seed (\d+), (\d+) cycles, (\d+) strobes compared, (\d+) mismatches, first mismatch cycle (-?\d+)$")
MISMATCH = re.compile(r"^tap_bench: cycle (\d+) \(step (\S+), line (\d+)\): tdo = ([01]), expected ([01])$")
WATCH = re.compile(r"^tap_bench: watch cycle (\d+): (mismatch|match|not compared)$")
JOB = re.compile(r"^tap_job: (\S+) fsel (-?\d+) compared (\d+) mismatches (\d+) first (-?\d+) watch (-?\d+)$")
QUIET = re.compile(r"^tap_bench: (\S+: \d+ cycles, \d+ strobes, \d+ held inputs, setup \d+ clk pulses|fault \d+ active|\d+ jobs done)$")


def parse(text):
    """Harness output: summary, mismatches, watch, jobs, verdict; raises on an unparsed line."""
    result = {"summary": None, "mismatches": [], "watch": None, "jobs": {}, "verdict": None, "errors": []}
    for line in text.splitlines():
        if not line.startswith(("tap_bench", "tap_job", "BENCH")):
            continue
        match = SUMMARY.match(line)
        if match:
            result["summary"] = {"seed": int(match.group(1)), "cycles": int(match.group(2)), "compared": int(match.group(3)),
                                 "mismatches": int(match.group(4)), "first": int(match.group(5))}
            continue
        match = MISMATCH.match(line)
        if match:
            result["mismatches"].append(int(match.group(1)))
            continue
        match = WATCH.match(line)
        if match:
            result["watch"] = (int(match.group(1)), match.group(2))
            continue
        match = JOB.match(line)
        if match:
            result["jobs"][match.group(1)] = {"fsel": int(match.group(2)), "compared": int(match.group(3)),
                                              "mismatches": int(match.group(4)), "first": int(match.group(5)),
                                              "watch": int(match.group(6))}
            continue
        if line in ("BENCH PASS", "BENCH FAIL"):
            result["verdict"] = line
            continue
        if line.startswith("tap_bench: error:") or "watchdog" in line:
            result["errors"].append(line)
            continue
        if QUIET.match(line):
            continue
        raise simbench.BenchError(f"unparsed harness line: {line}")
    return result


def check_file(patterns, netlist):
    """The tester file parses and names this netlist; returns its parsed form."""
    try:
        data = tap_sim.read_file(patterns)
    except tap_sim.TapError as error:
        raise simbench.BenchError(f"TAP pattern file: {error}")
    if data["netlist_sha256"] != simbench.digest_file(netlist):
        raise simbench.BenchError(f"TAP pattern file: the header's netlist digest {data['netlist_sha256'][:12]}... is not that of {netlist}")
    return data


def read_case(path, keyword):
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if words and not words[0].startswith("#"):
                if words[0] != keyword:
                    raise simbench.BenchError(f"{path}: expected a '{keyword}' line, found '{raw.strip()}'")
                return words[1:]
    raise simbench.BenchError(f"{path}: no '{keyword}' line")


def plant_flip(source, target, words, data):
    """Copy of the file with one expected tdo flipped; returns (cycle, old, new)."""
    if len(words) != 1:
        raise simbench.BenchError("flip case: expected 'flip <first|last|first-one|cycle>'")
    known = [index for index, cycle in enumerate(data["cycles"]) if cycle[4] != "X"]
    if not known:
        raise simbench.BenchError("flip case: the file has no strobe")
    word = words[0]
    if word == "first":
        cycle = known[0]
    elif word == "last":
        cycle = known[-1]
    elif word == "first-one":
        ones = [index for index in known if data["cycles"][index][4] == "1"]
        if not ones:
            raise simbench.BenchError("flip case: no strobe expects 1")
        cycle = ones[0]
    else:
        cycle = int(word)
        if cycle not in known:
            raise simbench.BenchError(f"flip case: cycle {cycle} has no strobe")
    old = data["cycles"][cycle][4]
    new = "1" if old == "0" else "0"
    done = False
    with open(source) as inp, open(target, "w") as out:
        for raw in inp:
            words_line = raw.split()
            if len(words_line) == 7 and words_line[0] == "cycle" and words_line[1] == str(cycle):
                raw = " ".join(words_line[:6] + [new]) + "\n"
                done = True
            out.write(raw)
    if not done:
        raise simbench.BenchError(f"flip case: no line of cycle {cycle}")
    return cycle, old, new


def read_credit(path, model_sites):
    """tap.txt of tap_sim.py credit: {(sid, v): first cycle or None}."""
    credit = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) != 3 or line[1] not in ("0", "1") or not (line[2] == "-" or line[2].isdigit()):
                raise simbench.BenchError(f"{path}:{number}: unparsed line: {raw.strip()}")
            sid = int(line[0])
            if sid >= len(model_sites):
                raise simbench.BenchError(f"{path}:{number}: site {sid} is not in the model")
            credit[(sid, int(line[1]))] = None if line[2] == "-" else int(line[2])
    if not credit:
        raise simbench.BenchError(f"{path}: no fault")
    return credit


def read_engine(path):
    classes = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[1] not in ("0", "1"):
                raise simbench.BenchError(f"{path}:{number}: unparsed line")
            classes[(int(words[0]), int(words[1]))] = (words[2], words[3])
    return classes


def prepare(args, data, log=print):
    """Samples and the fault bench's fault list; the same arguments give the same files."""
    from crosscheck import read_sites, connected_pins
    sites = read_sites(args.model)
    ordered = [sites[str(index)] for index in range(len(sites))]
    credit = read_credit(args.credit, ordered)
    engine = read_engine(args.faults) if args.faults else None
    pins = connected_pins(args.netlist)
    clock_sites = {sid for sid, site in enumerate(ordered) if site["clock"]}

    def describe(key, kind, first):
        site = ordered[key[0]]
        return {"sid": key[0], "value": key[1], "inst": site["inst"], "pin": site["pin"], "dir": site["dir"],
                "unit": site["unit"], "clock": site["clock"], "kind": kind, "first": first,
                "engine": engine[key][0] if engine else "-"}

    def injectable(key):
        site = ordered[key[0]]
        return (site["inst"], site["pin"]) in pins

    detected = sorted(key for key, cycle in credit.items() if cycle is not None)
    if engine:
        credited = [key for key in detected if engine[key][0] in ("AU", "ND", "PT")]
    else:
        credited = detected
    left = sorted(key for key, cycle in credit.items() if cycle is None and ordered[key[0]]["unit"] == "tap"
                  and (engine is None or engine[key][0] in ("AU", "ND", "PT")))
    dt_pool = [key for key in credited if injectable(key)]
    left_pool = [key for key in left if injectable(key)]
    rng = random.Random(args.sample_seed)
    dt_sample = sorted(rng.sample(dt_pool, min(args.dt_sample, len(dt_pool))))
    left_sample = sorted(rng.sample(left_pool, min(args.undetected_sample, len(left_pool))))
    chosen = [describe(key, "DT", credit[key]) for key in dt_sample] + [describe(key, "undetected", None) for key in left_sample]
    planted = None
    if args.inject:
        words = read_case(args.inject, "inject")
        if len(words) != 3 or words[:2] != ["tap", "seed"]:
            raise simbench.BenchError(f"{args.inject}: expected 'inject tap seed <n>'")
        single = [key for key in dt_pool if key[0] not in clock_sites]
        if not single:
            raise simbench.BenchError("no credited TAP fault on a non-clock site to plant")
        key = random.Random(int(words[2])).choice(single)
        planted = next((fault for fault in chosen if (fault["sid"], fault["value"]) == key), None)
        if planted is None:
            planted = describe(key, "DT", credit[key])
            chosen.append(planted)
    # the planted case of 'crosscheck --plant-ud-as-dt' is always in the bench (run only there), so
    # that validate --inject, crosscheck and its planted run share one build
    ud_planted = None
    if getattr(args, "plant_ud_as_dt", False) and engine is None:
        raise simbench.BenchError("--plant-ud-as-dt needs --faults")
    if engine is not None:
        unused = sorted(key for key, (cls, sub) in engine.items() if cls == "UD" and sub == "unused" and injectable(key)) \
            or sorted(key for key, (cls, sub) in engine.items() if cls == "UD" and injectable(key))
        if not unused:
            raise simbench.BenchError("no UD fault to plant")
        key = random.Random(args.sample_seed).choice(unused)
        ud_planted = describe(key, "DT", None)
        ud_planted["planted"] = True
        ud_planted["engine"] = f"{engine[key][0]} {engine[key][1]}"
        chosen.append(ud_planted)
    for fsel, fault in enumerate(chosen):
        fault["fsel"] = fsel
    os.makedirs(args.fault_work, exist_ok=True)
    fault_list = os.path.join(args.fault_work, "fault_list.txt")
    text = ["# Generated by scripts/atpg/tap_validate.py: faults of the TAP fault bench (bench_gen.py --faults)",
            f"# credit {args.credit}, model {args.model}, engine faults {args.faults or 'not given'}, sample seed {args.sample_seed}",
            "# fsel site value instance pin direction kind first"]
    for fault in chosen:
        text.append(f"{fault['fsel']} {fault['sid']} {fault['value']} {fault['inst']} {fault['pin']} {fault['dir']} "
                    f"{fault['kind']} {fault['first'] if fault['first'] is not None else '-'}")
    text = "\n".join(text) + "\n"
    if not os.path.exists(fault_list) or open(fault_list).read() != text:
        with open(fault_list, "w") as handle:
            handle.write(text)
    return {"drawn": set(dt_sample), "chosen": chosen, "dt": [f for f in chosen if f["kind"] == "DT" and not f.get("planted")],
            "left": [f for f in chosen if f["kind"] == "undetected"], "planted": planted, "ud_planted": ud_planted,
            "fault_list": fault_list, "detected": len(detected), "credited": len(credited), "dt_pool": len(dt_pool),
            "left_total": len(left), "left_pool": len(left_pool), "simulated": len(credit), "clock_sites": clock_sites}


def build(args, work, faults=None):
    return simbench.build(work, args.netlist, args.models, args.verilator, args.threads, faults=faults, log=print,
                          harness=HARNESS, binary_name=BINARY)


def seeds_of(text):
    seeds = [int(word) for word in text.split(",") if word]
    if not seeds:
        raise simbench.BenchError("no simulation seed")
    return seeds


def command_validate(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    bench_dir = args.bench_dir or os.path.join(os.path.dirname(os.path.abspath(args.work)), "bench")
    try:
        data = check_file(args.patterns, args.netlist)
        strobes = sum(1 for cycle in data["cycles"] if cycle[4] != "X")
        print(f"tap_validate: {args.patterns}: {len(data['cycles'])} cycles, {strobes} strobes, {len(data['steps'])} steps; "
              f"header names this netlist")
        if args.flip and args.inject:
            raise simbench.BenchError("--flip and --inject are separate runs")
        patterns = args.patterns
        planted = None
        fsel = -1
        watch = -1
        seeds = seeds_of(args.seeds)
        if args.flip:
            patterns = os.path.join(args.work, "flipped.tap_patterns.txt")
            planted = plant_flip(args.patterns, patterns, read_case(args.flip, "flip"), data)
            print(f"tap_validate: planted flip ({args.flip}): cycle {planted[0]} expected {planted[1]} -> {planted[2]}")
            binary = build(args, bench_dir)
            seeds = seeds[:1]
        elif args.inject:
            if not (args.credit and args.model and args.fault_work):
                raise simbench.BenchError("--inject needs --credit, --model and --fault-work")
            setup = prepare(args, data)
            fault = setup["planted"]
            fsel, watch = fault["fsel"], fault["first"]
            print(f"tap_validate: planted fault ({args.inject}): site {fault['sid']} {fault['inst']}/{fault['pin']} "
                  f"({fault['dir']}) stuck-at-{fault['value']}, engine class {fault['engine']}, first detecting cycle "
                  f"{fault['first']}; fault bench selection {fsel}")
            binary = build(args, args.fault_work, faults=setup["fault_list"])
            seeds = seeds[:1]
        else:
            binary = build(args, bench_dir)
        runs = []
        for seed in seeds:
            name = "flip" if planted else ("inject" if fsel >= 0 else "replay")
            arguments = ["--patterns", patterns, "--seed", str(seed)]
            if fsel >= 0:
                arguments += ["--fsel", str(fsel), "--watch", str(watch)]
            code, text = simbench.run(binary, arguments, os.path.join(args.work, f"{name}_seed{seed}.log"), args.timeout)
            for line in text.splitlines():
                if line.startswith("tap_bench: cycle") or line.startswith("tap_bench: error") or "watchdog" in line:
                    print(line)
            runs.append((seed, code, parse(text)))
    except (simbench.BenchError, OSError, ValueError) as error:
        print(f"tap_validate: {error}")
        print("BENCH FAIL")
        return 1

    passed = True
    for seed, code, result in runs:
        summary = result["summary"]
        ok = (code == 0 and result["verdict"] == "BENCH PASS" and not result["errors"] and summary is not None
              and summary["compared"] == strobes > 0 and summary["mismatches"] == 0)
        if summary is None:
            print(f"tap_validate: seed {seed}: the run did not complete ({code}): {result['errors'][:1]}")
        else:
            print(f"tap_validate: seed {seed}: {summary['cycles']} cycles, {summary['compared']} strobes compared, "
                  f"{summary['mismatches']} mismatches (first at cycle {summary['first']})")
        passed = passed and ok
    if planted:
        result = runs[0][2]
        summary = result["summary"]
        caught = (not passed and summary is not None and summary["mismatches"] == 1 and result["mismatches"] == [planted[0]])
        print(f"tap_validate: planted flip cycle {planted[0]} {'caught' if caught else 'missed'}"
              f" ({summary['mismatches'] if summary else '?'} mismatches)")
    elif fsel >= 0:
        result = runs[0][2]
        caught = not passed and result["watch"] == (watch, "mismatch")
        print(f"tap_validate: planted fault {fault['inst']}/{fault['pin']} stuck-at-{fault['value']} "
              f"{'caught' if caught else 'missed'} at its first detecting cycle {watch} "
              f"(first mismatch at cycle {result['summary']['first'] if result['summary'] else '?'})")
    print(f"tap_validate: {time.time() - started:.0f} s in all")
    print("BENCH PASS" if passed else "BENCH FAIL")
    return 0 if passed else 1


def command_crosscheck(args):
    started = time.time()
    try:
        data = check_file(args.patterns, args.netlist)
        strobes = sum(1 for cycle in data["cycles"] if cycle[4] != "X")
        setup = prepare(args, data)
        print(f"tap_crosscheck: {args.credit}: {setup['simulated']} faults simulated, {setup['detected']} detected, "
              f"{setup['credited']} credited as DT (engine AU, ND or PT{'' if args.faults else ': no engine faults given, all detected'}), "
              f"{setup['left_total']} TAP-unit faults left undetected")
        extra = setup["planted"] is not None and setup["planted"] in setup["dt"] and \
            (setup["planted"]["sid"], setup["planted"]["value"]) not in setup["drawn"]
        print(f"tap_crosscheck: sample seed {args.sample_seed}: {len(setup['dt'])} of {setup['dt_pool']} credited faults"
              f"{' (the planted fault of validate --inject among them)' if extra else ''}, "
              f"{len(setup['left'])} of {setup['left_pool']} undetected ones (faults on unconnected pins left out: "
              f"{setup['credited'] - setup['dt_pool']} credited, {setup['left_total'] - setup['left_pool']} undetected)")
        need = min(args.dt_sample, setup["dt_pool"])
        if len(setup["dt"]) < need or (not args.plant_ud_as_dt and len(setup["dt"]) < min(50, setup["dt_pool"])):
            raise simbench.BenchError("DT sample smaller than asked")
        if setup["dt_pool"] == 0:
            raise simbench.BenchError("no credited fault to cross-check")
        binary = build(args, args.fault_work, faults=setup["fault_list"])
        seeds = seeds_of(args.seeds)
        if args.plant_ud_as_dt:
            planted = setup["ud_planted"]
            print(f"tap_crosscheck: planted: site {planted['sid']} {planted['inst']}/{planted['pin']} stuck-at-"
                  f"{planted['value']} (engine {planted['engine']}) listed as DT; the samples are not run")
            faults = [planted]
            setup["left"] = []
        else:
            faults = setup["dt"] + setup["left"]
        jobs = []
        for seed in seeds:
            jobs.append((seed, f"ff_{seed}", -1, -1))
            for fault in faults:
                single = fault["sid"] not in setup["clock_sites"] and fault["first"] is not None
                jobs.append((seed, f"f{fault['fsel']}_{seed}", fault["fsel"], fault["first"] if single else -1))
        runs = os.path.join(args.fault_work, "planted" if args.plant_ud_as_dt else "runs")
        os.makedirs(runs, exist_ok=True)
        workers = max(1, args.jobs)
        lists = {}
        for number, job in enumerate(jobs):
            lists.setdefault((job[0], number % workers), []).append(job)

        def work(key):
            seed, index = key
            path = os.path.join(runs, f"jobs_seed{seed}_{index}.txt")
            with open(path, "w") as handle:
                handle.write("".join(f"job {name} {fsel} {watch}\n" for _, name, fsel, watch in lists[key]))
            code, text = simbench.run(binary, ["--patterns", args.patterns, "--jobs", path, "--seed", str(seed)],
                                      os.path.join(runs, f"run_seed{seed}_{index}.log"), args.timeout)
            result = parse(text)
            if code != 0 or result["verdict"] != "BENCH PASS" or result["errors"]:
                raise simbench.BenchError(f"worker seed {seed} part {index} ended with {code} ({result['verdict']}); "
                                          f"see {runs}/run_seed{seed}_{index}.log")
            if set(result["jobs"]) != {name for _, name, _, _ in lists[key]}:
                raise simbench.BenchError(f"worker seed {seed} part {index}: jobs without a result")
            return result["jobs"]

        run_started = time.time()
        results = {}
        with ThreadPoolExecutor(max_workers=workers) as pool:
            for found in pool.map(work, sorted(lists)):
                results.update(found)
        print(f"tap_crosscheck: {len(results)} replays of {len(data['cycles'])} cycles in {time.time() - run_started:.0f} s "
              f"on {workers} workers, simulation seeds {','.join(map(str, seeds))}")
    except (simbench.BenchError, OSError, ValueError) as error:
        print(f"tap_crosscheck: {error}")
        print("CROSSCHECK FAIL")
        return 1

    disagreements = []
    for seed in seeds:
        job = results[f"ff_{seed}"]
        if job["mismatches"] or job["compared"] != strobes:
            disagreements.append(f"fault-free fault bench, seed {seed}: {job['mismatches']} mismatches, "
                                 f"{job['compared']} of {strobes} strobes compared: the sample results are void")
    rows = []
    dt_detected = left_detected = 0
    for fault in faults:
        per_seed = [results[f"f{fault['fsel']}_{seed}"] for seed in seeds]
        detected = [job["mismatches"] > 0 for job in per_seed]
        text = "; ".join(f"seed {seed}: {job['mismatches']} mismatches, first {job['first']}"
                         + (f", at cycle {fault['first']}: {'mismatch' if job['watch'] == 1 else 'match'}" if job["watch"] != -1 else "")
                         for seed, job in zip(seeds, per_seed))
        if fault["kind"] == "DT":
            watched_ok = all(job["watch"] in (-1, 1) for job in per_seed)
            ok = all(detected) and watched_ok
            dt_detected += ok
            verdict = "agree" if ok else "DISAGREE"
            if not ok:
                disagreements.append(f"{'planted ' if fault.get('planted') else ''}DT fault site {fault['sid']} "
                                     f"{fault['inst']}/{fault['pin']} stuck-at-{fault['value']} (credit cycle "
                                     f"{fault['first'] if fault['first'] is not None else '-'}) not detected as credited: {text}")
        else:
            any_detected = any(detected)
            left_detected += any_detected
            verdict = "detected by the bench (credit conservative)" if any_detected else "agree"
        rows.append((fault, text, verdict))
    report = os.path.join(args.fault_work, "crosscheck_planted.txt" if args.plant_ud_as_dt else "crosscheck.txt")
    with open(report, "w") as handle:
        handle.write("# Generated by scripts/atpg/tap_validate.py crosscheck\n")
        handle.write(f"# patterns {args.patterns}, credit {args.credit}, sample seed {args.sample_seed}, simulation seeds "
                     f"{','.join(map(str, seeds))}\n")
        handle.write("# kind fsel site value unit instance pin direction clock engine credit-cycle | bench | verdict\n")
        for fault, text, verdict in rows:
            handle.write(f"{fault['kind']} {fault['fsel']} {fault['sid']} {fault['value']} {fault['unit']} {fault['inst']} "
                         f"{fault['pin']} {fault['dir']} {'clock' if fault['clock'] else '-'} {fault['engine'].replace(' ', '/')} "
                         f"{fault['first'] if fault['first'] is not None else '-'} | {text} | {verdict}\n")
    dt_total = sum(1 for fault in faults if fault["kind"] == "DT")
    left_total = len(faults) - dt_total
    print(f"tap_crosscheck: DT sample: {dt_detected} of {dt_total} detected by the bench as credited under every seed")
    print(f"tap_crosscheck: undetected sample: {left_detected} of {left_total} detected by the bench under some seed "
          f"(reported, not failed: the three-valued credit is conservative)")
    for line in disagreements:
        print(f"tap_crosscheck: disagreement: {line}")
    print(f"tap_crosscheck: table {report}; {time.time() - started:.0f} s in all")
    print("CROSSCHECK PASS" if not disagreements else "CROSSCHECK FAIL")
    return 0 if not disagreements else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("validate", "crosscheck"):
        command = sub.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--patterns", required=True, help="the TAP pattern file (rut-tap 1)")
        command.add_argument("--models", nargs="+", required=True, help="cell, clock gate and macro models")
        command.add_argument("--verilator", required=True, help="bench compiler command ($(VERILATOR), tools/dft_tools.mk)")
        command.add_argument("--threads", type=int, default=2, help="bench build jobs")
        command.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of one simulation (s)")
        command.add_argument("--seeds", default="1,2,3", help="simulation seeds of the X sources' random start")
        command.add_argument("--credit", help="tap.txt of scripts/atpg/tap_sim.py credit")
        command.add_argument("--model", help="model file of the front end (site lines)")
        command.add_argument("--faults", help="engine faults.txt: sample only the faults report.py credits")
        command.add_argument("--fault-work", help="folder of the fault bench, shared by --inject and crosscheck")
        command.add_argument("--sample-seed", type=int, default=1)
        command.add_argument("--dt-sample", type=int, default=100)
        command.add_argument("--undetected-sample", type=int, default=100)
        command.add_argument("--inject", help="planted fault case (built into the crosscheck's fault bench)")
        if name == "validate":
            command.add_argument("--work", required=True)
            command.add_argument("--bench-dir", help="build folder of the plain bench (default: 'bench' beside --work)")
            command.add_argument("--flip", help="planted case: flip one expected tdo")
        else:
            command.add_argument("--jobs", type=int, default=2, help="simulations side by side")
            command.add_argument("--plant-ud-as-dt", action="store_true", help="planted case: one UD unused fault listed as DT")
    args = parser.parse_args()
    if args.command == "crosscheck":
        for option in ("credit", "model", "fault_work"):
            if getattr(args, option) is None:
                parser.error(f"crosscheck needs --{option.replace('_', '-')}")
        return command_crosscheck(args)
    return command_validate(args)


if __name__ == "__main__":
    sys.exit(main())
