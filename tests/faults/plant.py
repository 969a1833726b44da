#!/usr/bin/env python3
"""Plants one deliberate fault in a copy of a built file, in place, for the [[fault]] entries of
signoff/rut.toml (sign-off runs them in a copy of the project and its build). Paths are relative
to the project's root, never absolute, so that only the copy is damaged. Exits 1 when the file
does not have the form the fault needs, so that a fault that was not planted is never taken for
one that was caught.

    plant.py keepout_cell build/pnr/9_final.def     a buffer placed inside the keep-out
    plant.py keepout_m3 build/pnr/9_final.def       a routed M3 wire across the keep-out
    plant.py port_off_edge build/pnr/9_final.def    dec_valid[0] moved 5 um inside the west edge
    plant.py slvt_heavy build/pnr/9_final.def       every other LVT logic cell swapped to its SLVT twin
    plant.py scan_unbalanced build/pnr/scan_chains.txt   30 registers moved from chain 3 to chain 4
    plant.py scan_no_lockup build/pnr/scan_chains.txt    the first lockup latch dropped from the file
    plant.py broken_chain NETLIST build/pnr/scan_chains.txt  register 300 of chain 5 bypassed
    plant.py netlist_no_lockup build/pnr/9_final.v [LATCH]  first lockup latch (or LATCH) removed,
                                                             its D net joined to its Q net's loads
"""

import os
import re
import sys

KEEPOUT_W_UM = 30
KEEPOUT_H_UM = 24
SITE_H = 270
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SL_LEF = os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")


def fail(message):
    print(f"plant: {message}")
    sys.exit(1)


def read(path):
    if os.path.isabs(path):
        fail(f"{path} is absolute; give the copy's relative path")
    if os.path.islink(path):
        # a link would damage the file it points to, outside the copy
        target = os.path.realpath(path)
        with open(target) as handle:
            text = handle.read()
        os.unlink(path)
        return text
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def keepout(text):
    """Keep-out box in DBU at the north-east corner of the die (R4-1): 30 x 24 um with its
    north-east corner on the DIEAREA's maximum x and y, as the own checks define it."""
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        fail("no UNITS DISTANCE MICRONS or DIEAREA statement")
    dbu = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    x1 = max(x for x, _ in points)
    y1 = max(y for _, y in points)
    return (x1 - KEEPOUT_W_UM * dbu, y1 - KEEPOUT_H_UM * dbu, x1, y1)


def bump(text, name, added):
    match = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not match:
        fail(f"no {name} section")
    return text[:match.start()] + f"{name} {int(match.group(1)) + added} ;" + text[match.end():], match


def insert_after_header(text, name, line):
    text, match = bump(text, name, 1)
    header_end = text.index("\n", match.start()) + 1
    return text[:header_end] + line + text[header_end:]


def keepout_cell(path):
    text = read(path)
    box = keepout(text)
    x = (box[0] + box[2]) // 2 // 54 * 54
    y = (box[1] + box[3]) // 2 // SITE_H * SITE_H
    line = f"    - planted_keepout_cell BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;\n"
    write(path, insert_after_header(text, "COMPONENTS", line))
    print(f"plant: planted_keepout_cell at ({x}, {y}) in the keep-out {box} of {path}")


def keepout_m3(path):
    text = read(path)
    box = keepout(text)
    x = (box[0] + box[2]) // 2 // 36 * 36 + 9
    line = (f"    - planted_keepout_m3 + USE SIGNAL\n"
            f"      + ROUTED M3 ( {x} {box[1] - 2000} ) ( * {box[3] - 2000} ) ;\n")
    write(path, insert_after_header(text, "NETS", line))
    print(f"plant: M3 wire of planted_keepout_m3 at x {x} across the keep-out {box} of {path}")


def port_off_edge(path, name="dec_valid[0]"):
    text = read(path)
    # the pin map (R5-2) places every pin FIXED; release 1.1's placer left them PLACED
    pattern = re.compile(r"(^\s*-\s+%s\s+\+\s*NET.*?\+\s*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))" % re.escape(name), re.M | re.S)
    match = pattern.search(text)
    if not match:
        fail(f"no placed pin {name}")
    moved = int(match.group(2)) + 5000
    text = text[:match.start(2)] + str(moved) + text[match.end(2):]
    write(path, text)
    print(f"plant: pin {name} moved from x {match.group(2)} to {moved} in {path}")


def slvt_heavy(path):
    text = read(path)
    with open(SL_LEF) as handle:
        slvt = set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    body_start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    body_end = re.search(r"^END COMPONENTS", text, re.M)
    if not body_start or not body_end:
        fail("no COMPONENTS section")
    swapped = 0
    seen = 0

    def swap(match):
        nonlocal swapped, seen
        master = match.group(2)
        twin = master[:-len("_L")] + "_SL"
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or twin not in slvt:
            return match.group(0)
        seen += 1
        if seen % 2:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{twin} "

    body = re.sub(r"^(\s*-\s+\S+\s+)(\S+_ASAP7_75t_L) ", swap, text[body_start.end():body_end.start()], flags=re.M)
    if not swapped:
        fail("no LVT cell with an SLVT twin")
    write(path, text[:body_start.end()] + body + text[body_end.start():])
    print(f"plant: {swapped} of {seen} LVT logic cells swapped to SLVT in {path}")


