#!/usr/bin/env python3
"""Chain section of doc/test.rst, generated from the delivered scan chain file.

Reads a chain order file (format in the header of handoff/rut.scan_chains.txt: "chain N SCAN_IN
SCAN_OUT L", then one line per element in shift order from scan_in, "NAME TREE [cross_tree_data]" for
a register and "NAME lockup TREE" for a lockup latch) and writes, between the lines

    .. begin generated: scripts/test_doc.py from <chain file>
    .. end generated

of the document, each chain's length, ports, polarity at scan_out, clock segments and lockup latches,
and the flop counts. Polarity rule: every register is an SDFH scan flop with only a QN output, so the
bit inverts once per register; a lockup latch (DLLx1) passes its D to Q without inversion, so a chain
of L registers inverts at scan_out when L is odd.

  --write      rewrite the section of --doc in place
  --check      exit 1, naming each difference, when the section of --doc differs from what the chain
               file gives, or its markers are missing
  --flush-svh  cross-check the rule: exit 1 (CHAIN POLARITY FAIL) when a chain's polarity by the rule
               differs from CHAIN_INVERT, which scripts/chain_flush/chain_flush.py traced through the
               netlist by the kit's Liberty functions, or its length from the flush's; alone or before
               --check, --write or --print. With --flush-netlist the file must name that netlist and no
               edit in its provenance line (make chain-polarity, run by make signoff after the flush).
Any line of the chain file that does not parse, or a declared length that differs from the register
count, fails: nothing is generated from a file that was not read whole."""

import argparse
import difflib
import re
import sys

BEGIN = ".. begin generated: scripts/test_doc.py from {source}"
END = ".. end generated"
BEGIN_PATTERN = re.compile(r"^\.\. begin generated: scripts/test_doc\.py from (\S+)\s*$")
TREES = ("clk", "ring_clk")
SHIFT_PERIOD_NS = 10.0
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+)$")


class ChainFileError(Exception):
    pass


def read_chains(path):
    """Chains in file order: index, ports, declared length and elements; raises on any unparsed line."""
    chains = []
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chains.append({"index": int(match.group(1)), "in": match.group(2), "out": match.group(3),
                           "declared": int(match.group(4)), "elements": []})
            continue
        words = line.split()
        if not chains:
            faults.append(f"{path}:{number}: element before the first chain line: {line}")
            continue
        if len(words) == 3 and words[1] == "lockup" and words[2] in TREES:
            chains[-1]["elements"].append({"name": words[0], "lockup": True, "tree": words[2]})
        elif len(words) in (2, 3) and words[1] in TREES and (len(words) == 2 or words[2] == "cross_tree_data"):
            chains[-1]["elements"].append({"name": words[0], "lockup": False, "tree": words[1],
                                           "cross": len(words) == 3})
        else:
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        faults.append(f"{path}: no chain line")
    indices = [chain["index"] for chain in chains]
    if indices != list(range(len(chains))):
        faults.append(f"{path}: chain indices {indices} are not 0 to {len(chains) - 1} in order")
    for chain in chains:
        registers = [element for element in chain["elements"] if not element["lockup"]]
        if len(registers) != chain["declared"]:
            faults.append(f"{path}: chain {chain['index']} declares {chain['declared']} registers and lists {len(registers)}")
        if not registers:
            faults.append(f"{path}: chain {chain['index']} has no register")
    if faults:
        raise ChainFileError("\n".join(faults))
    return chains


def analyse(chain):
    """Segments (tree, first and last register position), lockup latches with their place, polarity."""
    segments = []
    lockups = []
    position = 0
    previous = None
    for element in chain["elements"]:
        if element["lockup"]:
            lockups.append({"name": element["name"], "tree": element["tree"], "after": position,
                            "after_name": previous["name"] if previous else None,
                            "from": previous["tree"] if previous else None, "to": None})
            continue
        position += 1
        if lockups and lockups[-1]["to"] is None:
            lockups[-1]["to"] = element["tree"]
        if segments and segments[-1]["tree"] == element["tree"]:
            segments[-1]["last"] = position
        else:
            segments.append({"tree": element["tree"], "first": position, "last": position})
        previous = element
    registers = position
    counts = {tree: sum(1 for element in chain["elements"] if not element["lockup"] and element["tree"] == tree)
              for tree in TREES}
    cross = sum(1 for element in chain["elements"] if not element["lockup"] and element.get("cross"))
    return {"registers": registers, "segments": segments, "lockups": lockups, "counts": counts,
            "cross": cross, "inverts": registers % 2 == 1}


