#!/usr/bin/env python3
"""Planted case of the model comparison (R5-3): a copy of a timing model of rut with its clock reference moved.

Every arc is rewritten as if the block's registers were clocked PS later: the delay tables of the
clock-to-output arcs (rising_edge, falling_edge: cell_rise, cell_fall) get +PS, the setup tables -PS, the
hold tables +PS; transitions, clock tree paths and pulse-width checks stay. make model-compare-fail runs the
comparison on it, which must fail.

  python3 scripts/model_shift.py --ps 50 --lib build/pnr/views/rut_func_ss.lib --out build/model-compare/fail/rut_func_ss_shifted.lib
"""

import argparse
import re
import sys

SIGN = {"rising_edge": 1, "falling_edge": 1}
TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    out = []
    kind = None        # timing_type of the timing() group being read
    table = None       # name of the table whose values are being read
    group_start = None
    shifted = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("timing()"):
            kind = None
            group_start = len(out)
        found = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if found:
            kind = found.group(1)
            # the group's tables come after timing_type in the models written by the flow; refuse otherwise
            if any(re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", text)
                   for text in out[group_start:] if group_start is not None):
                sys.exit("model-shift: FAIL %s line %d: a table before timing_type" % (args.lib, number + 1))
        found = re.match(r"(\w+)\s*\(", stripped)
        if found and not stripped.startswith("values"):
            table = found.group(1)
        sign = 0
        if kind in SIGN and table in ("cell_rise", "cell_fall"):
            sign = 1
        elif kind and kind.startswith("setup_") and table in TABLES:
            sign = -1
        elif kind and kind.startswith("hold_") and table in TABLES:
            sign = 1
        if sign and '"' in line and (stripped.startswith("values") or stripped.startswith('"')):
            def move(match):
                return "%g" % (float(match.group(0)) + sign * args.ps)
            head, quote, rest = line.partition('"')
            body, quote2, tail = rest.rpartition('"')
            line = head + quote + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", move, body) + quote2 + tail
            shifted += 1
        out.append(line)
    if shifted == 0:
        sys.exit("model-shift: FAIL %s: no arc table found" % args.lib)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("model-shift: %s: %d table rows moved by %+g ps -> %s" % (args.lib, shifted, args.ps, args.out))


if __name__ == "__main__":
    main()
