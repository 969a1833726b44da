#!/usr/bin/env python3
"""The block abstract's hole over the monitor keep-out (review R4-1) and its pin-access
channels (review R5-5).

The keep-out is the W x H box at the die's north-east corner (default 30 x 24 um: 208.572 to
238.572 x 108.570 to 132.570 um on the 238.572 x 132.570 um die). Fails when an OBS or PIN
rectangle on M1 to M4, V1 to V4, or a non-routing layer of the OBS (implant, threshold, well:
LVTN, LVTP, SLVTN, SLVTP, ...) enters the box's interior, i.e. the hole is smaller than the box
or stops short of the north or east die edge; when M1 to M4 or a non-routing layer of the OBS has
no obstruction outside the box (the rest of the block must stay obstructed); and when a statement
of the macro can't be read. Prints, per layer, the hole found (the free region, clear of OBS and
PIN shapes, that meets the box) and its distance from the north and east die edges. M5 and above
are not checked: the block's wiring there passes over the keep-out.

Pin-access channel rule, per signal pin shape (a PIN without USE POWER or GROUND), on the pin's
layer: the approach is right-way, from the nearest die edge along the layer's DIRECTION in the
technology LEF (west or east for a HORIZONTAL layer, south or north for a VERTICAL one), and the
pin lies within 1 um of that edge (--max-setback); the access box is the pin extended to that
edge. Every OBS rectangle of the layer must keep from the access box the spacing the technology
LEF asks between the two: SPACINGTABLE PARALLELRUNLENGTH row of the wider width at the run length
reached (lef_macro.Rules; the obstruction at its drawn width under USEMINSPACING OBS OFF), and the
LEF58 ENDOFLINE space (ENDTOEND where the rectangle's end faces the pin's) when the rectangle lies
in the end-of-line window ahead of the pin's inner end. So the channel is the access box grown by
that spacing: on ASAP7 M4 and M5, 0.072 um for an obstruction wider than 0.025 um, i.e. 0.156 um
deep and 0.168 um wide at an 84 x 24 nm pin; 0.024 um for a minimum-width rectangle (the block's
own wire kept as obstruction beside a pin). A rectangle closer than that (one over the pin is at
0) fails, as do a pin off its approach edge, a pin on a layer the technology LEF does not route,
and two OBS rectangles of one layer that overlap (the abstract's obstruction is written as
non-overlapping rectangles). Supply pins (USE POWER or GROUND: the VDD and VSS straps on M9 and
their edge stubs on M8 and M9) are not judged: the chip lands its bumps on the straps through V9
and Pad and joins the stubs with its own grid, with no router approach; the check prints how many
of their shapes lie under an obstruction of their layer.

With --def (the routed layout the abstract was written from), the channels are also checked
against the real metal: every routed shape on a signal pin's layer (wires at their widths, patches,
both enclosures of every via, special nets) that lies, wholly or in part, outside every OBS
rectangle of its layer must be covered there by a pin shape of the layer, or be of a pin's own net
on that pin's track (within its width) and inside its access box grown by the layer's clearance to
a wide obstruction; a placed BLOCK instance must not reach into that free space. Anything else is
metal the chip cannot see, and fails.

    check_abstract.py LEF [--tech TECH_LEF] [--def DEF] [--die X0 Y0 X1 Y1] [--keepout W H]
                      [--macro NAME] [--max-setback UM] [--json OUT]
"""

import argparse
import bisect
import json
import os
import re
import sys

from layout_model import PLATFORM_LEF, Layout, Library, print_result, read_text, result, section, statements, \
    unparsed_faults
from lef_macro import Macro, Rules, gap, intersection, subtract, width

TECH_LEF = os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")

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


def layer_terms(tech_lef):
    """DIRECTION and the LEF58 ENDOFLINE rule (space, width, within, end-to-end) of each routing layer."""
    terms = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", read_text(tech_lef), re.M | re.S):
        body = "\n".join(line.split("#")[0] for line in body.splitlines())
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) != "ROUTING":
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        eol = re.search(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)(?:\s+ENDTOEND\s+([\d.]+))?", body)
        terms[name] = {"direction": direction.group(1) if direction else None,
                       "eol": tuple(float(v) if v else None for v in eol.groups()) if eol else None}
    return terms


