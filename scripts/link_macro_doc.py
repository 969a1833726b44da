#!/usr/bin/env python3
"""Link-memory table of doc/integration.rst from the run's own report (R6-4).

Reads the JSON that `make link-macro-check` wrote on the final DEF (scripts/check_link_macro.py
--derived-lef: faulty shapes against the kit's abstract, shorts, deepest M4 reach past the pin edge,
the derived abstract's M4 keep-off, the keep-off the layout needs and the margin) and writes the
table and the requirement on the delivered link memory as reStructuredText between the lines

    .. begin generated: scripts/link_macro_doc.py from JSON
    .. end generated

of DOC. Every figure of the section comes from the JSON; none is typed.

The report must be of the layout named by --def: its recorded SHA-256 must equal that file's, so a
report left from an earlier layout fails. It must also be complete: the check ran (no 'cannot run',
no unread statement), it measured the derived abstract, and every connected pin was reached. Any of
these, missing markers, or (with --check) a differing line exits 1 with a line 'CHECK FAIL
link_macro_doc'; --check names each differing line, --write rewrites the section in place.

    link_macro_doc.py --json build/checks/link_macro.json --def build/pnr/9_final.def \\
      --doc doc/integration.rst --check|--write
    link_macro_doc.py ... --doc DOC --check --readme README.md
                                                     also README's targets row of DRC, LVS and routing
                                                     (view judged against, the R5-1 count) and its open
                                                     item R5-1 (count, reach, keep-off, margin)
    link_macro_doc.py --json ... --def ... --table     the section on stdout
    link_macro_doc.py --json ... --def ... --verify    only the checks of the report (make link-macro-miss)
"""

import argparse
import difflib
import hashlib
import json
import sys
import textwrap

BEGIN = ".. begin generated: scripts/link_macro_doc.py from {source}"
END = ".. end generated"
WIDTH = 79
# fault texts of check_link_macro.py that mean the check did not measure the layout in full
INCOMPLETE = ("cannot run", "unread", "no obstruction read", "placed instances of", "no spacing rule",
              "no routed shape of its net touches it")


class DocError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(condition, message):
    if not condition:
        raise DocError(message)


def load(json_path, def_path):
    """The report's figures after the checks of completeness and of the layout's digest."""
    with open(json_path) as handle:
        report = json.load(handle)
    need(report.get("check") == "link_macro", f"{json_path} is not a report of check_link_macro.py")
    figures = report.get("figures", {})
    incomplete = [fault for fault in report.get("faults", [])
                  if any(text in fault for text in INCOMPLETE) or fault.startswith("derived abstract")]
    need(not incomplete, f"{json_path}: the check did not measure the layout in full: {incomplete[:3]}")
    for key in ("def_sha256", "requirement", "faulty_shapes", "faulty_shapes_by_category", "faulty_shapes_by_layer",
                "shapes_examined_by_layer", "deepest_reach_into_outline_um", "spacing_rule", "window_um",
                "signal_pins_connected", "signal_pins_reached", "kit_pin_spacing_apart", "kit_pin_spacing_list",
                "instance", "orient", "pin_edge", "outline_um"):
        need(key in figures, f"{json_path} has no figure {key}: rerun make link-macro-check")
    need(figures["requirement"], f"{json_path} has no requirement: the check ran without --derived-lef")
    actual = sha256(def_path)
    need(figures["def_sha256"] == actual,
         f"{json_path} measured a layout of sha256 {figures['def_sha256'][:12]}, {def_path} is {actual[:12]}: "
         "rerun make link-macro-check on this layout")
    need(figures["signal_pins_reached"] == figures["signal_pins_connected"],
         f"{json_path}: {figures['signal_pins_reached']} of {figures['signal_pins_connected']} pins reached")
    return report


def um(value):
    return f"{value:.3f} um"


def count(value):
    return f"{value:,}"


