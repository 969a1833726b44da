#!/usr/bin/env python3
"""Fault-sample cross-check of the ATPG fault simulator in gate-level simulation
(doc/atpg_validation.rst).

Samples, with a stated seed, faults that the engine (faults.txt) classes DT and faults it classes
ND or AU, resolves each site to its instance and pin by the model's 'site' lines, and builds one
fault bench (bench_gen.py --faults --parallel-load) in which atpg_fsel selects the fault at run
time. Then, in parallel single-thread simulations:
  fault-free   fsel -1, serial protocol on the first and last patterns (with the polarity rule
               checked after every load) and the parallel load over every pattern: must pass;
  DT sample    each fault at its first-detecting pattern, serial protocol and parallel load: the
               bench must see a mismatch in both;
  ND/AU sample each fault over every pattern with the parallel load (the engine's own view: ideal
               load and unload, faults act in the capture frame) and over --nd-serial patterns
               with the serial protocol: the bench must see no mismatch; ND and AU in equal
               shares where both have enough;
  UD sample    the same runs as ND/AU: an undetectable fault that a pattern detects is a wrong class.
Besides the random draws, every fault on a lockup latch pin (chain file) joins the sample of its class.
Every disagreement is listed with the site, the class and the patterns. Ends with CROSSCHECK PASS
(no disagreement) or CROSSCHECK FAIL; exit 0 only on a pass. A run that cannot complete fails."""

import argparse
import os
import random
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simbench  # noqa: E402

CLASSES = {"DT", "PT", "UD", "AU", "ND"}


def read_sites(model_path):
    sites = {}
    with open(model_path) as handle:
        for number, raw in enumerate(handle, 1):
            if not raw.startswith("site "):
                continue
            words = raw.split()
            if len(words) not in (7, 8) or words[6] not in ("in", "out") or (len(words) == 8 and words[7] != "clock"):
                raise simbench.BenchError(f"{model_path}:{number}: bad site line")
            sites[words[1]] = {"node": words[2], "unit": words[3], "inst": words[4], "pin": words[5], "dir": words[6],
                               "clock": len(words) == 8}
    if not sites:
        raise simbench.BenchError(f"{model_path}: no site lines")
    return sites


