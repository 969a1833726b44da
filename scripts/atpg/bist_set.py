#!/usr/bin/env python3
"""Memory BIST pattern set of rut (design review DR-13): generator, format and algorithm model.

Builds the set as a tester file, format 'rut-bist 1' (doc/atpg_interface.rst, "BIST pattern file";
protocol in doc/test.rst, "Memory BIST pattern set"):
  levels      every input but the stream pins held for the whole set (test_mode = 0, scan_en = 0, ...);
  clk stream  clk at 1,250 ps from time 0; rst_n low for the minimum of doc/interface.rst ("Clocks and
              resets", read from the table) from time 0, then high;
  tck stream  tck at 40,000 ps from TCK_START (after the reset phase and the 2-cycle release of
              rut_rst_sync): a trst_n pulse of one tck cycle, then the TAP operations (IDCODE read,
              MBIST_STATUS read before the run, MBIST_CTRL = 1, Run-Test/Idle for the run, MBIST_STATUS
              read, MBIST_CTRL = 0); one line a run of equal tck cycles: trst_n, tms, tdi, expected tdo.
Expected tdo values (0/1/X) come from a four-state RTL simulation from an all-X start
(tb/atpg/bist_ref_tb.sv, the simulator command given), not from typed values. The generator then
decodes the reads and checks them against an independent model: IDCODE against rtl/rut_tap.sv, the
status before the run all zero, the status after it done = 1, running = 0, aborted = 0, pass = 1,
each memory fail = 0, first failing address 0 and the signature of the algorithm of
doc/interface.rst ("TAP and memory BIST": LFSR backgrounds, March C-, pseudo-random pass, MISR),
computed here from the table of that section, and the idle length against the run length the
simulation reports. Any disagreement, an X or Z in a read, a simulator failure or a missing
output fails the run (exit 1) and writes no pattern file.

Planted case: --stuck CASE runs the reference with the fault hook of the macro models (CASE lines
'stuck <memory> <word> <bit> <value>'); the checks must then fail ('bist_set: reference run
disagrees ...'), and the run exits 1 as any failure does.

Library use (bist_validate.py): read_set, write_set, status_fields, model_results."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
REF_BENCH = os.path.join("tb", "atpg", "bist_ref_tb.sv")

# timing (ps); tck edges on clk falling edges (TCK_START a multiple of the clk period)
CLK_PERIOD = 1250
TCK_PERIOD = 40000
TCK_RISE = 20000
TCK_STROBE = 19000
# rut_rst_sync releases its reset two clk edges after rst_n rises (rtl/rut_rst_sync.sv header)
RELEASE_CYCLES = 2

# TAP (rtl/rut_tap.sv, doc/interface.rst "TAP and memory BIST")
IR_IDCODE = "0001"
IR_MBIST_CTRL = "0010"
IR_MBIST_STATUS = "0011"
IR_CAPTURE = "0101"
STATUS_W = 272
# Run-Test/Idle cycles after MBIST_CTRL = 1: doc/test.rst "Sequence and results" (800; with the IR
# scan that follows, 813.5 tck cycles from the falling tck edge in Update-DR to the status
# Capture-DR edge); checked against the run length of the reference run below
IDLE_CYCLES = 800
# clk request synchroniser and edge detect (3 clk cycles), done synchroniser into tck (3 tck cycles)
REQ_SYNC_CLK = 3
DONE_SYNC_TCK = 3
# run limit of doc/interface.rst ("The test finishes in under 40,000 clk cycles")
RUN_LIMIT = 40000

# every input port of rut but the stream pins, held for the whole set; the reference bench drives
# the same values (tb/atpg/bist_ref_tb.sv ties them to 0)
LEVELS = [("dec_valid", 4), ("dec_data", 64), ("ins_valid", 1), ("ins_data", 48), ("vic_req_valid", 1),
          ("vic_ready", 1), ("ring_clk", 1), ("ring_rst_n", 1), ("ring_in_valid", 1), ("ring_in_data", 8),
          ("test_mode", 1), ("scan_en", 1), ("scan_in", 16)]
STREAM_INPUTS = ("clk", "rst_n", "tck", "trst_n", "tms", "tdi")
# before the tck stream starts: tck low, trst_n low (as the stuck-at set leaves it), tms 1, tdi 0
BEFORE_TCK = (0, 1, 0)


class SetError(Exception):
    pass


# ------------------------------------------------------------------------------------------------
# algorithm model (doc/interface.rst, "TAP and memory BIST")

def rst_table(path, anchor, columns):
    """Rows of the RST list-table whose header row contains anchor, as lists of cell texts (the
    header row first); a row with another cell count is an error."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    hit = next((i for i, line in enumerate(lines) if anchor in line and line.strip().startswith("-")), None)
    if hit is None:
        raise SetError(f"{path}: no table with a header cell '{anchor}'")
    begin = next((i for i in range(hit, -1, -1) if lines[i].startswith(".. list-table::")), None)
    if begin is None:
        raise SetError(f"{path}: the cell '{anchor}' is not in a list-table")
    rows = []
    for line in lines[begin + 1:]:
        stripped = line.strip()
        if stripped and not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows:
            rows[-1][-1] += " " + stripped
    bad = [r for r in rows if len(r) != columns]
    if bad or len(rows) < 2:
        raise SetError(f"{path}: table at '{anchor}' is not {columns} cells a row")
    return rows


