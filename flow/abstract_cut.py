#!/usr/bin/env python3
"""Obstructions of the block abstract (build/pnr/views/rut.lef); called by flow/views.tcl (VIEW=lef).

Generates the OBS section of the abstract from the one that write_abstract_lef -bloat_occupied_layers
wrote (each layer obstructed over the whole outline), and leaves everything else of the file as
written. Per layer, the obstruction is the outline less:

- the keep-out box (review R4-1) on the keep-out layers (implants and M1 to M4), so that the
  hole reaches the die's north and east edges;
- a pin-access channel at every signal pin on the pin's layer (review R5-5): the pin and its
  right-way approach from the die edge (the layer's DIRECTION along the approach), grown by the
  layer's obstruction clearance on the three inner sides. Depth from the die edge = the pin's reach
  into the die + clearance; width = pin width + 2 x clearance. Clearance = the largest spacing the
  technology LEF asks between a minimum-width wire and an obstruction: the SPACINGTABLE row of the
  obstruction's width (its drawn width under USEMINSPACING OBS OFF, the widest row), and the
  LEF58 ENDOFLINE, EOLKEEPOUT and CORNERSPACING values for the wire's end facing it. ASAP7 M4 and
  M5: 0.072 um (WIDTH 0.025 row), so 84 x 24 nm pins get channels 0.156 um deep, 0.168 um wide.
  Obstruction left between two channels narrower than the layer's minimum width is opened too.

and plus, inside the opened area, every shape of the routed layout on that layer that the chip
could not otherwise see (read from the shape list flow/views.tcl dumps from the database): a wire,
via enclosure or patch of another net, or of the pin's own net off the pin's track, or a placed
macro's outline where its master has geometry on the layer. Those are written at their drawn size,
so the chip keeps the spacing the real metal needs. The pin's own metal on its own track (the pin,
its wire continuing inward) stays open: a chip shape legal against the pin and the obstruction
cannot come closer to it than the minimum spacing.

Each layer's obstruction is written as non-overlapping rectangles (cells of the region merged into
bands along one axis, then bands with equal spans merged along the other; the axis giving fewer
rectangles is used). Fails (exit 1) when the input OBS of a layer is not the bloated outline, when a
signal pin has no right-way approach from a die edge (not within --max-setback of an edge along
its layer's direction), or when a statement can't be read.

    abstract_cut.py LEF_IN LEF_OUT --tech TECH_LEF --shapes SHAPES
        [--keepout X0 Y0 X1 Y1 --keepout-layers L ...] [--max-setback UM]
"""

import argparse
import bisect
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?"


def fail(message):
    print(f"abstract_cut: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- technology rules

def tech_rules(path):
    """Per routing layer: direction, width, clearance to an obstruction (DBU-free microns) and the rule that set it."""
    with open(path) as handle:
        text = handle.read()
    minspacing = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
    # LEF 5.8 default is ON: an obstruction is spaced as a minimum-width wire
    obs_at_drawn_width = bool(minspacing) and minspacing.group(1) == "OFF"
    rules = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        body = "\n".join(line.split("#")[0] for line in body.splitlines())
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) != "ROUTING":
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        width = re.search(rf"^\s*WIDTH\s+({NUMBER})\s*;", body, re.M)
        if not direction or not width:
            fail(f"{path}: layer {name} has no DIRECTION or WIDTH")
        candidates = []
        spacing = re.search(rf"^\s*SPACING\s+({NUMBER})\s*;", body, re.M)
        if spacing:
            candidates.append((float(spacing.group(1)), "SPACING"))
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+([-\d.\s]+?)\s+(WIDTH.*?);", body, re.M | re.S)
        if table:
            rows = [[float(v) for v in row.split()] for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2))]
            row = rows[-1] if obs_at_drawn_width else rows[0]
            candidates.append((max(row[1:]), f"SPACINGTABLE PARALLELRUNLENGTH row WIDTH {row[0]:g}"
                               + (" (obstruction at drawn width, USEMINSPACING OBS OFF)" if obs_at_drawn_width
                                  else " (obstruction as minimum width)")))
        eol = re.search(rf"SPACING\s+({NUMBER})\s+ENDOFLINE\s+{NUMBER}\s+WITHIN\s+{NUMBER}(?:\s+ENDTOEND\s+({NUMBER}))?", body)
        if eol:
            candidates.append((float(eol.group(1)), "LEF58_SPACING ENDOFLINE"))
        keepout = re.search(rf"EOLKEEPOUT\s+{NUMBER}\s+EXTENSION\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", body)
        if keepout:
            candidates.append((float(keepout.group(3)), "LEF58_EOLKEEPOUT forward extension"))
        corner = re.search(rf"CORNERSPACING\s+CONVEXCORNER.*?SPACING\s+({NUMBER})", body, re.S)
        if corner:
            candidates.append((float(corner.group(1)), "LEF58_CORNERSPACING"))
        if not candidates:
            fail(f"{path}: layer {name} has no spacing rule")
        clearance, rule = max(candidates)
        rules[name] = {"direction": direction.group(1), "width": float(width.group(1)),
                       "clearance": clearance, "rule": rule}
    return rules


