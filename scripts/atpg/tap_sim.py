#!/usr/bin/env python3
"""TAP pattern set (review item R7-1): writer of the tester file and sequential fault credit of it.

Function:
  write   builds the TCK sequence of doc/test.rst "TAP pattern set" (trst_n reset, IDCODE, IR
          capture, BYPASS, instruction decode, MBIST_CTRL written and read back, MBIST_STATUS
          shift-through, tms reset, trst_n during Shift-DR), simulates it fault-free over the ATPG
          model of the routed netlist and writes the tester file (format "rut-tap 1",
          doc/atpg_interface.rst "TAP pattern file") with the expected tdo of every cycle: 0, 1, or
          X where the simulation leaves it unknown. No expected value is typed.
  credit  reads a delivered tester file (and nothing else of the sequence), checks its header
          against the netlist and the model, re-simulates it fault-free (every expected tdo must
          equal the simulation, X for X) and with every fault of the TAP's sequential cone, and
          writes tap.txt: one line per simulated fault, '<sid> <v> <first detecting cycle>' or
          '<sid> <v> -'. A fault is detected at a strobe (a cycle whose expected tdo is 0 or 1)
          when the faulty machine's tdo is the opposite known value. scripts/atpg/report.py credits
          the detected AU, ND and PT faults of the engine as DT (subclass tap).
  doc     checks (--check) or rewrites (--write) the generated block of doc/test.rst, "TAP pattern
          set": the step table of the delivered file and the credit's counts.
Simulation: three-valued, bit-parallel over faults (Python integers; bit 0 the good machine), on
the model of scripts/atpg/netlist_model.py. The tck flops (non-scan, on the tck tree) are state:
next IQN = !D on the edge their clock pin sees (rising or falling, traced through the netlist's
tck tree); an active asynchronous clear or preset overrides it through the model's QN function.
Before cycle 0 the file's 'setup clk N' frames clock the scan registers N times with the file's
'hold' levels (rst_n low: the core's synchronous resets act), trst_n low and tck low; only the
registers within N clock frames of the TAP's inputs are followed, the rest stay X (conservative:
three-valued simulation is monotone in X). After the setup no core clock runs: the core state is
fixed. Macros, non-scan flops off the tck tree (unless cleared or preset asynchronously) and every
other register start and stay X. One cycle: inputs applied with tck low, rising edge, falling
edge, strobe (tdo as the falling edge left it); a cycle with tck = 0 gives no edge.
Faults simulated: stuck-at 0 and 1 on every site whose node is in the combinational cone of tdo
and of the tck flops' pins, or of the next state of a followed register; a clock site's faults
remove its edges (both inject activity 0), as in the model.
Latency: write about a minute, credit a few minutes on the full design (load 30 s).
Exit 1 on a missing pin or port, an unsupported flop, a clock polarity that cannot be traced, an
unparsed or inconsistent tester file, a header digest that is not the netlist's or the model's, an
expected tdo the simulation does not give, or no strobe.
"""

import argparse
import hashlib
import os
import re
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from model_sim import Model, ModelParseError  # noqa: E402
from netlist_model import ModelError, load  # noqa: E402
from chain_flush import single_input_polarity, inputs_of  # noqa: E402
import bench_gen  # noqa: E402

GENERATOR = "scripts/atpg/tap_sim.py"
FORMAT = "rut-tap 1"
TCK_PERIOD_NS = 40
# one cycle: inputs at 0 ns, tck rises at 10 ns and falls at 30 ns, tdo strobed at 38 ns
EDGES_NS = (0, 10, 30, 38)
CORE_CLOCK = "clk"
SETUP_CLK_PULSES = 2
TAP_PINS = ("tck", "tms", "tdi", "trst_n")
IDCODE_BITS = 32
STATUS_BITS = 272
IR_BITS = 4
IR_IDCODE, IR_CTRL, IR_STATUS, IR_BYPASS = 0b0001, 0b0010, 0b0011, 0b1111
TEST_PATTERN = 0xA5C3_0F96


class TapError(Exception):
    pass


# --------------------------------------------------------------------------------------------------
# sequence

# IEEE 1149.1 controller: next state by tms
NEXT = {
    "reset": ("idle", "reset"), "idle": ("idle", "select_dr"), "select_dr": ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"), "shift_dr": ("shift_dr", "exit1_dr"), "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"), "exit2_dr": ("shift_dr", "update_dr"), "update_dr": ("idle", "select_dr"),
    "select_ir": ("capture_ir", "reset"), "capture_ir": ("shift_ir", "exit1_ir"), "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"), "pause_ir": ("pause_ir", "exit2_ir"), "exit2_ir": ("shift_ir", "update_ir"),
    "update_ir": ("idle", "select_dr"),
}