def algorithm(interface):
    """Memories of the algorithm table: [(name, N, n, backgrounds, poly, seed, indices)]."""
    rows = rst_table(interface, "LFSR polynomial constant P", 5)
    memories = []
    for cells in rows[1:]:
        size = re.match(r"([\d,]+)\s*x\s*(\d+)", cells[1])
        if not size:
            raise SetError(f"{interface}: algorithm row '{cells[0]}' has no size 'N x n'")
        words, bits = int(size.group(1).replace(",", "")), int(size.group(2))
        backgrounds = int(cells[2])
        poly = int(cells[3].replace("_", ""), 16)
        seed = int(cells[4].replace("_", ""), 16)
        span = re.search(r"(\d+) to (\d+)", cells[0])
        indices = list(range(int(span.group(1)), int(span.group(2)) + 1)) if span else None
        memories.append((cells[0], words, bits, backgrounds, poly, seed, indices))
    if not memories or memories[0][6] is None or len(memories) != 2:
        raise SetError(f"{interface}: expected the count-bank row (banks 0 to 7) and the list-memory row")
    # the list memory follows the banks (status index 8)
    name, words, bits, backgrounds, poly, seed, _ = memories[1]
    memories[1] = (name, words, bits, backgrounds, poly, seed, [memories[0][6][-1] + 1])
    return memories


def lfsr_step(word, bits, poly):
    top = (word >> (bits - 1)) & 1
    word = (word << 1) & ((1 << bits) - 1)
    return word ^ (poly if top else 0)


def read_sequence(words, bits, backgrounds, poly, seed):
    """(address, expected word) of every read in order: March C- per background, then the
    pseudo-random pass read back in write order."""
    mask = (1 << bits) - 1
    background = seed
    for _ in range(backgrounds):
        for address in range(words):
            yield address, background
        for address in range(words):
            yield address, background ^ mask
        for address in reversed(range(words)):
            yield address, background
        for address in reversed(range(words)):
            yield address, background ^ mask
        for address in range(words):
            yield address, background
        background = lfsr_step(background, bits, poly)
    word = seed
    for address in range(words):
        yield address, word
        word = lfsr_step(word, bits, poly)


def misr_run(words, bits, backgrounds, poly, seed, stuck=None):
    """(signature, fail, first failing address, reads) of one memory; stuck = (word, bit, value)."""
    signature = 0
    first = None
    reads = 0
    for address, expected in read_sequence(words, bits, backgrounds, poly, seed):
        reads += 1
        value = expected
        if stuck is not None and stuck[0] == address:
            value = (value & ~(1 << stuck[1])) | (stuck[2] << stuck[1])
            if value != expected and first is None:
                first = address
        fold = 0
        rest = value
        while rest:
            fold ^= rest & 0xFFFF
            rest >>= 16
        signature = ((signature << 1) & 0xFFFF) ^ (0x100B if signature & 0x8000 else 0) ^ fold
    return signature, first is not None, first or 0, reads


