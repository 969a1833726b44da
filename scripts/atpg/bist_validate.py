#!/usr/bin/env python3
"""Gate-level replay of the memory BIST pattern set (DR-13; doc/test.rst "Memory BIST pattern set").

Builds the bench (scripts/atpg/bench_gen.py for the port tables, tb/atpg/bist_bench.cpp,
tb/atpg/bist_fault_hook.sv, the kit cell models, the clock gate model and the macro models of
models/; $(VERILATOR) without --timing, as the stuck-at bench) and runs it: each run first puts the
netlist in the state the stuck-at set leaves (the load, capture and unload of one pattern of the
stuck-at file, default the last, with the fill given), then applies the BIST file and compares
every non-X tdo strobe. Prints the state the unload leaves in the BIST controller's registers
(from the chain file and the polarity rule of doc/test.rst), every read decoded, and a verdict.

Main run (default): one run a fill (--fills, default 0 1 repeat); each must end in BENCH PASS
with no mismatch and at least one compared strobe, in the stuck-at part and in the set.

Planted cases, each expected to end in BENCH FAIL on the planted item (exit 0 only then, with
'bist_validate: planted ... caught'; 'missed' and exit 1 otherwise):
  --flip CASE      a copy of the BIST file with one expected tdo bit flipped ('flip <read> <bit>');
                   exactly that strobe must mismatch;
  --fault CASE     stuck cells through the macro models' fault hook ('stuck <memory> <word> <bit>
                   <value>'); the run must fail, and the status read after the run must show the
                   algorithm model's result for those cells: pass = 0, fail = 1 with the first
                   failing address and signature at each stuck memory, every other memory passing;
  --protocol P     the DR-13 protocols without the reset phase ('no-reset': rst_n high;
                   'scan-levels': rst_n high and test_mode = 1 as the stuck-at set leaves them),
                   with the fill of --fills (one); the run must fail in an MBIST_STATUS read;
  --all-x          a copy of the BIST file with every expected tdo X; the bench must refuse it
                   ('no tdo strobe compared')."""

import argparse
import fcntl
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
HARNESS = os.path.join(ROOT, "tb", "atpg", "bist_bench.cpp")
HOOK = os.path.join(ROOT, "tb", "atpg", "bist_fault_hook.sv")
BENCH_GEN = os.path.join(HERE, "bench_gen.py")
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts", "chain_flush"))
import bench_gen  # noqa: E402
import bist_set  # noqa: E402
import chain_flush  # noqa: E402
import simbench  # noqa: E402

# BIST controller registers whose state after the unload the run reports (DR-13)
WATCH = re.compile(r"^u_mbist\.(running_q|done_q|req_seen_q|u_req_sync\.(meta|sync)_q|u_(rf|lk)_seq\.phase_q\[\d\])")

SUMMARY = re.compile(r"^bist_bench: seed (\d+), fill (\S+), protocol (\S+): stuck-at part (\d+) compared (\d+) mismatches; "
                     r"BIST set (\d+) tdo strobes compared, (\d+) mismatches, (\d+) X not compared; (\d+) evals, ([\d.]+) s$")
STATUS = re.compile(r"^bist_bench: read (\S+): done (\d) running (\d) aborted (\d) pass (\d) cycles (\d+);((?: m\d \d+ \d+ [0-9a-f]{4}){9})$")
MISMATCH = re.compile(r"^bist_bench: tck cycle (\d+) \(op (\S+)(?:, read (\S+) bit (\d+))?\): tdo = (\d), expected ([01])$")
KNOWN = re.compile(r"^bist_bench: (\S+: pattern \d+ of \d+, .*|stuck-at pattern \d+ \S+: measure \d+ compared \d+ mismatches, "
                   r"unload \d+ compared \d+ mismatches, fill \S+|read \S+: (ir|dr) \d{4} 0x[0-9a-f]+ \(\d+ bits\)|"
                   r"memory \d word \d+ bit \d+ stuck at \d|stuck-at pattern \d+ (unload chain|measure) .*|"
                   r"the stuck-at part mismatched: .*)$")


