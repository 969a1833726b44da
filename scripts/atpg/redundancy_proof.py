#!/usr/bin/env python3
"""Independent redundancy proofs of a seeded sample of the engine's UD redundant faults (review R7-2;
doc/atpg_validation.rst, "Redundancy proofs").

Function : draws, with a stated seed, a sample of the faults that rut_atpg classes UD redundant,
           stratified by unit and by cause (the faulted pin shares its net with another input pin of
           its cell, or not), and proves each one redundant with $(YOSYS), not with rut_atpg or its
           front end: per fault, the fault's fan-out cone and the fan-in of that cone are cut out of
           the routed netlist (instances copied as they stand), a good and a faulty copy are written
           as two Verilog modules over the kit's cell functions (the Liberty read by $(YOSYS),
           scripts/chain_flush/cell_models.tcl), and `miter -equiv` + `sat -prove trigger 0` must
           find no input assignment that makes any observed signal differ.
Model    : combinational over one frame, only tie constants fixed (TIEHI/TIELO cells keep their
           function); every top input free (test_mode, scan_en, trst_n, tck, clocks, data); every
           cell that is not combinational (any kit cell whose model holds state, the clock gates,
           the macros, any master without a model) is cut: its output nets are free inputs, every
           one of its input pins that a cone net reaches is observed, as is every top output; a
           flip-flop with an asynchronous clear or preset (Liberty ff group: DFFASRHQNx1) keeps that
           part as logic, output = clear/preset value while one is active, else a free stored state,
           so its clear and preset pins act through its output and are not observed themselves. Each
           freedom here is at least that of the engine's relaxed mode (constraints, PROC nodes and X
           sources free; ppo, po and relaxed observe points), and every observe point of the
           engine is a function of signals observed here, so UNSAT here implies no relaxed test in
           the engine's model: a proof of the engine's UD claim. A SAT answer is a counterexample
           (listed); a time-out, a crash or an unparsed $(YOSYS) log is a failure, never a pass.
Fault    : site of the model's 'site' line; input pin: that pin of that instance tied to the stuck
           value (the other pins on the same net keep it); output pin: the net driven by the stuck
           value. Clock sites (the engine injects no edge for either value) and unconnected pins are
           left out of the pools and counted.
Inputs   : --netlist (flat routed netlist), --models (Verilog cell models: kit cells from the
           Liberty, clock gate), --liberty (kit Liberty: ff groups), --macro-liberty (macro pin
           directions), --model (site lines),
           --faults (engine faults.txt), --seed, --per-unit, --per-unit-other, --min-total, --work,
           --jobs, --yosys, --timeout; planted case: --plant CASE ('plant dt seed <n>': a DT fault
           on a combinational cell, of subclass det where the run has one, presented as UD
           redundant) with --plant-only (prove only that fault).
Outputs  : WORK/cone_<k>.v, WORK/cone_<k>.ys, WORK/cone_<k>.log per fault, WORK/proofs.txt (one
           line per fault: sid, value, unit, cause, instance, pin, cell, cone and support sizes,
           ports, verdict, seconds), lines 'redundancy_proof: ...', last line REDUNDANCY PROOF PASS
           or REDUNDANCY PROOF FAIL; exit 0 only on a pass.
Latency  : netlist read about 20 s on rut (74,000 cells); each proof well under a second of $(YOSYS).
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "chain_flush"))
import chain_flush  # noqa: E402  (Verilog netlist tokenizer of the chain flush; not the ATPG front end)

GENERATOR = "scripts/atpg/redundancy_proof.py"
SUCCESS = "SAT proof finished - no model found: SUCCESS!"
FOUND = "SAT proof finished - model found: FAIL!"
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
PORT_DECL = re.compile(r"^\s*(input|output)\b(?:\s+logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*[;,]?\s*$", re.M)
STATEFUL = re.compile(r"\b(always|always_ff|always_latch|reg)\b")


class ProofError(Exception):
    pass


def read_models(paths):
    """Cell models: {module: {"pins": {pin: input|output}, "comb": bool}}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [match.start() for match in MODULE.finditer(text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            body = text[begin:end]
            name = MODULE.match(body).group(1)
            pins = {match.group(2): match.group(1) for match in PORT_DECL.finditer(body)}
            if not pins:
                raise ProofError(f"{path}: module {name}: no port directions read")
            cells[name] = {"pins": pins, "comb": not STATEFUL.search(body)}
    return cells


def read_macro_directions(paths):
    """Pin and bus directions of the macro Liberty files: {cell: {pin: input|output}}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            nxt = text.find("cell (", match.end())
            body = text[match.end(): nxt if nxt > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():])
                if direction:
                    pins.setdefault(pin.group(1), direction.group(1))
            if not pins:
                raise ProofError(f"{path}: cell {name}: no pin directions read")
            cells[name] = pins
    return cells


def read_async(paths):
    """Asynchronous clear and preset of the kit's flip-flops, from the Liberty ff groups:
    {cell: {"var": (IQ, IQN), "clear": expr, "preset": expr, "both": 0|1|None, "out": {pin: function}}}.
    Cut cells with a clear or preset keep that part as logic in the cut-outs: while either is
    active the output is a function of the pins, otherwise of the free stored state."""
    import gzip
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            nxt = re.compile(r"\bcell\s*\(").search(text, match.end())
            body = text[match.end(): nxt.start() if nxt else len(text)]
            ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            if not ff:
                continue
            attrs = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", ff.group(3)))
            if "clear" not in attrs and "preset" not in attrs:
                continue
            outs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                seg = body[pin.end():]
                end = re.search(r"\bpin\s*\(", seg)
                seg = seg[: end.start() if end else len(seg)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", seg)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", seg)
                if direction and direction.group(1) == "output" and function:
                    outs[pin.group(1)] = function.group(1).strip()
            both = attrs.get("clear_preset_var1")
            cells[match.group(1)] = {"var": (ff.group(1), ff.group(2)), "clear": attrs.get("clear"), "preset": attrs.get("preset"),
                                     "both": {"L": 0, "H": 1}.get(both), "out": outs}
    return cells


def liberty_expr(expr, wires):
    """A Liberty boolean expression over pin and state names as Verilog; anything beyond names, !, ',
    &, *, |, + and parentheses (such as juxtaposition for AND) fails."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&*|+()']|\S", expr)
    out = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in (")", "'")):
                raise ProofError(f"Liberty expression '{expr}': juxtaposition not read")
            if token not in wires:
                raise ProofError(f"Liberty expression '{expr}': unknown name {token}")
            out.append(wires[token])
        elif token == "!":
            out.append("~")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token in ("(", ")"):
            out.append(token)
        else:
            raise ProofError(f"Liberty expression '{expr}': token {token} not read")
        previous = token
    return "(" + " ".join(out) + ")"