def model_results(interface, stuck=None):
    """Per memory index 0..8: (fail, first failing address, signature) of the algorithm with the
    stuck cells given ({memory: (word, bit, value)})."""
    stuck = stuck or {}
    results = {}
    cache = {}
    for _, words, bits, backgrounds, poly, seed, indices in algorithm(interface):
        for index in indices:
            fault = stuck.get(index)
            key = (words, bits, backgrounds, poly, seed, fault)
            if key not in cache:
                cache[key] = misr_run(words, bits, backgrounds, poly, seed, fault)
            signature, fail, first, _ = cache[key]
            results[index] = (int(fail), first, signature)
    return results


def status_fields(bits):
    """MBIST_STATUS (list of 0/1 ints, bit 0 first; doc/interface.rst) as a dict."""
    def value(low, width):
        return sum(bits[low + i] << i for i in range(width))
    fields = {"done": bits[0], "running": bits[1], "aborted": bits[2], "pass": bits[3], "cycles": value(4, 16),
              "memories": []}
    for m in range(9):
        base = 20 + 28 * m
        fields["memories"].append((bits[base], value(base + 1, 11), value(base + 12, 16)))
    return fields


def read_stuck_case(path):
    stuck = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "stuck" or len(words) != 5 or words[4] not in ("0", "1"):
                raise SetError(f"{path}:{number}: expected 'stuck <memory 0-8> <word> <bit> <0|1>'")
            memory, word, bit, value = (int(w) for w in words[1:])
            if not 0 <= memory <= 8 or memory in stuck:
                raise SetError(f"{path}:{number}: memory {memory} out of range or repeated")
            stuck[memory] = (word, bit, value)
    if not stuck:
        raise SetError(f"{path}: no stuck line")
    return stuck


# ------------------------------------------------------------------------------------------------
# TAP sequence

class Tap:
    """tck cycles (trst_n, tms, tdi) and the operations over them."""

    def __init__(self):
        self.cycles = []
        self.ops = []
        self.reads = []

    def clock(self, tms, tdi=0, trst_n=1):
        self.cycles.append((trst_n, tms, tdi))

    def op(self, name, text, body):
        first = len(self.cycles)
        body()
        self.ops.append((first, len(self.cycles) - first, name, text))

    def reset(self):
        # trst_n low for one tck cycle (doc/interface.rst minimum), tms 1: Test-Logic-Reset
        self.clock(1, 0, 0)
        self.clock(0)  # Run-Test/Idle

    def scan(self, kind, bits, name=None, ir=None):
        """IR or DR scan from Run-Test/Idle back to it; bits LSB first."""
        self.clock(1)  # Select-DR
        if kind == "ir":
            self.clock(1)  # Select-IR
        self.clock(0)  # Capture
        self.clock(0)  # Shift
        first = len(self.cycles)
        for index, bit in enumerate(bits):
            self.clock(1 if index == len(bits) - 1 else 0, bit)
        if name:
            self.reads.append((name, kind, ir, first, len(bits)))
        self.clock(1)  # Update
        self.clock(0)  # Run-Test/Idle

    def ir(self, code, name):
        self.scan("ir", [int(c) for c in reversed(code)], name=name, ir=code)

    def dr(self, ir, bits, name):
        self.scan("dr", bits, name=name, ir=ir)


