#!/usr/bin/env python3
"""Fails when a macro lies outside the core, off the grid, on another macro or on the keep-out,
or when the planned arrangement is broken: link macro on the south edge flush east with pins north,
eight bank macros in the northern half."""

import argparse
import sys

from layout_model import Layout, Library, keepout_box, overlaps, print_result, result

GRID = 0.001


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


def run(layouts):
    faults = []
    notes = []
    figures = {}
    for layout in layouts:
        path = layout.path
        core = layout.core()
        keepout = keepout_box(layout.die)
        macros = [c for c in layout.components if c.get("kind", "").startswith("BLOCK")]
        found = []
        for macro in macros:
            if "box" not in macro:
                found.append(f"{macro['name']} is not placed")
                continue
            box = macro["box"]
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                found.append(f"{macro['name']} at {box} leaves the core {core}")
            if not all(on_grid(value) for value in box[:2]):
                found.append(f"{macro['name']} at {box[:2]} is off the manufacturing grid")
            if overlaps(box, keepout):
                found.append(f"{macro['name']} enters the keep-out {keepout}")
            for other in macros:
                if other is not macro and "box" in other and other["name"] < macro["name"] and overlaps(box, other["box"]):
                    found.append(f"{macro['name']} overlaps {other['name']}")
        links = [m for m in macros if m["master"] == "fakeram7_2048x39" and "box" in m]
        banks = [m for m in macros if m["master"] == "fakeregfile_128x64" and "box" in m]
        if len(links) != 1 or len(banks) != 8:
            found.append(f"expected 1 link and 8 bank macros, found {len(links)} and {len(banks)}")
        for link in links:
            box = link["box"]
            # flush: within one site (0.054 um) and the M5 pitch (0.048 um) by which the
            # floorplan moves it west to put its pins on tracks
            if abs(box[1] - core[1]) > 0.3 or abs(core[2] - box[2]) > 0.103 or (box[2] - box[0]) < (box[3] - box[1]):
                found.append(f"link macro at {box} is not along the south edge flush east")
        for bank in banks:
            if bank["box"][1] < (core[1] + core[3]) / 2.0:
                found.append(f"{bank['name']} at {bank['box']} is not in the northern half")
        width = core[2] - core[0]
        height = core[3] - core[1]
        notes.append(f"{path}: core {width:.2f} x {height:.2f} um, {len(macros)} macros")
        figures[path] = {"core_um": [round(width, 3), round(height, 3)], "macros": len(macros)}
        faults += [f"{path}: {fault}" if len(layouts) > 1 else fault for fault in found]
    return result("macros", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+")
    args = parser.parse_args()

    library = Library()
    return print_result(run([Layout(path, library) for path in args.def_files]))


if __name__ == "__main__":
    sys.exit(main())
