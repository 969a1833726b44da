#!/usr/bin/env python3
"""Fails unless the chain order file holds the planned chains: their count, lengths within a
share of each other, a lockup latch at every change of clock tree, and no chain that ends on a
register taking data from another tree (synchroniser first stages among them)."""

import argparse
import sys


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"name": words[1], "in": words[2], "out": words[3], "declared": int(words[4]), "elements": []})
            else:
                chains[-1]["elements"].append(words)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=float, default=2.0, help="percent between the shortest and longest chain")
    args = parser.parse_args()

    chains = read_chains(args.chain_file)
    faults = []
    if len(chains) != args.chains:
        faults.append(f"{len(chains)} chains, planned {args.chains}")
    lengths = []
    lockups = 0
    for chain in chains:
        registers = [e for e in chain["elements"] if len(e) < 2 or e[1] != "lockup"]
        lengths.append(len(registers))
        if len(registers) != chain["declared"]:
            faults.append(f"chain {chain['name']}: {len(registers)} registers listed, {chain['declared']} declared")
        previous_tree = None
        latch_tree = None
        for element in chain["elements"]:
            if len(element) >= 3 and element[1] == "lockup":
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
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > args.spread:
            faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%, at most {args.spread:.1f}%")
        print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} registers, {sum(lengths)} in all, {lockups} lockup latches")
    for fault in faults[:20]:
        print(f"scan: {fault}")
    print("CHECK FAIL scan" if faults else "CHECK PASS scan")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
