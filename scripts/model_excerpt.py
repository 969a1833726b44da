#!/usr/bin/env python3
"""Excerpt of the model comparison (R5-3, R6-1): model against flat per mode and corner, pessimism per port group.

Reads, for each MODE_CORNER pair, the model port slacks and the comparison that scripts/boundary_check.tcl wrote
in a comparison session (DIR/model_rut_MODE_boundary_rut_MODE_CORNER.txt and .compare.txt) and the flat port
slacks of scripts/port_slack_flat.tcl (FLAT_DIR/flat_MODE_CORNER.txt), and writes an RST file with two tables:

  1. per mode and corner: the worst setup and hold slack on each side with its port, the largest model - flat
     over all port checks (the comparison fails above its tolerance), the least and the most pessimism
     (flat - model);
  2. per port group of flow/pin_map.toml and corner: the least and the most pessimism over the modes and checks;
  3. per corner: the register clock of the budgets (mean, early, late, spread) from the flat files, and an
     example check.

With --doc PAGE --write it puts the same text between '.. BEGIN model_compare' and '.. END model_compare' of
PAGE (doc/integration.rst, "Timing models"); with --doc PAGE --check it fails when that section differs from
what the files give (a stale section).

Fails on a missing file, an unparsed line, a file cut short, a port on one side only, a comparison whose checks
differ from the slack files, or a port in no pin-map group.

  python3 scripts/model_excerpt.py --dir build/model-compare --flat-dir build/model-compare \\
      --pin-map flow/pin_map.toml --pair func_ss --pair func_tt ... --out build/model-compare/model_compare.rst
"""

import argparse
import os
import re
import sys
import tomllib

PORT = re.compile(r"^port (\S+) (input|output) setup (-?[\d.]+|none) hold (-?[\d.]+|none)$")
HELD = re.compile(r"^port (\S+) (input|output) held [01]$")
KNOWN = [re.compile(pattern) for pattern in (
    r"^mode \S+ corner \S+ netlist \S+ spef \S+$",
    r"^clock \S+ mean \S+ reference \S+ early \S+ late \S+$")]
CHECK = re.compile(r"^check (\S+) (setup|hold) model (-?[\d.]+) flat (-?[\d.]+) pessimism ([-+][\d.]+)$")
CORNERS = ("ss", "tt", "ff")


def fail(why):
    sys.exit("model-excerpt: FAIL: %s" % why)


def load(path):
    if not os.path.isfile(path):
        fail("%s missing" % path)
    ports, held, ended = {}, set(), None
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            found = re.match(r"^clock (\S+) mean (-?[\d.]+) reference \S+ early (-?[\d.]+) late (-?[\d.]+)$", line)
            if found:
                clocks[found.group(1)] = tuple(float(v) for v in found.groups()[1:])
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
            fail("%s line %d unparsed: %s" % (path, number, line))
    if ended is None or ended != len(ports) + len(held):
        fail("%s cut short or miscounted (end %s, %d ports)" % (path, ended, len(ports) + len(held)))
    load.clocks[path] = clocks
    return ports, held


load.clocks = {}


