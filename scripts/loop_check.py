#!/usr/bin/env python3
"""Combinational loop check of a structural netlist and of the RTL's elaboration.

Netlist (--netlist, --liberty): a graph of nets, with an edge from each input net to each output
net of a cell wherever the cell's Liberty view has an arc between those pins that passes a value
without a clock edge: combinational arcs (with a latch's D to Q and a clock gate's CLK to GCLK)
and asynchronous clear and preset arcs (scripts/netlist_graph.py, PASS_ARCS). Flip-flops and the
macros (rising_edge arcs only) cut the graph. Every strongly connected set of nets is a loop;
the check lists the cells on each. Held inputs (test_mode, scan_en) only take arcs away, so a
netlist without a loop has none in func (test_mode 0, scan_en 0), capture (1, 0) or shift (1, 1);
a loop found is a failure whatever mode it can be sensitised in.

RTL (--rtl-report): the log of the RTL check (tools/loop_check_rtl.tcl: the RTL elaborated,
processes and hierarchy flattened, then the check pass), whose 'found logic loop' blocks are
counted; the summary line 'Found and reported N problems.' must be there, and N must be 0.

Exit 0 with LOOP CHECK PASS, 1 with LOOP CHECK FAIL. A master without a view, an output pin of a
combinational cell with no arc, an unread report, are failures, not passes.

  --expect-loops N   exit 0 only when exactly N loops are found (the planted cases)"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import PASS_ARCS, Design, NetlistError  # noqa: E402

SUMMARY = re.compile(r"^Found and reported (\d+) problems\.\s*$", re.M)
LOOP = re.compile(r"^Warning: found logic loop in module (\S+):\s*$", re.M)
LOOP_WIRE = re.compile(r"^\s+wire (\S+(?: \[\d+\])?)\s*$", re.M)


def graph(design):
    """Edges between nets through pass arcs: {net: set(net)}, the cell of each edge, and counts."""
    edges = {}
    owner = {}
    counts = {"arcs": 0, "cut_outputs": 0}
    faults = []
    for name, instance in design.instances.items():
        view = design.view(name)
        kind = design.kind(name)
        for pin, nets in instance["pins"].items():
            spec = view["pins"][pin]
            if spec["direction"] != "output":
                continue
            related = {rel for rel, kind_of_arc in spec["arcs"] if kind_of_arc in PASS_ARCS}
            if not related:
                if kind in ("ff", "macro", "tie") or (kind in ("latch", "statetable") and spec["arcs"]):
                    counts["cut_outputs"] += 1
                    continue
                faults.append(f"{name} ({instance['master']}): output {pin} has no arc that the check can read")
                continue
            for rel in related:
                for source in instance["pins"].get(rel, []):
                    if source is None:
                        continue
                    for target in nets:
                        if target is None:
                            continue
                        edges.setdefault(source, set()).add(target)
                        owner.setdefault((source, target), name)
                        counts["arcs"] += 1
    for target, source in design.netlist.aliases.items():
        if source is not None:
            edges.setdefault(source, set()).add(target)
            owner.setdefault((source, target), "assign")
    if faults:
        raise NetlistError("\n".join(faults[:20]) + (f"\n... {len(faults)} faults" if len(faults) > 20 else ""))
    return edges, owner, counts


def strongly_connected(edges):
    """Tarjan's algorithm without recursion; returns the sets of more than one net, and nets with a
    self edge."""
    index = {}
    low = {}
    on_stack = set()
    stack = []
    found = []
    counter = 0
    for root in list(edges):
        if root in index:
            continue
        work = [(root, iter(edges.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(edges.get(successor, ()))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in edges.get(node, ()):
                    found.append(sorted(component))
    return found


def check_netlist(args):
    design = Design(args.netlist, args.liberty)
    edges, owner, counts = graph(design)
    loops = strongly_connected(edges)
    kinds = {}
    for name in design.instances:
        kinds[design.kind(name)] = kinds.get(design.kind(name), 0) + 1
    print(f"loop check: {args.netlist}: {len(design.instances):,} cells "
          f"({', '.join(f'{count:,} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(edges):,} nets driving {counts['arcs']:,} pass arcs, {counts['cut_outputs']:,} outputs behind a clock edge")
    for number, component in enumerate(loops, 1):
        members = set(component)
        cells = sorted({cell for (source, target), cell in owner.items() if source in members and target in members})
        print(f"  loop {number}: {len(component)} nets, cells {', '.join(f'{cell} ({design.master(cell)})' if cell != 'assign' else cell for cell in cells[:8])}"
              + (f" and {len(cells) - 8} more" if len(cells) > 8 else ""))
    return len(loops)


def check_rtl(path):
    with open(path) as handle:
        text = handle.read()
    summaries = SUMMARY.findall(text)
    if len(summaries) != 1:
        raise NetlistError(f"{path}: {len(summaries)} 'Found and reported N problems.' lines, not one")
    loops = LOOP.findall(text)
    problems = int(summaries[0])
    print(f"loop check: {path}: {problems} problems reported, {len(loops)} of them logic loops")
    for number, block in enumerate(re.split(r"^Warning: ", text, flags=re.M)[1:], 1):
        if block.startswith("found logic loop"):
            wires = LOOP_WIRE.findall(block)
            print(f"  loop {number}: wires {', '.join(wires[:6])}" + (f" and {len(wires) - 6} more" if len(wires) > 6 else ""))
        else:
            print(f"  problem {number}: {block.splitlines()[0]}")
    if problems != len(loops):
        print(f"  {problems - len(loops)} problems other than loops (drivers, undriven wires): each fails the check")
        return len(loops) + (problems - len(loops))
    return len(loops)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", help="structural netlist")
    parser.add_argument("--liberty", nargs="+", default=[], help="kit and macro Liberty files")
    parser.add_argument("--rtl-report", help="log of tools/loop_check_rtl.tcl")
    parser.add_argument("--expect-loops", type=int, help="exit 0 only on exactly this many loops")
    args = parser.parse_args()
    if not args.netlist and not args.rtl_report:
        parser.error("give --netlist with --liberty, or --rtl-report")
    try:
        found = 0
        if args.netlist:
            found += check_netlist(args)
        if args.rtl_report:
            found += check_rtl(args.rtl_report)
    except (OSError, NetlistError) as error:
        print(f"LOOP CHECK FAIL: {error}")
        return 1
    if args.expect_loops is not None:
        if found != args.expect_loops:
            print(f"LOOP CHECK FAIL: {found} loops or problems found, {args.expect_loops} expected")
            return 1
        print(f"LOOP CHECK PASS: {found} loops found, as expected")
        return 0
    if found:
        print(f"LOOP CHECK FAIL: {found} combinational loops or problems")
        return 1
    print("LOOP CHECK PASS: no combinational loop (none with any input held: func, capture, shift)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
