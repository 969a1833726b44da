#!/usr/bin/env python3
"""Fails unless the chain order file holds the planned chains: their count, lengths within a
share of each other, a lockup latch at every change of clock tree, and no chain that ends on a
register taking data from another tree (synchroniser first stages among them). With --def, each
listed register must be a scan flop of that DEF and each lockup latch a latch there, every scan
flop of the DEF must be on exactly one chain, and no element may be listed twice. Spare flops
(spare_NN_sdff, flow/spares.tcl) are off the chains by design; they are counted apart here, and
check_spares.py fails any whose inputs are not tied."""

import argparse
import re
import sys

from layout_model import Layout, Library, print_result, result, unparsed_faults

SCAN_FLOP_PREFIX = "SDF"
LATCH_PREFIXES = ("DLL", "DHL")


def read_chains(path):
    """Chains of the file, and the lines that don't fit its format."""
    chains = []
    bad = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 5 or not words[4].isdigit():
                    bad.append(f"line {number}: {line.strip()[:80]}")
                    continue
                chains.append({"name": words[1], "in": words[2], "out": words[3], "declared": int(words[4]), "elements": []})
            elif not chains or len(words) < 2 or (words[1] == "lockup" and len(words) != 3):
                bad.append(f"line {number}: {line.strip()[:80]}")
            else:
                chains[-1]["elements"].append(words)
    return chains, bad


def run(chain_file, chain_count=16, spread_limit=2.0, layout=None):
    chains, bad = read_chains(chain_file)
    faults = [f"unread line of {chain_file}: {text}" for text in bad[:10]]
    if len(chains) != chain_count:
        faults.append(f"{len(chains)} chains, planned {chain_count}")
    lengths = []
    lockups = 0
    listed = {}
    for chain in chains:
        registers = [e for e in chain["elements"] if e[1] != "lockup"]
        lengths.append(len(registers))
        if len(registers) != chain["declared"]:
            faults.append(f"chain {chain['name']}: {len(registers)} registers listed, {chain['declared']} declared")
        previous_tree = None
        latch_tree = None
        for element in chain["elements"]:
            if element[0] in listed:
                faults.append(f"chain {chain['name']}: {element[0]} is listed again (first on chain {listed[element[0]]})")
            listed.setdefault(element[0], chain["name"])
            if element[1] == "lockup":
                latch_tree = element[2]
                lockups += 1
                continue
            tree = element[1]
            if previous_tree is not None and tree != previous_tree and latch_tree != previous_tree:
                faults.append(f"chain {chain['name']}: {element[0]} on {tree} follows {previous_tree} without a lockup latch")
            if previous_tree is not None and tree == previous_tree and latch_tree is not None:
                faults.append(f"chain {chain['name']}: lockup latch before {element[0]} joins one tree")
            previous_tree = tree
            latch_tree = None
        if registers and "cross_tree_data" in registers[-1][2:]:
            faults.append(f"chain {chain['name']} ends on {registers[-1][0]}, which takes data from another tree")
    figures = {"chains": len(chains), "planned_chains": chain_count, "registers": sum(lengths),
               "lockup_latches": lockups, "max_spread_pct": spread_limit}
    notes = []
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > spread_limit:
            faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, at most {spread_limit:.1f}%")
        figures.update(min_length=min(lengths), max_length=max(lengths), spread_pct=round(spread, 2))
        notes.append(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} registers, {sum(lengths)} in all, "
                     f"{lockups} lockup latches")
    else:
        faults.append(f"no chain read from {chain_file}")
    if layout is not None:
        masters = {cell["name"]: cell["master"] for cell in layout.components}
        latches = {e[0] for c in chains for e in c["elements"] if e[1] == "lockup"}
        for name, chain in listed.items():
            master = masters.get(name)
            latch = name in latches
            if master is None:
                faults.append(f"chain {chain}: {name} is not a cell of {layout.path}")
            elif latch and not master.startswith(LATCH_PREFIXES):
                faults.append(f"chain {chain}: lockup latch {name} is a {master}")
            elif not latch and not master.startswith(SCAN_FLOP_PREFIX):
                faults.append(f"chain {chain}: {name} is a {master}, not a scan flop")
        scan_flops = [name for name, master in masters.items() if master.startswith(SCAN_FLOP_PREFIX)]
        spares = [name for name in scan_flops if re.fullmatch(r"spare_\d+_sdff", name) and name not in listed]
        unchained = [name for name in scan_flops if name not in listed and name not in spares]
        faults += [f"scan flop {name} of {layout.path} is on no chain" for name in unchained[:10]]
        if len(unchained) > 10:
            faults.append(f"{len(unchained) - 10} more scan flops on no chain")
        faults += unparsed_faults(layout)
        figures.update(def_scan_flops=len(scan_flops), def_unchained_scan_flops=len(unchained),
                       def_spare_scan_flops=len(spares))
        notes.append(f"{len(scan_flops)} scan flops in {layout.path}, {len(spares)} of them spares off the chains, "
                     f"{len(unchained)} other on no chain")
    return result("scan", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=float, default=2.0, help="percent between the shortest and longest chain")
    parser.add_argument("--def", dest="def_file", help="layout whose cells the chains must name")
    args = parser.parse_args()
    layout = Layout(args.def_file, Library()) if args.def_file else None
    return print_result(run(args.chain_file, args.chains, args.spread, layout))


if __name__ == "__main__":
    sys.exit(main())