def async_pins(spec):
    names = set()
    for key in ("clear", "preset"):
        if spec.get(key):
            names |= set(re.findall(r"[A-Za-z_]\w*", spec[key]))
    return names


def top_ports(text):
    """Bit names of the top's input and output ports, as chain_flush names bus bits."""
    inputs, outputs = set(), set()
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", text, re.M):
        kind, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        (inputs if kind == "input" else outputs).update(bits)
    return inputs, outputs


class Design:
    def __init__(self, netlist_path, models, macros, asyncs=None):
        with open(netlist_path) as handle:
            text = handle.read()
        self.netlist = chain_flush.Netlist(text)
        if self.netlist.aliases:
            raise ProofError(f"{netlist_path}: {len(self.netlist.aliases)} assign statements; the cone cut reads cell pins only")
        self.inputs, self.outputs = top_ports(text)
        self.models = models
        self.macros = macros
        self.driver = {}
        self.sinks = {}
        self.comb = set()
        unknown = set()
        for name, inst in self.netlist.instances.items():
            master = inst["master"]
            if master in models:
                directions = models[master]["pins"]
                if models[master]["comb"]:
                    self.comb.add(name)
            elif master in macros:
                directions = macros[master]
            else:
                unknown.add(master)
                continue
            for pin, nets in inst["pins"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise ProofError(f"instance {name} ({master}): pin {pin} has no direction in the models")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise ProofError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))
        if unknown:
            raise ProofError(f"cells without a model or Liberty view: {sorted(unknown)[:5]}")
        # cut cells by role (pins of the models): scan flip-flops (CLK, D, SI, SE) observed by their
        # next state; clock gates (CLK, ENA, SE, GCLK) acting through the clock activity of the
        # registers below them; flip-flops with an asynchronous clear or preset keep that part
        self.scan, self.gates, self.asyncs = set(), set(), {}
        for name, inst in self.netlist.instances.items():
            if name in self.comb or inst["master"] not in models:
                continue
            pins = set(models[inst["master"]]["pins"])
            if {"CLK", "D", "SI", "SE"} <= pins:
                self.scan.add(name)
            elif {"CLK", "ENA", "SE", "GCLK"} <= pins:
                self.gates.add(name)
            spec = (asyncs or {}).get(inst["master"])
            if spec:
                if not async_pins(spec) <= pins:
                    raise ProofError(f"{inst['master']}: clear/preset pins not among the model's pins")
                self.asyncs[name] = spec
        # clock activity of every clocked cut cell: its root port and the clock gates on the way
        self.clock_of = {}
        self.gate_loads = {}
        for name, inst in self.netlist.instances.items():
            if name in self.comb or name in self.gates or "CLK" not in inst["pins"]:
                continue
            net = self.pin_net(name, "CLK")
            if net is None:
                continue
            path = self.clock_path(net)
            self.clock_of[name] = path
            for gate in path[1]:
                self.gate_loads.setdefault(gate, []).append(name)

    def clock_path(self, net):
        """(root, [clock gates]) of a clock net: root a top input port, 'tie0' or 'tie1'; buffers and
        inverters pass the activity, a clock gate adds its enable; anything else fails."""
        gates = []
        for _ in range(10000):
            drv = self.driver.get(net)
            if drv is None:
                if net in self.inputs:
                    return net, gates
                raise ProofError(f"clock net {net} undriven")
            name, pin = drv
            master = self.master(name)
            if name in self.gates:
                gates.append(name)
                net = self.pin_net(name, "CLK")
            elif name in self.comb and re.match(r"(BUF|INV|CKINV|HB)", master) and len(self.in_nets(name)) == 1:
                net = self.in_nets(name)[0]
            elif name in self.comb and re.match(r"TIE(LO|HI)", master):
                return ("tie1" if "HI" in master else "tie0"), gates
            else:
                raise ProofError(f"clock net {net} driven by {master} {name}: not modelled")
        raise ProofError(f"clock net {net}: path too long")

    def through(self, name, pin):
        """A value on this input pin reaches the cell's outputs combinationally."""
        return name in self.comb or (name in self.asyncs and pin in async_pins(self.asyncs[name]))

    def logic_inputs(self, name):
        """Input nets the cell's kept logic reads (every input of a combinational cell, the clear and
        preset pins of a flip-flop kept by its asynchronous part)."""
        if name in self.comb:
            return self.in_nets(name)
        pins = async_pins(self.asyncs[name])
        return [nets[0] for pin, nets in self.netlist.instances[name]["pins"].items()
                if pin in pins and nets and nets[0] is not None]

    def kept(self, name):
        return name in self.comb or name in self.asyncs

    def master(self, name):
        return self.netlist.instances[name]["master"]

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name]["pins"].get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            return None
        return nets[0]

    def is_output(self, name, pin):
        master = self.master(name)
        directions = self.models[master]["pins"] if master in self.models else self.macros[master]
        return directions.get(pin) == "output"

    def out_nets(self, name):
        return [nets[0] for pin, nets in self.netlist.instances[name]["pins"].items()
                if self.is_output(name, pin) and nets and nets[0] is not None]

    def in_nets(self, name):
        return [nets[0] for pin, nets in self.netlist.instances[name]["pins"].items()
                if not self.is_output(name, pin) and nets and nets[0] is not None]