def channel_faults(macro, die, rules, terms, max_setback):
    """Faults of the pin-access channel rule (module docstring) and its figures per layer."""
    faults, figures, notes = [], {}, []
    obs = {}
    for layer, *rect in macro.obs:
        obs.setdefault(layer, []).append(tuple(rect))
    for layer, boxes in obs.items():
        for a in range(len(boxes)):
            for b in range(a + 1, len(boxes)):
                if intersection(boxes[a], boxes[b]):
                    faults.append(f"{layer}: OBS RECT {r3(boxes[a])} overlaps OBS RECT {r3(boxes[b])}")
    supply = {}
    for pin, entry in sorted(macro.pins.items()):
        for layer, *rect in entry["shapes"]:
            box = tuple(rect)
            if entry["use"] in ("POWER", "GROUND"):
                under = any(intersection(box, o) for o in obs.get(layer, []))
                count = supply.setdefault(layer, [0, 0])
                count[0] += 1
                count[1] += under
                continue
            fig = figures.setdefault(layer, {"signal_pins": 0, "worst_margin_um": None, "nearest_obs_um": None})
            fig["signal_pins"] += 1
            term = terms.get(layer)
            if term is None or layer not in rules.layers:
                faults.append(f"PIN {pin}: layer {layer} is not a routing layer of the technology LEF")
                continue
            if term["direction"] == "HORIZONTAL":
                setbacks = {"west": box[0] - die[0], "east": die[2] - box[2]}
            else:
                setbacks = {"south": box[1] - die[1], "north": die[3] - box[3]}
            edge = min(setbacks, key=setbacks.get)
            if setbacks[edge] > max_setback + 1e-9:
                faults.append(f"PIN {pin} {layer} RECT {r3(box)}: {setbacks[edge]:.3f} um from the nearest die edge "
                              f"along {term['direction']} {layer} ({edge}), so no right-way approach from the edge")
                continue
            access = {"west": (die[0], box[1], box[2], box[3]), "east": (box[0], box[1], die[2], box[3]),
                      "south": (box[0], die[1], box[2], box[3]), "north": (box[0], box[1], box[2], die[3])}[edge]
            for rect in obs.get(layer, []):
                obs_width = width(rect) if not rules.obs_min_spacing else rules.layers[layer]["width"] or 0.0
                run = max(min(access[2], rect[2]) - max(access[0], rect[0]),
                          min(access[3], rect[3]) - max(access[1], rect[1]), 0.0)
                need, rule = rules.spacing(layer, width(access), obs_width, run)
                if need is None:
                    faults.append(f"PIN {pin}: {rule}")
                    break
                if term["eol"] and width(access) < term["eol"][1]:
                    space, _, within, end_to_end = term["eol"]
                    inner = {"west": (access[2], access[1] - within, access[2] + space, access[3] + within),
                             "east": (access[0] - space, access[1] - within, access[0], access[3] + within),
                             "south": (access[0] - within, access[3], access[2] + within, access[3] + space),
                             "north": (access[0] - within, access[1] - space, access[2] + within, access[1])}[edge]
                    if intersection(inner, rect):
                        # end to end: the rectangle lies wholly ahead of the pin's inner end, across from it,
                        # and is itself narrower than the end-of-line width
                        ahead = {"west": rect[0] >= access[2] - 1e-9, "east": rect[2] <= access[0] + 1e-9,
                                 "south": rect[1] >= access[3] - 1e-9, "north": rect[3] <= access[1] + 1e-9}[edge]
                        across = (min(rect[3], access[3]) - max(rect[1], access[1]) > 1e-9 if edge in ("west", "east")
                                  else min(rect[2], access[2]) - max(rect[0], access[0]) > 1e-9)
                        facing = ahead and across and width(rect) < term["eol"][1] and end_to_end
                        if (end_to_end if facing else space) > need:
                            need, rule = (end_to_end, f"{layer} LEF58 ENDOFLINE ENDTOEND") if facing else \
                                (space, f"{layer} LEF58 ENDOFLINE")
                distance = gap(access, rect)
                margin = distance - need
                if fig["worst_margin_um"] is None or margin < fig["worst_margin_um"]:
                    fig["worst_margin_um"] = round(margin, 3) + 0.0
                if fig["nearest_obs_um"] is None or distance < fig["nearest_obs_um"]:
                    fig["nearest_obs_um"] = round(distance, 3) + 0.0
                if margin < -1e-6:
                    faults.append(f"{layer} PIN {pin} RECT {r3(box)} ({edge} edge): OBS RECT {r3(rect)} "
                                  + ("overlaps the pin" if intersection(box, rect) else
                                     "overlaps its access from the die edge" if intersection(access, rect) else
                                     f"at {distance:.3f} um")
                                  + f", needs {need:.3f} um ({rule}, obstruction width {obs_width:.3f})")
    for layer, fig in sorted(figures.items()):
        notes.append(f"{layer}: {fig['signal_pins']} signal pin shapes, nearest OBS {fig['nearest_obs_um']} um, "
                     f"worst margin to the spacing asked {fig['worst_margin_um']} um")
    for layer, (count, under) in sorted(supply.items()):
        notes.append(f"{layer}: {count} supply pin shapes not judged by the channel rule, {under} of them under "
                     f"an obstruction of the layer")
    if not figures:
        notes.append("no signal pin: channel rule not applied")
    return faults, figures, notes, {layer: {"shapes": c, "under_obs": u} for layer, (c, u) in supply.items()}


