#!/usr/bin/env python3
"""Writes the run figures and the bump map of doc/integration.rst as reStructuredText tables.

figures: clock insertion, slack, burst power (as sign-off counts it, and with the macros at the
specification's figures only), supply current and static drop per rail, each row naming the
file of the sign-off run it comes from. Read from a whole run's folder (report.json, power/,
ir/) and the specification's limits ([power] macro_mw).

bumps: the bump array of flow/pdn_grid.tcl (pitch, pad) over the die of the signed-off DEF, the
net of each bump, and the M9 feed points under each pad, from the feed points that sign-off used.

The script fails (exit 1, a line 'integration_figures: FAIL ...') when an input is missing, when
the run is not a whole run, when it failed a check that --allow-failed does not name, or when the
run's reports disagree with each other (power total, macro share, power groups, drop per rail).
The table's title and the comment above it give the run's verdict and failed checks.

    scripts/integration_figures.py --run "fourth whole sign-off, layout of e9fc149"
    scripts/integration_figures.py --run "..." --allow-failed record --write doc/integration.rst

--write replaces the text between the '.. BEGIN integration_figures NAME' and
'.. END integration_figures NAME' comments of the file; without it both tables go to stdout.
--check FILE writes nothing: it exits 1 (a line 'CHECK FAIL integration_figures') naming each
line of a block of FILE that differs from what the run gives, or when a block is missing. With
--check, --run may be left out: the run's name is then the one of FILE's figures table (the
name is the one text of the table that does not come from the run).

    scripts/integration_figures.py --check doc/integration.rst
"""