def build_sequence(idle):
    tap = Tap()
    tap.op("trst", "trst_n pulse (1 tck cycle), Test-Logic-Reset, then Run-Test/Idle", tap.reset)
    tap.op("idcode", "DR scan 32 bits: IDCODE, selected by Test-Logic-Reset",
           lambda: tap.dr(IR_IDCODE, [0] * 32, "idcode"))
    tap.op("status_before", "IR 0011, DR scan 272 bits: MBIST_STATUS before the run (all 0 after the reset phase)",
           lambda: (tap.ir(IR_MBIST_STATUS, "ir_status_before"), tap.dr(IR_MBIST_STATUS, [0] * STATUS_W, "status_before")))
    tap.op("start", "IR 0010, DR scan 1 bit = 1: MBIST_CTRL = 1 at the falling tck edge in Update-DR, which requests the run",
           lambda: (tap.ir(IR_MBIST_CTRL, "ir_start"), tap.dr(IR_MBIST_CTRL, [1], "ctrl_before")))
    tap.op("run", f"Run-Test/Idle {idle} tck cycles: the BIST run on clk",
           lambda: [tap.clock(0) for _ in range(idle)])
    tap.op("status_after", "IR 0011, DR scan 272 bits: MBIST_STATUS after the run",
           lambda: (tap.ir(IR_MBIST_STATUS, "ir_status_after"), tap.dr(IR_MBIST_STATUS, [0] * STATUS_W, "status_after")))
    tap.op("clear", "IR 0010, DR scan 1 bit = 0: MBIST_CTRL = 0, done clears",
           lambda: (tap.ir(IR_MBIST_CTRL, "ir_clear"), tap.dr(IR_MBIST_CTRL, [0], "ctrl_after")))
    return tap


def update_dr_cycle(tap, name):
    """tck cycle whose rising edge enters Update-DR after the read named."""
    for read_name, _, _, first, bits in tap.reads:
        if read_name == name:
            return first + bits
    raise SetError(f"no read {name}")


def request_cycle(tap):
    """tck cycle that starts with the falling edge in Update-DR of MBIST_CTRL = 1, where MBIST_CTRL
    loads (IEEE 1149.1; rtl/rut_tap.sv) and requests the run. The status Capture-DR edge is the
    rising edge of its cycle, 20 ns into it, so capture - request whole cycles bound the time from
    the request from below."""
    return update_dr_cycle(tap, "ctrl_before") + 1


# ------------------------------------------------------------------------------------------------
# file format 'rut-bist 1'

def compress(cycles):
    """Runs of equal (trst_n, tms, tdi, tdo) tck cycles: [(first, count, values)]."""
    runs = []
    for index, values in enumerate(cycles):
        if runs and runs[-1][2] == values:
            runs[-1][1] += 1
        else:
            runs.append([index, 1, values])
    return runs