def cone(design, fault):
    """Kept cells, free boundary nets and observed items of the fault's cut-out. Observed items:
    ('net', net) a top output or an input pin of a cut cell observed as it stands (macro inputs, D
    of non-scan flip-flops and latches); ('next', flop) a scan flip-flop's next state, activity ?
    (SE ? SI : D) : state; ('act', cell) the clock activity of a non-scan flip-flop or latch; ('pin',
    None) the faulted pin itself when it is such an observed pin."""
    inst, pin, direction = fault["inst"], fault["pin"], fault["dir"]
    net = design.pin_net(inst, pin)
    if net is None:
        raise ProofError("pin unconnected")
    cells = set()
    cone_nets = []
    observed = []
    pin_observed = False

    def reach(sink, sink_pin, current):
        """Observed items and cone nets a changed value on sink/sink_pin gives."""
        if design.through(sink, sink_pin):
            cells.add(sink)
            return design.out_nets(sink)
        if sink in design.scan and sink_pin in ("D", "SI", "SE"):
            item = ("next", sink)
        elif sink in design.gates and sink_pin in ("ENA", "SE"):
            for load in design.gate_loads.get(sink, ()):
                item = ("next", load) if load in design.scan else ("act", load)
                if item not in observed:
                    observed.append(item)
            return []
        elif current is None:
            item = ("pin", None)
        else:
            item = ("net", current)
        if item not in observed:
            observed.append(item)
        return []

    if direction == "in":
        cone_nets.extend(reach(inst, pin, None))
        pin_observed = ("pin", None) in observed
    else:
        cone_nets.append(net)
        if design.kept(inst):
            cells.add(inst)
    seen = set(cone_nets)
    head = 0
    while head < len(cone_nets):
        current = cone_nets[head]
        head += 1
        if current in design.outputs and ("net", current) not in observed:
            observed.append(("net", current))
        for sink, sink_pin in design.sinks.get(current, ()):
            for out in reach(sink, sink_pin, current):
                if out not in seen:
                    seen.add(out)
                    cone_nets.append(out)
    cone_cells = set(cells)
    # fan-in of every kept cell, of the faulted pin and of every observed next state or activity,
    # through combinational drivers and the asynchronous part of flip-flops
    stack = [n for c in cells for n in design.logic_inputs(c)]
    if direction == "in":
        stack.append(net)
    for kind, cell in observed:
        if kind in ("next", "act"):
            if kind == "next":
                stack += [design.pin_net(cell, p) for p in ("D", "SI", "SE") if design.pin_net(cell, p)]
            for gate in design.clock_of[cell][1]:
                stack += [design.pin_net(gate, p) for p in ("ENA", "SE") if design.pin_net(gate, p)]
    support = set(cells)
    done = set()
    boundary = set()
    while stack:
        current = stack.pop()
        if current in done:
            continue
        done.add(current)
        drv = design.driver.get(current)
        if drv is None or not design.kept(drv[0]):
            boundary.add(current)
            continue
        if drv[0] not in support:
            support.add(drv[0])
            stack.extend(design.logic_inputs(drv[0]))
    return {"net": net, "cells": support, "cone_cells": cone_cells, "cone_nets": set(cone_nets), "observed": observed,
            "boundary": boundary, "pin_observed": pin_observed}


