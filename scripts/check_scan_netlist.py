#!/usr/bin/env python3
"""Traces the scan chains in the routed netlist itself and compares them with the chain file.

Each chain of the chain file is followed from its scan_in port through buffers and inverters
into the SI pin of a scan flop (SDFH*), from the flop's QN to the next scan input, through
lockup latches (DLL*, D to Q), to its scan_out port. The traced order (flops and latches, by
instance name) must equal the file's, so a lockup latch must be in the netlist exactly where
the file lists one and nowhere else; a zero-delay chain flush shifts correctly without one and
cannot see it missing. Fails on the first difference of each chain, on an element of the file
that is not a scan flop or latch of the netlist, on a net that feeds no scan input or more than
one, on a spare cell (spare_*) on a traced path, on a scan flop on no chain, and on any netlist
statement or token it cannot read. Pin directions come from the kit's LEF views.

    scripts/check_scan_netlist.py build/pnr/9_final.v build/pnr/scan_chains.txt
"""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_scan import read_chains
from layout_model import DEFAULT_LEFS, print_result, read_text, result

FLOP_PREFIX = "SDFH"
LATCH_PREFIX = "DLL"
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
SPARE_PREFIX = "spare_"
FLOP_SCAN_IN = "SI"
FLOP_OUT = "QN"
LATCH_IN = "D"
LATCH_OUT = "Q"
# a buffer or inverter tree deeper than this on one scan hop is taken for a loop in the netlist
MAX_HOP_CELLS = 64

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}:;,.=]))")


def pin_directions(paths):
    """Direction of each pin of each LEF macro: {master: {pin: INPUT|OUTPUT|INOUT}}."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            masters[match.group(1)] = pins
    return masters


def tokens(text, unparsed):
    """Tokens of a structural Verilog text: (kind, value); unreadable characters go to unparsed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    out = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                unparsed.append(f"line {line}: unreadable text {rest[:40]!r}")
            break
        if match.end() == position:
            break
        position = match.end()
        escaped, name, const, number, punct = match.groups()
        if escaped:
            out.append(("id", escaped))
        elif name:
            out.append(("kw" if name in ("module", "endmodule", "input", "output", "inout", "wire", "assign") else "id", name))
        elif const:
            out.append(("const", const))
        elif number:
            out.append(("num", number))
        elif punct:
            out.append(("p", punct))
        else:
            break
    return out