def write_set(path, data):
    lines = list(data["header"])
    lines += ["format rut-bist 1", "design rut", "timescale ps",
              f"clock clk period {data['clk_period']} fall 0 rise {data['clk_period'] // 2}",
              f"clock tck period {data['tck_period']} start {data['tck_start']} fall 0 rise {data['tck_rise']} "
              f"strobe {data['tck_strobe']}"]
    for name, width, value in data["levels"]:
        lines.append(f"level {name} {width} {format(value, f'0{width}b')}")
    lines.append("before_tck trst_n {} tms {} tdi {}".format(*data["before_tck"]))
    for first, count, value in data["rst_n"]:
        lines.append(f"rst_n {first} {count} {value}")
    lines.append(f"clk_cycles {data['clk_cycles']}")
    lines.append(f"tck_cycles {len(data['tck'])}")
    lines.append(f"bist_run {data['bist_run']} request_tck {data['request_tck']} idle_tck {data['idle']} "
                 f"needed_tck {data['needed_tck']}")
    ops = {first: (count, name, text) for first, count, name, text in data["ops"]}
    for first, count, values in compress(data["tck"]):
        for start in sorted(o for o in ops if first <= o < first + count):
            op_count, name, text = ops[start]
            lines.append(f"op {start} {op_count} {name}  # {text}")
        trst_n, tms, tdi, tdo = values
        lines.append(f"tck {first} {count} {trst_n} {tms} {tdi} {tdo}")
    for name, kind, ir, first, bits, expected in data["reads"]:
        lines.append(f"read {name} {kind} {ir} {first} {bits} {expected}")
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_set(path):
    """Parsed 'rut-bist 1' file; raises SetError on any line it cannot place."""
    data = {"levels": [], "rst_n": [], "tck": [], "ops": [], "reads": [], "clocks": {}, "header": []}
    seen_format = ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip() if not raw.startswith("op ") else raw.split("  #", 1)[0].strip()
            if not line:
                if raw.startswith("#") and not seen_format:
                    data["header"].append(raw.rstrip("\n"))
                continue
            words = line.split()
            key = words[0]
            where = f"{path}:{number}"
            if ended:
                raise SetError(f"{where}: text after 'end'")
            try:
                if key == "format":
                    if words[1:] != ["rut-bist", "1"]:
                        raise SetError(f"{where}: format is not 'rut-bist 1'")
                    seen_format = True
                elif not seen_format:
                    raise SetError(f"{where}: '{key}' before the format line")
                elif key in ("design", "timescale"):
                    data[key] = words[1]
                elif key == "clock":
                    fields = dict(zip(words[2::2], (int(w) for w in words[3::2])))
                    data["clocks"][words[1]] = fields
                elif key == "level":
                    name, width, bits = words[1], int(words[2]), words[3]
                    if len(bits) != width or set(bits) - {"0", "1"}:
                        raise SetError(f"{where}: level {name} is not {width} bits of 0/1")
                    data["levels"].append((name, width, int(bits, 2)))
                elif key == "before_tck":
                    fields = dict(zip(words[1::2], (int(w) for w in words[2::2])))
                    data["before_tck"] = (fields["trst_n"], fields["tms"], fields["tdi"])
                elif key == "rst_n":
                    first, count, value = (int(w) for w in words[1:4])
                    expected_first = sum(c for _, c, _ in data["rst_n"])
                    if first != expected_first or count <= 0 or value not in (0, 1):
                        raise SetError(f"{where}: rst_n run does not follow the previous one")
                    data["rst_n"].append((first, count, value))
                elif key == "clk_cycles":
                    data["clk_cycles"] = int(words[1])
                elif key == "tck_cycles":
                    data["tck_cycles"] = int(words[1])
                elif key == "bist_run":
                    fields = dict(zip(words[2::2], (int(w) for w in words[3::2])))
                    data["bist_run"] = int(words[1])
                    data["request_tck"] = fields["request_tck"]
                    data["idle"] = fields["idle_tck"]
                    data["needed_tck"] = fields["needed_tck"]
                elif key == "op":
                    data["ops"].append((int(words[1]), int(words[2]), words[3]))
                elif key == "tck":
                    first, count = int(words[1]), int(words[2])
                    trst_n, tms, tdi = (int(w) for w in words[3:6])
                    tdo = words[6]
                    if first != len(data["tck"]) or count <= 0 or tdo not in ("0", "1", "X") \
                            or not {trst_n, tms, tdi} <= {0, 1} or len(words) != 7:
                        raise SetError(f"{where}: bad tck line (cycles must follow on, tdo 0/1/X)")
                    data["tck"].extend([(trst_n, tms, tdi, tdo)] * count)
                elif key == "read":
                    name, kind, ir, first, bits, expected = words[1], words[2], words[3], int(words[4]), int(words[5]), words[6]
                    if len(expected) != bits or set(expected) - {"0", "1", "X"}:
                        raise SetError(f"{where}: read {name}: {bits} expected chars of 0/1/X needed")
                    data["reads"].append((name, kind, ir, first, bits, expected))
                elif key == "end":
                    ended = True
                else:
                    raise SetError(f"{where}: unknown line '{key}'")
            except (IndexError, ValueError, KeyError) as error:
                raise SetError(f"{where}: cannot parse '{line}' ({error})")
    if not ended:
        raise SetError(f"{path}: no final 'end' (truncated file?)")
    for key in ("clk_cycles", "tck_cycles", "bist_run", "before_tck"):
        if key not in data:
            raise SetError(f"{path}: no {key} line")
    if set(data["clocks"]) != {"clk", "tck"}:
        raise SetError(f"{path}: clock lines for clk and tck needed")
    if data["tck_cycles"] != len(data["tck"]):
        raise SetError(f"{path}: tck_cycles {data['tck_cycles']} but {len(data['tck'])} tck cycles listed")
    if sum(c for _, c, _ in data["rst_n"]) != data["clk_cycles"]:
        raise SetError(f"{path}: the rst_n runs do not cover the {data['clk_cycles']} clk cycles")
    for name, _, _, first, bits, expected in data["reads"]:
        column = "".join(c[3] for c in data["tck"][first:first + bits])
        if column != expected:
            raise SetError(f"{path}: read {name} differs from the tdo column of tck cycles {first} to {first + bits - 1}")
    return data


