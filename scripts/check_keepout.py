#!/usr/bin/env python3
"""Fails when a cell, a pin or a shape on M1 to M4 or the vias V1 to V4 enters the keep-out, or
when the keep-out lacks its placement blockage or a routing blockage on one of those layers."""

import argparse
import sys

from layout_model import Layout, Library, keepout_box, overlaps

LOW_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--width", type=float, default=30.0)
    parser.add_argument("--height", type=float, default=24.0)
    args = parser.parse_args()

    layout = Layout(args.def_file, Library())
    keepout = keepout_box(layout.core(), args.width, args.height)
    faults = []
    for cell in layout.components:
        if "box" in cell and overlaps(cell["box"], keepout):
            faults.append(f"cell {cell['name']} ({cell['master']}) at {cell['box']}")
    for pin in layout.pins:
        if pin["at"] and pin["layer"] in LOW_LAYERS and overlaps((*pin["at"], *pin["at"]), keepout):
            faults.append(f"pin {pin['name']} on {pin['layer']} at {pin['at']}")
    for layer in sorted(LOW_LAYERS) + ["PLACEMENT"]:
        covered = any(kind == layer and box[0] <= keepout[0] + 1e-6 and box[1] <= keepout[1] + 1e-6
                      and box[2] >= keepout[2] - 1e-6 and box[3] >= keepout[3] - 1e-6
                      for kind, *box in layout.blockages)
        if not covered:
            faults.append(f"no {layer} blockage covers the keep-out")
    shapes = 0
    for layer, *box in layout.shapes:
        if layer in LOW_LAYERS:
            shapes += 1
            if overlaps(tuple(box), keepout):
                faults.append(f"{layer} shape {tuple(round(v, 3) for v in box)}")
    print(f"keep-out: {tuple(round(v, 3) for v in keepout)}, {len(layout.components)} cells and {shapes} M1-M4 shapes read")
    for fault in faults[:20]:
        print(f"keep-out: {fault}")
    if len(faults) > 20:
        print(f"keep-out: {len(faults) - 20} more")
    print("CHECK FAIL keepout" if faults else "CHECK PASS keepout")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
