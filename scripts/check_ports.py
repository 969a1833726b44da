#!/usr/bin/env python3
"""Fails when a port lies off its edge or its layer: dec_* and ins_* west, vic_* east below the
keep-out, all others south within the stretch west of the link macro, with clk near its middle;
each signal pin one shape that reaches the die edge, on M4 on the west and east edges and on M5
on the south edge (flow/floorplan.tcl places them with -hor_layers M4 -ver_layers M5); supply
pins on M8 and M9 only (M8 and M9 carry only VDD and VSS, Integration notes, Floorplan and power)."""

import argparse
import fnmatch
import sys

from layout_model import Layout, Library, keepout_box, print_result, result, unparsed_faults

EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
SUPPLY_LAYERS = ("M8", "M9")


def edge_of(box, die, tolerance=0.001):
    """The die edge that a pin shape reaches, or 'inside'."""
    sides = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side, distance = min(sides.items(), key=lambda item: item[1])
    return side if distance <= tolerance else "inside"


def run(layout, south_stretch=35.0, clock_window=0.25):
    keepout = keepout_box(layout.die)
    links = [c for c in layout.components if c["master"] == "fakeram7_2048x39" and "box" in c]
    if len(links) != 1:
        return result("ports", [f"expected one placed link macro, found {len(links)}"], {})
    link_west = links[0]["box"][0]
    faults = []
    signals = [pin for pin in layout.pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in layout.pins if pin["use"] in ("POWER", "GROUND")]
    south = []
    for pin in signals:
        name = pin["name"]
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} placed shapes, wants one")
            continue
        layer, *box = pin["shapes"][0]
        side = edge_of(box, layout.die)
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        if fnmatch.fnmatch(name, "dec_*") or fnmatch.fnmatch(name, "ins_*"):
            wanted = side == "west"
            rule = "west"
        elif fnmatch.fnmatch(name, "vic_*"):
            wanted = side == "east" and box[3] <= keepout[1]
            rule = "east, south of the keep-out"
        else:
            wanted = side == "south" and link_west - south_stretch <= centre[0] <= link_west
            rule = f"south, {south_stretch:.0f} um west of the link macro"
            south.append((name, centre))
        if not wanted:
            where = "on no edge" if side == "inside" else f"on the {side} edge"
            faults.append(f"{name} at ({centre[0]:.3f}, {centre[1]:.3f}) {where}, wants {rule}")
        elif layer != EDGE_LAYERS[side]:
            faults.append(f"{name} on {layer}, the {side} edge's pins are on {EDGE_LAYERS[side]}")
    clock = [at for name, at in south if name == "clk"]
    if south and clock:
        low = min(at[0] for _, at in south)
        high = max(at[0] for _, at in south)
        middle = (low + high) / 2.0
        if abs(clock[0][0] - middle) > clock_window * (high - low) / 2.0 + 0.5:
            faults.append(f"clk at x {clock[0][0]:.2f}, the south pins' middle is {middle:.2f}")
    elif not clock:
        faults.append("clk is missing or off the south edge")
    supply_shapes = 0
    for pin in supplies:
        if not pin["shapes"]:
            faults.append(f"supply pin {pin['name']} has no placed shape")
        for layer, *box in pin["shapes"]:
            supply_shapes += 1
            if layer not in SUPPLY_LAYERS:
                faults.append(f"supply pin {pin['name']} has a shape on {layer}, wants M8 or M9")
    faults += unparsed_faults(layout)
    figures = {"signal_pins_checked": len(signals), "supply_pins_checked": len(supplies),
               "supply_pin_shapes": supply_shapes, "link_macro_west_um": round(link_west, 3),
               "fault_count": len(faults)}
    notes = [f"{len(signals)} signal pins and {len(supplies)} supply pins ({supply_shapes} shapes) read, "
             f"link macro west edge at {link_west:.2f} um"]
    return result("ports", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--south-stretch", type=float, default=35.0, help="um west of the link macro for south pins")
    parser.add_argument("--clock-window", type=float, default=0.25, help="share of the stretch around its middle for clk")
    args = parser.parse_args()
    return print_result(run(Layout(args.def_file, Library()), args.south_stretch, args.clock_window), limit=30)


if __name__ == "__main__":
    sys.exit(main())