def read_faults(faults_path):
    faults = []
    with open(faults_path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[1] not in ("0", "1") or words[2] not in CLASSES:
                raise simbench.BenchError(f"{faults_path}:{number}: expected '<sid> <v> <class> <subclass> <first|-> <rep>'")
            first = None if words[4] == "-" else int(words[4])
            faults.append({"site": words[0], "value": words[1], "class": words[2], "subclass": words[3], "first": first,
                           "rep": words[5]})
    if not faults:
        raise simbench.BenchError(f"{faults_path}: no faults")
    return faults


def connected_pins(netlist_path):
    sys.path.insert(0, os.path.join(simbench.ROOT, "scripts", "chain_flush"))
    import chain_flush
    with open(netlist_path) as handle:
        netlist = chain_flush.Netlist(handle.read())
    return {(name, pin) for name, instance in netlist.instances.items() for pin in instance["spans"]}


def lockup_latches(chains_path):
    sys.path.insert(0, os.path.join(simbench.ROOT, "scripts", "chain_flush"))
    import chain_flush
    chains = chain_flush.read_chain_file(chains_path)
    return {element["name"] for chain in chains.values() for element in chain["elements"] if element["lockup"]}


def prepare(faults_path, model_path, work, seed, dt_count, nd_count, inject_case, numbers, netlist_path=None, ud_count=0,
            chains_path=None, log=print):
    """Samples and the fault list of the fault bench; the same arguments give the same files."""
    os.makedirs(work, exist_ok=True)
    sites = read_sites(model_path)
    faults = read_faults(faults_path)
    pattern_set = set(numbers)
    pins = connected_pins(netlist_path) if netlist_path else None
    for fault in faults:
        site = sites.get(fault["site"])
        if site is None:
            raise simbench.BenchError(f"fault on site {fault['site']}, which the model does not list")
        fault.update({key: site[key] for key in ("inst", "pin", "dir", "unit", "clock")})
        if fault["class"] == "DT" and (fault["first"] is None or fault["first"] not in pattern_set) and fault["subclass"] != "tap":
            raise simbench.BenchError(f"DT fault {fault['site']}:{fault['value']} names first pattern {fault['first']}, "
                                      "which the pattern file lacks")

    def injectable(fault):
        return pins is None or (fault["inst"], fault["pin"]) in pins

    # DT credited by the TAP pattern set, not by a scan pattern, is outside what this bench applies
    # (scripts/atpg/tap_validate.py crosscheck samples those)
    tap_dt = [fault for fault in faults if fault["class"] == "DT" and fault["subclass"] == "tap"]
    dt_pool = [fault for fault in faults if fault["class"] == "DT" and fault["subclass"] != "tap"]
    nd_pool = [fault for fault in faults if fault["class"] in ("ND", "AU")]
    open_dt = [fault for fault in dt_pool if not injectable(fault)]
    open_nd = [fault for fault in nd_pool if not injectable(fault)]
    open_ud = [fault for fault in faults if fault["class"] == "UD" and not injectable(fault)]
    dt_pool = [fault for fault in dt_pool if injectable(fault)]
    nd_pool = [fault for fault in nd_pool if injectable(fault)]
    rng = random.Random(seed)
    dt_sample = rng.sample(dt_pool, min(dt_count, len(dt_pool)))
    # ND and AU in equal shares where both have enough, so the few aborted faults are not swamped
    nd_only = [fault for fault in nd_pool if fault["class"] == "ND"]
    au_only = [fault for fault in nd_pool if fault["class"] == "AU"]
    take_nd = min(len(nd_only), max(nd_count // 2, nd_count - len(au_only)))
    take_au = min(len(au_only), nd_count - take_nd)
    nd_sample = rng.sample(nd_only, take_nd) + rng.sample(au_only, take_au)
    ud_pool = [fault for fault in faults if fault["class"] == "UD" and injectable(fault)]
    ud_sample = rng.sample(ud_pool, min(ud_count, len(ud_pool)))

    planted = None
    if inject_case:
        words = None
        with open(inject_case) as handle:
            for raw in handle:
                parts = raw.split()
                if parts and not parts[0].startswith("#"):
                    words = parts
                    break
        if not words or len(words) != 4 or words[:3] != ["inject", "dt", "seed"]:
            raise simbench.BenchError(f"{inject_case}: expected 'inject dt seed <n>'")
        deterministic = [fault for fault in dt_pool if fault["subclass"] == "det"] or dt_pool
        if not deterministic:
            raise simbench.BenchError("no DT fault to plant")
        planted = random.Random(int(words[3])).choice(deterministic)

    # every fault on a lockup latch pin besides the random samples: the latches are the one place where
    # the model abstracts a sequential cell (a transparent buffer in the shift path)
    latches = lockup_latches(chains_path) if chains_path else set()
    structural = [fault for fault in faults if fault["inst"] in latches and injectable(fault)
                  and fault["class"] in ("DT", "ND", "AU", "UD")]
    for fault in structural:
        if fault["class"] == "DT" and fault not in dt_sample:
            dt_sample.append(fault)
        elif fault["class"] in ("ND", "AU") and fault not in nd_sample:
            nd_sample.append(fault)
        elif fault["class"] == "UD" and fault not in ud_sample:
            ud_sample.append(fault)
    sampled = dt_sample + nd_sample + ud_sample
    chosen = sampled + ([planted] if planted is not None and planted not in sampled else [])
    for fsel, fault in enumerate(chosen):
        fault["fsel"] = fsel
    fault_list = os.path.join(work, "fault_list.txt")
    text = ["# Generated by scripts/atpg/crosscheck.py: faults of the fault bench (bench_gen.py --faults)",
            f"# faults {faults_path}, model {model_path}, sample seed {seed}, planted case {inject_case or 'none'}",
            "# fsel site value instance pin direction class subclass first"]
    for fault in chosen:
        text.append(f"{fault['fsel']} {fault['site']} {fault['value']} {fault['inst']} {fault['pin']} {fault['dir']} "
                    f"{fault['class']} {fault['subclass']} {fault['first'] if fault['first'] is not None else '-'}")
    text = "\n".join(text) + "\n"
    if not os.path.exists(fault_list) or open(fault_list).read() != text:
        with open(fault_list, "w") as handle:
            handle.write(text)
    counts = {}
    for fault in faults:
        counts[fault["class"]] = counts.get(fault["class"], 0) + 1
    return {"structural": len(structural), "latches": len(latches), "fault_list": fault_list, "dt": dt_sample, "nd": nd_sample, "ud": ud_sample, "planted": planted, "counts": counts,
            "dt_pool": len(dt_pool), "nd_pool": len(nd_pool), "ud_pool": len(ud_pool), "open_dt": len(open_dt), "open_nd": len(open_nd), "open_ud": len(open_ud), "tap_dt": len(tap_dt),
            "total": len(faults)}


def chunks(numbers, count):
    size = (len(numbers) + count - 1) // count
    parts = [numbers[index:index + size] for index in range(0, len(numbers), size)]
    return [f"{part[0]}-{part[-1]}" if part == list(range(part[0], part[-1] + 1)) else ",".join(map(str, part)) for part in parts]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True, help="faults.txt of the engine")
    parser.add_argument("--model", required=True, help="model file of the front end (site lines)")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and macro models")
    parser.add_argument("--work", required=True, help="folder of the fault bench and the runs")
    parser.add_argument("--seed", type=int, default=1, help="sample seed")
    parser.add_argument("--sim-seed", type=int, default=1, help="seed of the random start of the X sources")
    parser.add_argument("--dt-sample", type=int, default=200)
    parser.add_argument("--nd-sample", type=int, default=100)
    parser.add_argument("--ud-sample", type=int, default=100, help="UD faults, each run over every pattern like ND/AU")
    parser.add_argument("--nd-serial", default="spread:8",
                        help="patterns each ND/AU fault also runs serially: spread:N (N evenly spaced, first and last among them) or a list")
    parser.add_argument("--inject", help="planted fault case of validate.py --inject (built into the same bench)")
    parser.add_argument("--plant-planted-as-nd", action="store_true",
                        help="planted case: run only the --inject fault, listed as ND; it must be the one disagreement")
    parser.add_argument("--jobs", type=int, default=8, help="simulations side by side")
    parser.add_argument("--verilator", required=True, help="bench compiler command ($(VERILATOR), tools/dft_tools.mk)")
    parser.add_argument("--threads", type=int, default=8, help="bench compiler's build jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of one simulation (s)")
    args = parser.parse_args()

    started = time.time()
    try:
        header = simbench.read_header(args.patterns)
        problems = simbench.check_header(header, args.netlist, args.chains)
        if problems:
            raise simbench.BenchError("pattern file: " + "; ".join(problems))
        import validate
        numbers = validate.pattern_numbers(args.patterns)
        setup = prepare(args.faults, args.model, args.work, args.seed, args.dt_sample, args.nd_sample, args.inject, numbers,
                        netlist_path=args.netlist, ud_count=args.ud_sample, chains_path=args.chains)
        print(f"crosscheck: {setup['total']} faults in {args.faults}: " +
              ", ".join(f"{key} {setup['counts'][key]}" for key in sorted(setup["counts"])))
        print(f"crosscheck: sample seed {args.seed}: {len(setup['dt'])} of {setup['dt_pool']} DT faults, "
              f"{len(setup['nd'])} of {setup['nd_pool']} ND/AU faults "
              f"({sum(1 for f in setup['nd'] if f['class'] == 'ND')} ND, {sum(1 for f in setup['nd'] if f['class'] == 'AU')} AU), "
              f"{len(setup['ud'])} of {setup['ud_pool']} UD faults; with them every fault on the {setup['latches']} lockup latches "
              f"({setup['structural']}); "
              f"left out as not injectable (pin unconnected): {setup['open_dt']} DT, {setup['open_nd']} ND/AU, {setup['open_ud']} UD; "
              f"left out as credited by the TAP pattern set, not a scan pattern (make atpg-tap-crosscheck): {setup['tap_dt']} DT")
        if len(setup["dt"]) < min(args.dt_sample, setup["dt_pool"]) or len(setup["nd"]) < min(args.nd_sample, setup["nd_pool"]) \
                or len(setup["ud"]) < min(args.ud_sample, setup["ud_pool"]):
            raise simbench.BenchError("sample smaller than asked")
        binary = simbench.build(args.work, args.netlist, args.models, args.verilator, args.threads,
                                faults=setup["fault_list"], chains=args.chains, log=print)

        if args.plant_planted_as_nd:
            if setup["planted"] is None:
                raise simbench.BenchError("--plant-planted-as-nd needs --inject")
            planted = dict(setup["planted"], **{"class": "ND", "subclass": "planted"})
            print(f"crosscheck: planted: {describe(setup['planted'])} listed as ND; the samples are not run")
            setup["dt"], setup["nd"], setup["ud"] = [], [planted], []
        if args.nd_serial.startswith("spread:"):
            count = max(2, int(args.nd_serial.split(":", 1)[1]))
            picked = sorted({numbers[round(index * (len(numbers) - 1) / (count - 1))] for index in range(count)})
            args.nd_serial = ",".join(str(number) for number in picked)
        # jobs per worker: pattern chunks for the full-set runs, DT faults round robin
        workers = max(1, args.jobs)
        parts = chunks(numbers, workers)
        lists = [[] for _ in range(workers)]
        lists[0].append(f"job ff_serial -1 0 {args.nd_serial} serial")
        for index, part in enumerate(parts):
            lists[index].append(f"job ff_parallel_{index} -1 0 {part} parallel")
        for number, fault in enumerate(setup["dt"]):
            lists[number % workers].append(f"job dt_{fault['fsel']}_serial {fault['fsel']} 1 {fault['first']} serial")
            lists[number % workers].append(f"job dt_{fault['fsel']}_parallel {fault['fsel']} 1 {fault['first']} parallel")
        for number, fault in enumerate(setup["nd"] + setup["ud"]):
            for index, part in enumerate(parts):
                lists[index].append(f"job nd_{fault['fsel']}_parallel_{index} {fault['fsel']} 1 {part} parallel")
            lists[number % workers].append(f"job nd_{fault['fsel']}_serial {fault['fsel']} 1 {args.nd_serial} serial")

        runs = os.path.join(args.work, "planted" if args.plant_planted_as_nd else "runs")
        os.makedirs(runs, exist_ok=True)

        def work(index):
            jobs_path = os.path.join(runs, f"jobs_{index}.txt")
            with open(jobs_path, "w") as handle:
                handle.write("\n".join(lists[index]) + "\n")
            code, text = simbench.run(binary, ["--patterns", args.patterns, "--jobs", jobs_path, "--seed", str(args.sim_seed)],
                                      os.path.join(runs, f"run_{index}.log"), args.timeout)
            jobs, verdict = simbench.parse_jobs(text)
            if code != 0 or verdict != "BENCH PASS":
                raise simbench.BenchError(f"worker {index} ended with {code} ({verdict}); see {runs}/run_{index}.log")
            expected = {line.split()[1] for line in lists[index]}
            if set(jobs) != expected:
                raise simbench.BenchError(f"worker {index}: {len(expected - set(jobs))} jobs without a result")
            return jobs

        run_started = time.time()
        results = {}
        with ThreadPoolExecutor(max_workers=workers) as pool:
            for jobs in pool.map(work, [index for index in range(workers) if lists[index]]):
                results.update(jobs)
        print(f"crosscheck: {len(results)} simulation jobs in {time.time() - run_started:.0f} s on {workers} workers")
    except (simbench.BenchError, OSError, ValueError) as error:
        print(f"crosscheck: {error}")
        print("CROSSCHECK FAIL")
        return 1

    disagreements = []
    # fault-free runs of the fault bench
    ff = [name for name in results if name.startswith("ff_")]
    ff_bad = [name for name in ff if results[name]["mismatches"] or not results[name]["compared"]]
    ff_patterns = sum(results[name]["patterns"] for name in ff if name.startswith("ff_parallel"))
    print(f"crosscheck: fault-free fault bench: serial on '{args.nd_serial}', parallel load on {ff_patterns} patterns: "
          f"{'pass' if not ff_bad else 'FAIL in ' + ', '.join(ff_bad)}")
    if ff_bad:
        disagreements.append(f"fault-free fault bench fails in {', '.join(ff_bad)}: the sample results are void")
    if ff_patterns != len(numbers):
        disagreements.append(f"fault-free parallel runs covered {ff_patterns} of {len(numbers)} patterns")

    rows = []
    dt_serial = dt_parallel = 0
    for fault in setup["dt"]:
        serial = results[f"dt_{fault['fsel']}_serial"]
        parallel = results[f"dt_{fault['fsel']}_parallel"]
        dt_serial += serial["mismatches"] > 0
        dt_parallel += parallel["mismatches"] > 0
        verdict = "agree" if serial["mismatches"] and parallel["mismatches"] else "DISAGREE"
        rows.append(("DT", fault, f"pattern {fault['first']}: serial {serial['mismatches']} mismatches, "
                                  f"parallel {parallel['mismatches']}", verdict))
        if verdict != "agree":
            disagreements.append(f"DT fault {describe(fault)} not detected at its first pattern {fault['first']} "
                                 f"(serial {serial['mismatches']}, parallel {parallel['mismatches']} mismatches)")
    nd_detected = ud_detected = 0
    for fault in setup["nd"] + setup["ud"]:
        parallel = [results[f"nd_{fault['fsel']}_parallel_{index}"] for index in range(len(parts))]
        serial = results[f"nd_{fault['fsel']}_serial"]
        covered = sum(job["patterns"] for job in parallel)
        failing = sorted({number for job in parallel for number in job["failing"]})
        detected = bool(failing) or serial["mismatches"] > 0
        if fault["class"] == "UD":
            ud_detected += detected
        else:
            nd_detected += detected
        if not detected and covered != len(numbers):
            disagreements.append(f"{fault['class']} fault {describe(fault)}: parallel runs covered {covered} of {len(numbers)} patterns")
        verdict = "DISAGREE" if detected else "agree"
        rows.append((fault["class"], fault, f"parallel {covered} patterns, first failing {failing[:4] or 'none'}; "
                                            f"serial '{args.nd_serial}' {serial['mismatches']} mismatches", verdict))
        if detected:
            disagreements.append(f"{'planted ' if fault['subclass'] == 'planted' else ''}{fault['class']} fault {describe(fault)} detected: parallel at {failing[:4] or 'none'}, "
                                 f"serial {serial['mismatches']} mismatches (first {serial['first']})")

    report = os.path.join(args.work, "crosscheck_planted.txt" if args.plant_planted_as_nd else "crosscheck.txt")
    with open(report, "w") as handle:
        handle.write("# Generated by scripts/atpg/crosscheck.py\n")
        handle.write(f"# patterns {args.patterns} ({len(numbers)}), faults {args.faults}, sample seed {args.seed}, "
                     f"simulation seed {args.sim_seed}\n")
        handle.write("# class fsel site value unit instance pin direction clock subclass first | bench result | verdict\n")
        for kind, fault, text, verdict in rows:
            handle.write(f"{kind} {fault['fsel']} {fault['site']} {fault['value']} {fault['unit']} {fault['inst']} {fault['pin']} "
                         f"{fault['dir']} {'clock' if fault['clock'] else '-'} {fault['subclass']} "
                         f"{fault['first'] if fault['first'] is not None else '-'} | {text} | {verdict}\n")
    print(f"crosscheck: DT sample: {dt_serial} of {len(setup['dt'])} detected serially at their first pattern, "
          f"{dt_parallel} with the parallel load")
    print(f"crosscheck: ND/AU sample: {nd_detected} of {len(setup['nd'])} detected over {len(numbers)} patterns")
    print(f"crosscheck: UD sample: {ud_detected} of {len(setup['ud'])} detected over {len(numbers)} patterns")
    for line in disagreements:
        print(f"crosscheck: disagreement: {line}")
    print(f"crosscheck: table {report}; {time.time() - started:.0f} s in all")
    print("CROSSCHECK PASS" if not disagreements else "CROSSCHECK FAIL")
    return 0 if not disagreements else 1


def describe(fault):
    return (f"site {fault['site']} {fault['inst']}/{fault['pin']} ({fault['dir']}{', clock' if fault['clock'] else ''}) "
            f"stuck-at-{fault['value']} [{fault['class']} {fault['subclass']}]")


if __name__ == "__main__":
    sys.exit(main())