def number(value):
    return f"{value:,}"


def generate(chains, source):
    """The section text, markers included, as a list of lines."""
    facts = [analyse(chain) for chain in chains]
    lengths = [fact["registers"] for fact in facts]
    total = sum(lengths)
    per_tree = {tree: sum(fact["counts"][tree] for fact in facts) for tree in TREES}
    lockups = sum(len(fact["lockups"]) for fact in facts)
    cross = sum(fact["cross"] for fact in facts)
    inverting = [chain["index"] for chain, fact in zip(chains, facts) if fact["inverts"]]
    longest = max(lengths)
    spread = 100.0 * (longest - min(lengths)) / longest
    by_length = {}
    for length in lengths:
        by_length[length] = by_length.get(length, 0) + 1
    length_text = " and ".join(f"{count} of {number(length)}" for length, count in sorted(by_length.items()))
    out = [BEGIN.format(source=source),
           f".. Generated by scripts/test_doc.py from {source}; do not edit by hand. Rerun",
           f"   python3 scripts/test_doc.py --chains {source} --write when the chain file changes;",
           "   make test-doc fails while this section and the chain file disagree.",
           "",
           f"Generated by ``scripts/test_doc.py`` from ``{source}``, the chain file delivered with the",
           "layout; the tester takes the chain file delivered with the layout it tests.",
           "",
           ".. list-table:: scan chains, summary",
           "   :header-rows: 1",
           "",
           "   * - item",
           "     - value",
           "   * - chains",
           f"     - {len(chains)}, ``scan_in[i]`` to ``scan_out[i]``",
           "   * - scan flops",
           f"     - {number(total)}: {number(per_tree['clk'])} on ``clk``, {number(per_tree['ring_clk'])} on ``ring_clk``",
           "   * - chain lengths",
           f"     - {length_text} registers; longest {number(longest)}, shortest {number(min(lengths))}, "
           f"{spread:.2f}% apart",
           "   * - lockup latches",
           f"     - {lockups}",
           "   * - chains inverting at ``scan_out`` (odd length)",
           f"     - {len(inverting)}: " + (", ".join(str(index) for index in inverting) if inverting else "none"),
           "   * - registers marked ``cross_tree_data``",
           f"     - {number(cross)}",
           "   * - shift cycles to load (and unload) all chains",
           f"     - {number(longest)}, {longest * SHIFT_PERIOD_NS / 1000.0:.2f} us at the 10 ns shift clock",
           "",
           ".. list-table:: scan chains, each; register k counts from 1 at ``scan_in``",
           "   :header-rows: 1",
           "",
           "   * - chain",
           "     - scan-in",
           "     - scan-out",
           "     - length",
           "     - polarity at scan-out",
           "     - clock segments (registers k)",
           "     - lockup latches"]
    for chain, fact in zip(chains, facts):
        segments = ", ".join(f"``{segment['tree']}`` {segment['first']}-{segment['last']}"
                             if segment["first"] != segment["last"] else f"``{segment['tree']}`` {segment['first']}"
                             for segment in fact["segments"])
        latches = ", ".join(f"after {latch['after']}" for latch in fact["lockups"]) or "none"
        out += [f"   * - {chain['index']}",
                f"     - ``{chain['in']}``",
                f"     - ``{chain['out']}``",
                f"     - {number(fact['registers'])}",
                f"     - {'inverted' if fact['inverts'] else 'not inverted'}",
                f"     - {segments}",
                f"     - {latches}"]
    out += [""]
    if lockups:
        out += [".. list-table:: lockup latches (``DLLx1_ASAP7_75t_L``), on the clock of the register before them",
                "   :header-rows: 1",
                "",
                "   * - latch",
                "     - chain",
                "     - after register k",
                "     - register k",
                "     - clock of the latch",
                "     - between trees"]
        for chain, fact in zip(chains, facts):
            for latch in fact["lockups"]:
                after_name = latch["after_name"].replace("\\", "") if latch["after_name"] else "(scan_in)"
                out += [f"   * - ``{latch['name']}``",
                        f"     - {chain['index']}",
                        f"     - {latch['after']}",
                        f"     - ``{after_name}``",
                        f"     - ``{latch['tree']}``",
                        f"     - ``{latch['from']}`` to ``{latch['to']}``"]
        out += [""]
    out += [END]
    return out


