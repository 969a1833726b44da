#!/usr/bin/env python3
"""TAP fault credit: sequential fault simulation of a stated TCK sequence over the TAP's cone of the
ATPG model, bit-parallel over faults (Python integers; bit 0 the good machine).

Function: takes the model of scripts/atpg/netlist_model.py, turns the non-scan flops on the tck tree
back into state (the model's X source of each is its Liberty state variable IQN; next IQN = !D on
the flop's clock edge, rising or falling as the netlist's tck tree gives it; an active asynchronous
clear or preset overrides it through the model's own QN function), holds every other source
unknown (scan registers, macros, other non-scan flops, all ports but tck, tms, tdi and trst_n), and
applies SEQUENCE below with test_mode = 0 and scan_en = 0. tdo is strobed at the end of every tck
cycle (after the falling edge). A fault is detected when the good machine's tdo is known and the
faulty machine's is the opposite known value at some strobe. Faults simulated: every site whose
node lies in the cone of tdo and of the tck flops' pins. Writes one line per detected fault
(`<sid> <v> <cycle>`) for report.py --tap, which credits AU, ND and PT faults of the engine as
DT (subclass tap) and lists any UD fault the sequence detects as a contradiction.
Latency: about a minute on the full design. Exit 1 on a missing pin, an unsupported flop or a
clock polarity that cannot be traced.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from model_sim import Model, ModelParseError  # noqa: E402
from netlist_model import ModelError, load  # noqa: E402
from chain_flush import single_input_polarity, inputs_of  # noqa: E402

GENERATOR = "scripts/atpg/tap_sim.py"
IDCODE_BITS = 32
TEST_PATTERN = 0xA5C3_0F96
STATUS_BITS = 272


def tms_sequence():
    """(tms, tdi, trst_n, label) per tck cycle, as doc/test.rst "TAP" gives the operations."""
    cycles = []

    def add(tms, tdi=0, trst=1, label=""):
        cycles.append((tms, tdi, trst, label))

    # reset by trst_n, then five tms = 1 cycles (Test-Logic-Reset either way), then Run-Test/Idle
    add(1, 0, 0, "trst_n low")
    add(1, 0, 0, "trst_n low")
    for _ in range(5):
        add(1, 0, 1, "tms reset")
    add(0, 0, 1, "run-test/idle")

    def dr_scan(bits, label):
        add(1, 0, 1, f"{label}: select-dr")
        add(0, 0, 1, f"{label}: capture-dr")
        add(0, 0, 1, f"{label}: shift-dr")
        for position, bit in enumerate(bits):
            add(1 if position == len(bits) - 1 else 0, bit, 1, f"{label}: shift {position}")
        add(1, 0, 1, f"{label}: update-dr")
        add(0, 0, 1, f"{label}: run-test/idle")

    def ir_scan(code, label):
        add(1, 0, 1, f"{label}: select-dr")
        add(1, 0, 1, f"{label}: select-ir")
        add(0, 0, 1, f"{label}: capture-ir")
        add(0, 0, 1, f"{label}: shift-ir")
        for position in range(4):
            add(1 if position == 3 else 0, (code >> position) & 1, 1, f"{label}: shift {position}")
        add(1, 0, 1, f"{label}: update-ir")
        add(0, 0, 1, f"{label}: run-test/idle")

    pattern = [(TEST_PATTERN >> position) & 1 for position in range(IDCODE_BITS)]
    inverse = [1 - bit for bit in pattern]
    # IDCODE read twice: the capture, then the pattern shifted through the register
    dr_scan(pattern + inverse, "IDCODE read, 64 shifts")
    # IR capture 0101 shifted out while BYPASS (1111) is loaded
    ir_scan(0b1111, "IR scan BYPASS")
    dr_scan(pattern[:16] + inverse[:16], "BYPASS, 32 shifts")
    # other instruction codes through the decoder, each with a short DR scan
    for code in (0b0001, 0b0000, 0b0111, 0b1010, 0b0011):
        ir_scan(code, f"IR scan {code:04b}")
        dr_scan(pattern[:8] + inverse[:8], f"DR after IR {code:04b}")
    # MBIST_STATUS: 272 captured bits (unknown: the core is not modelled), then the pattern shifted through
    ir_scan(0b0011, "IR scan MBIST_STATUS")
    dr_scan((pattern * 10)[:STATUS_BITS + 40], "MBIST_STATUS, 312 shifts")
    ir_scan(0b1111, "IR scan BYPASS again")
    dr_scan(inverse[:8], "BYPASS again")
    # back to Test-Logic-Reset by tms, then IDCODE again (IR = IDCODE after reset)
    for _ in range(5):
        add(1, 0, 1, "tms reset")
    add(0, 0, 1, "run-test/idle")
    dr_scan(inverse, "IDCODE after tms reset")
    return cycles


def tck_polarity(netlist, cells, instance):
    """1 when the flop's CLK sees tck inverted (falling-edge flop), 0 for rising; None if not on tck."""
    drivers = {}
    for name, inst in netlist.instances.items():
        cell = cells.get(inst["master"])
        if cell is None:
            continue
        for pin, nets in inst["pins"].items():
            if len(nets) == 1 and nets[0] is not None and cell["pins"].get(pin, {}).get("direction") == "output":
                drivers[nets[0]] = (name, pin)
    cache = {}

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
    return {name: trace(name) for name in instance}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-tms", action="store_true", help="the design has no tms port (unit case)")
    args = parser.parse_args()
    try:
        model = Model(args.model)
        _, netlist, cells, _, _, _ = load(args.netlist, args.chains, args.liberty, args.macro_liberty)
    except (ModelParseError, ModelError) as error:
        print(f"tap_sim: FAIL: {error}", file=sys.stderr)
        return 1
    kinds, inputs, names = model.kind, model.inputs, model.name
    site_of = {(site["inst"], site["pin"]): site for site in model.sites}
    unknown_of = {names[node][1]: node for node in range(len(kinds)) if kinds[node] == "X" and names[node][0] == "nonscan"}
    polarity = tck_polarity(netlist, cells, list(unknown_of))
    flops = []
    for name, node in sorted(unknown_of.items()):
        if polarity[name] is None:
            continue
        master = netlist.instances[name]["master"]
        ff = cells[master]["ff"]
        if ff is None or ff.get("next_state") != "!D" or cells[master]["pins"]["QN"].get("function") != ff["state"][0]:
            print(f"tap_sim: FAIL: {name} ({master}): next state {ff and ff.get('next_state')} not supported", file=sys.stderr)
            return 1
        for pin in ("D", "CLK", "QN"):
            if (name, pin) not in site_of:
                print(f"tap_sim: FAIL: {name} has no {pin} site", file=sys.stderr)
                return 1
        flops.append({"name": name, "state": node, "d": site_of[(name, "D")]["node"], "clk": site_of[(name, "CLK")]["node"],
                      "qn": site_of[(name, "QN")]["node"], "negedge": polarity[name]})
    if not flops:
        print("tap_sim: FAIL: no flop on the tck tree", file=sys.stderr)
        return 1
    tdo = [node for node, kind, name in model.obs if kind == "po" and name == "tdo"]
    if len(tdo) != 1:
        print("tap_sim: FAIL: no tdo output", file=sys.stderr)
        return 1
    tdo = tdo[0]
    ports = {names[node][0] if kinds[node] == "PI" else names[node][1]: node for node in range(len(kinds))
             if kinds[node] == "PI" or (kinds[node].startswith("CONST") and names[node][0] == "constraint")}
    procs = {names[node][0]: node for node in range(len(kinds)) if kinds[node] == "PROC"}
    for port in ("tdi", "trst_n", "tck", "test_mode") + (() if args.no_tms else ("tms",)):
        if port not in ports:
            print(f"tap_sim: FAIL: port {port} not in the model", file=sys.stderr)
            return 1

    # cone of tdo and of the flops' pins
    cone = set()
    stack = [tdo] + [flop[key] for flop in flops for key in ("d", "clk", "qn")]
    while stack:
        node = stack.pop()
        if node in cone:
            continue
        cone.add(node)
        stack.extend(inputs[node])
    order = [node for node in model.order if node in cone]
    faults = [(sid, value) for sid, site in enumerate(model.sites) if site["node"] in cone for value in (0, 1)]
    width = len(faults) + 1
    full = (1 << width) - 1
    force1 = {}
    force0 = {}
    for position, (sid, value) in enumerate(faults, 1):
        site = model.sites[sid]
        target = force1 if (value and not site["clock"]) else force0
        target[site["node"]] = target.get(site["node"], 0) | (1 << position)

    fixed = {}
    for node in order:
        kind = kinds[node]
        if kind == "CONST0":
            fixed[node] = (0, full)
        elif kind == "CONST1":
            fixed[node] = (full, 0)
        elif kind in ("PI", "STATE", "X"):
            fixed[node] = (0, 0)
        elif kind == "PROC":
            fixed[node] = (0, full)  # clk_act, ring_act, scan_en all 0: core clocks stopped, functional mode
    fixed[ports["test_mode"]] = (0, full)
    fixed[ports["tck"]] = (full, 0)  # clock activity: tck toggles in every cycle of the sequence
    state = {flop["state"]: (0, 0) for flop in flops}
    one = {}
    zero = {}

    def evaluate(tms, tdi, trst):
        values = dict(fixed)
        if "tms" in ports:
            values[ports["tms"]] = (full, 0) if tms else (0, full)
        values[ports["tdi"]] = (full, 0) if tdi else (0, full)
        values[ports["trst_n"]] = (full, 0) if trst else (0, full)
        values.update(state)
        for node in order:
            kind = kinds[node]
            if node in values:
                a, b = values[node]
            else:
                ids = inputs[node]
                if kind in ("BUF", "NOT"):
                    a, b = one[ids[0]], zero[ids[0]]
                elif kind in ("AND", "NAND"):
                    a, b = full, 0
                    for source in ids:
                        a &= one[source]
                        b |= zero[source]
                elif kind in ("OR", "NOR"):
                    a, b = 0, full
                    for source in ids:
                        a |= one[source]
                        b &= zero[source]
                else:
                    p, q = ids
                    a = (one[p] & zero[q]) | (zero[p] & one[q])
                    b = (one[p] & one[q]) | (zero[p] & zero[q])
                if kind in ("NOT", "NAND", "NOR", "XNOR"):
                    a, b = b, a
            f1 = force1.get(node, 0)
            f0 = force0.get(node, 0)
            if f1 or f0:
                keep = full & ~(f1 | f0)
                a = (a & keep) | f1
                b = (b & keep) | f0
            one[node] = a
            zero[node] = b

    def settle():
        # the stored state follows the QN function (asynchronous clear/preset); QN = IQN
        for flop in flops:
            state[flop["state"]] = (one[flop["qn"]], zero[flop["qn"]])

    def clock(edge_negative):
        updates = {}
        for flop in flops:
            if flop["negedge"] != edge_negative:
                continue
            c1, c0 = one[flop["clk"]], zero[flop["clk"]]
            d1, d0 = zero[flop["d"]], one[flop["d"]]  # next IQN = !D
            o1, o0 = state[flop["state"]]
            cx = full & ~(c1 | c0)
            updates[flop["state"]] = ((c1 & d1) | (c0 & o1) | (cx & d1 & o1), (c1 & d0) | (c0 & o0) | (cx & d0 & o0))
        state.update(updates)

    detected = {}
    sequence = tms_sequence()
    strobes_known = 0
    for cycle, (tms, tdi, trst, label) in enumerate(sequence):
        evaluate(tms, tdi, trst)
        settle()
        evaluate(tms, tdi, trst)
        clock(False)
        evaluate(tms, tdi, trst)
        settle()
        evaluate(tms, tdi, trst)
        clock(True)
        evaluate(tms, tdi, trst)
        settle()
        evaluate(tms, tdi, trst)
        a, b = one[tdo], zero[tdo]
        if a & 1:
            mask = b
        elif b & 1:
            mask = a
        else:
            continue
        strobes_known += 1
        mask &= ~1
        while mask:
            low = mask & -mask
            position = low.bit_length() - 1
            detected.setdefault(faults[position - 1], cycle)
            mask ^= low
    with open(args.out, "w") as out:
        out.write(f"# Generated by {GENERATOR} from {args.model}: faults detected at tdo by the TCK sequence\n")
        out.write(f"# {len(sequence)} tck cycles ({strobes_known} strobes with a known tdo), {len(flops)} tck flops "
                  f"({sum(f['negedge'] for f in flops)} on the falling edge), {len(order)} cone nodes, {len(faults)} faults simulated\n")
        out.write("# <sid> <v> <first cycle>\n")
        for (sid, value), cycle in sorted(detected.items()):
            out.write(f"{sid} {value} {cycle}\n")
    print(f"tap_sim: {len(sequence)} tck cycles, {strobes_known} known tdo strobes, {len(flops)} tck flops, "
          f"{len(faults)} faults simulated, {len(detected)} detected at tdo")
    if strobes_known == 0:
        print("tap_sim: FAIL: tdo never known in the good machine", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