# ------------------------------------------------------------------------------------------------
# generator

def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def reset_minimum(interface):
    """rst_n's minimum low time in clk cycles from the reset table of doc/interface.rst."""
    for cells in rst_table(interface, "minimum low time", 3)[1:]:
        if cells[0] == "``rst_n``":
            match = re.fullmatch(r"(\d+) ``clk`` cycles", cells[1].strip())
            if not match:
                raise SetError(f"{interface}: rst_n minimum '{cells[1]}' is not 'N ``clk`` cycles'")
            return int(match.group(1))
    raise SetError(f"{interface}: the reset table has no rst_n row")


def idcode_of(tap_rtl):
    with open(tap_rtl) as handle:
        match = re.search(r"localparam\s+logic\s+\[IDCODE_W-1:0\]\s+IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)", handle.read())
    if not match:
        raise SetError(f"{tap_rtl}: no IDCODE localparam")
    return int(match.group(1).replace("_", ""), 16)


def reference_run(args, tap, rst_cycles, tck_start, stuck):
    os.makedirs(args.work, exist_ok=True)
    stim = os.path.join(args.work, "stim.mem")
    strobes_path = os.path.join(args.work, "strobes.txt")
    with open(stim, "w") as handle:
        handle.write("// Generated by scripts/atpg/bist_set.py: trst_n tms tdi, one tck cycle a line\n")
        for trst_n, tms, tdi in tap.cycles:
            handle.write(f"{trst_n}{tms}{tdi}\n")
    if os.path.exists(strobes_path):
        os.remove(strobes_path)
    files = list(args.rtl_pkg_first) + list(args.models) + [os.path.join(ROOT, REF_BENCH)]
    list_path = os.path.join(args.work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(args.simulator) + [list_path, f"+stim={stim}", f"+out={strobes_path}",
                                             f"+tck_cycles={len(tap.cycles)}", f"+tck_start_ps={tck_start}",
                                             f"+rst_cycles={rst_cycles}"]
    for letter, (memory, (word, bit, value)) in zip("ab", sorted(stuck.items())):
        command.append(f"+bist_stuck_{letter}={memory},{word},{bit},{value}")
    log_path = os.path.join(args.work, "reference.log")
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"bist_set: reference run timed out after {args.timeout} s\n", -1
    with open(log_path, "w") as handle:
        handle.write(" ".join(shlex.quote(w) for w in command) + "\n" + output)
    seconds = time.time() - started
    for line in output.splitlines():
        if line.startswith(("bist_ref_tb:", "BENCH")):
            print(f"bist_set: reference: {line}")
    if code != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
        raise SetError(f"reference simulation failed (exit {code}); log {log_path}")
    if not os.path.exists(strobes_path):
        raise SetError(f"reference simulation wrote no strobes; log {log_path}")
    with open(strobes_path) as handle:
        strobes = [line.strip().upper() for line in handle if line.strip()]
    if len(strobes) != len(tap.cycles) or set(strobes) - {"0", "1", "X", "Z"}:
        raise SetError(f"{strobes_path}: {len(strobes)} strobes of {len(tap.cycles)} tck cycles, or values other than 0/1/x/z")
    print(f"bist_set: reference run in {seconds:.0f} s: {len(strobes)} strobes, {strobes.count('X')} X, "
          f"{strobes.count('Z')} Z; log {log_path}")
    return strobes


def check_reference(args, tap, strobes):
    """Problems of the reference run against the model; returns (problems, reads, run cycles)."""
    problems = []
    reads = []
    decoded = {}
    for name, kind, ir, first, bits in tap.reads:
        expected = "".join(strobes[first:first + bits])
        reads.append((name, kind, ir, first, bits, expected))
        if set(expected) - {"0", "1"}:
            problems.append(f"read {name}: {sum(c not in '01' for c in expected)} of {bits} bits are X or Z")
            continue
        decoded[name] = [int(c) for c in expected]
    for name, _, _, _, _ in tap.reads:
        if name.startswith("ir_") and name in decoded:
            value = "".join(str(b) for b in reversed(decoded[name]))
            if value != IR_CAPTURE:
                problems.append(f"read {name}: IR capture {value}, not {IR_CAPTURE}")
    if "idcode" in decoded:
        value = sum(b << i for i, b in enumerate(decoded["idcode"]))
        if value != idcode_of(args.tap_rtl):
            problems.append(f"read idcode: 0x{value:08X}, not the IDCODE of {os.path.relpath(args.tap_rtl, ROOT)}")
    if "ctrl_before" in decoded and decoded["ctrl_before"] != [0]:
        problems.append("read ctrl_before: MBIST_CTRL captured 1 before the start")
    if "ctrl_after" in decoded and decoded["ctrl_after"] != [1]:
        problems.append("read ctrl_after: MBIST_CTRL captured 0 before the clear")
    if "status_before" in decoded and any(decoded["status_before"]):
        fields = status_fields(decoded["status_before"])
        problems.append(f"read status_before: not all 0 after the reset phase (done {fields['done']}, running "
                        f"{fields['running']}, aborted {fields['aborted']}, pass {fields['pass']}, cycles {fields['cycles']})")
    cycles = None
    if "status_after" in decoded:
        fields = status_fields(decoded["status_after"])
        cycles = fields["cycles"]
        model = model_results(args.interface)
        for key, want in (("done", 1), ("running", 0), ("aborted", 0), ("pass", 1)):
            if fields[key] != want:
                problems.append(f"read status_after: {key} = {fields[key]}, the fault-free run gives {want}")
        if not 0 < cycles < RUN_LIMIT:
            problems.append(f"read status_after: cycles {cycles} outside 1 to {RUN_LIMIT - 1} (doc/interface.rst limit)")
        for m in range(9):
            got = fields["memories"][m]
            if got != model[m]:
                problems.append(f"read status_after: memory {m} fail {got[0]} address {got[1]} signature 0x{got[2]:04X}; "
                                f"the algorithm model gives fail {model[m][0]} address {model[m][1]} signature 0x{model[m][2]:04X}")
    if cycles:
        request = request_cycle(tap)
        capture = update_dr_cycle(tap, "status_after") - STATUS_W - 1
        run_ps = (REQ_SYNC_CLK + cycles) * CLK_PERIOD
        needed = -(-run_ps // TCK_PERIOD) + DONE_SYNC_TCK
        if capture - request < needed:
            problems.append(f"request to status Capture-DR is {capture - request} tck cycles; the run needs {needed}")
    return problems, reads, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of rut, package first")
    parser.add_argument("--models", nargs="+", required=True, help="macro models (fault package first) and the clock gate model")
    parser.add_argument("--simulator", required=True, help="four-state simulator command; the file list and plusargs follow")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--work", required=True, help="folder of the reference run")
    parser.add_argument("--out", help="pattern file to write (not with --stuck)")
    parser.add_argument("--stuck", help="planted case: stuck cells in the reference run; the checks must fail")
    parser.add_argument("--idle", type=int, default=IDLE_CYCLES, help="Run-Test/Idle tck cycles for the run")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of the reference run (s)")
    args = parser.parse_args()
    started = time.time()
    try:
        if bool(args.out) == bool(args.stuck):
            raise SetError("give --out (the set) or --stuck (the planted case), not both or neither")
        args.rtl_pkg_first = [os.path.abspath(p) for p in args.rtl]
        args.models = [os.path.abspath(p) for p in args.models]
        taps = [p for p in args.rtl_pkg_first if os.path.basename(p) == "rut_tap.sv"]
        if not taps:
            raise SetError("the RTL list has no rut_tap.sv")
        args.tap_rtl = taps[0]
        stuck = read_stuck_case(args.stuck) if args.stuck else {}
        if len(stuck) > 2:
            raise SetError("the reference bench takes two stuck cells at most")
        rst_cycles = reset_minimum(args.interface)
        tck_start = (rst_cycles + RELEASE_CYCLES) * CLK_PERIOD
        tap = build_sequence(args.idle)
        print(f"bist_set: rst_n low {rst_cycles} clk cycles (doc/interface.rst minimum), tck from {tck_start} ps, "
              f"{len(tap.cycles)} tck cycles, {len(tap.reads)} reads"
              + (f"; planted stuck cells {stuck}" if stuck else ""))
        strobes = reference_run(args, tap, rst_cycles, tck_start, stuck)
        problems, reads, cycles = check_reference(args, tap, strobes)
    except (SetError, OSError) as error:
        print(f"bist_set: {error}")
        print("BIST SET FAIL")
        return 1
    for problem in problems:
        print(f"bist_set: reference run disagrees with the model: {problem}")
    if stuck:
        print(f"bist_set: planted case: {len(problems)} disagreements ({time.time() - started:.0f} s)")
        print("BIST SET FAIL")
        return 1
    if problems:
        print("BIST SET FAIL")
        return 1

    end_ps = tck_start + len(tap.cycles) * TCK_PERIOD
    clk_cycles = -(-end_ps // CLK_PERIOD)
    request = request_cycle(tap)
    run_ps = (REQ_SYNC_CLK + cycles) * CLK_PERIOD
    needed = -(-run_ps // TCK_PERIOD) + DONE_SYNC_TCK
    rtl_digest = digest(args.rtl_pkg_first + args.models + [os.path.join(ROOT, REF_BENCH)])
    header = [
        "# rut memory BIST pattern set (DR-13). Generated by scripts/atpg/bist_set.py; do not edit.",
        f"# expected tdo: four-state RTL simulation from an all-X start ({REF_BENCH}, '{args.simulator}'),",
        f"#   RTL, models and bench sha256 {rtl_digest}",
        "# Protocol (doc/test.rst 'Memory BIST pattern set'; format doc/atpg_interface.rst 'BIST pattern file'):",
        "#  time 0: every level applied, clk low, rst_n low, tck low, trst_n low (before_tck);",
        f"#  clk: falls at {CLK_PERIOD} n ps, rises at {CLK_PERIOD} n + {CLK_PERIOD // 2} ps; rst_n changes at clk falling edges;",
        f"#  tck cycle k: [{tck_start} + {TCK_PERIOD} k, +{TCK_PERIOD}) ps; trst_n, tms, tdi change as tck falls at its start,",
        f"#  tdo strobed at +{TCK_STROBE} ps, tck rises at +{TCK_RISE} ps; every tck edge falls on a clk falling edge;",
        f"#  BIST run: {cycles} clk cycles (status field cycles of the reference run) from the request, which",
        f"#  MBIST_CTRL makes at the falling tck edge in Update-DR, the start of tck cycle {request};",
        f"#  {args.idle} Run-Test/Idle cycles follow.",
    ]
    data = {
        "header": header, "clk_period": CLK_PERIOD, "tck_period": TCK_PERIOD, "tck_start": tck_start,
        "tck_rise": TCK_RISE, "tck_strobe": TCK_STROBE,
        "levels": [(name, width, 0) for name, width in LEVELS], "before_tck": BEFORE_TCK,
        "rst_n": [(0, rst_cycles, 0), (rst_cycles, clk_cycles - rst_cycles, 1)], "clk_cycles": clk_cycles,
        "bist_run": cycles, "request_tck": request, "idle": args.idle, "needed_tck": needed,
        "ops": tap.ops, "tck": [c + (s if s in ("0", "1") else "X",) for c, s in zip(tap.cycles, strobes)],
        "reads": reads,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".tmp"
    write_set(temporary, data)
    try:
        again = read_set(temporary)
    except SetError as error:
        print(f"bist_set: the written file does not read back: {error}")
        print("BIST SET FAIL")
        return 1
    if [c[:3] for c in again["tck"]] != tap.cycles or len(again["reads"]) != len(reads):
        print("bist_set: the written file does not read back to the sequence")
        print("BIST SET FAIL")
        return 1
    os.replace(temporary, args.out)
    known = sum(c[3] != "X" for c in data["tck"])
    print(f"bist_set: {args.out}: {len(tap.cycles)} tck cycles ({known} strobes 0/1, {len(tap.cycles) - known} X), "
          f"{clk_cycles} clk cycles, run {cycles} clk cycles, idle {args.idle} tck (needed {needed}); "
          f"{time.time() - started:.0f} s")
    print("BIST SET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