def chain_blocks(lines):
    """Line index of each chain header, by chain name."""
    return {line.split()[1]: index for index, line in enumerate(lines) if line.startswith("chain ")}


def scan_unbalanced(path, source="3", target="4", count=30):
    lines = read(path).splitlines(keepends=True)
    heads = chain_blocks(lines)
    if source not in heads or target not in heads:
        fail(f"chains {source} and {target} are not both in {path}")
    start = heads[source]
    end = min([index for index in heads.values() if index > start] + [len(lines)])
    moved = lines[end - count:end]
    if any("lockup" in line or line.startswith("chain ") for line in moved):
        fail(f"the last {count} elements of chain {source} are not all registers")
    del lines[end - count:end]
    heads = chain_blocks(lines)
    lines[heads[target] + 1:heads[target] + 1] = moved
    for name, change in ((source, -count), (target, count)):
        words = lines[heads[name]].split()
        words[4] = str(int(words[4]) + change)
        lines[heads[name]] = " ".join(words) + "\n"
    write(path, "".join(lines))
    print(f"plant: {count} registers moved from the end of chain {source} to the start of chain {target} in {path}")


def scan_no_lockup(path):
    lines = read(path).splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[1] == "lockup":
            del lines[index]
            write(path, "".join(lines))
            print(f"plant: lockup latch {words[0]} dropped from {path}")
            return
    fail(f"no lockup latch in {path}")


def broken_chain(netlist, chains, chain="5", position=300):
    """Register POSITION of CHAIN leaves the shift path: the register after it takes its scan input."""
    lines = read(chains).splitlines()
    heads = chain_blocks(lines)
    if chain not in heads:
        fail(f"no chain {chain} in {chains}")
    elements = []
    for line in lines[heads[chain] + 1:]:
        if line.startswith("chain "):
            break
        words = line.split()
        if words and not words[0].startswith("#"):
            elements.append(words)
    registers = [index for index, words in enumerate(elements) if words[1] != "lockup"]
    skipped_index = registers[position - 1]
    skipped, following = elements[skipped_index][0], elements[skipped_index + 1]
    if following[1] == "lockup":
        fail(f"register {position} of chain {chain} is followed by a lockup latch; pick another")
    text = read(netlist)

    def instance(name):
        verilog = "\\" + name.replace("\\", "") + " "
        begin = text.find(verilog + " (")
        if begin < 0:
            begin = text.find(verilog + "(")
        if begin < 0:
            fail(f"no instance {verilog} in {netlist}")
        end = text.index(");", begin)
        pin = re.search(r"\.SI\(([^()]*)\)", text[begin:end])
        if not pin:
            fail(f"{name} has no SI pin in {netlist}")
        return begin + pin.start(1), begin + pin.end(1)

    source = text[slice(*instance(skipped))]
    begin, end = instance(following[0])
    text = text[:begin] + source + text[end:]
    write(netlist, text)
    print(f"plant: chain {chain} skips register {position} ({skipped}); {following[0]} SI now on {source} in {netlist}")


def netlist_no_lockup(netlist, name=None):
    """The first lockup latch (DLL*) of the netlist, or the one named, removed: the net on its D
    pin takes over every load of the net on its Q pin, as if the stitch had joined its neighbours."""
    text = read(netlist)
    pattern = re.compile(r"^\s*(DLL\S*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
    for match in pattern.finditer(text):
        if name is None or match.group(2).lstrip("\\") == name:
            break
    else:
        fail(f"no lockup latch {name or 'DLL*'} in {netlist}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+)\s*\)", match.group(3)))
    if "D" not in pins or "Q" not in pins or pins["Q"].startswith("\\"):
        fail(f"lockup latch {match.group(2)} has no plain D and Q nets in {netlist}")
    d_net, q_net = pins["D"], pins["Q"]
    if re.search(r"^\s*output\b[^;]*\b%s\b" % re.escape(q_net), text, re.M):
        fail(f"the Q net {q_net} of {match.group(2)} is a port")
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"^\s*wire\s+%s\s*;[ \t]*\n" % re.escape(q_net), "", text, flags=re.M)
    # only connections: the net alone between ( { , and ) } , (an escaped D name keeps its space)
    joined = d_net + " " if d_net.startswith("\\") else d_net
    text, loads = re.subn(r"([({,]\s*)%s(\s*[)},])" % re.escape(q_net),
                          lambda found: found.group(1) + joined + found.group(2), text)
    if not loads:
        fail(f"the Q net {q_net} of {match.group(2)} has no load in {netlist}")
    write(netlist, text)
    print(f"plant: lockup latch {match.group(2)} removed from {netlist}; {loads} loads of {q_net} now on {d_net}")


def main():
    faults = {"keepout_cell": keepout_cell, "keepout_m3": keepout_m3, "port_off_edge": port_off_edge,
              "slvt_heavy": slvt_heavy, "scan_unbalanced": scan_unbalanced, "scan_no_lockup": scan_no_lockup,
              "broken_chain": broken_chain, "netlist_no_lockup": netlist_no_lockup}
    if len(sys.argv) < 3 or sys.argv[1] not in faults:
        fail(f"usage: plant.py {{{','.join(faults)}}} FILE [FILE]")
    faults[sys.argv[1]](*sys.argv[2:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