class Sequence:
    """Cycles (tck, tms, tdi, trst_n) and the steps that group them; tracks the controller state."""

    def __init__(self):
        self.cycles = []
        self.steps = []
        self.state = None

    def step(self, name, what):
        self.steps.append([name, len(self.cycles), 0, what])

    def cycle(self, tms, tdi=0, trst=1, tck=1):
        self.cycles.append((tck, tms, tdi, trst))
        self.steps[-1][2] += 1
        if not trst:
            self.state = "reset"
        elif tck and self.state is not None:
            self.state = NEXT[self.state][tms]

    def expect(self, state):
        if self.state != state:
            raise TapError(f"sequence: in {self.state}, expected {state} (step {self.steps[-1][0]})")

    def scan(self, kind, bits, pause_after=(), pause_cycles=2, end="idle"):
        """From Run-Test/Idle (or Select-DR after a scan with end='select'): a DR or IR scan shifting
        bits (LSB first), through Pause after each bit count in pause_after; ends in Run-Test/Idle,
        or in Select-DR."""
        if self.state != "select_dr":
            self.expect("idle")
            self.cycle(1)                                   # Select-DR
        if kind == "ir":
            self.cycle(1)                                   # Select-IR
        self.cycle(0)                                       # Capture
        if not bits:
            self.cycle(1)                                   # Exit1 straight from Capture
        else:
            self.cycle(0)                                   # Shift (entered; no shift on this edge)
            for index, bit in enumerate(bits):
                last = index == len(bits) - 1
                if index + 1 in pause_after and not last:
                    self.cycle(1, bit)                      # shift, to Exit1
                    for _ in range(pause_cycles):
                        self.cycle(0)                       # Pause
                    self.cycle(1)                           # Exit2
                    self.cycle(0)                           # Shift (entered)
                else:
                    self.cycle(1 if last else 0, bit)
        self.expect(f"exit1_{kind}")
        self.cycle(1)                                       # Update
        if end == "idle":
            self.cycle(0)
            self.expect("idle")
        elif end == "select":
            self.cycle(1)
            self.expect("select_dr")

    def ir(self, code, **options):
        self.scan("ir", [(code >> i) & 1 for i in range(IR_BITS)], **options)

    def tms_reset(self):
        for _ in range(5):
            self.cycle(1)
        self.expect("reset")
        self.cycle(0)
        self.expect("idle")


def bits_of(value, count):
    return [(value >> i) & 1 for i in range(count)]


def build_sequence():
    """The TAP pattern set of doc/test.rst "TAP pattern set"."""
    seq = Sequence()
    pattern = bits_of(TEST_PATTERN, 32)
    inverse = [1 - bit for bit in pattern]
    seq.step("trst_n-reset", "trst_n low for 3 tck cycles: Test-Logic-Reset, IR = IDCODE, MBIST_CTRL = 0, tdo 0; the "
             "BIST synchronisers take the core's reset status")
    for _ in range(3):
        seq.cycle(1, 0, 0)
    seq.step("to-Run-Test/Idle", "trst_n high, tms = 1 twice (Test-Logic-Reset holds), then tms = 0")
    seq.cycle(1)
    seq.cycle(1)
    seq.cycle(0)
    seq.cycle(0)
    seq.expect("idle")
    seq.step("IDCODE", "DR scan of 64 bits with the reset instruction: 0x15254001 out, then the 32 bits shifted "
             "in (0xA5C30F96) come out: capture value and 32-bit length")
    seq.scan("dr", pattern + inverse)
    seq.step("IR-capture-BYPASS", "IR scan loading 1111 through Pause-IR: capture 0101 out; then an IR scan of "
             "12 bits (the 4-bit register delays tdi by 4) ending in 1111")
    seq.ir(IR_BYPASS, pause_after=(2,))
    seq.scan("ir", [1, 0, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1])
    seq.step("BYPASS", "DR scan of 33 bits through Pause-DR: 0 captured, then tdi delayed by one bit; an empty DR "
             "scan (Capture-DR to Exit1-DR)")
    seq.scan("dr", pattern + [0], pause_after=(16,))
    seq.scan("dr", [])
    seq.step("instruction-decode", "each other code (0000, 0100 to 1110) by IR scan, each followed by an 8-bit DR "
             "scan that must show BYPASS (0, then tdi delayed by one); one empty IR scan (IR := capture 0101)")
    for code in (0b0000, 0b0100, 0b0101, 0b0110, 0b0111, 0b1000, 0b1001, 0b1010, 0b1011, 0b1100, 0b1101, 0b1110):
        seq.ir(code)
        seq.scan("dr", pattern[code:code + 4] + inverse[code:code + 4])
    seq.scan("ir", [])
    seq.scan("dr", inverse[:8])
    seq.step("MBIST_CTRL", "IR 0010; write 1 (0 captured), read back 1 while writing 1 (2-bit scan ending in "
             "Select-DR), write 0 (1 captured), read back 0 while writing 1, read back 1 (core clock stopped: no "
             "BIST starts)")
    seq.ir(IR_CTRL)
    seq.scan("dr", [1])
    seq.scan("dr", [0, 1], end="select")
    seq.scan("dr", [0])
    seq.scan("dr", [1])
    seq.scan("dr", [1])
    seq.step("MBIST_STATUS", "BYPASS DR scan of 280 ones (they enter the shared register at both ends, so "
             "its upper stages hold 1 before the next capture); IR 0011; DR scan of 609 bits: the 272 captured status "
             "bits (core held in reset: done, running, aborted, pass 0, fields 0), 272 alternating bits shifted in, "
             "Pause-DR, one shift, Pause-DR (every stage holds 0 once and 1 once), then all of it out, then 64 "
             "pattern bits out: each of the 272 stages shifts, holds and captures both values")
    seq.scan("dr", [1] * 280)
    seq.ir(IR_STATUS)
    alternating = [index & 1 for index in range(STATUS_BITS)]
    seq.scan("dr", alternating + [0] + (pattern * 9)[:STATUS_BITS - 64] + pattern + inverse + pattern + inverse,
             pause_after=(STATUS_BITS, STATUS_BITS + 1))
    seq.step("tms-reset", "IR 0010 with MBIST_CTRL = 1 (read back), five tms = 1 cycles to Test-Logic-Reset "
             "(through Select-IR), then IDCODE captured without an IR scan, and MBIST_CTRL reads 0")
    seq.ir(IR_CTRL)
    seq.scan("dr", [1])
    seq.tms_reset()
    seq.scan("dr", inverse + [1, 0, 1, 1])
    seq.ir(IR_CTRL)
    seq.scan("dr", [1])
    seq.step("trst_n-in-Shift-DR", "with MBIST_CTRL = 1 and IR = MBIST_STATUS, trst_n falls in Shift-DR while tdo "
             "shows 1, with tck held (the clear alone must take tdo to 0), then a cycle with tck; after it IDCODE is "
             "captured and MBIST_CTRL reads 0")
    seq.ir(IR_STATUS)
    seq.cycle(1)
    seq.cycle(0)
    seq.cycle(0)                                            # Shift-DR: tdo = status bit 0
    for bit in [1, 1, 1, 1]:
        seq.cycle(0, bit)
    # status is 272 bits: the ones just shifted in are far from tdo; shift 272 more to bring one out
    for bit in [0] * (STATUS_BITS - 5):
        seq.cycle(0, bit)
    seq.expect("shift_dr")
    seq.cycle(0, 0, 1, tck=1)                               # tdo now shows one of the 1s
    seq.cycle(0, 0, 0, tck=0)                               # trst_n low, tck held: the clear alone
    seq.cycle(1, 0, 0, tck=1)
    seq.cycle(1, 0, 1)
    seq.cycle(0)
    seq.expect("idle")
    seq.scan("dr", pattern)
    seq.ir(IR_CTRL)
    seq.scan("dr", [0])
    seq.step("trst_n-in-Exit2-DR", "IR 0011, DR scan to Exit2-DR (state code 0000), trst_n low with tck held: every "
             "state bit must be preset (one left out gives Capture-IR, Update-IR, Pause-IR or Select-DR); then "
             "tms = 0 and a 40-bit DR scan that must show IDCODE")
    seq.ir(IR_STATUS)
    for tms in (1, 0, 0, 0, 0, 1, 0, 1):                     # Select, Capture, Shift, 2 shifts, Exit1, Pause, Exit2
        seq.cycle(tms)
    seq.expect("exit2_dr")
    seq.cycle(0, 0, 0, tck=0)                               # trst_n low, tck held
    seq.cycle(0, 0, 1)                                      # Test-Logic-Reset to Run-Test/Idle
    seq.expect("idle")
    seq.scan("dr", inverse + pattern[:8])
    seq.step("end", "five tms = 1 cycles: Test-Logic-Reset")
    for _ in range(5):
        seq.cycle(1)
    seq.expect("reset")
    return seq