def section(report, json_path, def_path):
    f = report["figures"]
    req = f["requirement"]
    by_layer = f["faulty_shapes_by_layer"]
    examined = f["shapes_examined_by_layer"]
    category = f["faulty_shapes_by_category"]
    faulty_layers = [layer for layer, n in by_layer.items() if n]
    clean_layers = [layer for layer, n in by_layer.items() if not n]
    apart = f["kit_pin_spacing_list"]
    digest = f["def_sha256"][:12]
    rules = "; ".join(f"{layer} {text}" for layer, text in f["spacing_rule"].items())
    margin_nm = round(req["margin_um"] * 1000)
    reach, spacing = req["m4_reach_um"], req["m4_spacing_um"]
    if f["faulty_shapes"]:
        faulty = (f"**{count(f['faulty_shapes'])}**, on {', '.join(faulty_layers)}"
                  + (f" ({', '.join(clean_layers)}: 0)" if clean_layers else "")
                  + "; a shape may fall in more than one kind below")
    else:
        faulty = "**0**"
    lines = [
        BEGIN.format(source=json_path),
        f".. Generated by scripts/link_macro_doc.py from {json_path} (make link-macro-check on {def_path},",
        f".. sha256 {digest}); do not edit by hand. After a layout change rerun make link-macro-check and",
        ".. make link-macro-doc-write; make link-macro-doc checks this section against the report and the DEF.",
        "",
        f".. list-table:: link macro against the kit's abstract (``make link-macro-check`` on the layout of sha256 {digest})",
        "   :header-rows: 1",
        "",
        "   * - figure",
        "     - value",
        "   * - placement",
        f"     - ``{f['instance']}``, orientation ``{f['orient']}``, outline ({', '.join(f'{v:.3f}' for v in f['outline_um'])}) um, "
        f"pins on the {f['pin_edge']} edge",
        "   * - spacing rule used",
        f"     - {rules}",
        f"   * - routed shapes examined within {um(f['window_um'])} of the macro",
        f"     - {count(sum(examined.values()))} ("
        + ", ".join(f"{layer} {count(n)}" for layer, n in examined.items() if n) + ")",
        "   * - faulty shapes",
        f"     - {faulty}",
        "   * - overlap the kit's obstruction (not on an own pin)",
        f"     - {count(category['overlap'])}",
        "   * - short to a kit pin or VDD/VSS strap of another net",
        f"     - {count(category['short'])}",
        f"   * - overhang their own pin into the obstruction (pin {um(req['pin_depth_um'])} deep)",
        f"     - {count(category['overhang'])}",
        "   * - closer than the spacing rule to the obstruction, a strap or a pin",
        f"     - {count(category['spacing'])}",
        "   * - counted apart: on their own pin, no closer to a strap or pin than the kit's own pin",
        f"     - {count(f['kit_pin_spacing_apart'])}"
        + (f", nearest {um(min(a['distance_um'] for a in apart))} against {um(max(a['needed_um'] for a in apart))}"
           if apart else ""),
        "   * - signal pins reached by their net",
        f"     - {f['signal_pins_reached']} of {f['signal_pins_connected']} (placement transform verified)",
        "   * - deepest reach of routed M4 past the pin edge",
        f"     - {um(reach)}",
        "   * - M4 keep-off the layout needs from the memory: reach + M4 spacing",
        f"     - {reach:.3f} + {spacing:.3f} = {um(req['layout_m4_keep_off_um'])}",
        f"   * - M4 keep-off of the derived abstract the layout was routed against (``{req['derived_lef']}``)",
        f"     - {um(req['derived_m4_keep_off_um'])}; signal pins equal to the kit's: "
        f"{req['signal_pins'] - req['signal_pins_differing']} of {req['signal_pins']}",
        "   * - M4 keep-off of the kit's abstract: obstruction, straps",
        f"     - {um(req['kit_m4_keep_off_um'])}, {um(req['kit_m4_strap_keep_off_um'])}",
        "   * - margin: derived keep-off less the keep-off the layout needs",
        f"     - {req['margin_um']:+.3f} um ({margin_nm:+d} nm)",
        "",
    ]
    shorts = category["short"]
    kit_obs = ("obstruction over the whole outline" if req["kit_m4_keep_off_um"] == 0
               else f"obstruction {um(req['kit_m4_keep_off_um'])} from the pin edge")
    against_kit = (f"With the memory as the kit's abstract draws it ({kit_obs}, straps "
                   f"{um(req['kit_m4_strap_keep_off_um'])} from the pin edge) the layout has "
                   f"{count(f['faulty_shapes'])} faulty shape{'s' if f['faulty_shapes'] != 1 else ''}"
                   + (f", of which {shorts} short to the memory's pins or supply straps" if shorts else ", no short")
                   + "." if f["faulty_shapes"] else
                   "Against the kit's abstract as drawn the layout has no faulty shape.")
    if req["margin_um"] >= 0:
        keep = (f"The layout's M4 reaches {um(reach)} past the pin edge; with the {um(spacing)} M4 spacing the "
                f"memory's M4 must keep {um(req['layout_m4_keep_off_um'])} off the pin edge, {abs(margin_nm)} nm inside the "
                f"{um(req['derived_m4_keep_off_um'])} requirement.")
    else:
        keep = (f"The layout's M4 reaches {um(reach)} past the pin edge; with the {um(spacing)} M4 spacing the "
                f"memory's M4 must keep {um(req['layout_m4_keep_off_um'])} off the pin edge, {abs(margin_nm)} nm beyond the "
                f"{um(req['derived_m4_keep_off_um'])} the layout was routed against: the layout breaks the "
                "requirement (make link-macro-check fails on it for that as well).")
    requirement = (
        f"Requirement on the delivered link memory: on M4, no metal other than the {req['signal_pins']} signal pins "
        f"within {um(req['derived_m4_keep_off_um'])} of the pin edge, as the derived abstract has it. {keep} "
        f"The block's M4 of a pin's net lying beside that pin in the outermost {um(req['pin_depth_um'])} of the "
        "outline connects to the pin alone."
        + (" ``make link-macro-check`` exits non-zero on this layout by the open item R5-1; sign-off's excerpt "
           "lists it as a miss (runs/signoff-excerpt.rst)." if report["status"] == "fail" else ""))
    lines += wrap(against_kit) + [""] + wrap(requirement) + [END]
    return [line.rstrip() for line in lines]


