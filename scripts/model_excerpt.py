#!/usr/bin/env python3
"""Excerpt of the model comparison (R5-3): worst port slacks per mode and corner, model against flat.

Reads, for each MODE_CORNER pair, the model port slacks that scripts/boundary_check.tcl wrote in a
comparison session (DIR/model_rut_MODE_boundary_rut_MODE_CORNER.txt) and the flat port slacks of
scripts/port_slack_flat.tcl (FLAT_DIR/flat_MODE_CORNER.txt), and writes an RST table: per mode and corner
the worst setup and the worst hold slack over the ports on each side, with the port, the largest
|model - flat| over all port checks, and the least margin to the comparison's allowance
(DIR/model_rut_MODE_boundary_rut_MODE_CORNER.compare.txt). Fails on a missing file, an unparsed line, a file cut short or a port
on one side only.

  python3 scripts/model_excerpt.py --dir build/model-compare --flat-dir build/model-compare \\
      --pair func_ss --pair func_tt ... --out build/model-compare/model_compare.rst
"""

import argparse
import os
import re
import sys

PORT = re.compile(r"^port (\S+) (input|output) setup (-?[\d.]+|none) hold (-?[\d.]+|none)$")
HELD = re.compile(r"^port (\S+) (input|output) held [01]$")
KNOWN = [re.compile(pattern) for pattern in (
    r"^mode \S+ corner \S+ netlist \S+ spef \S+$",
    r"^clock \S+ mean \S+ reference \S+ early \S+ late \S+$")]


def load(path):
    if not os.path.isfile(path):
        sys.exit("model-excerpt: FAIL: %s missing" % path)
    ports, held, ended = {}, set(), None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            found = PORT.match(line)
            if found:
                name, _, setup, hold = found.groups()
                ports[name] = (None if setup == "none" else float(setup), None if hold == "none" else float(hold))
                continue
            found = HELD.match(line)
            if found:
                held.add(found.group(1))
                continue
            found = re.match(r"^end (\d+) ports$", line)
            if found:
                ended = int(found.group(1))
                continue
            if any(pattern.match(line) for pattern in KNOWN):
                continue
            sys.exit("model-excerpt: FAIL: %s line %d unparsed: %s" % (path, number, line))
    if ended is None or ended != len(ports) + len(held):
        sys.exit("model-excerpt: FAIL: %s cut short or miscounted (end %s, %d ports)" % (path, ended, len(ports) + len(held)))
    return ports, held


def least_margin(path):
    """The first check of a comparison file (sorted by margin): 'margin, port, check (diff, allowance)'."""
    if not os.path.isfile(path):
        sys.exit("model-excerpt: FAIL: %s missing" % path)
    first, count, ended = None, 0, None
    pattern = re.compile(r"^check (\S+) (setup|hold) model \S+ flat \S+ diff (\S+) offset (\S+) allowance (\S+) margin (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            found = pattern.match(line)
            if found:
                count += 1
                if first is None:
                    first = found.groups()
                continue
            found = re.match(r"^end (\d+) checks$", line)
            if found:
                ended = int(found.group(1))
                continue
            sys.exit("model-excerpt: FAIL: %s line %d unparsed: %s" % (path, number, line))
    if ended is None or ended != count or first is None:
        sys.exit("model-excerpt: FAIL: %s cut short or empty" % path)
    name, kind, diff, offset, allowance, margin = first
    about = "" if float(offset) == 0 else "%.1f +- " % float(offset)
    return "%.1f ``%s`` %s (%+.1f, allowed %s%.1f)" % (float(margin), name, kind, float(diff), about, float(allowance))


def worst(ports, index):
    timed = [(values[index], name) for name, values in ports.items() if values[index] is not None]
    if not timed:
        return None
    return min(timed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--pair", action="append", required=True, help="MODE_CORNER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rows = []
    for pair in args.pair:
        mode, corner = pair.rsplit("_", 1)
        model, model_held = load(os.path.join(args.dir, "model_rut_%s_boundary_rut_%s.txt" % (mode, pair)))
        flat, flat_held = load(os.path.join(args.flat_dir, "flat_%s.txt" % pair))
        if set(model) != set(flat) or model_held != flat_held:
            only = sorted((set(model) ^ set(flat)) | (model_held ^ flat_held))
            sys.exit("model-excerpt: FAIL %s: ports on one side only: %s" % (pair, " ".join(only[:5])))
        cells = []
        for index in (0, 1):
            for side in (model, flat):
                found = worst(side, index)
                cells.append("none" if found is None else "%.1f ``%s``" % found)
        largest = max(((abs(model[name][i] - flat[name][i]), model[name][i] - flat[name][i], name, ("setup", "hold")[i])
                       for name in model for i in (0, 1)
                       if model[name][i] is not None and flat[name][i] is not None), default=None)
        cells.append("none" if largest is None else "%+.1f ``%s`` %s" % largest[1:])
        cells.append(least_margin(os.path.join(args.dir, "model_rut_%s_boundary_rut_%s.compare.txt" % (mode, pair))))
        rows.append([mode, corner.upper()] + cells)
    header = ["mode", "corner", "setup, model", "setup, flat", "hold, model", "hold, flat", "largest model - flat",
              "least margin to the allowance"]
    text = [
        ".. generated by scripts/model_excerpt.py from the model comparison (make model-compare) and the flat",
        "   port slacks (make port-slack-flat); do not edit.",
        "",
        ".. list-table:: Worst port slack (ps, port) per mode and corner: model with its boundary SDC against flat"
        " timing of the routed netlist",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        text.append("   * - " + row[0])
        text += ["     - " + cell for cell in row[1:]]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("model-excerpt: %d mode and corner pairs -> %s" % (len(rows), args.out))


if __name__ == "__main__":
    main()