class Netlist:
    """One flat module of a structural netlist: ports, instances and the pins on each net bit."""

    def __init__(self, path, masters):
        self.path = path
        self.unparsed = []
        self.ports = {}          # port bit -> input/output/inout
        self.vectors = {}        # declared vector name -> (msb, lsb)
        self.instances = {}      # instance name -> {"master": str, "pins": {pin: [net bits]}}
        self.loads = defaultdict(list)    # net bit -> [(instance, pin)]
        self.drivers = defaultdict(list)  # net bit -> [(instance, pin)]
        self.masters = masters
        self.module = None
        self._parse(tokens(read_text(path), self.unparsed))

    @staticmethod
    def name(token):
        """Instance or net name as written, without the escape backslash and its space."""
        return token[1:] if token.startswith("\\") else token

    def _statements(self, toks):
        statement = []
        for tok in toks:
            if tok == ("kw", "endmodule"):
                if statement:
                    yield statement
                    statement = []
                yield [tok]
                continue
            statement.append(tok)
            if tok == ("p", ";"):
                yield statement
                statement = []
        if statement:
            yield statement

    def _parse(self, toks):
        ended = False
        for statement in self._statements(toks):
            head = statement[0]
            text = " ".join(value for _, value in statement)[:80]
            try:
                if head == ("kw", "module"):
                    if self.module is not None:
                        raise ValueError("a second module")
                    self.module = self.name(statement[1][1])
                elif head == ("kw", "endmodule"):
                    ended = True
                elif ended:
                    raise ValueError("text after endmodule")
                elif head[0] == "kw" and head[1] in ("input", "output", "inout", "wire"):
                    self._declaration(statement)
                elif head == ("kw", "assign"):
                    self._assign(statement)
                elif head[0] == "id":
                    self._instance(statement)
                else:
                    raise ValueError("unknown statement")
            except (ValueError, IndexError, KeyError) as err:
                self.unparsed.append(f"{text} ({err})")
        if self.module is None:
            self.unparsed.append("no module statement")
        elif not ended:
            self.unparsed.append("no endmodule")

    def _declaration(self, statement):
        kind = statement[0][1]
        index = 1
        msb = lsb = None
        if statement[index] == ("p", "["):
            if statement[index + 1][0] != "num" or statement[index + 2] != ("p", ":") or statement[index + 3][0] != "num" \
                    or statement[index + 4] != ("p", "]"):
                raise ValueError("range not read")
            msb, lsb = int(statement[index + 1][1]), int(statement[index + 3][1])
            index += 5
        names = []
        while index < len(statement):
            tok = statement[index]
            if tok[0] != "id":
                raise ValueError(f"name expected, {tok[1]!r} found")
            names.append(self.name(tok[1]))
            following = statement[index + 1]
            if following == ("p", ";"):
                break
            if following != ("p", ","):
                raise ValueError(f"',' expected, {following[1]!r} found")
            index += 2
        for name in names:
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind != "wire":
                bits = [f"{name}[{i}]" for i in self._range(msb, lsb)] if msb is not None else [name]
                for bit in bits:
                    self.ports[bit] = kind

    @staticmethod
    def _range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def _expression(self, statement, index):
        """Net bits of the expression at index, MSB first, and the index after it."""
        tok = statement[index]
        if tok == ("p", "{"):
            bits = []
            index += 1
            while True:
                part, index = self._expression(statement, index)
                bits += part
                if statement[index] == ("p", ","):
                    index += 1
                elif statement[index] == ("p", "}"):
                    return bits, index + 1
                else:
                    raise ValueError(f"',' or '}}' expected, {statement[index][1]!r} found")
        if tok[0] == "const":
            width = int(tok[1].split("'")[0])
            return [None] * width, index + 1
        if tok[0] != "id":
            raise ValueError(f"net expected, {tok[1]!r} found")
        name = self.name(tok[1])
        if statement[index + 1] == ("p", "["):
            if statement[index + 2][0] != "num":
                raise ValueError("bit index not read")
            if statement[index + 3] == ("p", "]"):
                return [f"{name}[{statement[index + 2][1]}]"], index + 4
            if statement[index + 3] == ("p", ":") and statement[index + 4][0] == "num" and statement[index + 5] == ("p", "]"):
                return [f"{name}[{i}]" for i in self._range(int(statement[index + 2][1]), int(statement[index + 4][1]))], index + 6
            raise ValueError("bit select not read")
        if name in self.vectors:
            return [f"{name}[{i}]" for i in self._range(*self.vectors[name])], index + 1
        if tok[1].startswith("\\"):
            # an escaped name is a different net from the same text unescaped
            return ["\\" + name], index + 1
        return [name], index + 1

    def _assign(self, statement):
        left, index = self._expression(statement, 1)
        if statement[index] != ("p", "="):
            raise ValueError("'=' expected")
        right, index = self._expression(statement, index + 1)
        if statement[index] != ("p", ";") or len(left) != len(right):
            raise ValueError("assignment not read")
        for target, source in zip(left, right):
            if target is None:
                raise ValueError("constant on the left")
            # the target net is driven by the source net: a wire of zero delay, traced as a buffer
            instance = f"assign {target}"
            self.instances[instance] = {"master": "assign", "pins": {"A": [source], "Y": [target]}}
            if source is not None:
                self.loads[source].append((instance, "A"))
            self.drivers[target].append((instance, "Y"))

    def _instance(self, statement):
        master = self.name(statement[0][1])
        if statement[1][0] != "id":
            raise ValueError("instance name expected")
        instance = self.name(statement[1][1])
        if instance in self.instances:
            raise ValueError(f"instance {instance} again")
        if master not in self.masters:
            raise ValueError(f"master {master} has no LEF view")
        directions = self.masters[master]
        if statement[2] != ("p", "("):
            raise ValueError("'(' expected")
        pins = {}
        index = 3
        while statement[index] != ("p", ")"):
            if statement[index] != ("p", ".") or statement[index + 1][0] != "id" or statement[index + 2] != ("p", "("):
                raise ValueError("named pin connection expected")
            pin = self.name(statement[index + 1][1])
            index += 3
            if statement[index] == ("p", ")"):
                bits = []
            else:
                bits, index = self._expression(statement, index)
            if statement[index] != ("p", ")"):
                raise ValueError(f"')' expected after pin {pin}")
            index += 1
            if statement[index] == ("p", ","):
                index += 1
            pins[pin] = bits
            lef_pins = [name for name in directions if name == pin or name.startswith(pin + "[")]
            if not lef_pins:
                raise ValueError(f"{master} has no pin {pin}")
            direction = directions[lef_pins[0]]
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[bit].append((instance, pin))
                else:
                    self.loads[bit].append((instance, pin))
        if statement[index + 1] != ("p", ";") or len(statement) != index + 2:
            raise ValueError("';' expected after the pins")
        self.instances[instance] = {"master": master, "pins": pins}

    def kind(self, instance):
        master = self.instances[instance]["master"]
        if master == "assign" or master.startswith(BUFFER_PREFIXES):
            return "buffer"
        if master.startswith(INVERTER_PREFIXES):
            return "inverter"
        if master.startswith(FLOP_PREFIX):
            return "flop"
        if master.startswith(LATCH_PREFIX):
            return "latch"
        return "logic"

    def output_net(self, instance, pin):
        bits = self.instances[instance]["pins"].get(pin) or []
        return bits[0] if len(bits) == 1 else None