# --------------------------------------------------------------------------------------------------
# tester file

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_inputs(netlist_path):
    with open(netlist_path) as handle:
        text = handle.read()
    _, ports = bench_gen.read_ports(text)
    bits = bench_gen.port_bits(ports)
    return [bit[1] for bit in bits if bit[0] == "input"], [bit[1] for bit in bits if bit[0] == "output"]


def write_file(path, args, sequence, expected, holds, pulses, stats):
    strobes = sum(1 for value in expected if value != "X")
    lines = [
        f"# rut TAP pattern set (review item R7-1). Generated by {GENERATOR} write; do not edit.",
        f"# design {stats['design']}; netlist {os.path.basename(args.netlist)} sha256 {sha256(args.netlist)}",
        f"# model {os.path.basename(args.model)} sha256 {sha256(args.model)}",
        f"# {len(sequence.cycles)} tck cycles, {strobes} strobes (expected tdo 0 or 1), "
        f"{len(sequence.cycles) - strobes} X; expected tdo from the fault-free three-valued simulation of the model",
        "# Protocol (doc/atpg_interface.rst, \"TAP pattern file\"; doc/test.rst, \"TAP pattern set\"):",
        f"#  every input port not driven per cycle is held at its 'hold' level for the whole set: rst_n and",
        f"#  ring_rst_n low (core and ring in reset), test_mode = 0 and scan_en = 0 (functional mode), ring_clk",
        f"#  low, data and scan inputs 0. Before cycle 0, with trst_n low and tck low, {pulses} pulses on {CORE_CLOCK}",
        f"#  (10 ns period, 'setup'): the core's synchronous resets act, so the BIST status (running 0, done 0)",
        f"#  is known. Then {CORE_CLOCK} stays low: no BIST starts when MBIST_CTRL is written 1.",
        f"#  One line per tck cycle of {TCK_PERIOD_NS} ns: tms, tdi and trst_n change at {EDGES_NS[0]} ns with tck low;",
        f"#  tck rises at {EDGES_NS[1]} ns and falls at {EDGES_NS[2]} ns (tck = 0 in the line: no pulse in this",
        f"#  cycle); tdo, which changes on the falling edge, is strobed at {EDGES_NS[3]} ns.",
        "#  X: do not compare (the simulation leaves tdo unknown there: a register the sequence has not yet",
        "#  set, or core state the setup does not reset). Only tdo is strobed; other outputs are not compared.",
        f"format {FORMAT}",
        f"tck_period_ns {TCK_PERIOD_NS}",
        f"timing_ns {' '.join(str(t) for t in EDGES_NS)}",
    ]
    for name in sorted(holds, key=bench_gen_sort):
        lines.append(f"hold {name} {holds[name]}")
    lines.append(f"setup {CORE_CLOCK} {pulses}")
    for name, first, count, what in sequence.steps:
        if " " in name:
            raise TapError(f"step name '{name}' has a space")
        lines.append(f"step {first} {count} {name} {what}")
    lines.append(f"cycles {len(sequence.cycles)}")
    lines.append(f"strobes {strobes}")
    lines.append("# cycle <k> <tck> <tms> <tdi> <trst_n> <expected tdo>")
    for index, ((tck, tms, tdi, trst), value) in enumerate(zip(sequence.cycles, expected)):
        lines.append(f"cycle {index} {tck} {tms} {tdi} {trst} {value}")
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return strobes


