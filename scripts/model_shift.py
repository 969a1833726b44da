#!/usr/bin/env python3
"""Planted cases of the model comparison (R5-3, R6-1): a copy of a timing model of rut with arcs moved.

Without --port, every arc is rewritten as if the block's registers were clocked PS later: the delay tables of
the clock-to-output arcs (rising_edge, falling_edge: cell_rise, cell_fall) get +PS, the setup tables -PS, the
hold tables +PS; transitions, clock tree paths and pulse-width checks stay.
With --port NAME --check setup|hold, only that input's setup (or hold) tables are lowered by PS, so the model
reads PS more slack on that one port and check than the model it was copied from.
make model-compare-fail runs the comparison on each, which must fail.

  python3 scripts/model_shift.py --ps 50 --lib build/pnr/views/rut_func_ss.lib --out build/model-compare/fail/rut_func_ss_shifted.lib
  python3 scripts/model_shift.py --ps 5 --port dec_data[5] --check hold --lib ... --out ...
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
    parser.add_argument("--port", help="only this input pin")
    parser.add_argument("--check", choices=("setup", "hold"), help="with --port: the check made optimistic")
    args = parser.parse_args()
    if bool(args.port) != bool(args.check):
        sys.exit("model-shift: FAIL: --port and --check go together")
    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    out = []
    kind = None        # timing_type of the timing() group being read
    table = None       # name of the table whose values are being read
    group_start = None
    shifted = 0
    pin = None         # name of the pin() group being read
    for number, line in enumerate(lines):
        stripped = line.strip()
        found = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if found:
            pin = found.group(1)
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
        if args.port:
            if pin == args.port and kind and kind.startswith(args.check + "_") and table in TABLES:
                sign = -1
        elif kind in SIGN and table in ("cell_rise", "cell_fall"):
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
        sys.exit("model-shift: FAIL %s: no arc table found%s" % (args.lib, " for %s %s" % (args.port, args.check) if args.port else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("model-shift: %s: %d table rows moved by %+g ps%s -> %s" % (
        args.lib, shifted, -args.ps if args.port else args.ps, " (%s %s)" % (args.port, args.check) if args.port else "", args.out))


if __name__ == "__main__":
    main()