def file_name(name):
    """A chain file name in the netlist's spelling: the file escapes [ and ] with a backslash."""
    return name.replace("\\", "")


def hop(netlist, net, out_ports):
    """Scan inputs reached from net through buffers and inverters: ([(kind, name)], buffers,
    inverters), kind 'flop', 'latch' or 'port'."""
    reached = []
    buffers = []
    inverters = []
    stack = [net]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in out_ports:
            reached.append(("port", bit))
        for instance, pin in netlist.loads.get(bit, []):
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter") and pin == "A":
                (buffers if kind == "buffer" else inverters).append(instance)
                out = netlist.output_net(instance, "Y")
                if out is not None:
                    stack.append(out)
            elif kind == "flop" and pin == FLOP_SCAN_IN:
                reached.append(("flop", instance))
            elif kind == "latch" and pin == LATCH_IN:
                reached.append(("latch", instance))
    # a buffer or inverter whose output reaches no scan input is functional fan-out of a flop
    return reached, buffers, inverters


def trace(netlist, chain, out_ports, faults, counts):
    """Elements of one chain in netlist order, from its scan_in port to its scan_out port."""
    label = f"chain {chain['name']}"
    if netlist.ports.get(chain["in"]) != "input":
        faults.append(f"{label}: scan input {chain['in']} is not an input port of {netlist.path}")
        return None
    if netlist.ports.get(chain["out"]) != "output":
        faults.append(f"{label}: scan output {chain['out']} is not an output port of {netlist.path}")
        return None
    order = []
    visited = set()
    net = chain["in"]
    where = f"scan input {chain['in']}"
    while True:
        reached, buffers, inverters = hop(netlist, net, out_ports)
        if len(reached) != 1:
            names = ", ".join(name for _, name in reached[:4]) or "none"
            faults.append(f"{label}: {where} reaches {len(reached)} scan inputs ({names}), expected one")
            return None
        kind, name = reached[0]
        # count only the buffers and inverters on the path to the scan input reached
        path_cells = on_path(netlist, net, kind, name, set(buffers + inverters))
        if path_cells is None:
            faults.append(f"{label}: no single buffer path from {where} to {name}")
            return None
        spares = [cell for cell in path_cells if cell.startswith(SPARE_PREFIX)]
        if spares:
            faults.append(f"{label}: spare cell {spares[0]} on the scan path after {where}")
        counts["buffers"] += sum(1 for cell in path_cells if netlist.kind(cell) == "buffer")
        counts["inverters"] += sum(1 for cell in path_cells if netlist.kind(cell) == "inverter")
        if kind == "port":
            if name != chain["out"]:
                faults.append(f"{label}: {where} reaches scan output {name}, the chain file has {chain['out']}")
                return None
            return order
        if name.startswith(SPARE_PREFIX):
            faults.append(f"{label}: spare cell {name} on the chain after {where}")
        if name in visited:
            faults.append(f"{label}: {where} loops back to {name}")
            return None
        visited.add(name)
        order.append((kind, name))
        net = netlist.output_net(name, FLOP_OUT if kind == "flop" else LATCH_OUT)
        if net is None:
            faults.append(f"{label}: {name} has no {FLOP_OUT if kind == 'flop' else LATCH_OUT} net")
            return None
        where = name


def on_path(netlist, start, kind, name, cells):
    """The buffers and inverters between net start and the scan input reached."""
    target_pin = {"flop": FLOP_SCAN_IN, "latch": LATCH_IN}.get(kind)
    if kind == "port":
        end = name
    else:
        bits = netlist.instances[name]["pins"].get(target_pin) or []
        end = bits[0] if bits else None
    path = []
    guard = 0
    while end is not None and end != start and guard <= MAX_HOP_CELLS:
        guard += 1
        drivers = [d for d in netlist.drivers.get(end, []) if d[0] in cells]
        if len(drivers) != 1:
            break
        path.append(drivers[0][0])
        end = (netlist.instances[drivers[0][0]]["pins"].get("A") or [None])[0]
    return path if end == start else None