def find_section(lines):
    """Start and end line indices of the markers, the source named, and faults."""
    begins = [index for index, line in enumerate(lines) if BEGIN_PATTERN.match(line)]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    faults = []
    if not begins:
        faults.append("begin marker '.. begin generated: scripts/test_doc.py from ...' missing")
    if len(begins) > 1:
        faults.append(f"{len(begins)} begin markers (lines {', '.join(str(index + 1) for index in begins)})")
    following = [index for index in ends if begins and index > begins[0]]
    if begins and not following:
        faults.append("end marker '.. end generated' missing after the begin marker")
    if faults:
        return None, None, None, faults
    return begins[0], following[0], BEGIN_PATTERN.match(lines[begins[0]]).group(1), []


def row_label(lines, index):
    """The table and row (first cell) a line of the section belongs to, for messages."""
    row = None
    for back in range(index, -1, -1):
        line = lines[back]
        if row is None and line.startswith("   * - "):
            row = line[7:].strip()
        if line.startswith(".. list-table::"):
            title = line[16:].strip()
            return f"table '{title}', row '{row}'" if row is not None else f"table '{title}'"
    return "section head"


def compare(found, wanted):
    """(line offset in the document's section, message) for each differing line of the section."""
    messages = []
    matcher = difflib.SequenceMatcher(a=found, b=wanted, autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            continue
        span = max(a1 - a0, b1 - b0)
        for offset in range(span):
            old = found[a0 + offset] if a0 + offset < a1 else None
            new = wanted[b0 + offset] if b0 + offset < b1 else None
            where = row_label(wanted, b0 + offset) if new is not None else row_label(found, a0 + offset)
            line = min(a0 + offset, max(a1 - 1, a0))
            if old is None:
                messages.append((line, f"{where}: document lacks '{new.strip()}'"))
            elif new is None:
                messages.append((line, f"{where}: document has '{old.strip()}', which the chain file does not give"))
            else:
                messages.append((line, f"{where}: document has '{old.strip()}', chain file gives '{new.strip()}'"))
    return messages


def read_flush(path):
    """CHAIN_INVERT, chain lengths and provenance written by chain_flush.py from the traced netlist."""
    with open(path) as handle:
        text = handle.read()
    invert = re.search(r"CHAIN_INVERT\s*=\s*(\d+)'b([01]+)\s*;", text)
    lengths = dict((int(chain), int(length)) for chain, length in re.findall(r"^\s*(\d+):\s*return\s+(\d+);", text, re.M))
    if not invert or not lengths:
        raise ChainFileError(f"{path}: no CHAIN_INVERT or chain_length cases")
    bits = invert.group(2)
    if int(invert.group(1)) != len(bits):
        raise ChainFileError(f"{path}: CHAIN_INVERT declares {invert.group(1)} bits and gives {len(bits)}")
    provenance = re.search(r"^// chain_flush: netlist=(\S+) chains=(\S+) edit=(\S+)\s*$", text, re.M)
    source = {"netlist": provenance.group(1), "chains": provenance.group(2), "edit": provenance.group(3)} if provenance else None
    return {index: bits[len(bits) - 1 - index] == "1" for index in range(len(bits))}, lengths, source


def cross_check(chains, chain_path, svh, netlist):
    """The polarity rule against the flush's traced inversion; prints each fault and the verdict."""
    try:
        invert, lengths, source = read_flush(svh)
    except (OSError, ChainFileError) as error:
        print(f"CHAIN POLARITY FAIL: {error}")
        return False
    faults = []
    if netlist is not None:
        if source is None:
            faults.append(f"{svh} has no provenance line '// chain_flush: netlist=... chains=... edit=...'")
        elif source["netlist"] != netlist:
            faults.append(f"{svh} was traced from {source['netlist']}, not {netlist}")
        elif source["edit"] != "none":
            faults.append(f"{svh} was traced from {netlist} edited by {source['edit']}")
    for chain in chains:
        fact = analyse(chain)
        if chain["index"] not in invert or chain["index"] not in lengths:
            faults.append(f"chain {chain['index']}: absent from {svh}")
            continue
        if lengths[chain["index"]] != fact["registers"]:
            faults.append(f"chain {chain['index']}: length {fact['registers']} in {chain_path}, {lengths[chain['index']]} in the flush")
        if invert[chain["index"]] != fact["inverts"]:
            faults.append(f"chain {chain['index']}: rule gives {'inverted' if fact['inverts'] else 'not inverted'} "
                          f"({fact['registers']} registers), trace gives {'inverted' if invert[chain['index']] else 'not inverted'}")
    if len(invert) != len(chains):
        faults.append(f"{len(chains)} chains in {chain_path}, {len(invert)} in {svh}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"CHAIN POLARITY FAIL: {len(faults)} fault{'s' if len(faults) != 1 else ''} between the polarity rule "
              f"(odd length inverts) on {chain_path} and {svh}")
        return False
    print(f"CHAIN POLARITY PASS: the polarity rule on {chain_path} agrees with the traced inversion of {svh}: "
          f"{len(chains)} chains, {sum(invert.values())} inverting")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", default="handoff/rut.scan_chains.txt", help="chain order file")
    parser.add_argument("--doc", default="doc/test.rst", help="document holding the generated section")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--write", action="store_true", help="rewrite the section in place")
    mode.add_argument("--check", action="store_true", help="fail when the section differs from the chain file")
    mode.add_argument("--print", action="store_true", help="print the section")
    parser.add_argument("--flush-svh", help="chain_flush_chains.svh of a chain flush: cross-check the polarity rule")
    parser.add_argument("--flush-netlist", help="the netlist the chain flush must have traced (with --flush-svh)")
    args = parser.parse_args()
    if not (args.write or args.check or args.print or args.flush_svh):
        parser.error("one of --write, --check, --print or --flush-svh is required")
    if args.flush_netlist and not args.flush_svh:
        parser.error("--flush-netlist needs --flush-svh")

    try:
        chains = read_chains(args.chains)
    except (OSError, ChainFileError) as error:
        print(f"TEST DOC FAIL: chain file {args.chains}: {error}")
        return 1
    wanted = generate(chains, args.chains)

    if args.flush_svh:
        if not cross_check(chains, args.chains, args.flush_svh, args.flush_netlist):
            return 1
        if not (args.write or args.check or args.print):
            return 0

    if args.print:
        print("\n".join(wanted))
        return 0

    try:
        with open(args.doc) as handle:
            text = handle.read()
    except OSError as error:
        print(f"TEST DOC FAIL: {error}")
        return 1
    lines = text.split("\n")
    begin, end, source, faults = find_section(lines)
    if faults:
        for fault in faults:
            print(f"  {args.doc}: {fault}")
        print(f"TEST DOC FAIL: {args.doc} has no generated chain section")
        return 1
    found = lines[begin:end + 1]

    if args.write:
        lines[begin:end + 1] = wanted
        with open(args.doc, "w") as handle:
            handle.write("\n".join(lines))
        print(f"test_doc: wrote the chain section of {args.doc} (lines {begin + 1} to {begin + len(wanted)}) from {args.chains}")
        return 0

    messages = []
    if source != args.chains:
        messages.append((0, f"begin marker names {source}, checked against {args.chains}"))
    messages += compare(found, wanted)
    if messages:
        for offset, message in messages:
            print(f"  {args.doc}:{begin + offset + 1}: {message}")
        print(f"TEST DOC FAIL: {len(messages)} differences between {args.doc} and {args.chains}")
        return 1
    print(f"TEST DOC PASS: {args.doc} chain section matches {args.chains} "
          f"({len(chains)} chains, {sum(analyse(chain)['registers'] for chain in chains)} scan flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
