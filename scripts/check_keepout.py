#!/usr/bin/env python3
"""Fails when a cell, a pin shape, or a routed shape on M1 to M4 or V1 to V4 (wire segment, patch
or via layer, of regular and special nets) enters the keep-out, when the keep-out lacks its
placement blockage or a routing blockage on one of those layers, or when a cell, pin or wiring
statement can't be read (unknown master, unplaced, unknown routing token)."""

import argparse
import sys

from layout_model import Layout, Library, keepout_box, overlaps, print_result, result, unparsed_faults

LOW_LAYERS = ("M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4")


def rounded(box):
    return tuple(round(value, 3) for value in box)


def run(layout, width=30.0, height=24.0):
    keepout = keepout_box(layout.die, width, height)
    faults = []
    for cell in layout.components:
        if not cell["placed"]:
            faults.append(f"cell {cell['name']} ({cell['master']}) is not placed")
        elif "box" not in cell:
            faults.append(f"cell {cell['name']} of unknown master {cell['master']}")
        elif overlaps(cell["box"], keepout):
            faults.append(f"cell {cell['name']} ({cell['master']}) at {rounded(cell['box'])}")
    pin_shapes = 0
    for pin in layout.pins:
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} has no placed shape")
        for layer, *box in pin["shapes"]:
            pin_shapes += 1
            if layer in LOW_LAYERS and overlaps(tuple(box), keepout):
                faults.append(f"pin {pin['name']} on {layer} at {rounded(box)}")
    for layer in LOW_LAYERS + ("PLACEMENT",):
        covered = any(kind == layer and box[0] <= keepout[0] + 1e-6 and box[1] <= keepout[1] + 1e-6
                      and box[2] >= keepout[2] - 1e-6 and box[3] >= keepout[3] - 1e-6
                      for kind, *box in layout.blockages)
        if not covered:
            faults.append(f"no {layer} blockage covers the keep-out")
    by_layer = {layer: 0 for layer in LOW_LAYERS}
    all_shapes = 0
    vias = 0
    inside = {layer: 0 for layer in LOW_LAYERS}
    for layer, x0, y0, x1, y1, net, special, kind in layout.shapes():
        all_shapes += 1
        if layer not in by_layer:
            continue
        by_layer[layer] += 1
        vias += kind.startswith("via")
        if overlaps((x0, y0, x1, y1), keepout):
            inside[layer] += 1
            faults.append(f"{layer} {kind} of {'special net' if special else 'net'} {net} at {rounded((x0, y0, x1, y1))}")
    faults += unparsed_faults(layout)
    figures = {
        "keepout_um": rounded(keepout),
        "cells_read": len(layout.components),
        "pins_read": len(layout.pins),
        "pin_shapes_read": pin_shapes,
        "nets_read": layout.net_counts["NETS"],
        "special_nets_read": layout.net_counts["SPECIALNETS"],
        "shapes_read_all_layers": all_shapes,
        "shapes_read_m1_m4_v1_v4": sum(by_layer.values()),
        "via_shapes_read_m1_m4_v1_v4": vias,
        "shapes_read_by_layer": by_layer,
        "shapes_in_keepout_by_layer": inside,
        "fault_count": len(faults),
    }
    notes = [f"{rounded(keepout)}, {len(layout.components)} cells, {pin_shapes} pin shapes, "
             f"{layout.net_counts['NETS']} nets and {layout.net_counts['SPECIALNETS']} special nets read; "
             f"{sum(by_layer.values())} M1-M4/V1-V4 shapes ({vias} of vias) of {all_shapes} shapes"]
    return result("keepout", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--width", type=float, default=30.0)
    parser.add_argument("--height", type=float, default=24.0)
    args = parser.parse_args()
    return print_result(run(Layout(args.def_file, Library()), args.width, args.height))


if __name__ == "__main__":
    sys.exit(main())