def wrap(text):
    """A paragraph wrapped at WIDTH, never inside an inline literal."""
    parts = text.split("``")
    text = "``".join(part.replace(" ", "\0") if index % 2 else part for index, part in enumerate(parts))
    return [line.replace("\0", " ") for line in textwrap.wrap(text, WIDTH, break_on_hyphens=False)]


def readme_faults(report, path):
    """README's typed figures of the link macro against the run: the targets row of DRC, LVS and
    routing names the view it was judged against and the R5-1 figure; the open item R5-1 carries the
    count, the reach, the keep-off and the margin. Returns the missing texts."""
    f = report["figures"]
    req = f["requirement"]
    layers = "/".join(layer for layer, n in f["faulty_shapes_by_layer"].items() if n) or "M4"
    shorts = f["faulty_shapes_by_category"]["short"]
    with open(path) as handle:
        text = handle.read()
    rows = [line for line in text.splitlines() if line.startswith("| DRC, LVS, routing")]
    items = [" ".join(block.split()) for block in text.split("\n- ")
             if block.startswith("Link memory against the kit's abstract (R5-1")]
    faults = []
    if len(rows) != 1:
        faults.append(f"{path}: {len(rows)} targets rows '| DRC, LVS, routing', one expected")
    else:
        for wanted in (f"judged against the derived abstract `{req['derived_lef']}`",
                       f"{req['derived_m4_keep_off_um']:.3f} um off the pin edge",
                       f"against the kit's own abstract {f['faulty_shapes']:,} faulty {layers} shapes",
                       f"{shorts} of them shorts" if shorts else "no short"):
            if wanted not in rows[0]:
                faults.append(f"{path}: the DRC, LVS, routing row lacks '{wanted}'")
    if len(items) != 1:
        faults.append(f"{path}: {len(items)} open items 'Link memory against the kit's abstract (R5-1', one expected")
    else:
        for wanted in (f"has {f['faulty_shapes']:,} faulty {layers} shapes",
                       f"at least {req['derived_m4_keep_off_um']:.3f} um off the pin edge",
                       f"reaches {req['m4_reach_um']:.3f} um past it",
                       f"{req['layout_m4_keep_off_um']:.3f} um with the spacing",
                       f"{abs(round(req['margin_um'] * 1000))} nm {'inside' if req['margin_um'] >= 0 else 'beyond'}"):
            if wanted not in items[0]:
                faults.append(f"{path}: the open item R5-1 lacks '{wanted}'")
    return faults