# ---------------------------------------------------------------- the abstract

def read_abstract(text):
    """Macro name, DBU per micron, size, signal pin shapes [(pin, layer, box)] and OBS (start, end line, layers)."""
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    if not macro:
        fail("no MACRO in the abstract")
    name, body = macro.group(1), macro.group(2)
    size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", body, re.M)
    if not size:
        fail(f"MACRO {name} has no SIZE")
    outline = (0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(v) for v in re.findall(NUMBER, " ".join(words[1:]))]
                if len(values) != 4 or layer is None:
                    fail(f"PIN {pin}: unread statement {statement.strip()[:60]}")
                box = tuple(round(v * dbu) for v in values)
                pins.append((pin, layer, (min(box[0], box[2]), min(box[1], box[3]),
                                          max(box[0], box[2]), max(box[1], box[3]))))
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                continue
            else:
                fail(f"PIN {pin}: unread statement {statement.strip()[:60]}")
    lines = text.split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(r"^\s*OBS\s*$", line)]
    if len(starts) != 1:
        fail(f"{len(starts)} OBS sections, one expected")
    start = starts[0]
    end = next((i for i in range(start + 1, len(lines)) if re.match(r"^\s*END\s*$", lines[i])), None)
    if end is None:
        fail("OBS section without END")
    layers = []
    layer = None
    for line in lines[start + 1:end]:
        found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;", line)
        if found:
            layer = found.group(1)
            layers.append([layer, []])
        elif rect and layer:
            layers[-1][1].append(tuple(round(float(v) * dbu) for v in rect.groups()))
        elif line.strip():
            fail(f"OBS: unread line {line.strip()[:60]}")
    for layer, boxes in layers:
        if boxes != [outline]:
            fail(f"OBS of {layer} is not the bloated outline: {boxes[:2]}")
    return name, dbu, outline, pins, lines, start, end, [layer for layer, _ in layers]


def read_shapes(path):
    """The layout's shapes near the die edges as flow/views.tcl dumped them: {layer: [(box, net)]}, pin nets."""
    shapes, nets, dbu, band = {}, {}, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "pin" and len(words) == 3:
                nets[words[1]] = words[2]
            elif words[0] in ("shape", "macro") and len(words) == 7:
                box = tuple(int(v) for v in words[3:7])
                shapes.setdefault(words[2], []).append((box, words[1] if words[0] == "shape" else f"macro {words[1]}"))
            elif words[0] == "dbu" and len(words) == 2:
                dbu = int(words[1])
            elif words[0] == "band" and len(words) == 2:
                band = int(words[1])
            else:
                fail(f"{path}:{number}: unread line {line.strip()[:60]}")
    if dbu is None or band is None:
        fail(f"{path}: no dbu or band line")
    return shapes, nets, dbu, band


# ---------------------------------------------------------------- geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def common(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