def bench_gen_sort(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def read_file(path):
    """Parsed tester file; raises TapError on any unparsed or inconsistent line."""
    data = {"holds": {}, "steps": [], "cycles": [], "setup": None, "netlist_sha256": None, "model_sha256": None}
    count = strobes = None
    seen_format = ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("#"):
                words = line.split()
                if "netlist" in words and "sha256" in words:
                    data["netlist_sha256"] = words[words.index("sha256") + 1]
                elif len(words) >= 4 and words[1] == "model" and words[3] == "sha256":
                    data["model_sha256"] = words[4]
                continue
            if not line.strip():
                continue
            if ended:
                raise TapError(f"{where}: text after 'end'")
            words = line.split()
            key = words[0]
            try:
                if key == "format":
                    if " ".join(words[1:]) != FORMAT:
                        raise TapError(f"{where}: format is not '{FORMAT}'")
                    seen_format = True
                elif not seen_format:
                    raise TapError(f"{where}: '{key}' before the format line")
                elif key == "tck_period_ns":
                    if words[1:] != [str(TCK_PERIOD_NS)]:
                        raise TapError(f"{where}: tck period {words[1:]} is not {TCK_PERIOD_NS} ns")
                elif key == "timing_ns":
                    if words[1:] != [str(t) for t in EDGES_NS]:
                        raise TapError(f"{where}: timing {words[1:]} is not {list(EDGES_NS)}")
                elif key == "hold":
                    if len(words) != 3 or words[2] not in ("0", "1") or words[1] in data["holds"] or words[1] in TAP_PINS:
                        raise ValueError
                    data["holds"][words[1]] = int(words[2])
                elif key == "setup":
                    if len(words) != 3 or words[1] != CORE_CLOCK or data["setup"] is not None:
                        raise ValueError
                    data["setup"] = int(words[2])
                    if data["setup"] < 0:
                        raise ValueError
                elif key == "step":
                    first, length = int(words[1]), int(words[2])
                    if len(words) < 5:
                        raise ValueError
                    data["steps"].append({"first": first, "count": length, "name": words[3],
                                          "what": " ".join(words[4:])})
                elif key == "cycles":
                    count = int(words[1])
                elif key == "strobes":
                    strobes = int(words[1])
                elif key == "cycle":
                    if len(words) != 7:
                        raise ValueError
                    index = int(words[1])
                    bits = words[2:6]
                    if index != len(data["cycles"]) or any(bit not in ("0", "1") for bit in bits) or words[6] not in ("0", "1", "X"):
                        raise ValueError
                    data["cycles"].append((int(bits[0]), int(bits[1]), int(bits[2]), int(bits[3]), words[6]))
                elif key == "end" and len(words) == 1:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise TapError(f"{where}: unparsed line: {line[:120]}")
    if not ended:
        raise TapError(f"{path}: no final 'end' (truncated file?)")
    if data["setup"] is None:
        raise TapError(f"{path}: no 'setup {CORE_CLOCK} N' line")
    if count is None or count != len(data["cycles"]) or not data["cycles"]:
        raise TapError(f"{path}: 'cycles {count}' but {len(data['cycles'])} cycle lines")
    known = sum(1 for cycle in data["cycles"] if cycle[4] != "X")
    if strobes is None or strobes != known:
        raise TapError(f"{path}: 'strobes {strobes}' but {known} cycles with an expected 0 or 1")
    position = 0
    for step in data["steps"]:
        if step["first"] != position or step["count"] <= 0:
            raise TapError(f"{path}: step '{step['name']}' does not start where the previous one ends")
        position += step["count"]
    if position != len(data["cycles"]):
        raise TapError(f"{path}: the steps cover {position} of {len(data['cycles'])} cycles")
    for name in ("netlist_sha256", "model_sha256"):
        if data[name] is None:
            raise TapError(f"{path}: the header names no {name.split('_')[0]} digest")
    return data


# --------------------------------------------------------------------------------------------------
# simulation

def tck_polarity(netlist, cells, instances):
    """1 when the flop's CLK sees tck inverted (falling-edge flop), 0 for rising; None if not on tck."""
    drivers = {}
    for name, inst in netlist.instances.items():
        cell = cells.get(inst["master"])
        if cell is None:
            continue
        for pin, nets in inst["pins"].items():
            if len(nets) == 1 and nets[0] is not None and cell["pins"].get(pin, {}).get("direction") == "output":
                drivers[nets[0]] = (name, pin)

    def trace(name):
        net = netlist.net_of(name, "CLK")
        inversion = 0
        for _ in range(200):
            while net in netlist.aliases:
                net = netlist.aliases[net]
            if net == "tck":
                return inversion
            driver = drivers.get(net)
            if driver is None:
                return None
            cell = cells[netlist.instances[driver[0]]["master"]]
            polarity = single_input_polarity(cell, driver[1])
            if polarity is None:
                return None
            inversion ^= polarity
            net = netlist.net_of(driver[0], inputs_of(cell)[0])
        return None
    return {name: trace(name) for name in instances}


GATE_CODES = {"BUF": 1, "NOT": 2, "AND": 3, "NAND": 4, "OR": 5, "NOR": 6, "XOR": 7, "XNOR": 8}


class TapSim:
    """The TAP's sequential cone of the model, simulated over a tester file's cycles."""

    def __init__(self, model, netlist, cells, holds, pulses, no_tms=False):
        self.model = model
        kinds, inputs, names = model.kind, model.inputs, model.name
        self.kinds = kinds
        site_of = {(site["inst"], site["pin"]): site for site in model.sites}
        unknown_of = {names[n][1]: n for n in range(len(kinds)) if kinds[n] == "X" and names[n][0] == "nonscan"}
        polarity = tck_polarity(netlist, cells, list(unknown_of))
        flops = []
        for name, node in sorted(unknown_of.items()):
            if polarity[name] is None:
                continue
            master = netlist.instances[name]["master"]
            ff = cells[master]["ff"]
            if ff is None or ff.get("next_state") != "!D" or cells[master]["pins"]["QN"].get("function") != ff["state"][0]:
                raise TapError(f"{name} ({master}): next state {ff and ff.get('next_state')} not supported")
            for pin in ("D", "CLK", "QN"):
                if (name, pin) not in site_of:
                    raise TapError(f"{name} has no {pin} site")
            flops.append({"name": name, "state": node, "d": site_of[(name, "D")]["node"],
                          "clk": site_of[(name, "CLK")]["node"], "qn": site_of[(name, "QN")]["node"],
                          "negedge": polarity[name]})
        if not flops:
            raise TapError("no flop on the tck tree")
        self.flops = flops
        tdo = [node for node, kind, name in model.obs if kind == "po" and name == "tdo"]
        if len(tdo) != 1:
            raise TapError("no tdo output")
        self.tdo = tdo[0]
        # source nodes by port name: PI, the constraint constants (test_mode, trst_n, tck), PROC
        self.port = {}
        self.procs = {}
        for n in range(len(kinds)):
            if kinds[n] == "PI":
                self.port[names[n][0]] = n
            elif kinds[n].startswith("CONST") and names[n][0] == "constraint":
                self.port[names[n][1]] = n
            elif kinds[n] == "PROC":
                self.procs[names[n][0]] = n
        for pin in ("tdi", "trst_n", "tck") + (() if no_tms else ("tms",)):
            if pin not in self.port:
                raise TapError(f"port {pin} not in the model")
        self.has_tms = "tms" in self.port
        # hold levels onto the model's source nodes; the PROC nodes take the clock and scan-enable levels
        self.hold_values = {}
        proc_of_port = {"clk": "clk_act", "ring_clk": "ring_act", "scan_en": "scan_en"}
        for name, value in holds.items():
            if name in proc_of_port:
                if proc_of_port[name] in self.procs:
                    # a held clock carries no activity; scan_en carries its level
                    self.hold_values[self.procs[proc_of_port[name]]] = value if name == "scan_en" else 0
            elif name in self.port:
                self.hold_values[self.port[name]] = value
            # an input port with no node in the model (unconnected) needs no value
        for name, node in self.port.items():
            if node not in self.hold_values and name not in TAP_PINS:
                raise TapError(f"input {name} of the model has no hold level in the tester file")
        for proc, node in self.procs.items():
            self.hold_values.setdefault(node, 0)
        self.pulses = pulses

        # registers followed through the setup frames: those within `pulses` clock frames of the TAP cone
        next_of = {name: node for node, kind, name in model.obs if kind == "ppo"}
        state_name = {n: names[n][0] for n in range(len(kinds)) if kinds[n] == "STATE"}

        def cone(starts):
            seen = set()
            stack = list(starts)
            while stack:
                node = stack.pop()
                if node in seen:
                    continue
                seen.add(node)
                stack.extend(inputs[node])
            return seen

        tap_cone = cone([self.tdo] + [flop[key] for flop in flops for key in ("d", "clk", "qn")])
        followed = set()
        frontier = {n for n in tap_cone if kinds[n] == "STATE"}
        setup_cone = set()
        for _ in range(pulses):
            frontier -= followed
            if not frontier:
                break
            followed |= frontier
            for name in (state_name[n] for n in frontier):
                if name not in next_of:
                    raise TapError(f"scan register {name} has no next-state observe point")
            reach = cone(next_of[state_name[n]] for n in frontier)
            setup_cone |= reach
            frontier = {n for n in reach if kinds[n] == "STATE"}
        self.followed = sorted(followed)
        self.next_node = {n: next_of[state_name[n]] for n in self.followed}
        self.tap_cone = tap_cone
        self.tap_order = [n for n in model.order if n in tap_cone]
        # nodes that change during the cycles: fed by tms, tdi, trst_n, tck or a tck flop
        dynamic = {self.port[pin] for pin in TAP_PINS if pin in self.port} | {flop["state"] for flop in flops}
        for node in self.tap_order:
            if node not in dynamic and any(source in dynamic for source in inputs[node]):
                dynamic.add(node)
        self.dynamic_order = [n for n in self.tap_order if n in dynamic]
        self.setup_order = [n for n in model.order if n in tap_cone or n in setup_cone] if followed else []
        self.tap_cone_size = len(tap_cone)
        self.setup_cone_size = len(setup_cone)
        fault_nodes = tap_cone | setup_cone
        self.faults = [(sid, value) for sid, site in enumerate(model.sites) if site["node"] in fault_nodes for value in (0, 1)]
        # A fault on a tck flop's clock pin leaves that flop at its power-up value for good; three-valued
        # simulation would keep it X. It is simulated twice, with that flop starting at 0 and at 1 (the
        # other X sources stay X), and counts as detected only when both are: whatever the power-up value,
        # the tester sees a difference.
        self.variants = {}
        flop_of = {flop["name"]: flop for flop in flops}
        for sid, site in enumerate(model.sites):
            if site["pin"] == "CLK" and site["inst"] in flop_of:
                for value in (0, 1):
                    self.variants[(sid, value)] = ((flop_of[site["inst"]]["state"], 0), (flop_of[site["inst"]]["state"], 1))

    def run(self, cycles, with_faults, strobe_values=None, drop_every=64):
        """Simulates the cycles. Returns (tdo per cycle as '0'/'1'/'X' of the good machine,
        {fault: first cycle by which it is detected} over the cycles whose strobe_values entry is
        not X). A fault with case-split variants (clock-pin faults of tck flops) is detected when
        every variant is; its cycle is the latest variant's."""
        model = self.model
        kinds, inputs = self.kinds, model.inputs
        count = len(kinds)
        one = [0] * count
        zero = [0] * count
        port = self.port
        current = {"full": 1, "forces": {}}
        levels = {}

        def configure(entries, orders):
            """Bit positions 1.. for the entries (fault, variant); returns the compiled programs."""
            full = (1 << (len(entries) + 1)) - 1
            forces = {}
            for position, (fault, _) in enumerate(entries, 1):
                site = model.sites[fault[0]]
                f1, f0 = forces.get(site["node"], (0, 0))
                if fault[1] and not site["clock"]:
                    f1 |= 1 << position
                else:
                    f0 |= 1 << position
                forces[site["node"]] = (f1, f0)
            current["full"] = full
            programs = []
            for order in orders:
                steps = []
                for node in order:
                    force = forces.get(node)
                    if force:
                        force = (force[0], force[1], full & ~(force[0] | force[1]))
                    steps.append((node, GATE_CODES.get(kinds[node], 0), tuple(inputs[node]), force))
                programs.append(steps)
            for order in orders:
                for node in order:
                    kind = kinds[node]
                    if kind == "CONST0":
                        one[node], zero[node] = 0, full
                    elif kind == "CONST1":
                        one[node], zero[node] = full, 0
                    elif kind in ("PI", "STATE", "X", "PROC"):
                        one[node], zero[node] = 0, 0
            for node, value in list(self.hold_values.items()) + list(levels.items()):
                one[node], zero[node] = (full, 0) if value else (0, full)
            return programs

        def level(node, value):
            levels[node] = value
            full = current["full"]
            one[node], zero[node] = (full, 0) if value else (0, full)

        flop_state = {flop["state"]: (0, 0) for flop in self.flops}
        core_state = {node: (0, 0) for node in self.followed}

        def evaluate(steps):
            for node, (a, b) in flop_state.items():
                one[node], zero[node] = a, b
            for node, (a, b) in core_state.items():
                one[node], zero[node] = a, b
            full = current["full"]
            for node, code, ids, force in steps:
                if code == 0:
                    a, b = one[node], zero[node]
                elif code == 1:
                    a, b = one[ids[0]], zero[ids[0]]
                elif code == 2:
                    a, b = zero[ids[0]], one[ids[0]]
                elif code == 3 or code == 4:
                    a, b = full, 0
                    for source in ids:
                        a &= one[source]
                        b |= zero[source]
                    if code == 4:
                        a, b = b, a
                elif code == 5 or code == 6:
                    a, b = 0, full
                    for source in ids:
                        a |= one[source]
                        b &= zero[source]
                    if code == 6:
                        a, b = b, a
                else:
                    p, q = ids
                    a = (one[p] & zero[q]) | (zero[p] & one[q])
                    b = (one[p] & one[q]) | (zero[p] & zero[q])
                    if code == 8:
                        a, b = b, a
                if force:
                    f1, f0, keep = force
                    a = (a & keep) | f1
                    b = (b & keep) | f0
                one[node] = a
                zero[node] = b

        def settle():
            """the stored state follows the QN function (asynchronous clear/preset); True if it changed"""
            changed = False
            for flop in self.flops:
                value = (one[flop["qn"]], zero[flop["qn"]])
                if flop_state[flop["state"]] != value:
                    flop_state[flop["state"]] = value
                    changed = True
            return changed

        def clock(edge_negative):
            full = current["full"]
            updates = {}
            for flop in self.flops:
                if flop["negedge"] != edge_negative:
                    continue
                c1, c0 = one[flop["clk"]], zero[flop["clk"]]
                d1, d0 = zero[flop["d"]], one[flop["d"]]  # next IQN = !D
                o1, o0 = flop_state[flop["state"]]
                cx = full & ~(c1 | c0)
                updates[flop["state"]] = ((c1 & d1) | (c0 & o1) | (cx & d1 & o1), (c1 & d0) | (c0 & o0) | (cx & d0 & o0))
            flop_state.update(updates)

        def gather(states, positions, width):
            """each (ones, zeros) pair re-packed: new bit k = old bit positions[k]"""
            for key, pair in states.items():
                packed = []
                for mask in pair:
                    text = bin(mask)[2:].zfill(width)[::-1]
                    packed.append(int("".join(text[p] for p in positions)[::-1], 2))
                states[key] = tuple(packed)

        # setup: trst_n low, tck low (no activity), the core clock pulsed
        entries = [(fault, None) for fault in self.faults] if with_faults else []
        level(port["trst_n"], 0)
        level(port["tck"], 0)
        level(port["tdi"], 0)
        if self.has_tms:
            level(port["tms"], 0)
        if self.followed:
            clk_act = self.procs.get("clk_act")
            if clk_act is None:
                raise TapError("the model has no clk_act procedure node for the setup pulses")
            (setup_program,) = configure(entries, [self.setup_order])
            for _ in range(self.pulses):
                level(clk_act, 1)
                evaluate(setup_program)
                if settle():
                    evaluate(setup_program)
                core_state.update({node: (one[self.next_node[node]], zero[self.next_node[node]]) for node in self.followed})
            level(clk_act, 0)
            levels.pop(clk_act)

        # after the setup: keep the faults that can still act (site in the TAP cone, or a followed
        # register left different from the good machine), each clock-pin fault of a tck flop as its
        # two power-up variants
        positions = [0]
        kept = []
        if entries:
            width = len(entries) + 1
            differs = 0
            for a, b in core_state.values():
                good_one, good_zero = a & 1, b & 1
                differs |= (a ^ (-good_one & ((1 << width) - 1))) | (b ^ (-good_zero & ((1 << width) - 1)))
            for position, (fault, _) in enumerate(entries, 1):
                if self.model.sites[fault[0]]["node"] in self.tap_cone or (differs >> position) & 1:
                    for variant in self.variants.get(fault, (None,)):
                        positions.append(position)
                        kept.append((fault, variant))
            gather(core_state, positions, width)
            gather(flop_state, positions, width)
        entries = kept
        self.live_after_setup = len({fault for fault, _ in entries})
        constant_program, dynamic_program = configure(entries, [self.tap_order, self.dynamic_order])

        def apply_variants():
            for position, (_, variant) in enumerate(entries, 1):
                if variant is not None:
                    node, value = variant
                    a, b = flop_state[node]
                    bit = 1 << position
                    flop_state[node] = ((a & ~bit) | (bit if value else 0), (b & ~bit) | (0 if value else bit))
        apply_variants()
        evaluate(constant_program)

        tdo = self.tdo
        results = []
        detected_at = {}
        pending = 0
        variants_left = {}
        for fault, variant in entries:
            variants_left[fault] = variants_left.get(fault, 0) + 1
        detected = {}
        for index, (tck, tms, tdi, trst) in enumerate(cycles):
            if self.has_tms:
                level(port["tms"], tms)
            level(port["tdi"], tdi)
            level(port["trst_n"], trst)
            level(port["tck"], tck)  # tck carries clock activity in a cycle with a pulse
            evaluate(dynamic_program)
            if settle():
                evaluate(dynamic_program)
            if tck:
                clock(False)
                evaluate(dynamic_program)
                if settle():
                    evaluate(dynamic_program)
                clock(True)
                evaluate(dynamic_program)
                if settle():
                    evaluate(dynamic_program)
            a, b = one[tdo], zero[tdo]
            good = "1" if a & 1 else "0" if b & 1 else "X"
            results.append(good)
            if entries and good != "X" and strobe_values is not None and strobe_values[index] != "X":
                mask = (b if good == "1" else a) & ~1
                while mask:
                    low = mask & -mask
                    position = low.bit_length() - 1
                    mask ^= low
                    if position not in detected_at:
                        detected_at[position] = index
                        pending += 1
                        fault = entries[position - 1][0]
                        variants_left[fault] -= 1
                        if variants_left[fault] == 0:
                            detected[fault] = index
            if pending and (index + 1) % drop_every == 0 and pending * 8 >= len(entries):
                width = len(entries) + 1
                positions = [0] + [p for p in range(1, width) if p not in detected_at]
                entries = [entries[p - 1] for p in positions[1:]]
                gather(core_state, positions, width)
                gather(flop_state, positions, width)
                constant_program, dynamic_program = configure(entries, [self.tap_order, self.dynamic_order])
                evaluate(constant_program)
                detected_at = {}
                pending = 0
        return results, detected

def load_inputs(args):
    try:
        model = Model(args.model)
        _, netlist, cells, _, _, design = load(args.netlist, args.chains, args.liberty, args.macro_liberty)
    except (ModelParseError, ModelError) as error:
        raise TapError(str(error))
    return model, netlist, cells, design


def command_write(args):
    inputs, _ = netlist_inputs(args.netlist)
    for pin in ("tck", "tdi", "trst_n") + (() if args.no_tms else ("tms",)):
        if pin not in inputs:
            raise TapError(f"the netlist has no input {pin}")
    if CORE_CLOCK not in inputs:
        raise TapError(f"the netlist has no input {CORE_CLOCK}")
    holds = {name: 0 for name in inputs if name not in TAP_PINS}
    sequence = build_sequence()
    model, netlist, cells, design = load_inputs(args)
    sim = TapSim(model, netlist, cells, holds, SETUP_CLK_PULSES, args.no_tms)
    expected, _ = sim.run(sequence.cycles, with_faults=False)
    strobes = write_file(args.out + ".tmp", args, sequence, expected, holds, SETUP_CLK_PULSES, {"design": design})
    if strobes == 0:
        raise TapError("no strobe with a known tdo")
    os.replace(args.out + ".tmp", args.out)
    print(f"tap_sim: wrote {args.out}: {len(sequence.cycles)} tck cycles, {strobes} strobes, "
          f"{len(sequence.cycles) - strobes} X, {len(sequence.steps)} steps, setup {SETUP_CLK_PULSES} {CORE_CLOCK} pulses")
    return 0


def command_credit(args):
    data = read_file(args.patterns)
    if data["netlist_sha256"] != sha256(args.netlist):
        raise TapError(f"{args.patterns}: the header's netlist digest is not that of {args.netlist}")
    if data["model_sha256"] != sha256(args.model):
        raise TapError(f"{args.patterns}: the header's model digest is not that of {args.model}")
    inputs, _ = netlist_inputs(args.netlist)
    missing = [name for name in inputs if name not in TAP_PINS and name not in data["holds"]]
    extra = [name for name in data["holds"] if name not in inputs]
    if missing or extra:
        raise TapError(f"{args.patterns}: hold levels missing for {missing[:8]}, given for non-inputs {extra[:8]}")
    model, netlist, cells, design = load_inputs(args)
    sim = TapSim(model, netlist, cells, data["holds"], data["setup"], args.no_tms)
    cycles = [cycle[:4] for cycle in data["cycles"]]
    expected = [cycle[4] for cycle in data["cycles"]]
    # the fault-free machine first: a file it does not reproduce is refused before the fault run
    for pass_name, with_faults in (("fault-free", False), ("fault", True)):
        good, detected = sim.run(cycles, with_faults=with_faults, strobe_values=expected)
        wrong = [index for index, (want, got) in enumerate(zip(expected, good)) if want != got]
        if wrong:
            first = wrong[0]
            raise TapError(f"{args.patterns}: {len(wrong)} expected tdo values differ from the fault-free simulation "
                           f"({pass_name} run), first at cycle {first} (file {expected[first]}, simulation {good[first]})")
    strobes = sum(1 for value in expected if value != "X")
    if strobes == 0:
        raise TapError(f"{args.patterns}: no strobe")
    with open(args.out + ".tmp", "w") as out:
        out.write(f"# Generated by {GENERATOR} credit: faults detected at tdo by the delivered TAP pattern set\n")
        out.write(f"# tap patterns {args.patterns} sha256 {sha256(args.patterns)}\n")
        out.write(f"# model {args.model} sha256 {sha256(args.model)}\n")
        out.write(f"# {len(cycles)} tck cycles ({strobes} strobes), setup {data['setup']} {CORE_CLOCK} pulses, "
                  f"{len(sim.flops)} tck flops ({sum(f['negedge'] for f in sim.flops)} on the falling edge), "
                  f"{len(sim.followed)} scan registers followed, {sim.tap_cone_size + sim.setup_cone_size} cone nodes, "
                  f"{len(sim.faults)} faults simulated, {len(detected)} detected\n")
        out.write("# <sid> <v> <first detecting cycle, or - when not detected>\n")
        for fault in sorted(sim.faults):
            cycle = detected.get(fault)
            out.write(f"{fault[0]} {fault[1]} {cycle if cycle is not None else '-'}\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"tap_sim: {args.patterns}: {len(cycles)} tck cycles, {strobes} strobes equal the fault-free simulation; "
          f"{len(sim.flops)} tck flops, {len(sim.followed)} scan registers followed through the setup, "
          f"{len(sim.faults)} faults simulated, {len(detected)} detected at tdo -> {args.out}")
    return 0


# --------------------------------------------------------------------------------------------------
# generated section of doc/test.rst, "TAP pattern set"

DOC_BEGIN = ".. begin generated: scripts/atpg/tap_sim.py from {source}"
DOC_BEGIN_PATTERN = re.compile(r"^\.\. begin generated: scripts/atpg/tap_sim\.py from (.+?)\s*$")
DOC_END = ".. end generated"


def credit_summary(path):
    """(simulated, detected, header line) of a tap.txt; every line must parse."""
    simulated = detected = 0
    header = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if raw.startswith("# ") and "tck cycles" in raw:
                header = raw[2:].strip()
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[1] not in ("0", "1") or not (words[2] == "-" or words[2].isdigit()):
                raise TapError(f"{path}:{number}: unparsed line: {raw.strip()[:120]}")
            simulated += 1
            detected += words[2] != "-"
    if header is None or simulated == 0:
        raise TapError(f"{path}: no header line or no fault")
    return simulated, detected, header


def doc_section(data, patterns, credit, source):
    cycles = len(data["cycles"])
    strobes = sum(1 for cycle in data["cycles"] if cycle[4] != "X")
    pulses = sum(1 for cycle in data["cycles"] if cycle[0])
    simulated, detected, _ = credit_summary(credit)
    summary = (f"``{os.path.basename(patterns)}`` (``format {FORMAT}``) of the netlist with sha256 "
             f"``{data['netlist_sha256'][:16]}``: {cycles:,} tck cycles ({pulses:,} with a pulse) of {TCK_PERIOD_NS} ns, "
             f"{cycles * TCK_PERIOD_NS / 1000:.2f} us, after {data['setup']} ``clk`` pulses; {strobes:,} strobes with an "
             f"expected 0 or 1, {cycles - strobes:,} X. Credit (``tap_sim.py credit`` on that file): {simulated:,} faults "
             f"simulated, {detected:,} detected at ``tdo``.")
    lines = [DOC_BEGIN.format(source=source),
             f".. Generated by {GENERATOR} doc from {os.path.basename(patterns)} and {os.path.basename(credit)}; do not edit",
             "   by hand. make atpg-tap-doc-write rewrites it after make atpg-tap; make atpg-tap-doc checks it.",
             ""] + textwrap.wrap(summary, 100) + [
             "",
             ".. list-table:: TAP pattern set, in order",
             "   :header-rows: 1",
             "",
             "   * - step",
             "     - cycles",
             "     - tck cycles",
             "     - strobes",
             "     - what it checks"]
    for step in data["steps"]:
        first, count = step["first"], step["count"]
        known = sum(1 for cycle in data["cycles"][first:first + count] if cycle[4] != "X")
        lines += [f"   * - {step['name']}", f"     - {first} to {first + count - 1}", f"     - {count:,}",
                  f"     - {known:,}", f"     - {step['what']}"]
    lines += ["", DOC_END]
    return lines


def command_doc(args):
    data = read_file(args.patterns)
    section = doc_section(data, args.patterns, args.credit, args.source or os.path.dirname(args.patterns))
    with open(args.doc) as handle:
        text = handle.read()
    lines = text.splitlines()
    begins = [index for index, line in enumerate(lines) if DOC_BEGIN_PATTERN.match(line)]
    if len(begins) != 1:
        raise TapError(f"{args.doc}: {len(begins)} begin markers '.. begin generated: {GENERATOR} from ...', one expected")
    ends = [index for index in range(begins[0], len(lines)) if lines[index].strip() == DOC_END]
    if not ends:
        raise TapError(f"{args.doc}: the generated TAP section has no end marker")
    new = "\n".join(lines[:begins[0]] + section + lines[ends[0] + 1:]) + "\n"
    if args.check:
        if new != text:
            for index, (old_line, new_line) in enumerate(zip(text.splitlines(), new.splitlines())):
                if old_line != new_line:
                    raise TapError(f"{args.doc}:{index + 1}: TAP section differs from the file: '{old_line[:80]}' vs '{new_line[:80]}'")
            raise TapError(f"{args.doc}: TAP section differs from the file in length")
        print(f"tap_sim: {args.doc}: the TAP pattern set section equals {args.patterns} and {args.credit}")
    else:
        with open(args.doc, "w") as handle:
            handle.write(new)
        print(f"tap_sim: {args.doc}: TAP pattern set section written")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    doc = sub.add_parser("doc", help="check or write the generated section of doc/test.rst")
    doc.add_argument("--patterns", required=True)
    doc.add_argument("--credit", required=True, help="tap.txt of the credit")
    doc.add_argument("--doc", required=True)
    doc.add_argument("--source", help="folder named in the begin marker (default: the file's folder)")
    mode = doc.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", action="store_true")
    mode.add_argument("--write", action="store_true")
    for name in ("write", "credit"):
        command = sub.add_parser(name)
        command.add_argument("--model", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--macro-liberty", nargs="*", default=[])
        command.add_argument("--out", required=True)
        command.add_argument("--no-tms", action="store_true", help="the design has no tms port (unit case)")
        if name == "credit":
            command.add_argument("--patterns", required=True, help="the delivered TAP pattern file")
    args = parser.parse_args()
    try:
        if args.command == "doc":
            return command_doc(args)
        return command_write(args) if args.command == "write" else command_credit(args)
    except (TapError, OSError, bench_gen.GenError) as error:
        print(f"tap_sim: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