import argparse
import difflib
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class Fail(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Fail(message)


def read_text(path):
    path = Path(path)
    need(path.is_file(), f"{path} is missing")
    return path.read_text()


def figure(figures, name):
    need(name in figures, f"report.json has no figure {name}")
    value = figures[name]
    need(isinstance(value, (int, float)) and math.isfinite(value), f"figure {name} is not a number: {value!r}")
    return float(value)


def item_text(report, check, name):
    need(check in report["checks"], f"report.json has no check {check}")
    for item in report["checks"][check].get("items", []):
        if item["name"] == name:
            return item["text"]
    raise Fail(f"report.json check {check} has no item {name}")


def ir_log(path):
    """Fields of the IR report of sign-off's power-grid analysis: values in SI units."""
    text = read_text(path)
    need("SCRIPT FINISHED" in text, f"{path} did not finish")
    fields = {}
    for key in ("Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
                "Percentage drop", "Maximum current"):
        match = re.search(rf"^{key}\s*:\s*([-+0-9.eE]+)", text, re.M)
        need(match, f"{path} has no '{key}' line")
        fields[key] = float(match.group(1))
    return fields


def instance_power(path):
    """Liberty power (W) of every leaf instance and its cell."""
    lines = read_text(path).splitlines()
    need(lines and lines[0].split("\t")[:2] == ["instance", "cell"] and lines[0].split("\t")[-1] == "total_w",
         f"{path}: unexpected header {lines[:1]}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        need(len(fields) == 6, f"{path}:{number}: {len(fields)} fields, 6 expected")
        rows.append((fields[0], fields[1], float(fields[5])))
    need(rows, f"{path} lists no instance")
    return rows


def close(a, b, tolerance):
    return abs(a - b) <= tolerance


def mw(value):
    return f"{value:.1f} mW" if value >= 10 else f"{value:.2f} mW"


def table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out


def figures_table(args):
    run = Path(args.run_dir)
    report = json.loads(read_text(run / "report.json"))
    need(not report.get("not_run"), f"{run}/report.json did not run {report.get('not_run')}: "
                                    "only a whole run gives hand-off figures")
    failed = sorted(name for name, check in report["checks"].items() if check["status"] == "fail")
    allowed = set(args.allow_failed.split(",")) if args.allow_failed else set()
    need(report.get("verdict") == "PASS" or (report.get("verdict") == "FAIL" and failed and set(failed) <= allowed),
         f"{run}/report.json is verdict {report.get('verdict')}, failed checks {failed}: only a passing run gives "
         "hand-off figures (--allow-failed names checks whose failure leaves the figures of this table standing)")
    verdict = "SIGNOFF PASS" if report["verdict"] == "PASS" else f"verdict FAIL on {', '.join(failed)}"
    figures = report["figures"]
    limits = tomllib.loads(read_text(args.limits))
    macro_mw = limits.get("power", {}).get("macro_mw")
    need(macro_mw, f"{args.limits} has no [power] macro_mw")

    # power: the run's total is Liberty power of every instance plus macro_mw on each macro
    rows = instance_power(run / "power" / "instances.tsv")
    liberty_total = sum(power for _, _, power in rows) * 1e3
    macro_liberty = {}
    macro_count = {}
    for _, cell, power in rows:
        if cell in macro_mw:
            macro_liberty[cell] = macro_liberty.get(cell, 0.0) + power * 1e3
            macro_count[cell] = macro_count.get(cell, 0) + 1
    need(set(macro_count) == set(macro_mw), f"instances.tsv has macros {sorted(macro_count)}, limits name {sorted(macro_mw)}")
    adder = sum(macro_mw[cell] * macro_count[cell] for cell in macro_mw)
    total = figure(figures, "power_mw")
    macro_share = figure(figures, "macro_power_mw")
    need(close(liberty_total + adder, total, 0.01),
         f"instances.tsv ({liberty_total:.3f} mW) plus macro_mw ({adder:.3f} mW) is not the run's power_mw ({total:.3f} mW)")
    need(close(sum(macro_liberty.values()) + adder, macro_share, 0.01),
         f"macros in instances.tsv ({sum(macro_liberty.values()):.3f} mW) plus macro_mw ({adder:.3f} mW) "
         f"is not the run's macro_power_mw ({macro_share:.3f} mW)")
    groups = [figure(figures, f"{name}_power_mw") for name in ("clock", "sequential", "combinational", "macro", "pad")]
    need(close(sum(groups), total, 0.01), f"power groups sum to {sum(groups):.3f} mW, total is {total:.3f} mW")
    spec_total = total - macro_share + adder

    # rails
    vdd = ir_log(run / "ir" / "VDD.log")
    vss = ir_log(run / "ir" / "VSS.log")
    for name, log in (("VDD", vdd), ("VSS", vss)):
        need(close(log["Total power"] * 1e3, total, max(0.001 * total, 0.05)),
             f"ir/{name}.log ran at {log['Total power'] * 1e3:.2f} mW, the power check reports {total:.2f} mW")
    supply = vdd["Supply voltage"]
    need(supply > 0 and vss["Supply voltage"] == 0.0, f"supplies VDD {supply} V, VSS {vss['Supply voltage']} V")
    drops = {}
    for name, log in (("VDD", vdd), ("VSS", vss)):
        text = item_text(report, "ir", f"drop/{name}")
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text)
        need(match, f"ir item drop/{name} reads '{text}'")
        pct, limit, mv_at, where, x, y = match.groups()
        need(close(float(mv_at), log["Worstcase IR drop"] * 1e3, 0.05),
             f"ir item drop/{name} gives {mv_at} mV, ir/{name}.log {log['Worstcase IR drop'] * 1e3:.2f} mV")
        drops[name] = (float(pct), float(limit), float(mv_at), where, float(x), float(y), log)

    label = args.run
    inputs = report.get("inputs", {})
    stamps = ", ".join(f"{name} {inputs[name][:12]}" for name in sorted(inputs)
                       if name.endswith((".def", ".sdc")))
    out = [f".. generated by scripts/integration_figures.py from {run}: {label}; {verdict};",
           f"   signoff {report.get('version')}; inputs (sha256): {stamps}", ""]
    body = []
    for clock in ("clk", "ring_clk", "tck"):
        values = [figure(figures, f"clock_arrival_{clock}_func_{corner}_ns") * 1e3 for corner in ("SS", "TT", "FF")]
        body.append([f"``{clock}`` mean insertion delay to the registers, SS / TT / FF",
                     " / ".join(f"{value:.0f}" for value in values) + " ps",
                     f"report.json ``clock_arrival_{clock}_func_*_ns``"])
    body.append(["clock skew, worst clock slew",
                 f"{figure(figures, 'clock_skew_ns') * 1e3:.1f} ps, {figure(figures, 'clock_slew_ps'):.1f} ps",
                 "report.json ``clock_skew_ns``, ``clock_slew_ps``"])
    body.append(["worst setup slack at SS: func, capture, mbist / shift",
                 " / ".join(f"{figure(figures, f'setup_slack_{mode}_SS_ns') * 1e3:+.1f}" for mode in ("func", "capture", "mbist", "shift")) + " ps",
                 "report.json ``setup_slack_*_SS_ns``"])
    body.append(["worst hold slack at SS / TT / FF, every mode",
                 " / ".join(f"{min(figure(figures, f'hold_slack_{mode}_{corner}_ns') for mode in ('func', 'shift', 'capture', 'mbist')) * 1e3:+.1f}" for corner in ("SS", "TT", "FF")) + " ps",
                 "report.json ``hold_slack_*_ns``"])
    body.append(["burst power (a), as sign-off counts it (TT, ``+test=burst``)", mw(total),
                 "report.json ``power_mw``; power/instances.tsv"])
    body.append(["of it: clock / sequential / combinational / macros",
                 " / ".join(mw(value) for value in groups[:4]),
                 "report.json ``*_power_mw``"])
    for cell in sorted(macro_mw):
        count = macro_count[cell]
        each = macro_liberty[cell] / count + macro_mw[cell]
        body.append([f"``{cell}`` x {count}: Liberty + specification",
                     f"{mw(macro_liberty[cell])} + {count} x {macro_mw[cell]} mW = "
                     f"{mw(macro_liberty[cell] + count * macro_mw[cell])}" + (f" ({mw(each)} each)" if count > 1 else ""),
                     "power/instances.tsv; ``[power] macro_mw``"])
    body.append(["burst power (b), macros at the specification's figures only",
                 f"{mw(total)} - {mw(macro_share)} + {adder:.1f} mW = {mw(spec_total)}",
                 "derived from (a)"])
    for tag, power in (("(a)", total), ("(b)", spec_total)):
        body.append([f"burst current {tag}, the same on VDD and on VSS",
                     f"{power / supply:.1f} mA at {supply:.2f} V",
                     f"burst power {tag} / supply voltage of ir/VDD.log"])
    for name in ("VDD", "VSS"):
        pct, limit, mv_at, where, x, y, log = drops[name]
        body.append([f"{name} static drop at (a): worst, where; average",
                     f"{pct:.2f}% ({log['Worstcase IR drop'] * 1e3:.3g} mV) at ``{where}`` ({x:.1f}, {y:.1f}) um; "
                     f"{log['Average IR drop'] * 1e3:.3g} mV "
                     f"(limit {limit}%)",
                     f"report.json check ``ir`` item ``drop/{name}``; ir/{name}.log"])
        body.append([f"{name} drop at 1.25 x (a), linear in current",
                     f"{1.25 * pct:.2f}% (limit {1.25 * limit:.1f}%)", "derived from the drop"])
        body.append([f"{name} largest grid-segment current at (a)",
                     f"{log['Maximum current'] * 1e3:.2f} mA", f"ir/{name}.log"])
    out += table(f"Figures of the {label} ({verdict})", ["quantity", "value", "from"], body)
    return out


def tcl_number(text, name):
    match = re.search(rf"^set {name} ([0-9.]+)\s*$", text, re.M)
    need(match, f"flow/pdn_grid.tcl sets no {name}")
    return float(match.group(1))


def bumps_table(args):
    die = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;.*?^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                    read_text(args.def_file)[:100000], re.M | re.S)
    need(die, f"{args.def_file} has no UNITS line and DIEAREA ( 0 0 ) ( X Y ) in its head")
    width, height = (int(die.group(index)) / int(die.group(1)) for index in (2, 3))
    grid = read_text(args.pdn)
    pitch = tcl_number(grid, "pdn_bump_pitch")
    pad = tcl_number(grid, "pdn_pad_size")
    feed = tomllib.loads(read_text(args.feed))
    sources = feed.get("power", feed).get("sources")
    need(sources and set(sources) == {"VDD", "VSS"}, f"{args.feed} has no sources.VDD and sources.VSS")

    # the array of flow/pdn_grid.tcl, write_feed_points
    columns = int(math.floor((width - pad) / pitch)) + 1
    rows = int(math.floor((height - pad) / pitch)) + 1
    x_start = (width - (columns - 1) * pitch) / 2.0
    y_start = (height - (rows - 1) * pitch) / 2.0
    bumps = {}
    for row in range(rows):
        for column in range(columns):
            net = "VSS" if (row + column) % 2 else "VDD"
            bumps[(row, column)] = {"net": net, "x": x_start + column * pitch, "y": y_start + row * pitch,
                                    "straps": set(), "points": 0}
    half = pad / 2.0 + 1e-6
    for net, points in sources.items():
        for layer, x, y in points:
            need(layer == "M9", f"feed point {net} {layer} ({x}, {y}) is not on M9")
            under = [key for key, bump in bumps.items() if abs(x - bump["x"]) <= half and abs(y - bump["y"]) <= half]
            need(len(under) == 1, f"feed point {net} ({x}, {y}) lies under {len(under)} pads")
            bump = bumps[under[0]]
            need(bump["net"] == net, f"feed point {net} ({x}, {y}) lies under the {bump['net']} bump at "
                                     f"({bump['x']:.3f}, {bump['y']:.3f})")
            bump["straps"].add(x)
            bump["points"] += 1
    for key, bump in bumps.items():
        need(bump["points"], f"the {bump['net']} bump at ({bump['x']:.3f}, {bump['y']:.3f}) has no feed point")

    body = []
    for (row, column), bump in sorted(bumps.items(), key=lambda entry: (-entry[0][0], entry[0][1])):
        body.append([f"r{row} c{column}", f"{bump['x']:.3f}, {bump['y']:.3f}", bump["net"],
                     ", ".join(f"{x:.3f}" for x in sorted(bump["straps"])), str(bump["points"])])
    totals = {net: (sum(1 for b in bumps.values() if b["net"] == net),
                    sum(len(b["straps"]) for b in bumps.values() if b["net"] == net),
                    sum(b["points"] for b in bumps.values() if b["net"] == net)) for net in ("VDD", "VSS")}
    for net, (count, straps, points) in totals.items():
        body.append([f"{net}, all", f"{count} bumps", net, f"{straps} straps", str(points)])
    out = [f".. generated by scripts/integration_figures.py from {args.feed}, {args.pdn} and the die of {args.def_file}", ""]
    out += table(f"Bumps: {columns} x {rows} at {pitch:g} um, {pad:g} um pads, die {width:.3f} x {height:.3f} um "
                 "(row r0 is the south row, column c0 the west column)",
                 ["bump", "centre x, y (um)", "net", "M9 straps under the pad (x, um)", "feed points"], body)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", help="name of the run, for the table title (with --check: that of the file)")
    parser.add_argument("--run-dir", default="build/signoff/rut", help="folder of a whole sign-off run")
    parser.add_argument("--limits", default="signoff/rut.limits.toml")
    parser.add_argument("--feed", default="signoff/rut.toml", help="feed points: [power] sources or top-level sources")
    parser.add_argument("--pdn", default="flow/pdn_grid.tcl")
    parser.add_argument("--def", dest="def_file", default="build/pnr/9_final.def", help="layout whose die the bumps cover")
    parser.add_argument("--allow-failed", help="comma-separated checks whose failure still admits the run's figures")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--write", help="replace the generated blocks of this file")
    target.add_argument("--check", help="compare the generated blocks of this file with the run")
    parser.add_argument("tables", nargs="*", metavar="figures|bumps", help="tables to make; default: both")
    args = parser.parse_args()
    args.tables = args.tables or ["figures", "bumps"]
    if not set(args.tables) <= {"figures", "bumps"}:
        parser.error(f"unknown table in {args.tables}")
    try:
        if args.run is None:
            need(args.check, "--run is needed unless --check names a file whose figures table gives it")
            title = re.search(r"^\.\. list-table:: Figures of the (.*) \((?:SIGNOFF PASS|verdict FAIL on [^)]*)\)$",
                              read_text(args.check), re.M)
            need(title, f"{args.check} has no figures table title to take the run's name from")
            args.run = title.group(1)
        made = {"figures": figures_table, "bumps": bumps_table}
        blocks = {name: made[name](args) for name in args.tables}
        if args.check:
            text = read_text(args.check)
            differing = 0
            for name, lines in blocks.items():
                wanted = splice_text(text, args.check, name, lines)
                if wanted == text:
                    print(f"integration_figures: {name} block of {args.check} equals the run")
                    continue
                differing += 1
                found = block_lines(text, name)
                for line in difflib.unified_diff(found, block_lines(wanted, name), f"{args.check} ({name})",
                                                 f"the run ({name})", lineterm="", n=0):
                    print(f"integration_figures: {line}")
            print(f"CHECK {'FAIL' if differing else 'PASS'} integration_figures ({args.run})")
            return 1 if differing else 0
        if args.write:
            text = read_text(args.write)
            for name, lines in blocks.items():
                text = splice_text(text, args.write, name, lines)
            Path(args.write).write_text(text)
            print(f"integration_figures: {', '.join(blocks)} written into {args.write}")
        else:
            for lines in blocks.values():
                print("\n".join(lines) + "\n")
    except (Fail, KeyError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"integration_figures: FAIL {error}", file=sys.stderr)
        return 1
    return 0


def block_lines(text, name):
    return text.split(f".. BEGIN integration_figures {name}\n")[1].split(f".. END integration_figures {name}\n")[0].splitlines()


def splice_text(text, path, name, lines):
    begin = f".. BEGIN integration_figures {name}\n"
    end = f".. END integration_figures {name}\n"
    need(text.count(begin) == 1 and text.count(end) == 1 and text.index(begin) < text.index(end),
         f"{path} lacks one '{begin.strip()}' ... '{end.strip()}' pair")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    return head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail


if __name__ == "__main__":
    sys.exit(main())
