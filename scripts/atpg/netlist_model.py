#!/usr/bin/env python3
"""ATPG front end: routed scan netlist + Liberty + chain file -> rut ATPG model file ("rutmodel 1").

Function: reads one flat structural module (kit cells and the black-box macros), the kit's Liberty
views (pin directions, `function`, ff/latch groups, clock-gate attributes) and the chain order file,
and writes the single-frame stuck-at model of the rut ATPG specification (doc/test.rst "Patterns and
coverage"; doc/atpg_interface.rst, "Model file"):

  - one input-pin node per cell input pin (BUF of the net's driver node), the Liberty function of
    each output pin decomposed into BUF/NOT/AND/OR/NAND/NOR/XOR/XNOR over those pin nodes, one site
    per cell pin (2 faults each);
  - clock network traced from clk, ring_clk and tck through buffers, inverters and clock gates to
    register clock pins: nodes there carry clock activity (PROC clk_act / ring_act at the roots,
    tck a CONST0 constraint), an ICG's GCLK = AND(CLK, OR(ENA, SE)); its pins are `clock` sites;
  - scan register (on a chain): STATE node IQ, QN = NOT(IQ), next = clkact ? (se ? si : d) : IQ,
    `obs next ppo`; lockup latch: Q = D; non-scan flop: IQ is an X source unless its asynchronous
    clear/preset is active (decoded from the Liberty ff group), its inputs (D, CLK and the
    asynchronous clear/preset) `obs relaxed` when the CLK pin is on the clock network: clock
    activity outside the scan procedures (the TAP's TCK sequences) can carry a fault effect on
    any of them to an output, which the X source cannot show, so such a fault is not redundant;
  - macros: outputs X sources, inputs `obs relaxed`; output ports `obs po`;
  - fault collapsing by three structural rules (see COLLAPSE_RULES) with union-find -> `equiv` lines;
  - units by instance-name prefix, unprefixed cells by the rule in UNIT_RULE.

Latency: a batch tool; about 1 minute on the 74,000-cell netlist. Interfaces: command line below;
writes the model file and, with --sites-json, a JSON side file (units, collapse statistics) that
scripts/atpg/report.py reads. Fails (exit 1, message) on a master without a Liberty view or with
an unsupported function, a net with two drivers, a clock net reaching a data pin, a chain element
missing from the netlist, a function whose decomposition disagrees with Liberty, or an unparsed
chain file line. Output is deterministic: ids follow the netlist's instance order.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "chain_flush"))
sys.path.insert(0, os.path.join(HERE, ".."))
from chain_flush import Netlist, read_liberty, evaluate, single_input_polarity  # noqa: E402 (project readers)
from test_doc import ChainFileError, read_chains  # noqa: E402 (strict chain file reader)

GENERATOR = "scripts/atpg/netlist_model.py"
CLOCK_ROOTS = {"clk": "clk_act", "ring_clk": "ring_act"}
HELD_CLOCKS = ("tck",)          # tester holds tck at 0: clock activity constant 0
SCAN_ENABLE = "scan_en"
CONSTRAINTS = {"test_mode": 1, "trst_n": 0, "tck": 0}
PROCEDURES = (
    ("capture_clk", {"clk_act": 1, "ring_act": 0, "scan_en": 0}),
    ("capture_ring", {"clk_act": 0, "ring_act": 1, "scan_en": 0}),
    ("shift", {"clk_act": 1, "ring_act": 1, "scan_en": 1}),
)
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL)", re.I)

# unit table, in tie-break order (instance-name prefix -> unit)
UNIT_PREFIXES = [
    (re.compile(r"^u_intake\."), "intake"),
    (re.compile(r"^g_bank\[(\d+)\]\."), "bank"),
    (re.compile(r"^u_links\."), "lists"),
    (re.compile(r"^u_victim\."), "selector"),
    (re.compile(r"^u_ring\."), "ring"),
    (re.compile(r"^u_mbist\."), "bist"),
    (re.compile(r"^u_tap\."), "tap"),
    (re.compile(r"^u_xbar\."), "xbar"),
    (re.compile(r"^u_regs\."), "regs"),
    (re.compile(r"^u_epoch\."), "epoch"),
    (re.compile(r"^u_rst_sync_"), "reset"),
    (re.compile(r"^spare_"), "spares"),
]
UNIT_ORDER = ["intake", "bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "lists",
              "selector", "ring", "bist", "tap", "xbar", "regs", "epoch", "reset", "spares", "clock", "top"]
UNIT_RULE = ("A cell whose instance name carries a unit prefix belongs to that unit. An unprefixed cell on the "
             "clock network (clock-tree buffers, clock-gate-free clock cells) belongs to unit clock. Any other "
             "unprefixed cell takes the unit of the nearest prefixed cell in its transitive fanout (cell hops, "
             "breadth-first); at equal distance the unit first in the table order wins. A cell with no prefixed "
             "cell in its fanout takes the nearest prefixed cell in its fanin by the same rule; a cell with "
             "neither belongs to unit top.")
COLLAPSE_RULES = [
    "(1) single-output combinational cell: input pin sa-c is equivalent to output sa-w when the Liberty "
    "function is constant w with that input at c (the truth table is enumerated per cell type)",
    "(2) a net with one driving cell pin and exactly one sink cell pin, no port and no observe point on it: "
    "driver sa-v is equivalent to sink sa-v",
    "(3) the two faults of a clock site are equivalent (both inject no clock edge)",
]


class ModelError(Exception):
    pass


def unit_of_name(name):
    for pattern, unit in UNIT_PREFIXES:
        match = pattern.match(name)
        if match:
            return f"bank{match.group(1)}" if unit == "bank" else unit
    return None


# Liberty function -> expression tree: ('v', name) ('c', 0|1) ('not', t) ('and', [t..]) ('or', [t..]) ('xor', a, b)
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ModelError(f"unparsed Liberty function '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced Liberty function '{expression}'")
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("c", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ModelError(f"unparsed Liberty function '{expression}'")
        else:
            value = ("v", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise ModelError(f"unparsed Liberty function '{expression}'")
    return tree


def flatten(tree):
    """Merge nested AND/OR of the same kind; push nothing else."""
    kind = tree[0]
    if kind in ("and", "or"):
        terms = []
        for term in tree[1]:
            term = flatten(term)
            if term[0] == kind:
                terms.extend(term[1])
            else:
                terms.append(term)
        return (kind, terms)
    if kind == "not":
        return ("not", flatten(tree[1]))
    if kind == "xor":
        return ("xor", flatten(tree[1]), flatten(tree[2]))
    return tree


def eval_tree(tree, values):
    kind = tree[0]
    if kind == "v":
        return values[tree[1]]
    if kind == "c":
        return tree[1]
    if kind == "not":
        return 1 - eval_tree(tree[1], values)
    if kind == "and":
        return int(all(eval_tree(term, values) for term in tree[1]))
    if kind == "or":
        return int(any(eval_tree(term, values) for term in tree[1]))
    return eval_tree(tree[1], values) ^ eval_tree(tree[2], values)


class Model:
    """Node and site store; writes the model file."""

    def __init__(self):
        self.kinds = []      # kind string
        self.args = []       # list of ints (gates) or str (name/why)
        self.sites = []      # (node, unit, inst, pin, dir, clock)
        self.obs = []        # (node, kind, name)
        self.states = []     # node ids of STATE

    def node(self, kind, args):
        self.kinds.append(kind)
        self.args.append(args)
        return len(self.kinds) - 1

    def set_node(self, index, kind, args):
        self.kinds[index] = kind
        self.args[index] = args

    def gate(self, kind, inputs):
        return self.node(kind, list(inputs))

    def emit_tree(self, tree, pins, target=None):
        """Gates of a function tree over pin node ids. With target, the tree's top gate is written
        into that node id (the output pin node); without, the value's node id is returned (an
        input pin node itself for a plain variable)."""
        kind = tree[0]

        def put(gate_kind, inputs):
            if target is None:
                return self.gate(gate_kind, inputs)
            self.set_node(target, gate_kind, list(inputs))
            return target

        if kind == "v":
            return put("BUF", [pins[tree[1]]]) if target is not None else pins[tree[1]]
        if kind == "c":
            raise ModelError("constant inside a function")
        if kind == "not":
            inner = tree[1]
            if inner[0] in ("and", "or"):
                inputs = [self.emit_tree(term, pins) for term in inner[1]]
                return put("NAND" if inner[0] == "and" else "NOR", inputs)
            if inner[0] == "xor":
                return put("XNOR", [self.emit_tree(inner[1], pins), self.emit_tree(inner[2], pins)])
            return put("NOT", [self.emit_tree(inner, pins)])
        if kind in ("and", "or"):
            inputs = [self.emit_tree(term, pins) for term in tree[1]]
            return put(kind.upper(), inputs)
        return put("XOR", [self.emit_tree(tree[1], pins), self.emit_tree(tree[2], pins)])

    def write(self, path, design, equiv_classes, header):
        with open(path, "w") as out:
            for line in header:
                out.write(f"# {line}\n")
            out.write("rutmodel 1\n")
            out.write(f"design {design}\n")
            for index, (kind, args) in enumerate(zip(self.kinds, self.args)):
                if args and isinstance(args[0], int):
                    out.write(f"node {index} {kind} {' '.join(map(str, args))}\n")
                elif args:
                    out.write(f"node {index} {kind} {' '.join(args)}\n")
                else:
                    out.write(f"node {index} {kind}\n")
            for sid, (node, unit, inst, pin, direction, clock) in enumerate(self.sites):
                out.write(f"site {sid} {node} {unit} {inst} {pin} {direction}{' clock' if clock else ''}\n")
            for members in equiv_classes:
                out.write("equiv " + " ".join(f"{sid}:{value}" for sid, value in members) + "\n")
            for name, values in PROCEDURES:
                out.write(f"proc {name} " + " ".join(f"{key}={value}" for key, value in values.items()) + "\n")
            for node, kind, name in self.obs:
                out.write(f"obs {node} {kind} {name}\n")
            for node in self.states:
                out.write(f"state {node} {self.args[node][0]}\n")
            out.write("end\n")


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent == item:
            return item
        root = self.find(parent)
        self.parent[item] = root
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            if rb < ra:
                ra, rb = rb, ra
            self.parent[rb] = ra


def macro_views(paths):
    """Pin and bus directions of black-box macros: {master: {pin: direction}}."""
    views = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            pins = {}
            depth = 1
            position = cell.end()
            group = re.compile(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
            direction = re.compile(r"\s*direction\s*:\s*(\w+)")
            current = []
            while depth and position < len(text):
                match = group.match(text, position) if depth == 1 else None
                if match:
                    current = [match.group(2)]
                    depth += 1
                    position = match.end()
                    continue
                if depth == 2 and current:
                    attribute = direction.match(text, position)
                    if attribute:
                        pins.setdefault(current[0], attribute.group(1))
                        position = attribute.end()
                        continue
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 1:
                        current = []
                position += 1
            views[cell.group(1)] = pins
    return views


def port_bits(text):
    """Port bit names in declaration order with their direction."""
    bits = []
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([\w$]+)\s*;", text, re.M):
        direction, high, low, name = declaration.groups()
        if direction == "inout":
            raise ModelError(f"inout port {name} is not supported")
        if high is None:
            bits.append((name, direction))
        else:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bits.append((f"{name}[{bit}]", direction))
    bits.sort(key=lambda item: port_sort_key(item[0]))
    return bits


def port_sort_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Builder:
    def __init__(self, netlist, cells, macros, chains):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.chains = chains
        self.model = Model()
        self.faults = []
        self.stats = {}

    # classification of a master
    def cell_kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            if master in self.macros:
                return "macro"
            if PHYSICAL_ONLY.match(master):
                return "physical"
            raise ModelError(f"no Liberty view of {master}")
        if cell["icg"]:
            return "icg"
        if cell["ff"]:
            return "ff"
        if cell["latch"]:
            return "latch"
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        if not outputs and not [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]:
            return "physical"
        for pin in outputs:
            if not cell["pins"][pin].get("function"):
                raise ModelError(f"{master} output {pin} has no function")
        return "comb"

    def pins_of(self, master, direction):
        return [pin for pin, data in self.cells[master]["pins"].items() if data.get("direction") == direction]

    def build(self):
        netlist, cells, model = self.netlist, self.cells, self.model
        text_ports = self.ports
        instances = netlist.instances
        names = list(instances)

        # drivers and sinks of nets
        kinds = {}
        for name in names:
            kinds[name] = self.cell_kind(instances[name]["master"])
        drivers = {}     # net -> ("port", bit) | ("pin", inst, pin) | ("const", v)
        sinks = {}       # net -> [(inst, pin, bitindex or None)]
        output_ports = {}  # net -> [port bit]

        def resolve(net):
            seen = 0
            while net in netlist.aliases:
                net = netlist.aliases[net]
                seen += 1
                if seen > 1000:
                    raise ModelError(f"assign loop at {net}")
            return net

        def add_driver(net, driver):
            if net in drivers and drivers[net] != driver:
                raise ModelError(f"net {net} has two drivers: {drivers[net]} and {driver}")
            drivers[net] = driver

        for bit, direction in text_ports:
            if direction == "input":
                add_driver(bit, ("port", bit))
        for bit, direction in text_ports:
            if direction == "output":
                output_ports.setdefault(resolve(bit), []).append(bit)
        for name in names:
            instance = instances[name]
            kind = kinds[name]
            if kind == "physical":
                continue
            master = instance["master"]
            if kind == "macro":
                view = self.macros[master]
            else:
                view = {pin: data.get("direction") for pin, data in cells[master]["pins"].items()}
            for pin, nets in instance["pins"].items():
                direction = view.get(pin)
                if direction not in ("input", "output"):
                    raise ModelError(f"{name} ({master}) pin {pin}: no such signal pin in the Liberty view")
                if kind != "macro" and len(nets) > 1:
                    raise ModelError(f"{name} ({master}) pin {pin}: bus on a single-bit pin")
                for position, net in enumerate(nets):
                    bit = None if kind != "macro" else len(nets) - 1 - position
                    if net is None:
                        continue
                    net = resolve(net)
                    if direction == "output":
                        add_driver(net, ("pin", name, pin, bit))
                    else:
                        sinks.setdefault(net, []).append((name, pin, bit))
        self.drivers, self.sinks, self.output_ports = drivers, sinks, output_ports
        self.kinds = kinds
        self.resolve = resolve

        # clock network: nets reached from the clock ports through buffers, inverters and ICG CLK pins
        clock_nets = {}
        clock_pins = set()     # (inst, pin)
        clock_cells = set()
        frontier = [(root, root) for root in list(CLOCK_ROOTS) + list(HELD_CLOCKS) if root in drivers]
        for root, _ in frontier:
            clock_nets[root] = root
        while frontier:
            net, root = frontier.pop()
            for inst, pin, bit in sinks.get(net, []):
                kind = kinds[inst]
                master = instances[inst]["master"]
                if kind == "macro":
                    continue  # a macro clock pin: observed in relaxed mode like any macro input
                cell = cells[master]
                if kind == "icg":
                    clock_pin = [p for p, d in cell["pins"].items() if d.get("clock_gate_clock_pin") == "true"]
                    if pin not in clock_pin:
                        raise ModelError(f"clock net {net} ({root}) reaches {inst} pin {pin}, not the clock gate's clock pin")
                    clock_pins.add((inst, pin))
                    clock_cells.add(inst)
                    for out in self.pins_of(master, "output"):
                        clock_pins.add((inst, out))
                        onet = netlist.net_of(inst, out)
                        if onet is not None:
                            onet = resolve(onet)
                            if onet not in clock_nets:
                                clock_nets[onet] = root
                                frontier.append((onet, root))
                elif kind in ("ff", "latch"):
                    if cell["pins"][pin].get("clock") != "true":
                        raise ModelError(f"clock net {net} ({root}) reaches data pin {pin} of {inst} ({master})")
                    clock_pins.add((inst, pin))
                elif kind == "comb":
                    outputs = self.pins_of(master, "output")
                    if len(outputs) != 1 or single_input_polarity(cell, outputs[0]) is None:
                        raise ModelError(f"clock net {net} ({root}) reaches {inst} ({master}) pin {pin}, which is neither "
                                         "a buffer, an inverter nor a clock gate")
                    clock_pins.add((inst, pin))
                    clock_pins.add((inst, outputs[0]))
                    clock_cells.add(inst)
                    onet = netlist.net_of(inst, outputs[0])
                    if onet is not None:
                        onet = resolve(onet)
                        if onet not in clock_nets:
                            clock_nets[onet] = root
                            frontier.append((onet, root))
                else:
                    raise ModelError(f"clock net {net} reaches {inst} ({master})")
        for net in clock_nets:
            if net in output_ports:
                raise ModelError(f"clock net {net} drives output port {output_ports[net]}")
        self.clock_nets, self.clock_pins, self.clock_cells = clock_nets, clock_pins, clock_cells

        # scan registers from the chain file
        on_chain = {}
        for chain in self.chains:
            for position, element in enumerate(chain["elements"]):
                name = element["name"]
                if name not in instances:
                    raise ModelError(f"chain {chain['index']}: element {name} is not in the netlist")
                kind = kinds[name]
                if element["lockup"] != (kind == "latch"):
                    raise ModelError(f"chain {chain['index']}: element {name} is a {kinds[name]}, the chain file "
                                     f"says {'lockup' if element['lockup'] else 'register'}")
                if not element["lockup"]:
                    if "SI" not in cells[instances[name]["master"]]["pins"]:
                        raise ModelError(f"chain {chain['index']}: register {name} is not a scan flop")
                    on_chain[name] = (chain["index"], position)
        self.on_chain = on_chain

        # node ids: ports first (declaration order), then per instance in netlist order
        net_node = {}
        port_node = {}
        for bit, direction in text_ports:
            if direction != "input":
                continue
            if bit in CLOCK_ROOTS:
                port_node[bit] = model.node("PROC", [CLOCK_ROOTS[bit]])
            elif bit == SCAN_ENABLE:
                port_node[bit] = model.node("PROC", [SCAN_ENABLE])
            elif bit in CONSTRAINTS:
                port_node[bit] = model.node(f"CONST{CONSTRAINTS[bit]}", ["constraint", bit])
            else:
                port_node[bit] = model.node("PI", [bit])
        for root in list(CLOCK_ROOTS) + list(HELD_CLOCKS) + [SCAN_ENABLE] + list(CONSTRAINTS):
            if root not in port_node:
                raise ModelError(f"input port {root} missing")
        self.port_node = port_node

        # output pin nodes are allocated first (placeholders), so input pins can refer to them
        pin_node = {}
        macro_out = {}
        for name in names:
            kind = kinds[name]
            if kind in ("physical",):
                continue
            master = instances[name]["master"]
            if kind == "macro":
                for pin, nets in instances[name]["pins"].items():
                    if self.macros[master][pin] == "output":
                        for position in range(len(nets)):
                            bit = len(nets) - 1 - position
                            label = f"{name}/{pin}[{bit}]" if len(nets) > 1 else f"{name}/{pin}"
                            macro_out[(name, pin, bit)] = model.node("X", ["macro", label])
                continue
            for pin in self.pins_of(master, "output"):
                pin_node[(name, pin)] = model.node("PLACEHOLDER", [])

        literal = {}

        def driver_node(net):
            if net is None:
                return None
            driver = drivers.get(net)
            if driver is None:
                if net not in literal:
                    literal[net] = model.node("X", ["floating", net])
                    self.faults.append(f"net {net} has no driver (X source)")
                return literal[net]
            if driver[0] == "port":
                return port_node[driver[1]]
            _, inst, pin, bit = driver
            if kinds[inst] == "macro":
                return macro_out[(inst, pin, bit)]
            return pin_node[(inst, pin)]

        self.driver_node = driver_node
        unit_of = self.assign_units(names)
        self.unit_of = unit_of

        # cells
        function_cache = {}
        relaxed = []
        ppo = []
        tie_values = {}   # output pin node -> constant of a tie cell
        for name in names:
            kind = kinds[name]
            if kind == "physical":
                continue
            instance = instances[name]
            master = instance["master"]
            if kind == "macro":
                for pin, nets in instance["pins"].items():
                    if self.macros[master][pin] != "input":
                        continue
                    for position, net in enumerate(nets):
                        bit = len(nets) - 1 - position
                        label = f"{name}/{pin}[{bit}]" if len(nets) > 1 else f"{name}/{pin}"
                        node = driver_node(resolve(net)) if net is not None else None
                        if node is None:
                            node = model.node("X", ["floating", label])
                        relaxed.append((node, label))
                continue
            cell = cells[master]
            unit = unit_of[name]
            pins = {}
            latch_enable = None
            if kind == "latch":
                enable = (cell["latch"] or {}).get("enable", "")
                if not re.fullmatch(r"!\w+", enable):
                    raise ModelError(f"{master}: latch enable '{enable}' not supported (a lockup latch open while its clock is low)")
                latch_enable = enable[1:]
            for pin in self.pins_of(master, "input"):
                net = netlist.net_of(name, pin)
                net = resolve(net) if net is not None else None
                source = driver_node(net)
                if source is None:
                    source = model.node("X", ["floating", f"{name}/{pin}"])
                    self.faults.append(f"{name} pin {pin} is unconnected (X source)")
                pins[pin] = model.gate("BUF", [source])
                model.sites.append((pins[pin], unit, name, pin, "in", (name, pin) in clock_pins))
            outputs = self.pins_of(master, "output")
            if kind == "comb":
                for out in outputs:
                    key = (master, out)
                    if key not in function_cache:
                        function_cache[key] = flatten(parse_function(cell["pins"][out]["function"]))
                    tree = function_cache[key]
                    target = pin_node[(name, out)]
                    if tree[0] == "c":
                        model.set_node(target, f"CONST{tree[1]}", ["tie", f"{name}/{out}"])
                        tie_values[target] = tree[1]
                    elif (name, out) in clock_pins:
                        # clock activity passes a buffer or an inverter unchanged (a pulse gives an edge either way)
                        source = pins[self.pins_of(master, "input")[0]]
                        model.set_node(target, "BUF", [source])
                    else:
                        model.emit_tree(tree, pins, target)
            elif kind == "icg":
                clock_pin = [p for p, d in cell["pins"].items() if d.get("clock_gate_clock_pin") == "true"][0]
                enable_pin = [p for p, d in cell["pins"].items() if d.get("clock_gate_enable_pin") == "true"][0]
                test_pin = [p for p, d in cell["pins"].items() if d.get("clock_gate_test_pin") == "true"][0]
                gclk = [p for p, d in cell["pins"].items() if d.get("clock_gate_out_pin") == "true"][0]
                enable = model.gate("OR", [pins[enable_pin], pins[test_pin]])
                model.set_node(pin_node[(name, gclk)], "AND", [pins[clock_pin], enable])
            elif kind == "latch":
                latch = cell["latch"]
                data = latch.get("data_in")
                out = outputs[0] if len(outputs) == 1 else None
                if data not in pins or out is None or cell["pins"][out].get("function") != latch["state"][0]:
                    raise ModelError(f"{master}: latch form not supported (data {data}, outputs {outputs})")
                # lockup latch: in shift and capture frames it presents the previous register's pre-edge value
                if name not in self.lockups:
                    raise ModelError(f"latch {name} is not a lockup latch of the chain file")
                # Lockup latch (review of the cross-check): open while its clock is low, so in a frame in
                # which its clock pulses (activity 1) it passes the pre-edge value: Q = D. With no clock
                # activity -- its tree held in the frame, or a stuck-at on its clock pin or on the buffers
                # that feed only it, either polarity (activity carries no level) -- the latch may be shut for
                # good (stuck at 1: Q keeps a stale value) or open (stuck at 0): Q is unknown (X). Its SI
                # load only matters in the shift frame, where a stuck clock shows as X: PT, not credited.
                act = pins[latch_enable]
                stale = model.node("X", ["stale", f"{name}/Q"])
                model.set_node(pin_node[(name, out)], "OR", [model.gate("AND", [act, pins[data]]),
                                                             model.gate("AND", [model.gate("NOT", [act]), stale])])
            elif kind == "ff":
                ff = cell["ff"]
                state_names = ff["state"]
                if len(outputs) != 1:
                    raise ModelError(f"{master}: {len(outputs)} outputs on a flop")
                out = outputs[0]
                function = cell["pins"][out].get("function")
                clock_pin = ff["clocked_on"]
                if clock_pin not in pins:
                    raise ModelError(f"{master}: clocked_on '{clock_pin}' is not a pin")
                # the Liberty state variable state_names[0] holds IQN (QN = IQN) for the kit's flops: check
                if function == state_names[0]:
                    output_inverts = None  # out = first state variable
                else:
                    raise ModelError(f"{master}: output function {function} not supported")
                scan = name in on_chain
                if scan:
                    # next state of the first state variable from Liberty equals !(SE ? SI : D): check
                    tree = parse_function(ff["next_state"])
                    for d in (0, 1):
                        for se in (0, 1):
                            for si in (0, 1):
                                values = {"D": d, "SE": se, "SI": si}
                                mux = si if se else d
                                if eval_tree(tree, values) != 1 - mux:
                                    raise ModelError(f"{master}: next_state {ff['next_state']} is not !(SE ? SI : D)")
                    state = model.node("STATE", [name])
                    model.states.append(state)
                    model.set_node(pin_node[(name, out)], "NOT", [state])
                    se, si, d, clk = pins["SE"], pins["SI"], pins["D"], pins[clock_pin]
                    mux = model.gate("OR", [model.gate("AND", [se, si]), model.gate("AND", [model.gate("NOT", [se]), d])])
                    hold = model.gate("AND", [model.gate("NOT", [clk]), state])
                    nxt = model.gate("OR", [model.gate("AND", [clk, mux]), hold])
                    ppo.append((on_chain[name], nxt, name))
                    self.state_of[name] = state
                else:
                    unknown = model.node("X", ["nonscan", name])
                    asyncs = [p for p in pins if p != clock_pin and p not in ("D", "SE", "SI")]
                    value = self.async_state(master, ff, asyncs, pins, unknown)
                    # value is the node of the first state variable (IQN); QN = IQN
                    model.set_node(pin_node[(name, out)], "BUF", [value])
                    if (name, clock_pin) in clock_pins:
                        for pin in pins:
                            if pin == clock_pin or pin in ("D", "SE", "SI") or pin in asyncs:
                                relaxed.append((pins[pin], f"{name}/{pin}"))
            for out in outputs:
                model.sites.append((pin_node[(name, out)], unit, name, out, "out", (name, out) in clock_pins))
        for index, kind in enumerate(model.kinds):
            if kind == "PLACEHOLDER":
                raise ModelError(f"internal: node {index} left without a function")

        # observe points: output ports (declaration order), scan registers (chain order), relaxed
        for bit, direction in text_ports:
            if direction == "output":
                net = resolve(bit)
                node = driver_node(net)
                model.obs.append((node, "po", bit))
        for _, node, name in sorted(ppo):
            model.obs.append((node, "ppo", name))
        for node, label in relaxed:
            model.obs.append((node, "relaxed", label))
        # state lines in STATE node order (the order of the STATE nodes in the file), as the spec reads
        model.states.sort()
        self.tie_values = tie_values
        return model

    def async_state(self, master, ff, asyncs, pins, unknown):
        """Node of the ff group's first state variable in the frame: the asynchronous clear/preset
        decoded from Liberty (clear -> 0, preset -> 1, both -> clear_preset_var1), else the unknown."""
        model = self.model
        clear = ff.get("clear")
        preset = ff.get("preset")
        if not asyncs:
            if clear or preset:
                raise ModelError(f"{master}: clear/preset without pins")
            return unknown
        clear_tree = parse_function(clear) if clear else ("c", 0)
        preset_tree = parse_function(preset) if preset else ("c", 0)
        both = ff.get("clear_preset_var1")
        terms_one = []
        terms_x = []
        for combination in range(1 << len(asyncs)):
            values = {pin: (combination >> index) & 1 for index, pin in enumerate(asyncs)}
            c, p = eval_tree(clear_tree, values), eval_tree(preset_tree, values)
            if c and p:
                if both not in ("L", "H"):
                    raise ModelError(f"{master}: clear_preset_var1 {both} not supported")
                value = 1 if both == "H" else 0
            elif c:
                value = 0
            elif p:
                value = 1
            else:
                value = None
            literals = [pins[pin] if values[pin] else model.gate("NOT", [pins[pin]]) for pin in asyncs]
            if value == 1:
                terms_one.append(model.gate("AND", literals) if len(literals) > 1 else model.gate("BUF", literals))
            elif value is None:
                terms_x.append(model.gate("AND", literals + [unknown]))
        terms = terms_one + terms_x
        if not terms:
            return model.node("CONST0", ["tie", f"{master}.cleared"])
        return model.gate("OR", terms) if len(terms) > 1 else model.gate("BUF", terms)

    def assign_units(self, names):
        instances, kinds, drivers, sinks = self.netlist.instances, self.kinds, self.drivers, self.sinks
        unit_of = {}
        pending = []
        for name in names:
            if kinds[name] == "physical":
                continue
            unit = unit_of_name(name)
            if unit is None and name in self.clock_cells:
                unit = "clock"
            if unit is None:
                pending.append(name)
            else:
                unit_of[name] = unit
        rank = {unit: index for index, unit in enumerate(UNIT_ORDER)}
        # cell graph
        fanout = {}
        fanin = {}
        for net, targets in sinks.items():
            driver = drivers.get(net)
            if not driver or driver[0] != "pin":
                continue
            for inst, _, _ in targets:
                fanout.setdefault(driver[1], set()).add(inst)
                fanin.setdefault(inst, set()).add(driver[1])

        def spread(graph):
            # multi-source BFS from prefixed cells against the edge direction given by graph
            best = {}
            current = {name: unit_of[name] for name in unit_of if unit_of[name] != "clock"}
            while current:
                proposals = {}
                for source, unit in current.items():
                    for target in graph.get(source, ()):
                        if target in unit_of or target in best:
                            continue
                        old = proposals.get(target)
                        if old is None or rank[unit] < rank[old]:
                            proposals[target] = unit
                for target, unit in proposals.items():
                    best[target] = unit
                current = proposals
            return best

        by_fanout = spread(fanin)   # walking fanin from anchors = anchors in the fanout of the cell
        by_fanin = spread(fanout)
        for name in pending:
            unit_of[name] = by_fanout.get(name) or by_fanin.get(name) or "top"
        return unit_of


def truth_table_equivalences(cell, master):
    """Rule (1): [(input pin, c, w)] for a single-output combinational cell."""
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    if len(outputs) != 1 or not inputs or len(inputs) > 12:
        return []
    tree = parse_function(cell["pins"][outputs[0]]["function"])
    found = []
    for index, pin in enumerate(inputs):
        for c in (0, 1):
            results = set()
            others = [p for p in inputs if p != pin]
            for combination in range(1 << len(others)):
                values = {p: (combination >> k) & 1 for k, p in enumerate(others)}
                values[pin] = c
                results.add(eval_tree(tree, values))
                if len(results) > 1:
                    break
            if len(results) == 1:
                found.append((pin, c, results.pop()))
    return found


def collapse(builder):
    """Union-find over (sid, v); returns classes of size >= 2 (sorted) and per-rule counts."""
    model, netlist, cells = builder.model, builder.netlist, builder.cells
    uf = UnionFind()
    site_index = {}
    for sid, (node, unit, inst, pin, direction, clock) in enumerate(model.sites):
        site_index[(inst, pin)] = sid
    counts = {"rule1": 0, "rule2": 0, "rule3": 0}
    cache = {}
    for sid, (node, unit, inst, pin, direction, clock) in enumerate(model.sites):
        if clock:
            uf.union((sid, 0), (sid, 1))
            counts["rule3"] += 1
    for inst, instance in netlist.instances.items():
        if builder.kinds[inst] != "comb":
            continue
        master = instance["master"]
        if master not in cache:
            cache[master] = truth_table_equivalences(cells[master], master)
        if not cache[master]:
            continue
        out = [p for p, d in cells[master]["pins"].items() if d.get("direction") == "output"][0]
        osid = site_index[(inst, out)]
        for pin, c, w in cache[master]:
            uf.union((site_index[(inst, pin)], c), (osid, w))
            counts["rule1"] += 1
    observed = {node for node, _, _ in model.obs}
    for net, targets in builder.sinks.items():
        driver = builder.drivers.get(net)
        if not driver or driver[0] != "pin" or len(targets) != 1 or net in builder.output_ports:
            continue
        _, dinst, dpin, _ = driver
        tinst, tpin, _ = targets[0]
        if builder.kinds[dinst] == "macro" or builder.kinds[tinst] == "macro":
            continue
        dsid = site_index[(dinst, dpin)]
        if model.sites[dsid][0] in observed:
            continue
        tsid = site_index[(tinst, tpin)]
        if model.sites[tsid][0] in observed:
            continue
        for v in (0, 1):
            uf.union((dsid, v), (tsid, v))
        counts["rule2"] += 1
    classes = {}
    for sid in range(len(model.sites)):
        for v in (0, 1):
            classes.setdefault(uf.find((sid, v)), []).append((sid, v))
    result = sorted(sorted(members) for members in classes.values() if len(members) >= 2)
    counts["classes"] = len(classes)
    counts["classes_multi"] = len(result)
    return result, counts


def self_check_functions(cells, masters):
    """Each used combinational function, decomposed to gates, equals the Liberty evaluator's."""
    for master in sorted(masters):
        cell = cells[master]
        for pin, data in cell["pins"].items():
            if data.get("direction") != "output" or not data.get("function") or cell["ff"] or cell["latch"] or cell["icg"]:
                continue
            inputs = [p for p, d in cell["pins"].items() if d.get("direction") == "input"]
            tree = flatten(parse_function(data["function"]))
            for combination in range(1 << len(inputs)):
                values = {p: (combination >> k) & 1 for k, p in enumerate(inputs)}
                if eval_tree(tree, values) != int(evaluate(data["function"], values)):
                    raise ModelError(f"{master}/{pin}: decomposition of '{data['function']}' disagrees with Liberty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load(netlist_path, chains_path, liberty, macro_libs):
    """Parsed inputs: (netlist text, Netlist, cells, macros, chains). Raises ModelError."""
    cells = read_liberty(liberty)
    macros = macro_views(macro_libs)
    for name in list(macros):
        if name in cells:
            del macros[name]
    with open(netlist_path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+\\?([\w$]+)", text, re.M)
    if len(modules) != 1:
        raise ModelError(f"{netlist_path}: {len(modules)} modules, one flat module expected")
    check_parsed(text, netlist_path)
    try:
        netlist = Netlist(text)
    except (IndexError, KeyError, ValueError) as error:
        raise ModelError(f"{netlist_path}: netlist reader stopped ({type(error).__name__}: {error}); the text is not a flat structural module")
    try:
        chains = read_chains(chains_path)
    except ChainFileError as error:
        raise ModelError(str(error))
    for chain in chains:
        for element in chain["elements"]:
            element["name"] = element["name"].replace("\\", "")
    return text, netlist, cells, macros, chains, modules[0]


STATEMENT = re.compile(r"^\s*(module\s|endmodule\b|input\s|output\s|inout\s|wire\s|assign\s|[A-Za-z_][\w$]*\s+\\?\S+\s*\()")


def check_parsed(text, path):
    """Every statement of the netlist starts as the reader expects: a module/port/wire/assign line
    or an instance; anything else (an unparsed line) fails."""
    clean = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    depth = 0
    for number, line in enumerate(clean.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if depth == 0:
            if not STATEMENT.match(line) and not stripped.startswith(")"):
                raise ModelError(f"{path}:{number}: unparsed line: {stripped[:120]}")
            if stripped.startswith(("module", "input", "output", "inout", "wire", "assign")):
                if not stripped.endswith(";") and not stripped.startswith("module"):
                    raise ModelError(f"{path}:{number}: unparsed line: {stripped[:120]}")
                if stripped.startswith("module") and not stripped.endswith(";"):
                    depth = 2  # port list continues
                continue
            if stripped.startswith("endmodule"):
                continue
            depth = 1
        if depth in (1, 2) and stripped.endswith(";"):
            depth = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the black-box macros")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--sites-json", help="side file with units and collapse statistics for the report")
    parser.add_argument("--allow-floating", action="store_true", help="accept undriven nets as X sources")
    args = parser.parse_args()
    started = time.time()
    try:
        text, netlist, cells, macros, chains, design = load(args.netlist, args.chains, args.liberty, args.macro_liberty)
        builder = Builder(netlist, cells, macros, chains)
        builder.ports = port_bits(text)
        builder.state_of = {}
        builder.lockups = {element["name"] for chain in chains for element in chain["elements"] if element["lockup"]}
        masters = {instance["master"] for instance in netlist.instances.values()}
        self_check_functions(cells, masters & set(cells))
        model = builder.build()
        if builder.faults and not args.allow_floating:
            raise ModelError("; ".join(builder.faults[:10]) + (f"; {len(builder.faults) - 10} more" if len(builder.faults) > 10 else ""))
        classes, counts = collapse(builder)
    except ModelError as error:
        print(f"netlist_model: FAIL: {error}", file=sys.stderr)
        return 1
    header = [
        f"Generated by {GENERATOR}; do not edit.",
        f"netlist {args.netlist} sha256 {sha256(args.netlist)}",
        f"chains {args.chains} sha256 {sha256(args.chains)}",
        "liberty " + " ".join(os.path.basename(path) for path in args.liberty + args.macro_liberty),
        f"{len(model.kinds)} nodes, {len(model.sites)} sites ({2 * len(model.sites)} uncollapsed faults), "
        f"{len(model.states)} scan registers, {len(model.obs)} observe points, {counts['classes']} collapsed faults",
    ]
    model.write(args.out, design, classes, header)
    units = {}
    for sid, site in enumerate(model.sites):
        units[site[1]] = units.get(site[1], 0) + 1
    summary = {
        "generator": GENERATOR,
        "netlist": args.netlist, "netlist_sha256": sha256(args.netlist),
        "chains": args.chains, "chains_sha256": sha256(args.chains),
        "nodes": len(model.kinds), "sites": len(model.sites), "faults_uncollapsed": 2 * len(model.sites),
        "faults_collapsed": counts["classes"], "collapse": counts, "collapse_rules": COLLAPSE_RULES,
        "unit_rule": UNIT_RULE, "sites_per_unit": dict(sorted(units.items())),
        "scan_registers": len(model.states),
        "obs": {kind: sum(1 for _, k, _ in model.obs if k == kind) for kind in ("po", "ppo", "relaxed")},
        "x_sources": {why: sum(1 for k, a in zip(model.kinds, model.args) if k == "X" and a[0] == why)
                      for why in ("macro", "nonscan", "floating")},
        "clock_sites": sum(1 for site in model.sites if site[5]),
        "floating": builder.faults,
    }
    if args.sites_json:
        with open(args.sites_json, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)
            handle.write("\n")
    print(f"netlist_model: {summary['nodes']} nodes, {summary['sites']} sites, {summary['faults_uncollapsed']} faults "
          f"({summary['faults_collapsed']} collapsed), {summary['scan_registers']} scan registers, obs {summary['obs']}, "
          f"X sources {summary['x_sources']}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
