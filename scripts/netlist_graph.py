"""Structural netlist with the kit's Liberty views, as a graph of nets: drivers, loads, cell kinds,
areas and timing arcs. Used by scripts/wrapper_cost.py and scripts/loop_check.py.

The netlist is one flat module of kit cells and macros (the synthesis netlist or a layout
netlist), read by the project's reader (scripts/chain_flush/chain_flush.py, Netlist). Each master
must have a Liberty view; every pin of an instance must have a direction in it. Fill, decap and tap
cells (no signal pins) are left out. Anything unread raises NetlistError: nothing is counted from a
netlist or a library that was not read whole.

Liberty reading: groups cell, pin, bus and timing, and the attributes area, direction,
related_pin and timing_type; a cell is 'ff', 'latch' or 'icg' (clock_gating_integrated_cell)
by its groups. An arc is (input pin, timing_type) on an output pin; timing_type absent means
combinational (Liberty reference, 'timing group', timing_type). A simple attribute ends at its
semicolon or, as the kit's INVBUF files write area, at the end of its line."""

import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "chain_flush"))
from chain_flush import Netlist  # noqa: E402  (the project's netlist reader)

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL)", re.I)
# arcs through which a value passes without a clock edge: combinational ones (latches' D to Q and
# clock gates' CLK to GCLK among them) and the asynchronous clear and preset arcs
PASS_ARCS = frozenset(("combinational", "combinational_rise", "combinational_fall",
                       "clear", "preset", "three_state_enable", "three_state_disable"))

TOKEN = re.compile(r'(?P<open>(?P<gname>\w+)\s*\((?P<garg>[^(){};]*)\)\s*\{)'
                   r'|(?P<close>\})'
                   r'|(?P<complex>\w+\s*\([^;{}]*\)\s*;)'
                   r'|(?P<attr>(?P<aname>\w+)\s*:\s*(?P<avalue>[^;{}\n]*)[;\n])')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def read_liberty_views(paths):
    """{cell: {'area', 'kind', 'pins': {pin: {'direction', 'arcs': [(related pin, type)]}}}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = COMMENT.sub(" ", handle.read().replace("\\\n", " "))
        stack = []
        cell = None
        pins = []
        timing = None
        for match in TOKEN.finditer(text):
            if match.group("open"):
                kind = match.group("gname")
                argument = match.group("garg").strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"area": None, "kind": None, "pins": {}}
                    cells[argument] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) in (3, 4):
                    if len(stack) == 3:
                        pins = [argument]
                        cell["pins"].setdefault(argument, {"direction": None, "arcs": [], "bus": kind == "bus"})
                    # a pin inside a bus group: the bus carries the direction and the arcs
                elif cell is not None and kind == "timing" and len(stack) >= 4 and pins:
                    timing = {"related": None, "type": "combinational"}
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell["kind"] = cell["kind"] or kind.replace("_bank", "")
                elif cell is not None and len(stack) == 3 and kind == "statetable" and cell["kind"] is None:
                    cell["kind"] = "statetable"
            elif match.group("close"):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "timing" and timing is not None:
                    if timing["related"] is None:
                        raise NetlistError(f"{path}: timing group without related_pin in a pin of {list(cells)[-1]}")
                    for related in timing["related"].split():
                        cell["pins"][pins[0]]["arcs"].append((related, timing["type"]))
                    timing = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pins = []
                elif kind == "cell":
                    cell = None
            elif match.group("attr") and cell is not None:
                name = match.group("aname")
                value = match.group("avalue").strip().strip('"').strip()
                if len(stack) == 2 and name == "area":
                    cell["area"] = float(value)
                elif len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["kind"] = "icg"
                elif len(stack) == 3 and pins and name == "direction":
                    cell["pins"][pins[0]]["direction"] = value
                elif timing is not None and name == "related_pin":
                    timing["related"] = value
                elif timing is not None and name == "timing_type":
                    timing["type"] = value
        if stack:
            raise NetlistError(f"{path}: {len(stack)} groups left open at the end")
    return cells


def port_bits(text):
    """Port bits of the netlist's module: {bit name: direction}."""
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in (part.strip().lstrip("\\") for part in declaration.group(4).split(",")):
            if declaration.group(2) is None:
                ports[name] = declaration.group(1)
            else:
                high, low = sorted((int(declaration.group(2)), int(declaration.group(3))), reverse=True)
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
    return ports


class Design:
    """The netlist as nets with drivers and loads; instances with their master's view."""

    def __init__(self, netlist_path, liberty_paths):
        self.path = netlist_path
        with open(netlist_path) as handle:
            text = handle.read()
        self.ports = port_bits(text)
        if not self.ports:
            raise NetlistError(f"{netlist_path}: no port declarations")
        self.netlist = Netlist(text)
        if not self.netlist.instances:
            raise NetlistError(f"{netlist_path}: no instances")
        self.views = read_liberty_views(liberty_paths)
        self.instances = {}
        unknown = set()
        self.physical = 0
        for name, instance in self.netlist.instances.items():
            view = self.views.get(instance["master"])
            if view is None:
                if PHYSICAL_ONLY.match(instance["master"]) and not any(instance["pins"].values()):
                    self.physical += 1
                    continue
                unknown.add(instance["master"])
                continue
            self.instances[name] = instance
        if unknown:
            raise NetlistError(f"masters without a Liberty view: {sorted(unknown)}")
        self.drivers = {}
        self.loads = {}
        faults = []
        for name, instance in self.instances.items():
            pins = self.views[instance["master"]]["pins"]
            for pin, nets in instance["pins"].items():
                direction = pins.get(pin, {}).get("direction")
                if direction not in ("input", "output", "inout"):
                    faults.append(f"{name} ({instance['master']}): pin {pin} has no direction in Liberty")
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            faults.append(f"net {net} has two drivers: {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.netlist.aliases.items():
            if target in self.drivers:
                faults.append(f"net {target} is driven by {self.drivers[target][0]} and assigned")
            self.drivers[target] = ("assign", source)
            if source is not None:
                self.loads.setdefault(source, []).append(("assign", target))
        if faults:
            raise NetlistError("\n".join(faults[:20]) + (f"\n... {len(faults)} faults" if len(faults) > 20 else ""))

    def master(self, name):
        return self.instances[name]["master"]

    def view(self, name):
        return self.views[self.instances[name]["master"]]

    def kind(self, name):
        """'macro', 'ff', 'latch', 'icg', 'statetable', 'tie' or 'comb'."""
        view = self.view(name)
        if view["kind"]:
            return view["kind"]
        directions = [pin["direction"] for pin in view["pins"].values()]
        if "input" not in directions:
            return "tie"
        if any(pin["bus"] for pin in view["pins"].values()) or not any(
                arc for pin in view["pins"].values() for arc in pin["arcs"] if arc[1] in PASS_ARCS):
            return "macro"
        return "comb"

    def pin_nets(self, name, direction):
        """Nets on the instance's pins of one direction: [(pin, net)]."""
        pins = self.view(name)["pins"]
        return [(pin, net) for pin, nets in self.instances[name]["pins"].items()
                if pins[pin]["direction"] == direction for net in nets if net is not None]

    def output_loads(self, name):
        """Loads of every output net of the instance, and whether one of those nets is a port."""
        loads = []
        port = False
        for _, net in self.pin_nets(name, "output"):
            loads.extend(self.loads.get(net, []))
            port = port or net in self.ports
        return loads, port

    def area(self, master):
        area = self.views[master]["area"]
        if area is None:
            raise NetlistError(f"{master}: no area in its Liberty view")
        return area