def load_checks(path):
    """[(port, check, model, flat, pessimism)] of a comparison file, and its tolerance."""
    if not os.path.isfile(path):
        fail("%s missing" % path)
    rows, ended, tolerance = [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            found = CHECK.match(line)
            if found:
                name, kind, model, flat, pessimism = found.groups()
                rows.append((name, kind, float(model), float(flat), float(pessimism)))
                continue
            found = re.match(r"^end (\d+) checks tolerance (-?[\d.]+)$", line)
            if found:
                ended, tolerance = int(found.group(1)), float(found.group(2))
                continue
            fail("%s line %d unparsed: %s" % (path, number, line))
    if ended is None or ended != len(rows) or not rows:
        fail("%s cut short or empty" % path)
    return rows, tolerance


def expand(pins):
    names = []
    for pin in pins:
        found = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pin)
        if found:
            base, a, b = found.group(1), int(found.group(2)), int(found.group(3))
            step = 1 if b >= a else -1
            names += ["%s[%d]" % (base, i) for i in range(a, b + step, step)]
        else:
            names.append(pin)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--pin-map", default="flow/pin_map.toml")
    parser.add_argument("--pair", action="append", required=True, help="MODE_CORNER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="a page with a '.. BEGIN model_compare' / '.. END model_compare' section")
    parser.add_argument("--write", action="store_true", help="with --doc: replace the section by the excerpt")
    parser.add_argument("--check", action="store_true", help="with --doc: fail when the section differs")
    args = parser.parse_args()
    if args.doc and args.write == args.check:
        fail("--doc needs one of --write and --check")

    with open(args.pin_map, "rb") as handle:
        pin_map = tomllib.load(handle)
    group_of, order = {}, []
    for group in pin_map.get("group", []):
        order.append(group["name"])
        for name in expand(group["pins"]):
            group_of[name] = group["name"]
    if not group_of:
        fail("%s has no groups" % args.pin_map)

    rows = []
    by_group = {}          # (group, corner) -> [(pessimism, port, check, mode)]
    tolerance = None
    for pair in args.pair:
        mode, corner = pair.rsplit("_", 1)
        model, model_held = load(os.path.join(args.dir, "model_rut_%s_boundary_rut_%s.txt" % (mode, pair)))
        flat, flat_held = load(os.path.join(args.flat_dir, "flat_%s.txt" % pair))
        if set(model) != set(flat) or model_held != flat_held:
            only = sorted((set(model) ^ set(flat)) | (model_held ^ flat_held))
            fail("%s: ports on one side only: %s" % (pair, " ".join(only[:5])))
        checks, pair_tolerance = load_checks(os.path.join(args.dir, "model_rut_%s_boundary_rut_%s.compare.txt" % (mode, pair)))
        if tolerance is None:
            tolerance = pair_tolerance
        elif tolerance != pair_tolerance:
            fail("%s: tolerance %.2f, other pairs %.2f" % (pair, pair_tolerance, tolerance))
        expected = {(name, kind) for name in model for i, kind in enumerate(("setup", "hold"))
                    if model[name][i] is not None and flat[name][i] is not None}
        if {(name, kind) for name, kind, _, _, _ in checks} != expected or len(checks) != len(expected):
            fail("%s: the comparison's checks differ from the slack files" % pair)
        for name, kind, a, b, pessimism in checks:
            index = 0 if kind == "setup" else 1
            if abs(model[name][index] - a) > 0.005 or abs(flat[name][index] - b) > 0.005:
                fail("%s: port %s %s: comparison file and slack files disagree" % (pair, name, kind))
            if name not in group_of:
                fail("port %s in no group of %s" % (name, args.pin_map))
            by_group.setdefault((group_of[name], corner), []).append((pessimism, name, kind, mode))
        cells = []
        for index in (0, 1):
            for side in (model, flat):
                timed = [(values[index], name) for name, values in side.items() if values[index] is not None]
                cells.append("none" if not timed else "%.1f ``%s``" % min(timed))
        least = min(checks, key=lambda row: (row[4], row[0], row[1]))
        most = max(checks, key=lambda row: (row[4], row[0], row[1]))
        cells.append("%+.2f ``%s`` %s" % (-least[4], least[0], least[1]))
        cells.append("%.2f ``%s`` %s" % (least[4], least[0], least[1]))
        cells.append("%.1f ``%s`` %s" % (most[4], most[0], most[1]))
        rows.append([mode, corner.upper()] + cells)

    header = ["mode", "corner", "setup, model", "setup, flat", "hold, model", "hold, flat",
              "largest model - flat (allowed +%.1f)" % tolerance, "least pessimism", "most pessimism"]
    text = [
        ".. generated by scripts/model_excerpt.py from the model comparison (make model-compare) and the flat",
        "   port slacks (make port-slack-flat); do not edit.",
        "",
        ".. list-table:: Worst port slack (ps, port) per mode and corner: model with its boundary SDC against flat"
        " timing of the routed netlist; pessimism = flat - model (ps)",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        text.append("   * - " + row[0])
        text += ["     - " + cell for cell in row[1:]]
    corners = [c for c in CORNERS if any(key[1] == c for key in by_group)]
    text += [
        "",
        ".. list-table:: Pessimism of the models (flat - model, ps) per port group of flow/pin_map.toml, over every"
        " mode and check: least / most, with port, check and mode",
        "   :header-rows: 1",
        "",
        "   * - group",
    ]
    text += ["     - %s least" % c.upper() for c in corners] + ["     - %s most" % c.upper() for c in corners]
    for group in order:
        if not any((group, c) in by_group for c in corners):
            continue
        text.append("   * - %s" % group)
        for pick in (min, max):
            for corner in corners:
                values = by_group.get((group, corner))
                if not values:
                    text.append("     - none")
                    continue
                pessimism, name, kind, mode = pick(values, key=lambda v: (v[0], v[1], v[2], v[3]))
                text.append("     - %s ``%s`` %s %s" % (("%.1f" % pessimism).replace("-0.0", "0.0"), name, kind, mode))
    spreads = {}
    for pair in args.pair:
        mode, corner = pair.rsplit("_", 1)
        clocks = load.clocks[os.path.join(args.flat_dir, "flat_%s.txt" % pair)]
        for clock, (mean, early, late) in clocks.items():
            spreads.setdefault(corner, {}).setdefault(clock, set()).add((round(mean, 1), round(early, 1), round(late, 1)))
    names = sorted({clock for per in spreads.values() for clock in per})
    text += [
        "",
        ".. list-table:: Register clock of the budgets per corner (flat timing, the reference register of the flat SDC):"
        " mean insertion, early and late arrival (the virtual clocks' source latency), spread S = late - early (ps)",
        "   :header-rows: 1",
        "",
        "   * - corner",
    ]
    text += ["     - ``%s`` mean / early / late / S" % clock for clock in names]
    for corner in corners:
        text.append("   * - %s" % corner.upper())
        for clock in names:
            values = spreads[corner].get(clock, set())
            if len(values) != 1:
                fail("corner %s clock %s: the modes' flat files give %d register clocks" % (corner, clock, len(values)))
            mean, early, late = next(iter(values))
            text.append("     - %.1f / %.1f / %.1f / %.1f" % (mean, early, late, late - early))
    example = [row for row in rows if row[0] == "func" and row[1] == "SS"]
    if example:
        least = min(load_checks(os.path.join(args.dir, "model_rut_func_boundary_rut_func_ss.compare.txt"))[0],
                    key=lambda row: (row[4], row[0], row[1]))
        text += ["", "Example, func at SS, the check of least pessimism: ``%s`` %s, model %.2f ps against flat %.2f ps"
                 " (pessimism %+.2f ps; the comparison fails above model - flat = +%.1f ps)." % (
                     least[0], least[1], least[2], least[3], least[4], tolerance)]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("model-excerpt: %d mode and corner pairs, %d port groups -> %s" % (
        len(rows), len({key[0] for key in by_group}), args.out))
    if args.doc:
        begin, end = ".. BEGIN model_compare", ".. END model_compare"
        with open(args.doc) as handle:
            page = handle.read()
        if page.count(begin) != 1 or page.count(end) != 1 or page.index(begin) > page.index(end):
            fail("%s: no single '%s' ... '%s' section" % (args.doc, begin, end))
        head, rest = page.split(begin, 1)
        section, tail = rest.split(end, 1)
        generated = "\n\n" + "\n".join(text) + "\n\n"
        if args.check:
            if section != generated:
                old_lines, new_lines = section.strip().split("\n"), generated.strip().split("\n")
                first = next((i for i, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b), min(len(old_lines), len(new_lines)))
                fail("%s: model_compare section stale against the comparison files, first at section line %d: %r" % (
                    args.doc, first + 1, old_lines[first] if first < len(old_lines) else "(end)"))
            print("model-excerpt: %s model_compare section equals the comparison files" % args.doc)
        else:
            with open(args.doc, "w") as handle:
                handle.write(head + begin + generated + end + tail)
            print("model-excerpt: %s model_compare section written" % args.doc)


if __name__ == "__main__":
    main()
