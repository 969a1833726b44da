#!/usr/bin/env python3
"""Writes a short excerpt of a whole sign-off run's report.json as reStructuredText:
verdict, per-check status, worst setup and hold path in each mode and corner, drop per rail,
power and the main figures, then the own layout checks' verdicts and figures from the JSON that
`make checks-final` wrote in the same `make signoff` (it fails if that JSON is missing), then the
listed misses: checks that fail on the release layout by an open item and are not counted as
passes. The one listed miss is the link macro against the kit's abstract (R5-1), from the report
of `make link-macro-miss` in the same `make signoff` (scripts/check_link_macro.py); the script
fails if that report is missing, incomplete, or of another layout than the one sign-off and
checks-final judged (SHA-256 of the final DEF in all three). The excerpt is generated; its header
names this script and the run.

    scripts/report_excerpt.py build/signoff/rut/report.json --checks build/checks/final.json \
      --link-macro build/checks/link_macro.json --commit HASH --out runs/signoff-excerpt.rst
    scripts/report_excerpt.py ... --check --out runs/signoff-excerpt.rst

--check writes nothing: it makes the excerpt (with the commit of the file's header unless --commit
names one) and exits 1 naming each line of --out that differs, so a committed excerpt that lost
or changed a line of the run, the listed miss among them, fails.
"""

import argparse
import difflib
import json
import re
import sys
from pathlib import Path

import link_macro_doc


def item_text(check, name):
    for item in check.get("items", []):
        if item["name"] == name:
            return item["text"]
    raise KeyError(f"report has no item {name}")