def pin_nets(def_path):
    """Net of each DEF pin (+ NET), backslashes dropped; the pin's own name when it names none."""
    found = {}
    for statement in statements(section(read_text(def_path), "PINS")):
        match = re.match(r"-\s+(\S+)(?:.*?\+\s*NET\s+(\S+))?", statement, re.S)
        if match:
            found[match.group(1).replace("\\", "")] = (match.group(2) or match.group(1)).replace("\\", "")
    return found


def layout_faults(macro, layout, rules, terms, max_setback):
    """Routed metal on a signal pin layer in the abstract's free space that the chip can't see (module docstring)."""
    faults = []
    obs = {}
    for layer, *rect in macro.obs:
        obs.setdefault(layer, []).append(tuple(rect))
    for layer in obs:
        obs[layer].sort(key=lambda b: -(b[2] - b[0]) * (b[3] - b[1]))
    die = layout.die
    nets = pin_nets(layout.path)
    pins = {}
    for pin, entry in macro.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        for layer, *rect in entry["shapes"]:
            box = tuple(rect)
            term = terms.get(layer)
            if term is None or layer not in rules.layers:
                continue
            if term["direction"] == "HORIZONTAL":
                setbacks = {"west": box[0] - die[0], "east": die[2] - box[2]}
            else:
                setbacks = {"south": box[1] - die[1], "north": die[3] - box[3]}
            edge = min(setbacks, key=setbacks.get)
            access = {"west": (die[0], box[1], box[2], box[3]), "east": (box[0], box[1], die[2], box[3]),
                      "south": (box[0], die[1], box[2], box[3]), "north": (box[0], box[1], box[2], die[3])}[edge]
            reach, _ = rules.spacing(layer, width(box), max(die[2] - die[0], die[3] - die[1]), 0.0)
            grown = (access[0] - reach, access[1] - reach, access[2] + reach, access[3] + reach)
            pins.setdefault(layer, []).append((pin, nets.get(pin, pin), box, edge, grown))
    counted = {layer: 0 for layer in pins}
    for shape in layout.shapes():
        layer, x0, y0, x1, y1, net, special, kind = shape
        if layer not in pins:
            continue
        # outside the die is not the abstract's to describe
        x0, y0, x1, y1 = max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3])
        if x1 - x0 <= 1e-9 or y1 - y0 <= 1e-9:
            continue
        box = (x0, y0, x1, y1)
        if any(r[0] <= x0 + 1e-9 and r[1] <= y0 + 1e-9 and x1 <= r[2] + 1e-9 and y1 <= r[3] + 1e-9 for r in obs.get(layer, [])):
            continue
        net = net.replace("\\", "")
        for part in subtract(box, obs.get(layer, [])):
            if part[2] - part[0] <= 1e-9 or part[3] - part[1] <= 1e-9:
                continue
            inside = lambda outer: (outer[0] <= part[0] + 1e-9 and outer[1] <= part[1] + 1e-9
                                    and part[2] <= outer[2] + 1e-9 and part[3] <= outer[3] + 1e-9)
            seen = False
            for pin, pin_net, pin_box, edge, grown in pins[layer]:
                track = (pin_box[1] - 1e-9 <= box[1] and box[3] <= pin_box[3] + 1e-9) if edge in ("west", "east") \
                    else (pin_box[0] - 1e-9 <= box[0] and box[2] <= pin_box[2] + 1e-9)
                if inside(pin_box) or (net == pin_net and track and inside(grown)):
                    seen = True
                    break
            if not seen:
                counted[layer] += 1
                near = min(pins[layer], key=lambda entry: gap(entry[2], part))
                faults.append(f"{layer} {kind} of net {net} RECT {r3(box)} lies in the abstract's free space over "
                              f"{r3(part)}, {gap(near[2], part):.3f} um from PIN {near[0]}: metal the chip can't see")
                break
    for component in layout.components:
        if component.get("kind") != "BLOCK" or "box" not in component:
            continue
        for layer in pins:
            if subtract(component["box"], obs.get(layer, [])) and any(
                    p[2] - p[0] > 1e-9 and p[3] - p[1] > 1e-9 for p in subtract(component["box"], obs.get(layer, []))):
                faults.append(f"{layer}: BLOCK instance {component['name']} reaches into the abstract's free space")
    faults += unparsed_faults(layout)
    notes = [f"{layer}: layout shapes in the free space not seen by the abstract: {count}"
             for layer, count in sorted(counted.items())]
    return faults, notes


