#!/usr/bin/env python3
"""Fails when cells, taps and macros fill the core less the keep-out outside a band: the
floorplan's target band by default; with --final, the band that a routed layout must lie in
(--low and --high), from a floorplan DEF given with --floorplan for the figure at the floorplan."""

import argparse
import sys

from layout_model import Layout, Library, keepout_box, overlap_area, print_result, result, unparsed_faults


def utilisation(layout):
    """Percent of the core less the keep-out that cells, taps and macros take (fill and decaps
    aside), the area figures in um2, and the cells of unknown size."""
    core = layout.core()
    keepout = keepout_box(layout.die)
    free = (core[2] - core[0]) * (core[3] - core[1]) - overlap_area(core, keepout)
    used = 0.0
    unknown = []
    for cell in layout.components:
        size = layout.library.cells.get(cell["master"])
        if size is None:
            unknown.append(cell["name"])
            continue
        if cell["master"].startswith(("FILLER", "DECAP")):
            continue
        used += size["width"] * size["height"]
    return 100.0 * used / free, used, free, unknown


def run(layout, low, high, what="utilisation", extra=None):
    share, used, free, unknown = utilisation(layout)
    faults = []
    if not low <= share <= high:
        faults.append(f"{share:.2f}% of {layout.path} outside {low:.1f} to {high:.1f}%")
    faults += [f"cell of unknown size {name}" for name in unknown[:10]]
    faults += unparsed_faults(layout)
    figures = {"pct": round(share, 2), "cell_area_um2": round(used, 1), "core_less_keepout_um2": round(free, 1),
               "low_pct": low, "high_pct": high}
    figures.update(extra or {})
    notes = [f"{used:.1f} um2 of cells, taps and macros over {free:.1f} um2 of core less keep-out: "
             f"{share:.2f}% ({low:.1f} to {high:.1f}) in {layout.path}"]
    return result(what, faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=54.0, help="percent, at the floorplan")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent points either way")
    parser.add_argument("--final", action="store_true", help="judge a routed layout by --low and --high")
    # a routed layout below the floorplan's lower bound has lost cells; above 60% it is fuller than
    # the global placement's density target (flow/place.tcl, -density 0.6) that routing was planned for
    parser.add_argument("--low", type=float, default=53.0, help="percent, with --final")
    parser.add_argument("--high", type=float, default=60.0, help="percent, with --final")
    args = parser.parse_args()
    library = Library()
    if args.final:
        outcome = run(Layout(args.def_file, library), args.low, args.high)
    else:
        outcome = run(Layout(args.def_file, library), args.target - args.tolerance, args.target + args.tolerance)
    return print_result(outcome)


if __name__ == "__main__":
    sys.exit(main())