def write_cone(design, fault, cut, path):
    """Good and faulty modules over the same ports; returns the port counts."""
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    boundary = sorted(cut["boundary"])
    observed = cut["observed"]
    inst, pin, value = fault["inst"], fault["pin"], int(fault["value"])
    for net in boundary:
        wire(net)
    for name in sorted(cut["cells"]):
        for nets in design.netlist.instances[name]["pins"].values():
            for net in nets:
                if net is not None:
                    wire(net)
    states = sorted(name for name in cut["cells"] if name in design.asyncs)
    flops = [cell for kind, cell in observed if kind == "next"]
    roots = sorted({design.clock_of[cell][0] for kind, cell in observed if kind in ("next", "act")} - {"tie0", "tie1"})
    ports_in = ([f"i{k}" for k in range(len(boundary))] + [f"s{k}" for k in range(len(states))] +
                [f"q{k}" for k in range(len(flops))] + [f"a{k}" for k in range(len(roots))])
    ports_out = [f"o{k}" for k in range(len(observed))]
    text = [f"// Generated by {GENERATOR}: fault {fault['site']}:{fault['value']} {inst}/{pin} ({fault['dir']}), "
            f"unit {fault['unit']}, engine class {fault['class']} {fault['subclass']}",
            f"// cut-out of the routed netlist: {len(cut['cells'])} cells ({len(cut['cone_cells'])} in the fan-out cone), "
            f"{len(boundary)} free nets, {len(states)} kept flip-flop states, {len(flops)} scan flip-flops observed by "
            f"their next state (q: state), {len(roots)} clock activities (a: {', '.join(roots) or 'none'}), "
            f"{len(ports_out)} observed signals"]
    for module, faulty in (("good", False), ("bad", True)):
        def pin_value(cell, cell_pin):
            if faulty and cell == inst and cell_pin == pin and fault["dir"] == "in":
                return f"1'b{value}"
            net = design.pin_net(cell, cell_pin)
            return wire(net) if net is not None else "1'bx"

        def activity(cell):
            root, gates = design.clock_of[cell]
            if root in ("tie0", "tie1"):
                return "1'b0"  # a tied clock never pulses
            terms = [f"a{roots.index(root)}"] + [f"({pin_value(g, 'ENA')} | {pin_value(g, 'SE')})" for g in gates]
            return "(" + " & ".join(terms) + ")"

        text.append(f"module {module} ({', '.join(ports_in + ports_out)});")
        text += [f"  input {p};" for p in ports_in] + [f"  output {p};" for p in ports_out]
        text += [f"  wire {w};" for w in sorted(names.values(), key=lambda w: int(w[1:]))]
        if faulty:
            text.append("  wire fault_open;")
        for port, net in zip(ports_in, boundary):
            if faulty and fault["dir"] == "out" and net == cut["net"]:
                text.append(f"  assign {wire(net)} = 1'b{value};  // stuck output driven by a cut cell or a port")
            else:
                text.append(f"  assign {wire(net)} = {port};")
        for port, (kind, item) in zip(ports_out, observed):
            if kind == "net":
                text.append(f"  assign {port} = {wire(item)};")
            elif kind == "pin":
                text.append(f"  assign {port} = {pin_value(inst, pin)};  // the faulted pin itself")
            elif kind == "act":
                text.append(f"  assign {port} = {activity(item)};  // clock activity of {item}")
            else:
                q = f"q{flops.index(item)}"
                text.append(f"  assign {port} = {activity(item)} ? ({pin_value(item, 'SE')} ? {pin_value(item, 'SI')} : "
                            f"{pin_value(item, 'D')}) : {q};  // next state of {item}")
        for number, name in enumerate(states):
            spec = design.asyncs[name]
            pins = {}
            for cell_pin, nets in design.netlist.instances[name]["pins"].items():
                if faulty and name == inst and cell_pin == pin and fault["dir"] == "in":
                    pins[cell_pin] = f"1'b{value}"
                elif nets and nets[0] is not None:
                    pins[cell_pin] = wire(nets[0])
            iq, iqn = spec["var"]
            clear = liberty_expr(spec["clear"], pins) if spec["clear"] else "1'b0"
            preset = liberty_expr(spec["preset"], pins) if spec["preset"] else "1'b0"
            both = "1'bx" if spec["both"] is None else f"1'b{spec['both']}"
            var = f"v{number}_{'good' if not faulty else 'bad'}"
            text.append(f"  wire {var};  // {name}: {iq} under clear {spec['clear']} / preset {spec['preset']}, else the free state s{number}")
            text.append(f"  assign {var} = ({clear} & {preset}) ? {both} : {clear} ? 1'b0 : {preset} ? 1'b1 : s{number};")
            for out_pin, function in spec["out"].items():
                nets = design.netlist.instances[name]["pins"].get(out_pin)
                if not nets or nets[0] is None:
                    continue
                target = "fault_open" if (faulty and name == inst and out_pin == pin) else wire(nets[0])
                text.append(f"  assign {target} = {liberty_expr(function, {iq: var, iqn: '(~' + var + ')'})};")
        for number, name in enumerate(sorted(n for n in cut["cells"] if n not in design.asyncs)):
            master = design.master(name)
            conns = []
            for cell_pin, nets in design.netlist.instances[name]["pins"].items():
                net = nets[0] if nets else None
                if faulty and name == inst and cell_pin == pin:
                    if fault["dir"] == "in":
                        conns.append(f".{cell_pin}(1'b{value})")
                    else:
                        conns.append(f".{cell_pin}(fault_open)")
                    continue
                conns.append(f".{cell_pin}({wire(net)})" if net is not None else f".{cell_pin}()")
            text.append(f"  {master} u{number} ({', '.join(conns)});  // {name}")
        if faulty and fault["dir"] == "out" and cut["net"] not in cut["boundary"]:
            text.append(f"  assign {wire(cut['net'])} = 1'b{value};")
        text.append("endmodule")
        text.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return len(ports_in), len(ports_out)