class Grid:
    """The outline cut at given coordinates; one flag per cell."""

    def __init__(self, outline, boxes):
        xs, ys = {outline[0], outline[2]}, {outline[1], outline[3]}
        for box in boxes:
            xs.update(v for v in (box[0], box[2]) if outline[0] <= v <= outline[2])
            ys.update(v for v in (box[1], box[3]) if outline[1] <= v <= outline[3])
        self.xs, self.ys = sorted(xs), sorted(ys)
        self.flag = [[False] * (len(self.ys) - 1) for _ in range(len(self.xs) - 1)]

    def span(self, box):
        return (bisect.bisect_left(self.xs, max(box[0], self.xs[0])), bisect.bisect_left(self.xs, min(box[2], self.xs[-1])),
                bisect.bisect_left(self.ys, max(box[1], self.ys[0])), bisect.bisect_left(self.ys, min(box[3], self.ys[-1])))

    def mark(self, box, value=True):
        i0, i1, j0, j1 = self.span(box)
        for i in range(i0, i1):
            for j in range(j0, j1):
                self.flag[i][j] = value

    def cell(self, i, j):
        return (self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])

    def rects(self, want=True):
        """The cells whose flag is want, as non-overlapping rectangles, the better of both axes."""
        nx, ny = len(self.xs) - 1, len(self.ys) - 1

        def sweep(outer, inner, get, make):
            done, opened = [], {}
            for a in range(outer):
                runs, b = [], 0
                while b < inner:
                    if get(a, b) == want:
                        c = b
                        while c < inner and get(a, c) == want:
                            c += 1
                        runs.append((b, c))
                        b = c
                    else:
                        b += 1
                still = {}
                for run in runs:
                    still[run] = opened.pop(run, a)
                for run, first in opened.items():
                    done.append(make(first, a, run))
                opened = still
            for run, first in opened.items():
                done.append(make(first, outer, run))
            return done

        by_x = sweep(nx, ny, lambda i, j: self.flag[i][j],
                     lambda first, last, run: (self.xs[first], self.ys[run[0]], self.xs[last], self.ys[run[1]]))
        by_y = sweep(ny, nx, lambda j, i: self.flag[i][j],
                     lambda first, last, run: (self.xs[run[0]], self.ys[first], self.xs[run[1]], self.ys[last]))
        return sorted(by_y if len(by_y) <= len(by_x) else by_x, key=lambda b: (b[1], b[0]))

    def close_slivers(self, limit):
        """Clear each maximal run of flagged cells, along either axis, shorter than limit: such a run
        lies between cleared cells or the outline on both ends. Returns the count of runs cleared."""
        nx, ny = len(self.xs) - 1, len(self.ys) - 1
        cleared = 0
        for along_y in (True, False):
            outer, inner = (nx, ny) if along_y else (ny, nx)
            coords = self.ys if along_y else self.xs
            flag = (lambda a, b: self.flag[a][b]) if along_y else (lambda a, b: self.flag[b][a])
            for a in range(outer):
                b = 0
                while b < inner:
                    if not flag(a, b):
                        b += 1
                        continue
                    c = b
                    while c < inner and flag(a, c):
                        c += 1
                    if coords[c] - coords[b] < limit:
                        for k in range(b, c):
                            if along_y:
                                self.flag[a][k] = False
                            else:
                                self.flag[k][a] = False
                        cleared += 1
                    b = c
        return cleared


# ---------------------------------------------------------------- channels

def approach(pin_box, layer_rule, outline, max_setback):
    """Die edge of the pin's right-way approach: the nearest edge along the layer's direction."""
    if layer_rule["direction"] == "HORIZONTAL":
        options = {"west": pin_box[0] - outline[0], "east": outline[2] - pin_box[2]}
    else:
        options = {"south": pin_box[1] - outline[1], "north": outline[3] - pin_box[3]}
    edge = min(options, key=options.get)
    return edge, options[edge] <= max_setback


def channel(pin_box, edge, clearance, outline):
    x0, y0, x1, y1 = pin_box
    s = clearance
    box = {"west": (outline[0], y0 - s, x1 + s, y1 + s), "east": (x0 - s, y0 - s, outline[2], y1 + s),
           "south": (x0 - s, outline[1], x1 + s, y1 + s), "north": (x0 - s, y0 - s, x1 + s, outline[3])}[edge]
    return (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))


