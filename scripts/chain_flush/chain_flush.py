#!/usr/bin/env python3
"""Chain flush of a laid-out netlist. Traces every scan chain from scan_out back to scan_in by the
kit's Liberty functions, compares it with the chain order file, and checks lengths, scan enables
and a lockup latch at each change of clock tree. Then shifts a pattern through all chains at once
in a gate-level simulation and checks that each scan_out returns its scan_in after exactly the
chain's length in cycles, inverted as the traced netlist says. Ends with CHAIN FLUSH PASS or FAIL."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

SCAN_ENABLE_PORT = "scan_en"
CLOCK_PORTS = ("clk", "ring_clk")
MAX_TRACE_STEPS = 200000
SIMULATION_TIMEOUT_S = 3600


# Liberty: cells with their pins, functions and state groups
def read_liberty(paths):
    cells = {}
    group_pattern = re.compile(r"^(\w+)\s*\((.*)\)\s*\{")
    attribute_pattern = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for raw in handle:
                line = raw.strip()
                if not line or line.startswith(("/*", "*")):
                    continue
                group = group_pattern.match(line)
                if group:
                    kind = group.group(1)
                    argument = group.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                        cells[argument] = cell
                    elif cell is not None and len(stack) == 3 and kind == "pin":
                        cell["pins"][argument] = {}
                    elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        cell[kind] = {"state": names}
                else:
                    attribute = attribute_pattern.match(line)
                    if attribute and cell is not None and len(stack) >= 2:
                        name = attribute.group(1)
                        value = attribute.group(2).strip().strip('"')
                        if len(stack) == 2 and name == "clock_gating_integrated_cell":
                            cell["icg"] = True
                        elif len(stack) == 3:
                            kind, argument = stack[2]
                            if kind == "pin":
                                cell["pins"][argument][name] = value
                            elif kind in ("ff", "latch"):
                                cell[kind][name] = value
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
    return cells


# Boolean expressions of Liberty: ! and ' negate, ^ xor, * & and juxtaposition and, + | or
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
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
            take()
        elif token == "!":
            value = not primary()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    return disjunction()


def inputs_of(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


def single_input_polarity(cell, output):
    """0 for a buffer, 1 for an inverter, None for any other function of the output."""
    inputs = inputs_of(cell)
    function = cell["pins"][output].get("function")
    if len(inputs) != 1 or not function or cell["ff"] or cell["latch"]:
        return None
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if low == high:
        return None
    return 0 if high else 1


def state_output(cell, group, output, state):
    state_names = cell[group]["state"]
    values = {state_names[0]: state, state_names[1]: not state}
    return evaluate(cell["pins"][output]["function"], values)


def scan_shift_polarity(cell, output):
    """Polarity from SI to the output of a scan flop while SE is high, or None if SI does not
    alone decide the next state."""
    ff = cell["ff"]
    if not ff or "SI" not in cell["pins"] or "SE" not in cell["pins"] or "next_state" not in ff:
        return None
    others = [name for name in inputs_of(cell) if name not in ("SI", "SE", "CLK")]
    results = set()
    for scan_in in (0, 1):
        for combination in range(1 << len(others)):
            values = {name: (combination >> index) & 1 for index, name in enumerate(others)}
            values.update({"SI": scan_in, "SE": 1, "CLK": 0})
            state = evaluate(ff["next_state"], values)
            results.add((scan_in, state_output(cell, "ff", output, state)))
    if len(results) != 2 or len({out for _, out in results}) != 2:
        return None
    return 0 if (1, True) in results else 1


def latch_polarity(cell, output):
    """Data pin and polarity from it to the output of a latch, or None."""
    latch = cell["latch"]
    if not latch or "data_in" not in latch:
        return None
    data = latch["data_in"]
    if data not in cell["pins"]:
        return None
    high = state_output(cell, "latch", output, evaluate(data, {data: 1}))
    return data, 0 if high else 1


# Netlist: one flat module as the layout flow writes it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Netlist:
    def __init__(self, text):
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self._parse(COMMENT.sub(lambda match: " " * len(match.group(0)), text))

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self, text):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
        index = 0

        def reference(start):
            """A net reference at tokens[start]: its net names and the index after it."""
            token = tokens[start][0]
            if token == "{":
                names = []
                position = start + 1
                while tokens[position][0] != "}":
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    more, position = reference(position)
                    names.extend(more)
                return names, position + 1
            if token[0].isdigit():
                return [None], start + 1
            name = self._name(token)
            if start + 3 < len(tokens) and tokens[start + 1][0] == "[" and tokens[start + 3][0] == "]":
                return [f"{name}[{tokens[start + 2][0]}]"], start + 4
            return [name], start + 1

        while index < len(tokens):
            word = tokens[index][0]
            if word in ("module", "input", "output", "inout", "wire"):
                while tokens[index][0] != ";":
                    index += 1
                index += 1
            elif word == "assign":
                left, index = reference(index + 1)
                right, index = reference(index + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
            elif word == "endmodule":
                index += 1
            else:
                master = word
                name = self._name(tokens[index + 1][0])
                index += 3
                pins = {}
                spans = {}
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1][0]
                    index += 3
                    if tokens[index][0] == ")":
                        pins[pin] = []
                        index += 1
                        continue
                    begin = tokens[index][1]
                    nets, index = reference(index)
                    spans[pin] = (begin, tokens[index - 1][2])
                    pins[pin] = nets
                    index += 1
                index += 2
                self.instances[name] = {"master": master, "pins": pins, "spans": spans}

    def connect(self, cells):
        """Drivers of single-bit nets, by the Liberty directions; returns the masters without a view."""
        unknown = set()
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                unknown.add(instance["master"])
                continue
            for pin, nets in instance["pins"].items():
                if len(nets) != 1 or nets[0] is None:
                    continue
                if cell["pins"].get(pin, {}).get("direction") == "output":
                    self.drivers[nets[0]] = (name, pin)
        return unknown

    def net_of(self, instance_name, pin):
        nets = self.instances[instance_name]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def port_bit(name, bit):
    return f"{name}[{bit}]"


# chain order file of the layout flow
def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        current = None
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"in": words[2], "out": words[3], "declared": int(words[4]), "elements": []}
                chains[int(words[1])] = current
            elif current is not None:
                name = words[0].replace("\\", "")
                if len(words) >= 3 and words[1] == "lockup":
                    current["elements"].append({"name": name, "lockup": True, "tree": words[2]})
                else:
                    current["elements"].append({"name": name, "lockup": False, "tree": words[1] if len(words) > 1 else None})
    return chains


# deliberate faults for the failing run, by the chain file's order: "bypass CHAIN N" takes the Nth
# register of a chain out of the shift path, "unlock N" the Nth lockup latch of the file; the
# element after it takes its scan input instead
def apply_edits(text, netlist, chains, path):
    latches = [(chain, position) for chain in sorted(chains)
               for position, element in enumerate(chains[chain]["elements"]) if element["lockup"]]
    edits = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "bypass" and len(words) == 3:
                    chain = int(words[1])
                    registers = [position for position, element in enumerate(chains[chain]["elements"]) if not element["lockup"]]
                    position = registers[int(words[2]) - 1]
                elif words[0] == "unlock" and len(words) == 2:
                    chain, position = latches[int(words[1]) - 1]
                else:
                    raise ValueError
                elements = chains[chain]["elements"]
                skipped = elements[position]
                following = elements[position + 1]
            except (ValueError, IndexError, KeyError):
                raise SystemExit(f"chain flush: edit '{line.strip()}' of {path} does not fit the chain file")
            begin, end = netlist.instances[skipped["name"]]["spans"]["D" if skipped["lockup"] else "SI"]
            source = text[begin:end]
            pin = "D" if following["lockup"] else "SI"
            begin, end = netlist.instances[following["name"]]["spans"][pin]
            edits.append((begin, end, source))
            print(f"chain flush: edit: chain {chain} skips {skipped['name']}; {following['name']} {pin} now on {source.strip()}")
    for begin, end, source in sorted(edits, reverse=True):
        text = text[:begin] + source + text[end:]
    return text


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def back_through_buffers(self, net, stop):
        """Follows a net back through aliases, buffers and inverters: the net reached where
        stop(net) holds or no buffer drives it, and the inversions on the way."""
        inversion = 0
        for _ in range(MAX_TRACE_STEPS):
            if stop(net):
                return net, inversion
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return net, inversion
            instance = self.netlist.instances[driver[0]]
            cell = self.cells[instance["master"]]
            polarity = single_input_polarity(cell, driver[1])
            if polarity is None:
                return net, inversion
            inversion ^= polarity
            net = self.netlist.net_of(driver[0], inputs_of(cell)[0])
        return net, inversion

    def clock_of(self, instance_name, pin):
        """Clock port reaching a pin through buffers, inverters and clock gates, and its inversion."""
        net = self.netlist.net_of(instance_name, pin)
        inversion = 0
        for _ in range(64):
            net, step = self.back_through_buffers(net, lambda name: name in CLOCK_PORTS)
            inversion ^= step
            if net in CLOCK_PORTS:
                return net, inversion
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, inversion
            instance = self.netlist.instances[driver[0]]
            cell = self.cells[instance["master"]]
            if not cell["icg"]:
                return None, inversion
            clock_pins = [name for name, data in cell["pins"].items() if data.get("clock_gate_clock_pin") == "true"]
            net = self.netlist.net_of(driver[0], clock_pins[0])
        return None, inversion

    def chain(self, index):
        """Elements of a chain in shift order, its inversion and the faults met on the way back."""
        scan_in = port_bit("scan_in", index)
        net = port_bit("scan_out", index)
        elements = []
        inversion = 0
        faults = []
        seen = set()
        while True:
            net, step = self.back_through_buffers(net, lambda name: name == scan_in)
            inversion ^= step
            if net == scan_in:
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                faults.append(f"net {net} has no driver")
                break
            name, pin = driver
            if name in seen:
                faults.append(f"loop at {name}")
                break
            seen.add(name)
            master = self.netlist.instances[name]["master"]
            cell = self.cells[master]
            polarity = scan_shift_polarity(cell, pin)
            if polarity is not None:
                elements.append({"name": name, "lockup": False})
                inversion ^= polarity
                net = self.netlist.net_of(name, "SI")
                continue
            latch = latch_polarity(cell, pin)
            if latch is not None:
                elements.append({"name": name, "lockup": True})
                inversion ^= latch[1]
                net = self.netlist.net_of(name, latch[0])
                continue
            faults.append(f"scan path runs through {name} ({master}) pin {pin}")
            break
        elements.reverse()
        return elements, inversion, faults


def analyse(netlist, cells, chain_file, chain_count, spread_limit):
    faults = []
    tracer = Tracer(netlist, cells)
    lengths = []
    inversions = []
    lockups = 0
    on_chain = set()
    for index in range(chain_count):
        prefix = f"chain {index}"
        elements, inversion, trace_faults = tracer.chain(index)
        faults.extend(f"{prefix}: {fault}" for fault in trace_faults)
        registers = [element for element in elements if not element["lockup"]]
        lengths.append(len(registers))
        inversions.append(inversion)
        on_chain.update(element["name"] for element in registers)

        # clock trees, edges and scan enables
        for element in elements:
            name = element["name"]
            cell = cells[netlist.instances[name]["master"]]
            clock_pin = "CLK"
            tree, clock_inversion = tracer.clock_of(name, clock_pin)
            element["tree"] = tree
            if tree is None:
                faults.append(f"{prefix}: {name} is clocked from neither {' nor '.join(CLOCK_PORTS)}")
                continue
            if element["lockup"]:
                enable = cell["latch"]["enable"]
                transparent_low = evaluate(enable, {clock_pin: clock_inversion}) and not evaluate(enable, {clock_pin: 1 ^ clock_inversion})
                if not transparent_low:
                    faults.append(f"{prefix}: lockup latch {name} is not transparent while its clock is low")
            else:
                clocked_on = cell["ff"]["clocked_on"]
                rising = evaluate(clocked_on, {clock_pin: 1 ^ clock_inversion}) and not evaluate(clocked_on, {clock_pin: clock_inversion})
                if not rising:
                    faults.append(f"{prefix}: {name} shifts on the falling edge of {tree}")
                enable_net, enable_inversion = tracer.back_through_buffers(netlist.net_of(name, "SE"), lambda net: net == SCAN_ENABLE_PORT)
                if enable_net != SCAN_ENABLE_PORT or enable_inversion:
                    faults.append(f"{prefix}: SE of {name} comes from {enable_net}{' inverted' if enable_inversion else ''}, not {SCAN_ENABLE_PORT}")

        # a lockup latch at each change of tree, clocked by the launching tree, and nowhere else
        launch = None
        latch = None
        for element in elements:
            if element["lockup"]:
                lockups += 1
                if latch is not None:
                    faults.append(f"{prefix}: two lockup latches in a row at {element['name']}")
                latch = element
                continue
            if launch is not None and launch["tree"] and element["tree"]:
                if launch["tree"] != element["tree"]:
                    if latch is None:
                        faults.append(f"{prefix}: {element['name']} on {element['tree']} follows {launch['name']} on {launch['tree']} without a lockup latch")
                    elif latch["tree"] != launch["tree"]:
                        faults.append(f"{prefix}: lockup latch {latch['name']} runs on {latch['tree']}, not on the launching tree {launch['tree']}")
                elif latch is not None:
                    faults.append(f"{prefix}: lockup latch {latch['name']} sits between two registers of {launch['tree']}")
            launch = element
            latch = None
        if latch is not None:
            faults.append(f"{prefix}: lockup latch {latch['name']} ends the chain")

        # the chain order file
        listed = chain_file.get(index)
        if listed is None:
            faults.append(f"{prefix}: missing from the chain file")
            continue
        if listed["in"] != port_bit("scan_in", index) or listed["out"] != port_bit("scan_out", index):
            faults.append(f"{prefix}: chain file names ports {listed['in']} and {listed['out']}")
        if listed["declared"] != len(registers):
            faults.append(f"{prefix}: {len(registers)} registers in the netlist, {listed['declared']} in the chain file")
        for position, (found, expected) in enumerate(zip(elements, listed["elements"])):
            if found["name"] != expected["name"] or found["lockup"] != expected["lockup"]:
                faults.append(f"{prefix}: element {position + 1} is {found['name']} in the netlist, {expected['name']} in the chain file")
                break
            if found["tree"] and expected["tree"] != found["tree"]:
                faults.append(f"{prefix}: {found['name']} is on {found['tree']}, the chain file says {expected['tree']}")
                break
        else:
            if len(elements) != len(listed["elements"]):
                faults.append(f"{prefix}: {len(elements)} elements in the netlist, {len(listed['elements'])} in the chain file")

    # every scan flop on one chain
    scan_flops = [name for name, instance in netlist.instances.items()
                  if instance["master"] in cells and cells[instance["master"]]["ff"] and "SI" in cells[instance["master"]]["pins"]]
    # Spare flops (R4-10, flow/spares.tcl) stay off the chains: a flop is excused only when it is
    # named spare_* and every input pin, the clock's too, is on a net driven by a tie cell.
    def tied_spare(name):
        if not name.startswith("spare_"):
            return False
        for pin, nets in netlist.instances[name]["pins"].items():
            if cells[netlist.instances[name]["master"]]["pins"].get(pin, {}).get("direction") != "input":
                continue
            driver = netlist.drivers.get(nets[0]) if len(nets) == 1 else None
            if driver is None or not netlist.instances[driver[0]]["master"].startswith("TIE"):
                return False
        return True
    spares = [name for name in scan_flops if name not in on_chain and tied_spare(name)]
    off_chain = [name for name in scan_flops if name not in on_chain and name not in spares]
    for name in off_chain[:5]:
        faults.append(f"scan flop {name} is on no chain")
    if len(off_chain) > 5:
        faults.append(f"{len(off_chain) - 5} more scan flops are on no chain")
    for index in chain_file:
        if index >= chain_count:
            faults.append(f"chain file lists chain {index}, beyond the {chain_count} planned")

    spread = 100.0 * (max(lengths) - min(lengths)) / max(1, max(lengths))
    if spread > spread_limit:
        faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, at most {spread_limit:.1f}%")
    print(f"chain flush: netlist has {chain_count} chains of {min(lengths)} to {max(lengths)} registers ({spread:.2f}% apart), "
          f"{sum(lengths)} of {len(scan_flops)} scan flops ({len(spares)} tied spares off the chains), {lockups} lockup latches, "
          f"{sum(inversions)} chains inverting")
    return lengths, inversions, faults


def write_bench_parameters(path, chain_file, lengths, inversions, chain_count, sources):
    # latency from the chain file, inversion from the traced netlist
    latency = [chain_file[index]["declared"] if index in chain_file else lengths[index] for index in range(chain_count)]
    inverted = "".join(str(inversions[index]) for index in reversed(range(chain_count)))
    with open(path, "w") as handle:
        # provenance for scripts/test_doc.py --flush-svh (make chain-polarity), which refuses parameters
        # traced from another or an edited netlist
        handle.write("// Generated by scripts/chain_flush/chain_flush.py; do not edit. CHAIN_INVERT traced in the netlist,\n")
        handle.write("// lengths from the chain file.\n")
        handle.write(f"// chain_flush: netlist={sources['netlist']} chains={sources['chains']} edit={sources['edit'] or 'none'}\n")
        handle.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(latency)};\n")
        handle.write(f"localparam logic [{chain_count - 1}:0] CHAIN_INVERT = {chain_count}'b{inverted};\n\n")
        handle.write("function automatic int chain_length(input int chain);\n")
        handle.write("  case (chain)\n")
        for index, value in enumerate(latency):
            handle.write(f"    {index}: return {value};\n")
        handle.write("    default: return 0;\n")
        handle.write("  endcase\n")
        handle.write("endfunction\n")


def simulate(args, netlist_path, parameter_dir):
    sources = [args.bench, netlist_path] + args.models
    log_path = os.path.join(args.work, "simulation.log")
    if args.simulator == "IVERILOG":
        image = os.path.join(args.work, "chain_flush.vvp")
        commands = [[args.iverilog, "-g2012", "-o", image, "-I", parameter_dir, "-s", "chain_flush_tb"] + sources,
                    [args.vvp, "-n", image, f"+seed={args.seed}"]]
    else:
        # The run takes under a second: an unoptimised C++ build saves a minute. The kit cell
        # models and the macro models carry no timescale.
        build = os.path.join(args.work, "compiled")
        commands = [[args.verilator, "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
                     "--timescale", "1ns/1ps", "-CFLAGS", "-O0", "--Mdir", build, "-I" + parameter_dir,
                     "--top-module", "chain_flush_tb"] + sources,
                    [os.path.join(build, "Vchain_flush_tb"), f"+seed={args.seed}"]]
    output = []
    started = time.time()
    code = 0
    for command in commands:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=SIMULATION_TIMEOUT_S)
            output.append(result.stdout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            output.append(f"chain flush: timed out after {SIMULATION_TIMEOUT_S} s\n")
            code = -1
        if code != 0:
            break
    with open(log_path, "w") as handle:
        handle.write("".join(output))
    text = "".join(output)
    passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    for line in text.splitlines():
        if line.startswith(("chain_flush_tb:", "BENCH")):
            print(line)
    if code != 0:
        print(f"chain flush: {command[0]} ended with {code}; last lines of {log_path}:")
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
    print(f"chain flush: simulation took {time.time() - started:.0f} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the layout database")
    parser.add_argument("--chains", required=True, help="chain order file of the scan stitch")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files of the netlist's cells")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulation")
    parser.add_argument("--bench", default="tb/chain_flush_tb.sv")
    parser.add_argument("--work", required=True, help="folder for the bench parameters, edited netlist and logs")
    parser.add_argument("--edit", help="deliberate netlist faults, for the failing run")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--spread", type=float, default=2.0, help="percent between the shortest and longest chain")
    # the simulator by its make variable (tools/dft_tools.mk), whose command the next options carry
    parser.add_argument("--simulator", choices=("IVERILOG", "VERILATOR"), default="VERILATOR")
    parser.add_argument("--iverilog", help="event simulator's compiler ($(IVERILOG)); needed with --simulator IVERILOG")
    parser.add_argument("--vvp", help="its runtime ($(VVP)); needed with --simulator IVERILOG")
    parser.add_argument("--verilator", help="compiled simulator ($(VERILATOR)); needed with --simulator VERILATOR")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    needed = {"IVERILOG": (args.iverilog, args.vvp), "VERILATOR": (args.verilator,)}[args.simulator]
    if not all(needed):
        parser.error(f"--simulator {args.simulator} needs the command options of its make variables")

    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    cells = read_liberty(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()
    chain_file = read_chain_file(args.chains)
    netlist = Netlist(text)
    netlist_path = args.netlist
    if args.edit:
        text = apply_edits(text, netlist, chain_file, args.edit)
        netlist_path = os.path.join(args.work, "rut_edited.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        netlist = Netlist(text)

    unknown = netlist.connect(cells)
    faults = [f"no Liberty view of {master}" for master in sorted(unknown)]
    lengths, inversions, trace_faults = analyse(netlist, cells, chain_file, args.chain_count, args.spread)
    faults.extend(trace_faults)
    for fault in faults[:20]:
        print(f"chain flush: {fault}")
    if len(faults) > 20:
        print(f"chain flush: {len(faults) - 20} more faults")
    print(f"chain flush: trace took {time.time() - started:.0f} s")

    write_bench_parameters(os.path.join(args.work, "chain_flush_chains.svh"), chain_file, lengths, inversions, args.chain_count,
                           {"netlist": args.netlist, "chains": args.chains, "edit": args.edit})
    simulated = simulate(args, netlist_path, args.work)
    passed = simulated and not faults
    print("CHAIN FLUSH PASS" if passed else "CHAIN FLUSH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
