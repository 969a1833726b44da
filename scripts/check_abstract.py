#!/usr/bin/env python3
"""The block abstract's hole over the monitor keep-out (issue #12, R4-1).

The keep-out is the W x H box at the die's north-east corner (default 30 x 24 um: 208.572 to
238.572 x 108.570 to 132.570 um on the 238.572 x 132.570 um die). Fails when an OBS or PIN
rectangle on M1 to M4, V1 to V4, or a non-routing layer of the OBS (implant, threshold, well:
LVTN, LVTP, SLVTN, SLVTP, ...) enters the box's interior, i.e. the hole is smaller than the box
or stops short of the north or east die edge; when M1 to M4 or a non-routing layer of the OBS has
no obstruction outside the box (the rest of the block must stay obstructed); and when a statement
of the macro can't be read. Prints, per layer, the hole found (the free region, clear of OBS and
PIN shapes, that meets the box) and its distance from the north and east die edges. M5 and above
are not checked: the block's wiring there passes over the keep-out.

    check_abstract.py LEF [--die X0 Y0 X1 Y1] [--keepout W H] [--macro NAME] [--json OUT]
"""

import argparse
import bisect
import json
import os
import re
import sys

from layout_model import print_result, result
from lef_macro import Macro

LOW_LAYERS = ("M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4")
METALS = ("M1", "M2", "M3", "M4")
ROUTING = re.compile(r"^(M\d+|V\d+|Pad)$")


def r3(values):
    return tuple(round(value, 3) for value in values)


class Grid:
    """The die cut at every edge of the given rectangles; each cell covered or free."""

    def __init__(self, die, boxes, extra=()):
        clipped = [(max(b[0], die[0]), max(b[1], die[1]), min(b[2], die[2]), min(b[3], die[3])) for b in boxes]
        self.boxes = [b for b in clipped if b[2] > b[0] + 1e-9 and b[3] > b[1] + 1e-9]
        xs = {die[0], die[2]} | {v for b in self.boxes for v in (b[0], b[2])} | {v for b in extra for v in (b[0], b[2])}
        ys = {die[1], die[3]} | {v for b in self.boxes for v in (b[1], b[3])} | {v for b in extra for v in (b[1], b[3])}
        self.xs = sorted(round(v, 6) for v in xs if die[0] <= v <= die[2])
        self.ys = sorted(round(v, 6) for v in ys if die[1] <= v <= die[3])
        self.covered = [[False] * (len(self.ys) - 1) for _ in range(len(self.xs) - 1)]
        for b in self.boxes:
            i0, i1 = bisect.bisect_left(self.xs, round(b[0], 6)), bisect.bisect_left(self.xs, round(b[2], 6))
            j0, j1 = bisect.bisect_left(self.ys, round(b[1], 6)), bisect.bisect_left(self.ys, round(b[3], 6))
            for i in range(i0, i1):
                column = self.covered[i]
                for j in range(j0, j1):
                    column[j] = True

    def cell(self, i, j):
        return (self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])

    def covered_area(self, outside=None):
        """Covered area, less the part inside the box 'outside' when given."""
        total = 0.0
        for i, column in enumerate(self.covered):
            for j, hit in enumerate(column):
                if hit:
                    c = self.cell(i, j)
                    area = (c[2] - c[0]) * (c[3] - c[1])
                    if outside:
                        ox = max(0.0, min(c[2], outside[2]) - max(c[0], outside[0]))
                        oy = max(0.0, min(c[3], outside[3]) - max(c[1], outside[1]))
                        area -= ox * oy
                    total += area
        return total

    def hole(self, box):
        """Bounding box of the free region that meets the box most, or None when the box is covered."""
        seen = set()
        best = None
        for i in range(len(self.xs) - 1):
            for j in range(len(self.ys) - 1):
                if self.covered[i][j] or (i, j) in seen:
                    continue
                c = self.cell(i, j)
                if not (c[0] < box[2] - 1e-9 and box[0] < c[2] - 1e-9 and c[1] < box[3] - 1e-9 and box[1] < c[3] - 1e-9):
                    continue
                stack, region = [(i, j)], []
                seen.add((i, j))
                while stack:
                    a, b = stack.pop()
                    region.append((a, b))
                    for na, nb in ((a + 1, b), (a - 1, b), (a, b + 1), (a, b - 1)):
                        if (0 <= na < len(self.xs) - 1 and 0 <= nb < len(self.ys) - 1
                                and not self.covered[na][nb] and (na, nb) not in seen):
                            seen.add((na, nb))
                            stack.append((na, nb))
                meets = 0.0
                for a, b in region:
                    c = self.cell(a, b)
                    meets += (max(0.0, min(c[2], box[2]) - max(c[0], box[0]))
                              * max(0.0, min(c[3], box[3]) - max(c[1], box[1])))
                bound = (self.xs[min(a for a, _ in region)], self.ys[min(b for _, b in region)],
                         self.xs[max(a for a, _ in region) + 1], self.ys[max(b for _, b in region) + 1])
                if best is None or meets > best[0]:
                    best = (meets, bound)
        return best[1] if best else None