def on_track(shape, pin_box, edge):
    """The shape lies within the pin's lateral span (its routing track)."""
    if edge in ("west", "east"):
        return pin_box[1] <= shape[1] and shape[3] <= pin_box[3]
    return pin_box[0] <= shape[0] and shape[2] <= pin_box[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--shapes", required=True, help="shape list of the layout near the die edges (flow/views.tcl)")
    parser.add_argument("--keepout", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--keepout-layers", nargs="*", default=[])
    parser.add_argument("--max-setback", type=float, default=1.0,
                        help="um; a signal pin further from its approach edge has no channel and fails")
    args = parser.parse_args()

    with open(args.lef_in) as handle:
        text = handle.read()
    name, dbu, outline, pins, lines, start, end, layers = read_abstract(text)
    rules = tech_rules(args.tech)
    shapes, pin_nets, shapes_dbu, band = read_shapes(args.shapes)
    if shapes_dbu != dbu:
        fail(f"{args.shapes}: {shapes_dbu} database units per micron, the abstract has {dbu}")
    keepout = tuple(round(v * dbu) for v in args.keepout) if args.keepout else None

    channels = {}
    for pin, layer, box in pins:
        if layer not in rules:
            fail(f"PIN {pin}: layer {layer} is not a routing layer of {args.tech}")
        edge, near = approach(box, rules[layer], outline, round(args.max_setback * dbu))
        if not near:
            fail(f"PIN {pin} on {layer} ({rules[layer]['direction']}): no die edge along the layer within "
                 f"{args.max_setback:g} um, so no right-way approach")
        clearance = round(rules[layer]["clearance"] * dbu)
        chan = channel(box, edge, clearance, outline)
        inner = (outline[0] + band, outline[1] + band, outline[2] - band, outline[3] - band)
        if overlaps(chan, inner):
            fail(f"PIN {pin}: channel {chan} reaches past the {band} DBU band of layout shapes dumped")
        channels.setdefault(layer, []).append((pin, box, edge, chan))
    for layer in channels:
        if layer not in layers:
            fail(f"signal pins on {layer}, but write_abstract_lef wrote no obstruction there")

    out_obs = []
    for layer in layers:
        in_keepout = keepout if keepout and layer in args.keepout_layers else None
        chans = channels.get(layer, [])
        cuts = [c[3] for c in chans] + ([in_keepout] if in_keepout else [])
        grid = Grid(outline, cuts)
        grid.mark(outline, True)
        for box in cuts:
            grid.mark(box, False)
        summary = []
        if chans:
            # obstruction left narrower than the layer's minimum width between channels or at the outline
            width = round(rules[layer]["width"] * dbu)
            slivers = grid.close_slivers(width)
            opened = [grid.cell(i, j) for i in range(len(grid.xs) - 1) for j in range(len(grid.ys) - 1)
                      if not grid.flag[i][j] and not (in_keepout and contains(in_keepout, grid.cell(i, j)))]
            reach = (min(c[0] for c in opened), min(c[1] for c in opened),
                     max(c[2] for c in opened), max(c[3] for c in opened)) if opened else outline
            # the layout's metal in the opened area that the chip must see
            hidden = []
            for box, net in shapes.get(layer, []):
                if not overlaps(box, reach):
                    continue
                parts = [common(box, cell) for cell in opened if overlaps(box, cell)]
                own = [chan for pin, pin_box, edge, chan in chans
                       if net == pin_nets.get(pin, pin) and on_track(box, pin_box, edge)]
                pins_here = [pin_box for _, pin_box, _, _ in chans]
                if any(not any(contains(outer, part) for outer in own + pins_here) for part in parts):
                    hidden.append((box, net))
            if hidden:
                base = grid
                grid = Grid(outline, cuts + [box for box, _ in hidden])

                def was_open(c):
                    i = bisect.bisect_right(base.xs, (c[0] + c[2]) / 2) - 1
                    j = bisect.bisect_right(base.ys, (c[1] + c[3]) / 2) - 1
                    return not base.flag[i][j]

                for i in range(len(grid.xs) - 1):
                    for j in range(len(grid.ys) - 1):
                        c = grid.cell(i, j)
                        grid.flag[i][j] = not was_open(c) or (
                            any(contains(box, c) for box, _ in hidden)
                            and not (in_keepout and contains(in_keepout, c)))
            depths = sorted({(c[3][2] - c[3][0]) if c[2] in ("west", "east") else (c[3][3] - c[3][1]) for c in chans})
            summary.append(f"{len(chans)} pin channels (clearance {rules[layer]['clearance']:.3f} um, "
                           f"{rules[layer]['rule']}; depth {', '.join(f'{d / dbu:.3f}' for d in depths)} um), "
                           f"{slivers} slivers under {width / dbu:.3f} um opened, "
                           f"{len(hidden)} layout shapes kept as obstruction"
                           + (f" ({', '.join(sorted({n for _, n in hidden}))})" if hidden else ""))
        if in_keepout:
            summary.append("keep-out cut")
        rects = grid.rects(True)
        out_obs.append((layer, rects))
        print(f"abstract_cut: {layer}: {len(rects)} rectangles" + (f"; {'; '.join(summary)}" if summary else ""))

    body = ["  OBS"]
    for layer, rects in out_obs:
        body.append(f"    LAYER {layer} ;")
        for r in rects:
            body.append("     RECT  " + " ".join(f"{v / dbu:.3f}" for v in r) + " ;")
    body.append("  END")
    new = lines[:start] + body + lines[end + 1:]
    with open(args.lef_out, "w") as handle:
        handle.write("\n".join(new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
