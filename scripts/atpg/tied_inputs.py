#!/usr/bin/env python3
"""Cells with one net on two or more input pins in a flat netlist, the function each such use
realises, the kit cell that realises that function directly, and the two areas (review R7-2: is the
tied-input mapping synthesis's area choice?).

Function : groups every combinational single-output instance's input pins by net; an instance with a
           group of two or more pins has a doubled net. Per cell type and grouping it evaluates the
           cell's Liberty function with the grouped pins tied together (a truth table over one input a
           group), and searches the Liberty files for the smallest-area single-output cell of the same
           threshold-voltage flavour (suffix _L or _SL) whose function equals that table under some
           order of its inputs, leaving out the synthesis dont-use patterns (tools/synth.tcl:
           *x1p*, *xp*). Area is the Liberty cell 'area' (um2).
Inputs   : --netlist (flat structural Verilog), --liberty (the kit's Liberty files of its cells).
Outputs  : a text table on stdout; rows() is used by scripts/atpg/report.py for the generated
           "Patterns and coverage" section of doc/test.rst.
Limits   : functions of up to 8 inputs (all orders of up to 8 inputs are tried); multi-output
           cells (FAx1) are counted, not matched.
"""

import argparse
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "chain_flush"))
import chain_flush  # noqa: E402  (netlist tokenizer and Liberty expression evaluator)

DONT_USE = (re.compile(r"x1p"), re.compile(r"xp"))   # tools/synth.tcl: *x1p*_ASAP7* *xp*_ASAP7*