def compare(chain, traced, faults):
    """First difference between the file's order and the traced order of one chain."""
    label = f"chain {chain['name']}"
    listed = [("latch" if e[1] == "lockup" else "flop", file_name(e[0])) for e in chain["elements"]]
    for index in range(max(len(listed), len(traced))):
        want = listed[index] if index < len(listed) else None
        got = traced[index] if index < len(traced) else None
        if want == got:
            continue
        before = traced[index - 1][1] if index > 0 else f"scan input {chain['in']}"
        if want is not None and want[0] == "latch" and (got is None or got[0] != "latch"):
            after = got[1] if got else f"scan output {chain['out']}"
            faults.append(f"{label}: {after} follows {before} without a lockup latch "
                          f"(the chain file has {want[1]} between them)")
        elif got is not None and got[0] == "latch" and (want is None or want[0] != "latch"):
            faults.append(f"{label}: lockup latch {got[1]} after {before} is not in the chain file")
        elif got is None:
            faults.append(f"{label}: the netlist chain ends after {before}; the chain file goes on with {want[1]}")
        elif want is None:
            faults.append(f"{label}: the netlist chain goes on with {got[1]} after {before}, past the chain file's end")
        else:
            faults.append(f"{label}: element {index + 1} is {got[1]} in the netlist, {want[1]} in the chain file")
        return


def run(netlist_path, chains_path, lefs=None):
    faults = []
    figures = {}
    notes = []
    for path in [netlist_path, chains_path] + list(lefs or DEFAULT_LEFS):
        if not os.path.isfile(path):
            faults.append(f"missing file {path}")
    if faults:
        return result("scan_netlist", faults, figures, notes)
    chains, bad = read_chains(chains_path)
    faults += [f"unread line of {chains_path}: {text}" for text in bad[:10]]
    if not chains:
        faults.append(f"no chain read from {chains_path}")
    netlist = Netlist(netlist_path, pin_directions(lefs or DEFAULT_LEFS))
    faults += [f"unread netlist statement in {netlist_path}: {text}" for text in netlist.unparsed[:10]]
    if len(netlist.unparsed) > 10:
        faults.append(f"{len(netlist.unparsed) - 10} more unread netlist statements")
    # every element of the file must be a scan flop or latch of the netlist
    for chain in chains:
        for element in chain["elements"]:
            name = file_name(element[0])
            want = "latch" if element[1] == "lockup" else "flop"
            if name.startswith(SPARE_PREFIX):
                faults.append(f"chain {chain['name']}: spare cell {name} is listed on the chain")
            if name not in netlist.instances:
                faults.append(f"chain {chain['name']}: {name} of the chain file is not an instance of {netlist_path}")
            elif netlist.kind(name) != want:
                faults.append(f"chain {chain['name']}: {name} is a {netlist.instances[name]['master']}, "
                              f"the chain file lists it as a {'lockup latch' if want == 'latch' else 'register'}")
    out_ports = {chain["out"] for chain in chains}
    counts = {"buffers": 0, "inverters": 0}
    on_chain = set()
    traced_flops = 0
    traced_latches = 0
    traced_chains = 0
    for chain in chains:
        traced = trace(netlist, chain, out_ports, faults, counts)
        if traced is None:
            continue
        traced_chains += 1
        traced_flops += sum(1 for kind, _ in traced if kind == "flop")
        traced_latches += sum(1 for kind, _ in traced if kind == "latch")
        on_chain.update(name for _, name in traced)
        compare(chain, traced, faults)
    flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
    unchained = [name for name in flops if name not in on_chain and not name.startswith(SPARE_PREFIX)]
    if traced_chains == len(chains):
        faults += [f"scan flop {name} of {netlist_path} is on no traced chain" for name in unchained[:10]]
        if len(unchained) > 10:
            faults.append(f"{len(unchained) - 10} more scan flops on no traced chain")
    listed_flops = sum(1 for c in chains for e in c["elements"] if e[1] != "lockup")
    listed_latches = sum(1 for c in chains for e in c["elements"] if e[1] == "lockup")
    figures.update(chains=len(chains), traced_chains=traced_chains, traced_flops=traced_flops,
                   traced_latches=traced_latches, listed_flops=listed_flops, listed_latches=listed_latches,
                   path_buffers=counts["buffers"], path_inverters=counts["inverters"],
                   netlist_scan_flops=len(flops), netlist_instances=len(netlist.instances))
    notes.append(f"{traced_chains} of {len(chains)} chains traced in {netlist_path}: {traced_flops} flops, "
                 f"{traced_latches} lockup latches, {counts['buffers']} buffers and {counts['inverters']} inverters "
                 f"on the scan path; chain file {listed_flops} flops, {listed_latches} lockup latches")
    notes.append(f"{len(flops)} scan flops in the netlist, {len(unchained)} on no traced chain (spare_* excluded)")
    return result("scan_netlist", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="routed structural Verilog netlist")
    parser.add_argument("chains", help="chain order file (flow/scan_stitch.tcl's scan_chains.txt)")
    args = parser.parse_args()
    return print_result(run(args.netlist, args.chains))


if __name__ == "__main__":
    sys.exit(main())
