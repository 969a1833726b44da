#!/usr/bin/env python3
"""Fails when a port lies off its edge: dec_* and ins_* west, vic_* east below the keep-out,
all others south within the stretch west of the link macro, with clk near its middle."""

import argparse
import fnmatch
import sys

from layout_model import Layout, Library, keepout_box


def edge_of(point, die, tolerance=0.5):
    x, y = point
    sides = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side, distance = min(sides.items(), key=lambda item: item[1])
    return side if distance <= tolerance else "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--south-stretch", type=float, default=35.0, help="um west of the link macro for south pins")
    parser.add_argument("--clock-window", type=float, default=0.25, help="share of the stretch around its middle for clk")
    args = parser.parse_args()

    layout = Layout(args.def_file, Library())
    keepout = keepout_box(layout.core())
    links = [c for c in layout.components if c["master"] == "fakeram7_2048x39" and "box" in c]
    if len(links) != 1:
        print(f"ports: expected one placed link macro, found {len(links)}")
        print("CHECK FAIL ports")
        return 1
    link_west = links[0]["box"][0]
    faults = []
    signals = [pin for pin in layout.pins if pin["use"] not in ("POWER", "GROUND")]
    south = []
    for pin in signals:
        name = pin["name"]
        if not pin["at"]:
            faults.append(f"{name} is not placed")
            continue
        side = edge_of(pin["at"], layout.die)
        if fnmatch.fnmatch(name, "dec_*") or fnmatch.fnmatch(name, "ins_*"):
            wanted = side == "west"
            rule = "west"
        elif fnmatch.fnmatch(name, "vic_*"):
            wanted = side == "east" and pin["at"][1] < keepout[1]
            rule = "east, south of the keep-out"
        else:
            wanted = side == "south" and link_west - args.south_stretch <= pin["at"][0] <= link_west
            rule = f"south, {args.south_stretch:.0f} um west of the link macro"
            south.append(pin)
        if not wanted:
            faults.append(f"{name} at {pin['at']} on the {side} edge, wants {rule}")
    clock = [pin for pin in south if pin["name"] == "clk" and pin["at"]]
    if south and clock:
        low = min(pin["at"][0] for pin in south)
        high = max(pin["at"][0] for pin in south)
        middle = (low + high) / 2.0
        if abs(clock[0]["at"][0] - middle) > args.clock_window * (high - low) / 2.0 + 0.5:
            faults.append(f"clk at x {clock[0]['at'][0]:.2f}, the south pins' middle is {middle:.2f}")
    elif not clock:
        faults.append("clk is missing")
    print(f"ports: {len(signals)} signal pins read, link macro west edge at {link_west:.2f} um")
    for fault in faults[:30]:
        print(f"ports: {fault}")
    print("CHECK FAIL ports" if faults else "CHECK PASS ports")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