def run(path, die=None, keepout=(30.0, 24.0), name=None):
    faults = []
    macro = Macro(path, name)
    faults += [f"unread statement in {path}: {text}" for text in macro.unread]
    if die is None:
        die = (0.0, 0.0, macro.size[0], macro.size[1])
    box = (die[2] - keepout[0], die[3] - keepout[1], die[2], die[3])
    if not macro.has_obs:
        faults.append(f"{path}: MACRO {macro.name} has no OBS section")
    obs_layers = []
    for layer, *_ in macro.obs:
        if layer not in obs_layers:
            obs_layers.append(layer)
    others = [layer for layer in obs_layers if not ROUTING.match(layer)]
    checked = list(LOW_LAYERS) + others
    shapes = {layer: [] for layer in checked}
    for layer, *rect in macro.obs:
        if layer in shapes:
            shapes[layer].append(("OBS", tuple(rect)))
    for pin, entry in macro.pins.items():
        for layer, *rect in entry["shapes"]:
            if layer in shapes:
                shapes[layer].append((f"PIN {pin}", tuple(rect)))
    notes = [f"MACRO {macro.name} {r3(macro.size)}, die {r3(die)}, keep-out {r3(box)} "
             f"({keepout[0]:g} x {keepout[1]:g} um at the north-east corner); layers checked: {', '.join(checked)}"]
    holes = {}
    obstructed = {}
    for layer in checked:
        for owner, rect in shapes[layer]:
            x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
            x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
            if x1 - x0 > 1e-6 and y1 - y0 > 1e-6:
                faults.append(f"{layer} {owner} RECT {r3(rect)} enters the keep-out over {r3((x0, y0, x1, y1))}")
        obs_boxes = [rect for owner, rect in shapes[layer] if owner == "OBS"]
        all_boxes = [rect for _, rect in shapes[layer]]
        outside = Grid(die, obs_boxes, [box]).covered_area(outside=box)
        area = (die[2] - die[0]) * (die[3] - die[1]) - keepout[0] * keepout[1]
        obstructed[layer] = round(100.0 * outside / area, 2)
        if (layer in METALS or layer in others) and outside <= 1e-9:
            faults.append(f"{layer}: no obstruction outside the keep-out (the rest of the block must stay obstructed)")
        if not all_boxes:
            holes[layer] = {"hole_um": r3(die), "north_gap_um": 0.0, "east_gap_um": 0.0, "contains_keepout": True}
            notes.append(f"{layer}: no OBS or PIN rectangle on the layer")
            continue
        hole = Grid(die, all_boxes, [box]).hole(box)
        if hole is None:
            holes[layer] = None
            notes.append(f"{layer}: no hole, the keep-out is covered; {obstructed[layer]}% of the rest obstructed")
            continue
        north, east = die[3] - hole[3], die[2] - hole[2]
        holes[layer] = {"hole_um": r3(hole), "north_gap_um": round(north, 3), "east_gap_um": round(east, 3),
                        "contains_keepout": hole[0] <= box[0] + 1e-6 and hole[1] <= box[1] + 1e-6
                        and hole[2] >= box[2] - 1e-6 and hole[3] >= box[3] - 1e-6}
        notes.append(f"{layer}: hole {r3(hole)} ({hole[2] - hole[0]:.3f} x {hole[3] - hole[1]:.3f} um), "
                     f"{north:.3f} um from the north edge, {east:.3f} um from the east edge; "
                     f"{len(obs_boxes)} OBS and {len(all_boxes) - len(obs_boxes)} PIN rectangles, "
                     f"{obstructed[layer]}% of the rest obstructed")
    figures = {"lef": path, "macro": macro.name, "die_um": r3(die), "keepout_um": r3(box), "layers_checked": checked,
               "holes": holes, "obstructed_outside_keepout_percent": obstructed, "fault_count": len(faults)}
    return result("abstract", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die in microns; default 0 0 and the macro's SIZE")
    parser.add_argument("--keepout", type=float, nargs=2, metavar=("W", "H"), default=(30.0, 24.0))
    parser.add_argument("--macro", help="MACRO name when the LEF holds several")
    parser.add_argument("--json", help="write the verdict and figures here")
    parser.add_argument("--limit", type=int, default=20, help="faults printed")
    args = parser.parse_args()
    try:
        outcome = run(args.lef, tuple(args.die) if args.die else None, tuple(args.keepout), args.macro)
    except (OSError, ValueError) as error:
        outcome = result("abstract", [f"cannot run: {error}"], {"fault_count": 1})
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(outcome, handle, indent=1)
    return print_result(outcome, limit=args.limit)


if __name__ == "__main__":
    sys.exit(main())