class ValidateError(Exception):
    pass


def build(work, netlist, models, compiler, threads, log=print):
    """Bench binary for the netlist, rebuilt only when an input changed; serialised by a lock."""
    os.makedirs(work, exist_ok=True)
    inputs = [netlist, HARNESS, HOOK, BENCH_GEN, os.path.join(ROOT, "scripts", "chain_flush", "chain_flush.py")] + list(models)
    stamp_text = simbench.digest(inputs, extra=f"{compiler} -O1")
    stamp = os.path.join(work, "bench.sha256")
    binary = os.path.join(work, "obj", "bist_bench")
    with open(os.path.join(work, ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read().strip() == stamp_text:
            log(f"bist_validate: bench in {work} is up to date")
            return binary
        if os.path.exists(stamp):
            os.remove(stamp)
        started = time.time()
        result = subprocess.run([sys.executable, BENCH_GEN, "--netlist", netlist, "--work", work],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log(result.stdout.rstrip())
        if result.returncode != 0:
            raise ValidateError("bench_gen failed")
        with open(os.path.join(work, "dut.v")) as handle:
            top = bench_gen.MODULE.search(handle.read(4096)).group(1)
        # as the stuck-at bench (scripts/atpg/simbench.py): -O1, X sources random by seed
        command = [compiler, "--cc", "--exe", "--build", "-j", str(threads), "--prefix", "Vdut", "--top-module", top,
                   "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "--timescale", "1ns/1ps",
                   "-CFLAGS", f"-O1 -I{os.path.abspath(work)}", "--Mdir", os.path.join(work, "obj"), "-o", "bist_bench"]
        command += list(models) + [HOOK, os.path.join(work, "dut.v"), HARNESS]
        with open(os.path.join(work, "build.log"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(binary):
            with open(os.path.join(work, "build.log")) as handle:
                tail = handle.read().splitlines()[-15:]
            raise ValidateError("bench build failed:\n  " + "\n  ".join(tail))
        with open(stamp, "w") as handle:
            handle.write(stamp_text + "\n")
        log(f"bist_validate: bench built in {work} in {time.time() - started:.0f} s")
        return binary


def last_pattern(path, which):
    """(number, load strings by chain) of the chosen pattern of the stuck-at file."""
    chosen = None
    current = None
    with open(path) as handle:
        for raw in handle:
            if raw.startswith("pattern "):
                number = int(raw.split()[1])
                current = {"number": number, "load": {}}
                if which == "last" or number == int(which):
                    chosen = current
            elif raw.startswith("load ") and current is chosen and chosen is not None:
                _, chain, bits = raw.split()
                chosen["load"][int(chain)] = bits
    if chosen is None:
        raise ValidateError(f"{path}: no pattern {which}")
    return chosen


def unload_state(chains_path, pattern, lmax, fill):
    """State of the watched registers after the unload, by the polarity rule (register k holds the
    character shifted in for it inverted k - 1 times)."""
    chains = chain_flush.read_chain_file(chains_path)
    state = {}
    for index in sorted(chains):
        registers = [e["name"] for e in chains[index]["elements"] if not e["lockup"]]
        for k, name in enumerate(registers, 1):
            base = re.sub(r"\$_\w+$", "", name)
            if not WATCH.match(base):
                continue
            char = int(pattern["load"][index][lmax - k]) if fill == "repeat" else int(fill)
            state[base] = char ^ ((k - 1) & 1)
    return state


def run_bench(binary, arguments, log_path, timeout):
    code, text = simbench.run(binary, arguments, log_path, timeout)
    result = {"summary": None, "status": {}, "mismatches": [], "verdict": None, "errors": []}
    for line in text.splitlines():
        if line in ("BENCH PASS", "BENCH FAIL"):
            result["verdict"] = line
            continue
        if not line.startswith("bist_bench"):
            continue
        match = SUMMARY.match(line)
        if match:
            result["summary"] = {"scan_compared": int(match.group(4)), "scan_mismatches": int(match.group(5)),
                                 "compared": int(match.group(6)), "mismatches": int(match.group(7)),
                                 "skipped": int(match.group(8)), "seconds": float(match.group(10))}
            continue
        match = STATUS.match(line)
        if match:
            memories = re.findall(r" m(\d) (\d+) (\d+) ([0-9a-f]{4})", match.group(7))
            result["status"][match.group(1)] = {
                "done": int(match.group(2)), "running": int(match.group(3)), "aborted": int(match.group(4)),
                "pass": int(match.group(5)), "cycles": int(match.group(6)),
                "memories": [(int(f), int(a), int(s, 16)) for _, f, a, s in memories]}
            continue
        match = MISMATCH.match(line)
        if match:
            result["mismatches"].append({"cycle": int(match.group(1)), "op": match.group(2), "read": match.group(3),
                                         "bit": int(match.group(4)) if match.group(4) else None})
            continue
        if line.startswith(("bist_bench: error", "bist_bench: watchdog")):
            result["errors"].append(line)
            continue
        if not KNOWN.match(line):
            raise ValidateError(f"unparsed bench line: {line}")
    return code, text, result


def show(text):
    for line in text.splitlines():
        if line.startswith(("bist_bench: read status", "bist_bench: seed", "bist_bench: stuck-at", "bist_bench: tck cycle",
                            "bist_bench: error", "bist_bench: watchdog", "bist_bench: memory", "bist_bench: the stuck-at")):
            print(line)


def plant_flip(source, target, case):
    words = bist_set_case(case, "flip", 2)
    name, bit = words[0], int(words[1])
    data = bist_set.read_set(source)
    for index, read in enumerate(data["reads"]):
        if read[0] == name:
            break
    else:
        raise ValidateError(f"flip case: no read {name} in {source}")
    read_name, kind, ir, first, bits, expected = data["reads"][index]
    if not 0 <= bit < bits or expected[bit] == "X":
        raise ValidateError(f"flip case: read {name} has no care bit {bit}")
    new = "1" if expected[bit] == "0" else "0"
    data["reads"][index] = (read_name, kind, ir, first, bits, expected[:bit] + new + expected[bit + 1:])
    cycle = first + bit
    trst_n, tms, tdi, _ = data["tck"][cycle]
    data["tck"][cycle] = (trst_n, tms, tdi, new)
    rewrite = rewrite_data(data, [f"# planted: {os.path.relpath(source, ROOT)} with read {name} bit {bit} (tck cycle {cycle}) "
                                  f"expected {expected[bit]} -> {new}"])
    bist_set.write_set(target, rewrite)
    bist_set.read_set(target)
    return name, bit, cycle, expected[bit], new


def rewrite_data(data, header):
    """read_set's result as write_set takes it."""
    rewrite = dict(data)
    rewrite["header"] = header + data["header"]
    rewrite["clk_period"] = data["clocks"]["clk"]["period"]
    for key in ("period", "start", "rise", "strobe"):
        rewrite[f"tck_{key}"] = data["clocks"]["tck"][key]
    rewrite["ops"] = [(first_op, count, op_name, "") for first_op, count, op_name in data["ops"]]
    return rewrite


def plant_all_x(source, target):
    data = bist_set.read_set(source)
    data["tck"] = [(trst_n, tms, tdi, "X") for trst_n, tms, tdi, _ in data["tck"]]
    data["reads"] = [(name, kind, ir, first, bits, "X" * bits) for name, kind, ir, first, bits, _ in data["reads"]]
    bist_set.write_set(target, rewrite_data(data, [f"# planted: {os.path.relpath(source, ROOT)} with every expected tdo X"]))
    bist_set.read_set(target)


def bist_set_case(path, keyword, count):
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if words and not words[0].startswith("#"):
                if words[0] != keyword or len(words) != count + 1:
                    raise ValidateError(f"{path}: expected '{keyword}' and {count} values, found '{raw.strip()}'")
                return words[1:]
    raise ValidateError(f"{path}: no '{keyword}' line")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the scan stitch")
    parser.add_argument("--patterns", required=True, help="stuck-at pattern file (rut-patterns 1)")
    parser.add_argument("--pattern", default="last", help="stuck-at pattern whose unload the set follows")
    parser.add_argument("--bist", required=True, help="BIST pattern file (rut-bist 1)")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and macro models")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench-dir", help="build folder of the bench (default: 'bench' beside --work)")
    parser.add_argument("--fills", nargs="+", default=["0", "1", "repeat"], help="scan_in during the last unload")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start of the X sources")
    parser.add_argument("--verilator", required=True, help="bench compiler command ($(VERILATOR), tools/dft_tools.mk)")
    parser.add_argument("--threads", type=int, default=2, help="bench build jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of one simulation (s)")
    parser.add_argument("--flip", help="planted case: one flipped expected tdo bit")
    parser.add_argument("--fault", help="planted case: stuck memory cells")
    parser.add_argument("--protocol", choices=["no-reset", "scan-levels"], help="planted case: the DR-13 protocol")
    parser.add_argument("--all-x", action="store_true", help="planted case: every expected tdo X")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    bench_dir = args.bench_dir or os.path.join(os.path.dirname(os.path.abspath(args.work)), "bench")
    planted = [name for name in ("flip", "fault", "protocol", "all_x") if getattr(args, name)]
    try:
        if len(planted) > 1:
            raise ValidateError("the planted cases are separate runs")
        if planted and len(args.fills) != 1:
            raise ValidateError("a planted case takes one fill")
        header = simbench.read_header(args.patterns)
        problems = simbench.check_header(header, args.netlist, args.chains)
        if problems:
            raise ValidateError("stuck-at pattern file: " + "; ".join(problems))
        data = bist_set.read_set(args.bist)
        print(f"bist_validate: {args.bist}: {len(data['tck'])} tck cycles, {data['clk_cycles']} clk cycles, run "
              f"{data['bist_run']} clk cycles, {len(data['reads'])} reads; stuck-at file {args.patterns} agrees with "
              f"{args.netlist} and {args.chains}")
        pattern = last_pattern(args.patterns, args.pattern)
        binary = build(bench_dir, args.netlist, args.models, args.verilator, args.threads)
        bist_path = args.bist
        extra = []
        flip = None
        stuck = None
        protocol = args.protocol or "set"
        if args.flip:
            bist_path = os.path.join(args.work, "flipped.bist_patterns.txt")
            flip = plant_flip(args.bist, bist_path, args.flip)
            print(f"bist_validate: planted flip ({args.flip}): read {flip[0]} bit {flip[1]} (tck cycle {flip[2]}) "
                  f"expected {flip[3]} -> {flip[4]}")
        if args.all_x:
            bist_path = os.path.join(args.work, "all_x.bist_patterns.txt")
            plant_all_x(args.bist, bist_path)
            print(f"bist_validate: planted all-X copy of {args.bist}: no strobe to compare")
        if args.fault:
            stuck = bist_set.read_stuck_case(args.fault)
            if len(stuck) > 2:
                raise ValidateError("the fault hook takes two stuck cells at most")
            for letter, (memory, (word, bit, value)) in zip("ab", sorted(stuck.items())):
                extra.append(f"+bist_stuck_{letter}={memory},{word},{bit},{value}")
            print(f"bist_validate: planted stuck cells ({args.fault}): {stuck}")
        if args.protocol:
            print(f"bist_validate: planted protocol {args.protocol}: no reset phase"
                  + (", test_mode = 1" if args.protocol == "scan-levels" else ""))

        outcomes = []
        for fill in args.fills:
            state = unload_state(args.chains, pattern, header["lmax"], fill)
            print(f"bist_validate: fill {fill}: the unload of pattern {pattern['number']} leaves "
                  + ", ".join(f"{name} = {value}" for name, value in sorted(state.items())))
            name = f"fill_{fill}" + (f"_{planted[0]}" if planted else "")
            log_path = os.path.join(args.work, f"{name}.log")
            arguments = ["--patterns", args.patterns, "--pattern", args.pattern, "--bist", bist_path, "--fill", fill,
                         "--protocol", protocol, "--seed", str(args.seed)] + extra
            code, text, result = run_bench(binary, arguments, log_path, args.timeout)
            show(text)
            outcomes.append((fill, code, result, log_path))
    except (ValidateError, bist_set.SetError, simbench.BenchError, OSError, ValueError) as error:
        print(f"bist_validate: {error}")
        print("BENCH FAIL")
        return 1

    passed = True
    for fill, code, result, log_path in outcomes:
        summary = result["summary"]
        ok = (code == 0 and result["verdict"] == "BENCH PASS" and not result["errors"] and summary is not None
              and summary["compared"] > 0 and summary["mismatches"] == 0 and summary["scan_compared"] > 0
              and summary["scan_mismatches"] == 0)
        if summary is None:
            print(f"bist_validate: fill {fill}: the run did not complete (exit {code}); log {log_path}")
        passed = passed and ok
    print(f"bist_validate: {len(outcomes)} runs, {time.time() - started:.0f} s in all; logs {args.work}")

    if not planted:
        print("BENCH PASS" if passed else "BENCH FAIL")
        return 0 if passed else 1

    fill, code, result, log_path = outcomes[0]
    summary = result["summary"] or {}
    if args.all_x:
        caught = not passed and result["verdict"] == "BENCH FAIL" and result["errors"] == ["bist_bench: error: no tdo strobe compared"]
        print(f"bist_validate: planted all-X file {'caught' if caught else 'missed'}: {'; '.join(result['errors']) or 'no error line'}")
        print("BENCH FAIL" if not passed else "BENCH PASS")
        return 0 if caught else 1
    failed = not passed and result["verdict"] == "BENCH FAIL" and not result["errors"] and summary.get("compared", 0) > 0 \
        and summary.get("scan_mismatches", 1) == 0
    if flip:
        name, bit, cycle, _, _ = flip
        caught = failed and summary.get("mismatches") == 1 and len(result["mismatches"]) == 1 \
            and (result["mismatches"][0]["cycle"], result["mismatches"][0]["read"], result["mismatches"][0]["bit"]) == (cycle, name, bit)
        print(f"bist_validate: planted flip read {name} bit {bit} (tck cycle {cycle}) {'caught' if caught else 'missed'} "
              f"({summary.get('mismatches')} mismatches)")
    elif stuck:
        model = bist_set.model_results(args.interface, stuck)
        status = result["status"].get("status_after")
        wrong = []
        if status is None:
            wrong.append("no status_after read decoded")
        else:
            if (status["done"], status["aborted"], status["pass"]) != (1, 0, 0):
                wrong.append(f"done {status['done']} aborted {status['aborted']} pass {status['pass']} (want 1 0 0)")
            for m in range(9):
                if status["memories"][m] != model[m]:
                    got = status["memories"][m]
                    wrong.append(f"memory {m} fail {got[0]} address {got[1]} signature {got[2]:04X}, model "
                                 f"{model[m][0]} {model[m][1]} {model[m][2]:04X}")
        for problem in wrong:
            print(f"bist_validate: planted fault: status differs from the model: {problem}")
        caught = failed and not wrong
        listing = ", ".join(f"memory {m} fail at word {model[m][1]}, signature {model[m][2]:04X}" for m in sorted(stuck))
        print(f"bist_validate: planted stuck cells {'caught' if caught else 'missed'}: {listing}; every other memory passing"
              f" ({summary.get('mismatches')} mismatches)")
    else:
        reads = sorted({m["read"] for m in result["mismatches"] if m["read"]})
        caught = failed and any(r.startswith("status") for r in reads)
        print(f"bist_validate: planted protocol {args.protocol} (fill {fill}) {'caught' if caught else 'missed'}: "
              f"{summary.get('mismatches')} mismatches, in reads {', '.join(reads) or 'none'}")
    print("BENCH FAIL" if not passed else "BENCH PASS")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