def own_checks(own, path):
    """Verdict, per-check status and figures of the own layout checks on the final layout."""
    summary = own["summary"]
    inputs = own["inputs"]
    lines = ["", f"Own layout checks on the final layout ({path}, ``make checks-final``):", "",
             f"Verdict: **{own['verdict']}** on ``{inputs['def']['path']}`` "
             f"(sha256 {(inputs['def']['sha256'] or 'missing')[:12]}) and ``{inputs['chains']['path']}``", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - check", "     - status", "     - figures"]
    texts = {
        "keepout": f"{summary['keepout_cells_read']} cells and {summary['keepout_shapes_read']} routed M1-M4/V1-V4 "
                   f"shapes read ({summary['keepout_via_shapes_read']} of vias), {summary['keepout_faults']} faults",
        "ports": f"{summary['ports_checked']} signal pins on their edges and layers, {summary['ports_faults']} faults",
        "vt": f"{summary['slvt_cells']} SLVT of {summary['logic_cells']} cells, {summary['slvt_pct']}%",
        "utilisation_floorplan": f"{summary['utilisation_floorplan_pct']}% over the core less the keep-out at the floorplan",
        "utilisation_final": f"{summary['utilisation_final_pct']}% over the core less the keep-out in the final layout",
        "macros": "9 macros in the core, off the keep-out, as planned" if own["checks"]["macros"]["status"] == "pass"
                  else "see the log",
        "scan": f"{summary['chains']} chains of {summary['chain_length_min']} to {summary['chain_length_max']} "
                f"({summary['chain_spread_pct']}%), {summary['lockup_latches']} lockup latches, "
                f"{summary['scan_flops_on_no_chain']} scan flops on no chain, "
                f"{summary['spare_scan_flops_off_chains']} tied spare flops off the chains",
        "scan_netlist": f"{summary['scan_netlist_flops']} flops and {summary['scan_netlist_latches']} lockup latches "
                        f"traced through the netlist in the chain file's order",
        "spares": f"{summary['spare_clusters']} clusters, {summary['spare_cells']} cells ({summary['spare_share_pct']}% "
                  f"of the logic cells), {summary['spare_tie_offs']} inputs tied, every point of the standard-cell "
                  f"area within {summary['spare_max_distance_um']} um of a cluster",
        "abstract": f"keep-out hole {summary['abstract_keepout_um']} um on M1-M4 and the implants, to both die edges",
        "pin_map": f"{summary.get('pin_map_def_pins')} signal pins of the DEF and {summary.get('pin_map_lef_pins')} of "
                   f"the abstract on their places of flow/pin_map.toml, {summary.get('pin_map_faults')} faults",
        "power_sources": f"{summary['feed_points_vdd']} VDD and {summary['feed_points_vss']} VSS feed points as configured, "
                         f"{summary['feed_points_off_strap']} off their M9 straps",
    }
    for name, check in own["checks"].items():
        lines += [f"   * - {name}", f"     - {check['status']}", f"     - {texts.get(name, '')}"]
        for fault in check["faults"][:5]:
            lines.append(f"       fault: {fault}")
    return lines


def listed_misses(link, path, own):
    """The link macro against the kit's abstract: a miss of the open item R5-1, never a pass."""
    f = link["figures"]
    req = f["requirement"]
    cat = f["faulty_shapes_by_category"]
    status = "fail: listed miss (R5-1 open)" if link["status"] == "fail" else "pass"
    lines = ["", f"Listed misses: checks of the release layout that fail by an open item, not counted as passes "
                 f"({path}, ``make link-macro-miss``):", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - check", "     - status", "     - figures",
             "   * - link_macro: routed layout against the kit's abstract of ``fakeram7_2048x39``",
             f"     - {status}",
             f"     - {f['faulty_shapes']} faulty shapes on "
             + ", ".join(f"{layer}" for layer, n in f["faulty_shapes_by_layer"].items() if n)
             + f" (overlap {cat['overlap']}, short {cat['short']}, overhang {cat['overhang']}, spacing {cat['spacing']}); "
             f"deepest M4 reach {req['m4_reach_um']:.3f} um past the pin edge, M4 keep-off needed "
             f"{req['layout_m4_keep_off_um']:.3f} um against {req['derived_m4_keep_off_um']:.3f} um of the derived "
             f"abstract ``{req['derived_lef']}`` that routing, DRC and LVS were judged against "
             f"(margin {req['margin_um'] * 1000:+.0f} nm); layout sha256 {f['def_sha256'][:12]}"]
    for fault in link["faults"][:3]:
        lines.append(f"       fault: {fault}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--checks", default="build/checks/final.json", help="JSON of make checks-final")
    parser.add_argument("--link-macro", default="build/checks/link_macro.json",
                        help="JSON of make link-macro-miss (or link-macro-check) on the final DEF")
    parser.add_argument("--commit", help="commit of the run; with --check, default: the one of --out's header")
    parser.add_argument("--command", help="the run's command line for the header (default: the release run's "
                        "make signoff SIGNOFF_ARGS=--record; with --check, default: the one of --out's header)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    if args.commit is None:
        header = re.search(r"on commit (\S+) \(signoff", Path(args.out).read_text()) if args.check and \
            Path(args.out).is_file() else None
        if not header:
            print("excerpt: --commit is needed (without --check, or when --out names no commit)")
            return 1
        args.commit = header.group(1)
    if args.command is None:
        header = re.search(r"^``(.+)`` on commit \S+ \(signoff", Path(args.out).read_text(), re.M) if args.check and \
            Path(args.out).is_file() else None
        args.command = header.group(1) if header else "make signoff SIGNOFF_ARGS=--record"
    report = json.loads(Path(args.report).read_text())
    if not Path(args.checks).is_file():
        print(f"excerpt: {args.checks} is missing: run make checks-final (make signoff runs it)")
        return 1
    own = json.loads(Path(args.checks).read_text())
    final_def = own["inputs"]["def"]
    try:
        link = link_macro_doc.load(args.link_macro, final_def["path"])
    except (link_macro_doc.DocError, OSError, ValueError) as error:
        print(f"excerpt: link-macro report: {error} (make signoff runs make link-macro-miss)")
        return 1
    signed = report.get("inputs", {}).get(final_def["path"])
    digests = {"sign-off": signed, "checks-final": final_def["sha256"], "link-macro": link["figures"]["def_sha256"]}
    if len(set(digests.values())) != 1 or not signed:
        print(f"excerpt: the reports are of different layouts ({final_def['path']}): "
              + ", ".join(f"{name} {(value or 'none')[:12]}" for name, value in digests.items()))
        return 1
    checks = report["checks"]
    figures = report["figures"]
    lines = [
        "Sign-off excerpt",
        "================",
        "",
        f"Generated by scripts/report_excerpt.py from build/signoff/rut/report.json of the whole run",
        f"and {args.checks} of its own layout checks, of",
        f"``{args.command}`` on commit {args.commit} (signoff {report['version']}), and",
        f"{args.link_macro} of ``make link-macro-miss`` on the same final DEF (sha256 {final_def['sha256'][:12]}).",
        "",
        f"Verdict: **{report['verdict']}**" + ("" if not report.get("not_run") else f"; not run: {', '.join(report['not_run'])}"),
        "",
        (f"Listed miss, not a pass: the link macro against the kit's abstract (R5-1 open), "
         f"{link['figures']['faulty_shapes']} faulty shapes; routing, DRC and LVS judge the derived abstract "
         f"(\"Listed misses\" below)." if link["status"] == "fail" else
         "Listed misses: none; the link macro against the kit's abstract passes (\"Listed misses\" below)."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - check",
        "     - status",
        "     - items",
    ]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        lines += [f"   * - {name}", f"     - {check['status']}", f"     - {passed} of {len(items)}"]

    slack = checks["slack"]
    lines += ["", "Worst paths, each mode and corner:", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - mode / corner", "     - setup", "     - hold"]
    for mode in ["func", "shift", "capture", "mbist"]:
        for corner in ["SS", "TT", "FF"]:
            lines += [f"   * - {mode} / {corner}",
                      f"     - {item_text(slack, f'setup/{mode}/{corner}')}",
                      f"     - {item_text(slack, f'hold/{mode}/{corner}')}"]

    ir = checks["ir"]
    lines += ["", "Static drop at the burst:", ""]
    for rail in ["VDD", "VSS"]:
        lines.append(f"- {rail}: {item_text(ir, f'drop/{rail}')}")
    lines += ["", "Power and figures:", ""]
    lines.append(f"- power: {item_text(checks['power'], 'total')}")
    for key in ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "macro_power_mw"]:
        lines.append(f"- {key}: {figures[key]:.2f}")
    for key in ["setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_latency_ns", "placed_cells",
                "synth_cells", "die_area_um2", "utilisation_pct", "wire_length_um", "ir_drop_pct",
                "mutants_percent", "control_mutants_percent", "lines_percent", "branches_percent"]:
        value = figures[key]
        lines.append(f"- {key}: {value:.4g}" if isinstance(value, float) else f"- {key}: {value}")
    lines += own_checks(own, args.checks)
    lines += listed_misses(link, args.link_macro, own)
    if args.check:
        found = Path(args.out).read_text().splitlines() if Path(args.out).is_file() else []
        if found == lines:
            print(f"excerpt: {args.out} equals the excerpt of {args.report}, {args.checks} and {args.link_macro} "
                  f"(commit {args.commit}; listed miss link_macro {link['status']}, "
                  f"{link['figures']['faulty_shapes']} faulty shapes)")
            print("CHECK PASS signoff_excerpt")
            return 0
        for line in difflib.unified_diff(found, lines, args.out, "the run's reports", lineterm="", n=0):
            print(f"excerpt: {line}")
        print("CHECK FAIL signoff_excerpt")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"excerpt: {args.out} from {args.report}, verdict {report['verdict']}; listed miss link_macro "
          f"{link['status']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