def read_cells(paths):
    """{cell: {"area": float, "inputs": [pin], "outputs": {pin: function}}} of every Liberty cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            nxt = re.compile(r"^\s*cell\s*\(", re.M).search(text, match.end())
            body = text[match.end(): nxt.start() if nxt else len(text)]
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
            inputs, outputs = [], {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                seg = body[pin.end():]
                end = re.compile(r"^\s*pin\s*\(", re.M).search(seg)
                seg = seg[: end.start() if end else len(seg)]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", seg, re.M)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", seg, re.M)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = {"area": float(area.group(1)) if area else None, "inputs": inputs,
                                     "outputs": outputs, "state": bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))}
    return cells


def table(function, pins):
    """Truth table (tuple of 0/1, row i = pins[j] is bit j of i) of a Liberty function."""
    rows = []
    for index in range(1 << len(pins)):
        values = {pin: (index >> bit) & 1 for bit, pin in enumerate(pins)}
        rows.append(int(bool(chain_flush.evaluate(function, values))))
    return tuple(rows)


def permuted(rows, order, width):
    """The table of f(x[order[0]], x[order[1]], ...) given that of f."""
    out = []
    for index in range(1 << width):
        source = 0
        for bit, taken in enumerate(order):
            source |= ((index >> taken) & 1) << bit
        out.append(rows[source])
    return tuple(out)


def flavour(name):
    match = re.search(r"_(\w+)$", name)
    return match.group(1) if match else ""


def usable(name):
    base = name.split("_ASAP7")[0]
    return not any(pattern.search(base) for pattern in DONT_USE)


class Matcher:
    """Smallest usable single-output combinational cell for a truth table, per flavour: candidates of
    the same input count and number of true rows, smallest area first, every order of their inputs."""

    def __init__(self, cells):
        self.candidates = {}
        for name, cell in cells.items():
            if cell["state"] or len(cell["outputs"]) != 1 or cell["area"] is None or not usable(name):
                continue
            function = list(cell["outputs"].values())[0]
            if not function or not cell["inputs"] or len(cell["inputs"]) > 8:
                continue
            self.candidates.setdefault((flavour(name), len(cell["inputs"])), []).append((cell["area"], name, function, cell["inputs"]))
        for key in self.candidates:
            self.candidates[key].sort()
        self.tables = {}

    def find(self, flavour_name, width, rows):
        ones = sum(rows)
        for area, name, function, inputs in self.candidates.get((flavour_name, width), ()):
            if name not in self.tables:
                self.tables[name] = table(function, inputs)
            own = self.tables[name]
            if sum(own) != ones:
                continue
            for order in itertools.permutations(range(width)):
                if permuted(own, order, width) == rows:
                    return name, area
        return None


def family_groups(base, inputs):
    """Pin groups of an AO/OA/AOI/OAI cell from its name (AO332: A1-A3, B1-B3, C1-C2; a group of one
    pin is the bare letter), or None."""
    match = re.match(r"^(AOI|OAI|AO|OA)(\d+)x", base)
    if not match:
        return None
    groups = []
    for index, digit in enumerate(match.group(2)):
        letter = chr(ord("A") + index)
        size = int(digit)
        if size == 1:
            groups.append([letter] if letter in inputs else [f"{letter}1"])
        else:
            groups.append([f"{letter}{k}" for k in range(1, size + 1)])
    if sorted(pin for group in groups for pin in group) != sorted(inputs):
        return None
    return match.group(1), groups


def expression(master, cell, groups, rows):
    """A readable form of the function with every grouped pin written as its group's first pin
    (AND as '.', OR as '+'), checked against the truth table; else the Liberty text substituted."""
    rep = {pin: group[0] for group in groups for pin in group}
    reps = [group[0] for group in groups]
    if rows == tuple([rows[0]] * len(rows)):
        return f"constant {rows[0]}"
    for bit, pin in enumerate(reps):
        literal = tuple((index >> bit) & 1 for index in range(len(rows)))
        if rows == literal:
            return pin
        if rows == tuple(1 - value for value in literal):
            return f"!{pin}"
    family = family_groups(master.split("_ASAP7")[0], cell["inputs"])
    if family:
        kind, terms = family
        reduced = []
        for term in terms:
            pins = []
            for pin in term:
                if rep[pin] not in pins:
                    pins.append(rep[pin])
            if pins not in reduced:
                reduced.append(pins)
        if kind.startswith("AO"):
            text = " + ".join(".".join(term) for term in reduced)
        else:
            text = ".".join("(" + " + ".join(term) + ")" if len(term) > 1 else term[0] for term in reduced)
        if kind.endswith("I"):
            text = f"!({text})"
        liberty = text.replace(".", " * ")
        check = []
        for index in range(1 << len(reps)):
            values = {pin: (index >> bit) & 1 for bit, pin in enumerate(reps)}
            check.append(int(bool(chain_flush.evaluate(liberty, values))))
        if tuple(check) == rows:
            return text
    function = list(cell["outputs"].values())[0]
    for pin, first in rep.items():
        if pin != first:
            function = re.sub(rf"\b{pin}\b", first, function)
    return function


def rows(netlist, cells, skip=(), only=None):
    """One row per cell type and input grouping with a doubled net, most instances first (instances
    named in skip left out; with only, those alone):
    (cell, grouping text, instances, instances of the cell in all, function with the tie, direct
    cell or None, its area, the cell's area)."""
    count = {}
    doubled = {}
    for name, inst in netlist.instances.items():
        if name in skip or (only is not None and name not in only):
            continue
        master = inst["master"]
        cell = cells.get(master)
        if cell is None or cell["state"]:
            continue
        count[master] = count.get(master, 0) + 1
        by_net = {}
        for pin in cell["inputs"]:
            nets = inst["pins"].get(pin)
            if nets and len(nets) == 1 and nets[0] is not None:
                by_net.setdefault(nets[0], []).append(pin)
        groups = [sorted(pins, key=cell["inputs"].index) for pins in by_net.values()]
        if all(len(group) == 1 for group in groups):
            continue
        groups.sort(key=lambda group: cell["inputs"].index(group[0]))
        key = (master, tuple(tuple(group) for group in groups if len(group) > 1), tuple(group[0] for group in groups))
        doubled[key] = doubled.get(key, 0) + 1
    matcher = Matcher(cells)
    out = []
    for (master, ties, kept), number in doubled.items():
        cell = cells[master]
        if len(cell["outputs"]) != 1:
            out.append((master, " ".join("=".join(t) for t in ties), number, count[master], "(multi-output cell)", None, None,
                        cell["area"]))
            continue
        function = list(cell["outputs"].values())[0]
        groups = [list(t) for t in ties] + [[pin] for pin in kept if not any(pin in t for t in ties)]
        groups.sort(key=lambda group: cell["inputs"].index(group[0]))
        reps = [group[0] for group in groups]
        # evaluate with every grouped pin equal to its representative
        full = []
        for index in range(1 << len(reps)):
            values = {}
            for bit, group in enumerate(groups):
                for pin in group:
                    values[pin] = (index >> bit) & 1
            for pin in cell["inputs"]:
                values.setdefault(pin, 0)   # pins left open are not expected here
            full.append(int(bool(chain_flush.evaluate(function, values))))
        found = matcher.find(flavour(master), len(reps), tuple(full))
        out.append((master, " ".join("=".join(t) for t in ties), number, count[master], expression(master, cell, groups, tuple(full)),
                    found[0] if found else None, found[1] if found else None, cell["area"]))
    out.sort(key=lambda row: (-row[2], row[0], row[1]))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = chain_flush.Netlist(handle.read())
    cells = read_cells(args.liberty)
    total = 0
    print(f"{'cell':22} {'tied pins':14} {'inst':>6} {'of':>6}  {'area':>7}  {'direct cell':22} {'area':>7}  function")
    for master, ties, number, of, function, direct, direct_area, area in rows(netlist, cells):
        total += number
        print(f"{master:22} {ties:14} {number:6d} {of:6d}  {area:7.5f}  {direct or '-':22} "
              f"{direct_area if direct_area is not None else float('nan'):7.5f}  {function}")
    print(f"{total} instances with one net on two or more input pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