def doc_section(lines, source):
    begin = BEGIN.format(source=source)
    starts = [i for i, line in enumerate(lines) if line.strip() == begin]
    need(len(starts) == 1, f"want one line '{begin}', found {len(starts)}")
    ends = [i for i in range(starts[0], len(lines)) if lines[i].strip() == END]
    need(ends, f"no line '{END}' after '{begin}'")
    return starts[0], ends[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--json", required=True, help="report of make link-macro-check")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the report must be of")
    parser.add_argument("--doc")
    parser.add_argument("--readme", help="with --check: README whose link-macro figures must be the run's")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", action="store_true")
    mode.add_argument("--write", action="store_true")
    mode.add_argument("--table", action="store_true")
    mode.add_argument("--verify", action="store_true", help="only check that the report is complete and of --def")
    args = parser.parse_args()
    try:
        report = load(args.json, args.def_file)
        wanted = section(report, args.json, args.def_file)
        if args.verify:
            f = report["figures"]
            print(f"link-macro: {args.json} complete, of {args.def_file} (sha256 {f['def_sha256'][:12]}): "
                  f"{report['status']}, {f['faulty_shapes']} faulty shapes against the kit's abstract"
                  + (" (the listed miss of R5-1)" if report["status"] == "fail" else "")
                  + f"; M4 keep-off needed {f['requirement']['layout_m4_keep_off_um']:.3f} um against "
                  f"{f['requirement']['derived_m4_keep_off_um']:.3f} um of the derived abstract")
            print("CHECK PASS link_macro_report")
            return 0
        if args.table:
            print("\n".join(wanted))
            return 0
        need(args.doc, "--check and --write need --doc")
        with open(args.doc) as handle:
            lines = handle.read().splitlines()
        start, end = doc_section(lines, args.json)
        if args.write:
            with open(args.doc, "w") as handle:
                handle.write("\n".join(lines[:start] + wanted + lines[end + 1:]) + "\n")
            print(f"link-macro-doc: {args.doc} lines {start + 1}-{start + len(wanted)} written from {args.json}")
            return 0
        found = lines[start:end + 1]
        readme = readme_faults(report, args.readme) if args.readme else []
        for fault in readme:
            print(f"link-macro-doc: {fault}")
        if readme:
            print(f"link-macro-doc: {args.readme} differs from {args.json}")
        if found == wanted and args.readme and not readme:
            print(f"link-macro-doc: {args.readme} targets row and open item R5-1 carry the run's figures")
        if found == wanted and not readme:
            f = report["figures"]
            print(f"link-macro-doc: {args.doc} link-memory section equals {args.json} (layout sha256 "
                  f"{f['def_sha256'][:12]}: {f['faulty_shapes']} faulty shapes, {f['faulty_shapes_by_category']['short']} "
                  f"shorts, reach {f['requirement']['m4_reach_um']:.3f} um, margin "
                  f"{f['requirement']['margin_um'] * 1000:+.0f} nm)")
            print("CHECK PASS link_macro_doc")
            return 0
        for line in difflib.unified_diff(found, wanted, f"{args.doc} (lines {start + 1}-{end + 1})", args.json,
                                         lineterm="", n=0):
            print(f"link-macro-doc: {line}")
        print("CHECK FAIL link_macro_doc")
        return 1
    except (DocError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"link-macro-doc: {type(error).__name__ if not isinstance(error, DocError) else 'FAIL'}: {error}")
        print("CHECK FAIL link_macro_doc")
        return 1


if __name__ == "__main__":
    sys.exit(main())