def run(path, die=None, keepout=(30.0, 24.0), name=None, tech_lef=TECH_LEF, max_setback=1.0, layout=None):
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
    rules = Rules(tech_lef)
    terms = layer_terms(tech_lef)
    channel, channel_figures, channel_notes, supply = channel_faults(macro, die, rules, terms, max_setback)
    faults += channel
    notes += channel_notes
    seen_faults = None
    if layout is not None:
        if any(abs(a - b) > 1e-6 for a, b in zip(layout.die, die)):
            faults.append(f"layout {layout.path}: die {r3(layout.die)} is not the abstract's {r3(die)}")
        else:
            found, found_notes = layout_faults(macro, layout, rules, terms, max_setback)
            faults += found
            notes += [f"layout {layout.path}: {note}" for note in found_notes]
            seen_faults = len(found)
    figures = {"lef": path, "macro": macro.name, "die_um": r3(die), "keepout_um": r3(box), "layers_checked": checked,
               "holes": holes, "obstructed_outside_keepout_percent": obstructed, "pin_channels": channel_figures,
               "supply_pins": supply, "channel_faults": len(channel), "layout_faults": seen_faults,
               "fault_count": len(faults)}
    return result("abstract", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die in microns; default 0 0 and the macro's SIZE")
    parser.add_argument("--keepout", type=float, nargs=2, metavar=("W", "H"), default=(30.0, 24.0))
    parser.add_argument("--macro", help="MACRO name when the LEF holds several")
    parser.add_argument("--tech", default=TECH_LEF, help="technology LEF (spacing rules, layer directions)")
    parser.add_argument("--def", dest="def_file", help="routed layout the abstract was written from")
    parser.add_argument("--max-setback", type=float, default=1.0,
                        help="um; a signal pin further from its approach edge fails")
    parser.add_argument("--json", help="write the verdict and figures here")
    parser.add_argument("--limit", type=int, default=20, help="faults printed")
    args = parser.parse_args()
    try:
        layout = Layout(args.def_file, Library()) if args.def_file else None
        outcome = run(args.lef, tuple(args.die) if args.die else None, tuple(args.keepout), args.macro,
                      args.tech, args.max_setback, layout)
    except (OSError, ValueError) as error:
        outcome = result("abstract", [f"cannot run: {error}"], {"fault_count": 1})
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(outcome, handle, indent=1)
    return print_result(outcome, limit=args.limit)


if __name__ == "__main__":
    sys.exit(main())