def yosys_script(models, cone_path, timeout):
    lines = [f"# Generated by {GENERATOR}"]
    for path in models:
        lines.append(f"read_verilog -sv {path}")
    lines += [f"read_verilog {cone_path}",
              "hierarchy -check",
              "proc",
              "flatten good bad",
              # every cut-out cell must be combinational: no state element may survive
              "select -assert-none good/t:$*dff* good/t:$*dlatch* good/t:$*sr* bad/t:$*dff* bad/t:$*dlatch* bad/t:$*sr*",
              "miter -equiv -flatten -make_outputs good bad miter",
              "hierarchy -top miter",
              "opt -fast",
              f"sat -verify -prove trigger 0 -show-inputs -timeout {timeout} miter"]
    return "\n".join(lines) + "\n"


def prove(args, design, fault, index):
    started = time.time()
    base = os.path.join(args.work, f"cone_{index}")
    try:
        cut = cone(design, fault)
    except ProofError as error:
        return dict(fault, verdict="FAIL", why=f"cut-out: {error}", seconds=0.0, cells=0, cone_cells=0, ins=0, outs=0)
    if not cut["observed"]:
        return dict(fault, verdict="PASS", why="no observed signal in the fan-out cone (unobservable)", seconds=time.time() - started,
                    cells=len(cut["cells"]), cone_cells=len(cut["cone_cells"]), ins=len(cut["boundary"]), outs=0)
    ins, outs = write_cone(design, fault, cut, base + ".v")
    with open(base + ".ys", "w") as handle:
        handle.write(yosys_script(args.models, base + ".v", args.timeout))
    try:
        result = subprocess.run([args.yosys, "-q", "-l", base + ".log", "-s", base + ".ys"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout + 120)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    log = open(base + ".log").read() if os.path.exists(base + ".log") else ""
    entry = dict(fault, seconds=time.time() - started, cells=len(cut["cells"]), cone_cells=len(cut["cone_cells"]), ins=ins, outs=outs)
    if code == 0 and SUCCESS in log:
        entry.update(verdict="PASS", why="UNSAT: no input makes good and faulty differ")
    elif FOUND in log:
        entry.update(verdict="FAIL", why="SAT: counterexample (a test), see " + base + ".log")
    elif code is None or "TIMEOUT" in log:
        entry.update(verdict="FAIL", why=f"time-out ({args.timeout} s)")
    else:
        last = [line for line in log.splitlines() if line.strip()][-1:] or ["(empty log)"]
        entry.update(verdict="FAIL", why=f"prover exit {code}: {last[0][:160]}")
    return entry


def read_sites(path):
    sites = {}
    with open(path) as handle:
        for raw in handle:
            if raw.startswith("site "):
                words = raw.split()
                sites[words[1]] = {"unit": words[3], "inst": words[4], "pin": words[5], "dir": words[6],
                                   "clock": len(words) > 7 and words[7] == "clock"}
    if not sites:
        raise ProofError(f"{path}: no site lines")
    return sites


def read_faults(path, sites):
    faults = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[1] not in ("0", "1") or words[0] not in sites:
                raise ProofError(f"{path}:{number}: unparsed line: {raw.strip()[:100]}")
            fault = {"site": words[0], "value": words[1], "class": words[2], "subclass": words[3]}
            fault.update(sites[words[0]])
            faults.append(fault)
    return faults


def cause_of(design, fault):
    """'doubled' when an input pin shares its net with another input pin of its cell, else 'other'."""
    if fault["dir"] != "in":
        return "other"
    net = design.pin_net(fault["inst"], fault["pin"])
    pins = design.netlist.instances[fault["inst"]]["pins"]
    return "doubled" if any(p != fault["pin"] and nets == [net] for p, nets in pins.items()) else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog cell models (kit cells from the Liberty, clock gate)")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro Liberty files (pin directions)")
    parser.add_argument("--liberty", nargs="*", default=[], help="kit Liberty files (asynchronous clear and preset of the flip-flops)")
    parser.add_argument("--model", required=True, help="model file of the front end (site lines)")
    parser.add_argument("--faults", required=True, help="faults.txt of the engine")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-unit", type=int, default=10, help="faults of cause 'doubled' drawn per unit (all where fewer)")
    parser.add_argument("--per-unit-other", type=int, default=4, help="faults of cause 'other' drawn per unit (all where fewer)")
    parser.add_argument("--min-total", type=int, default=200, help="the sample must reach this size")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--yosys", required=True, help="the SAT prover's command ($(YOSYS), tools/dft_tools.mk)")
    parser.add_argument("--timeout", type=int, default=120, help="SAT time-out per proof (s)")
    parser.add_argument("--plant", help="planted case: 'plant dt seed <n>', a DT fault presented as UD redundant")
    parser.add_argument("--plant-only", action="store_true", help="prove only the planted fault")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        models = read_models(args.models)
        macros = read_macro_directions(args.macro_liberty)
        asyncs = read_async(args.liberty)
        design = Design(args.netlist, models, macros, asyncs)
        sites = read_sites(args.model)
        faults = read_faults(args.faults, sites)
        print(f"redundancy_proof: {args.netlist}: {len(design.netlist.instances)} cells, {len(design.comb)} combinational "
              f"and {len(design.asyncs)} flip-flops with an asynchronous clear or preset (that part kept), the rest cut; "
              f"{len(faults)} faults in {args.faults} ({time.time() - started:.0f} s)")
        redundant = [f for f in faults if f["class"] == "UD" and f["subclass"] == "redundant"]
        clock = [f for f in redundant if f["clock"]]
        open_pins = [f for f in redundant if not f["clock"] and design.pin_net(f["inst"], f["pin"]) is None]
        pool = [f for f in redundant if not f["clock"] and design.pin_net(f["inst"], f["pin"]) is not None]
        for fault in pool:
            fault["cause"] = cause_of(design, fault)
        strata = {}
        for fault in pool:
            strata.setdefault((fault["unit"], fault["cause"]), []).append(fault)
        rng = random.Random(args.seed)
        sample = []
        for key in sorted(strata):
            quota = args.per_unit if key[1] == "doubled" else args.per_unit_other
            sample += rng.sample(strata[key], min(quota, len(strata[key])))
        planted = None
        if args.plant:
            words = None
            with open(args.plant) as handle:
                for raw in handle:
                    parts = raw.split()
                    if parts and not parts[0].startswith("#"):
                        words = parts
                        break
            if not words or len(words) != 4 or words[:3] != ["plant", "dt", "seed"]:
                raise ProofError(f"{args.plant}: expected 'plant dt seed <n>'")
            candidates = [f for f in faults if f["class"] == "DT" and not f["clock"]
                          and f["inst"] in design.comb and design.pin_net(f["inst"], f["pin"]) is not None]
            # subclass det where there is one (a fault that needed a deterministic test), else any DT
            candidates = [f for f in candidates if f["subclass"] == "det"] or candidates
            if not candidates:
                raise ProofError("no DT fault on a combinational cell to plant")
            planted = dict(random.Random(int(words[3])).choice(candidates))
            planted.update({"class": "UD", "subclass": "planted", "cause": "planted"})
            print(f"redundancy_proof: planted: DT fault {planted['site']}:{planted['value']} {planted['inst']}/{planted['pin']} "
                  f"({planted['unit']}) presented as UD redundant")
            sample = [planted] if args.plant_only else sample + [planted]
        units = sorted({f["unit"] for f in pool})
        print(f"redundancy_proof: UD redundant: {len(redundant)}; pool {len(pool)} (left out: {len(clock)} clock sites, "
              f"{len(open_pins)} unconnected pins); seed {args.seed}: per unit {args.per_unit} of cause 'doubled' (net on two "
              f"input pins of the cell) and {args.per_unit_other} of cause 'other', all where fewer: "
              f"{sum(1 for f in sample if f.get('cause') == 'doubled')} doubled + {sum(1 for f in sample if f.get('cause') == 'other')} "
              f"other over {len(units)} units" + (", plus the planted fault" if planted and not args.plant_only else ""))
        if not args.plant_only and len([f for f in sample if f is not planted]) < args.min_total:
            raise ProofError(f"sample of {len(sample)} below --min-total {args.min_total}")
        run_started = time.time()
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool_exec:
            results = list(pool_exec.map(lambda item: prove(args, design, item[1], item[0]), enumerate(sample)))
        print(f"redundancy_proof: {len(results)} proofs in {time.time() - run_started:.0f} s on {args.jobs} jobs")
    except (ProofError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"redundancy_proof: {error}")
        print("REDUNDANCY PROOF FAIL")
        return 1

    table = os.path.join(args.work, "proofs_planted.txt" if args.plant_only else "proofs.txt")
    with open(table, "w") as handle:
        handle.write(f"# Generated by {GENERATOR}: netlist {args.netlist}, faults {args.faults}, seed {args.seed}\n")
        handle.write("# sid value unit cause instance pin cell cells cone_cells inputs outputs verdict seconds | reason\n")
        for r in results:
            handle.write(f"{r['site']} {r['value']} {r['unit']} {r.get('cause', '-')} {r['inst']} {r['pin']} "
                         f"{design.master(r['inst'])} {r['cells']} {r['cone_cells']} {r['ins']} {r['outs']} {r['verdict']} "
                         f"{r['seconds']:.2f} | {r['why']}\n")
    per_unit = {}
    for r in results:
        if r is planted or r.get("cause") == "planted":
            continue
        row = per_unit.setdefault(r["unit"], [0, 0])
        row[0] += 1
        row[1] += r["verdict"] == "PASS"
    print("redundancy_proof: per unit (proven / sampled): " + ", ".join(f"{u} {v[1]}/{v[0]}" for u, v in sorted(per_unit.items())))
    sizes = sorted(r["cells"] for r in results)
    if sizes:
        print(f"redundancy_proof: cut-out sizes: median {sizes[len(sizes) // 2]} cells, largest {sizes[-1]}")
    failures = [r for r in results if r["verdict"] != "PASS"]
    for r in failures:
        print(f"redundancy_proof: not proven: {'planted ' if r.get('cause') == 'planted' else ''}fault {r['site']}:{r['value']} "
              f"{r['inst']}/{r['pin']} ({design.master(r['inst'])}, {r['unit']}): {r['why']}")
    proven = len(results) - len(failures)
    print(f"redundancy_proof: {proven} of {len(results)} proven redundant; table {table}; {time.time() - started:.0f} s in all")
    print("REDUNDANCY PROOF PASS" if not failures else "REDUNDANCY PROOF FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
