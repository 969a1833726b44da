#!/usr/bin/env python3
"""Every signal pin of the final DEF and of the block abstract (LEF) against the pin map
(flow/pin_map.toml, R5-2): edge, layer and shape to the database unit (1 nm), and the pin fixed.

DEF: the die equals the map's; the TRACKS of each pin layer across its direction equal the map's
grid; each signal pin has one port with one rectangle, FIXED, on the map's layer, reaching the
map's edge, its rectangle equal to the map's within 1 dbu; every pin's escape (its track from the
die edge to the map's escape depth) is clear of VDD/VSS metal (SPECIALNETS) on its layer by the
technology LEF's spacing for the two widths. LEF: the macro's SIZE equals the die; each signal pin
has one rectangle on the map's layer, equal to the map's within 1 dbu. In both, a pin of the map
that is missing, a signal pin the map lacks, and any statement the reader does not know fail; a
pair of pins found at each other's places is named as swapped.

    check_pin_map.py [--map flow/pin_map.toml] --def build/pnr/9_final.def --lef build/pnr/views/rut.lef \\
      [--json OUT] [--limit N]
"""

import argparse
import json
import os
import re
import sys

import pin_map as pin_map_module
from layout_model import PLATFORM_LEF, Layout, Library, print_result, read_text, result, section, transform
from lef_macro import Rules, gap

TECH_LEF = os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")
TOLERANCE = 1  # dbu
DEF_PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "FIXED", "PLACED", "COVER"}
SUPPLY = ("POWER", "GROUND")


def edge_of(box, die):
    """The die edge a rectangle (dbu) reaches, or None."""
    touching = [name for name, hit in (("west", box[0] == 0), ("east", box[2] == die[0]),
                                       ("south", box[1] == 0), ("north", box[3] == die[1])) if hit]
    return touching[0] if len(touching) == 1 else None


def where(box):
    return "(" + ", ".join(f"{v / 1000:.3f}" for v in box) + ")"


def read_def_pins(text, faults):
    """{name: {use, status, shapes: [(layer, box dbu)]}} of the PINS section, read strictly."""
    body = section(text, "PINS")
    if not body.strip():
        faults.append("DEF: no PINS section")
        return {}
    count = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    pins = {}
    for statement in (part.strip() for part in body.split(";")):
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            faults.append(f"DEF: unread PINS statement: {statement[:60]}")
            continue
        name = head.group(1).replace("\\", "")
        pin = {"use": "SIGNAL", "status": None, "ports": []}
        rest = statement[head.end():]
        # option items: '+ KEYWORD ...' up to the next '+'
        items = [item.strip() for item in rest.split("+") if item.strip()]
        if rest.strip() and not rest.strip().startswith("+"):
            faults.append(f"DEF pin {name}: unread text {rest.strip()[:40]}")
        port = None
        for item in items:
            words = item.split()
            keyword = words[0]
            if keyword not in DEF_PIN_OPTIONS:
                faults.append(f"DEF pin {name}: unread option + {item[:40]}")
                continue
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT" or (keyword == "LAYER" and port is None):
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                found = re.fullmatch(r"LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                if not found:
                    faults.append(f"DEF pin {name}: unread shape + {item[:50]}")
                    continue
                port["rects"].append((found.group(1), tuple(int(v) for v in found.groups()[1:])))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                found = re.fullmatch(r"(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)", item)
                if not found or port is None:
                    faults.append(f"DEF pin {name}: unread placement + {item[:50]}")
                    continue
                port["place"] = (found.group(1), int(found.group(2)), int(found.group(3)), found.group(4))
        shapes = []
        statuses = set()
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            status, x, y, orient = port["place"]
            statuses.add(status)
            for layer, rect in port["rects"]:
                box = transform(rect, orient)
                shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        pin["shapes"] = shapes
        pin["status"] = "/".join(sorted(statuses)) if statuses else None
        if name in pins:
            faults.append(f"DEF: pin {name} twice")
        pins[name] = pin
    if count and int(count.group(1)) != len(pins):
        faults.append(f"DEF: PINS {count.group(1)} declared, {len(pins)} read")
    return pins


def read_lef_pins(path, faults):
    """(size dbu, {name: {use, shapes}}) of the one MACRO of a block abstract, read line by line."""
    text = read_text(path)
    units = 1000
    size = None
    pins = {}
    macro = None
    block = None        # None, "pin", "obs", "units"
    pin = None
    layer = None
    statement = ""
    numbers = re.compile(r"-?\d+(?:\.\d+)?")

    def dbu(value):
        return round(float(value) * units)

    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        statement = f"{statement} {line}".strip() if statement else line
        words = statement.split()
        keyword = words[0]
        # multi-line RECT or POLYGON statements end at ';'
        if keyword in ("RECT", "POLYGON") and not statement.endswith(";"):
            continue
        current, statement = statement, ""
        where_ = f"LEF {os.path.basename(path)}:{number}"
        if block == "units":
            if keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif current == "END UNITS":
                block = None
            else:
                faults.append(f"{where_}: unread line in UNITS: {current}")
            continue
        if block == "pin":
            if keyword in ("DIRECTION", "SHAPE") or keyword.startswith("ANTENNA"):
                continue
            if keyword == "USE":
                pin["use"] = words[1].rstrip(";")
            elif current == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1].rstrip(";")
            elif keyword == "RECT":
                values = numbers.findall(current)
                if layer is None or len(values) != 4:
                    faults.append(f"{where_}: unread RECT of pin {pin['name']}: {current}")
                    continue
                x0, y0, x1, y1 = (dbu(v) for v in values)
                pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                pin["shapes"].append((layer, None))
                faults.append(f"{where_}: pin {pin['name']} has a POLYGON, which the map has no place for")
            elif current == "END":
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                block = None
            else:
                faults.append(f"{where_}: unread line in pin {pin['name']}: {current}")
            continue
        if block == "obs":
            if keyword in ("LAYER", "RECT", "POLYGON"):
                continue
            if current == "END":
                block = None
            else:
                faults.append(f"{where_}: unread line in OBS: {current}")
            continue
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if current == "UNITS":
            block = "units"
        elif keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                faults.append(f"{where_}: a second MACRO {words[1]}")
            macro = words[1]
        elif macro and keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        elif macro and keyword == "SIZE":
            found = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", current)
            if not found:
                faults.append(f"{where_}: unread SIZE: {current}")
            else:
                size = (dbu(found.group(1)), dbu(found.group(2)))
        elif macro and keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            if pin["name"] in pins:
                faults.append(f"{where_}: pin {pin['name']} twice")
            pins[pin["name"]] = pin
            block = "pin"
        elif macro and current == "OBS":
            block = "obs"
        elif macro and current == f"END {macro}":
            block = "done"
        elif current == "END LIBRARY":
            continue
        else:
            faults.append(f"{where_}: unread line: {current}")
    if statement:
        faults.append(f"LEF {os.path.basename(path)}: statement without its ';' at the end: {statement[:40]}")
    if macro is None:
        faults.append(f"LEF {os.path.basename(path)}: no MACRO")
    if block != "done":
        faults.append(f"LEF {os.path.basename(path)}: the MACRO does not end")
    return size, pins


def same(box, other):
    return box is not None and other is not None and max(abs(a - b) for a, b in zip(box, other)) <= TOLERANCE


def compare(kind, found, pin_map, faults, check_status):
    """Faults of one view's pins (name: {use, shapes[, status]}) against the map; returns the count compared."""
    mapped = pin_map.by_name
    signals = {name: pin for name, pin in found.items() if pin["use"] not in SUPPLY}
    boxes = {name: pin["shapes"][0][1] for name, pin in signals.items() if len(pin["shapes"]) == 1}
    for name in sorted(signals):
        pin = signals[name]
        if name not in mapped:
            faults.append(f"{kind}: signal pin {name} is not in the map")
            continue
        want = mapped[name]
        if len(pin["shapes"]) != 1:
            faults.append(f"{kind}: {name} has {len(pin['shapes'])} shapes, the map gives one")
            continue
        layer, box = pin["shapes"][0]
        if box is None:
            continue
        if check_status and pin.get("status") != "FIXED":
            faults.append(f"{kind}: {name} is {pin.get('status') or 'unplaced'}, the map's pins are FIXED")
        edge = edge_of(box, pin_map.die)
        if edge != want["edge"]:
            faults.append(f"{kind}: {name} {where(box)} reaches {'the ' + edge if edge else 'no'} edge, the map puts it "
                          f"on the {want['edge']} edge")
        if layer != want["layer"]:
            faults.append(f"{kind}: {name} on {layer}, the map puts it on {want['layer']}")
        if same(box, want["box"]):
            continue
        holder = next((other["name"] for other in pin_map.pins if other["name"] != name and same(box, other["box"])), None)
        if holder is not None and same(boxes.get(holder), want["box"]):
            if name < holder:
                faults.append(f"{kind}: {name} and {holder} swapped: {name} at {where(box)}, {holder} at "
                              f"{where(boxes[holder])}")
            continue
        faults.append(f"{kind}: {name} at {where(box)}, the map puts it at {where(want['box'])}"
                      + (f", {holder}'s place" if holder else ""))
    for pin in pin_map.pins:
        if pin["name"] not in signals:
            faults.append(f"{kind}: {pin['name']} of the map ({pin['group']}) is missing")
    return len(signals)


def check_tracks(text, pin_map, faults):
    for layer, grid in pin_map.grid.items():
        axis = "Y" if grid["direction"] == "horizontal" else "X"
        found = re.findall(r"^TRACKS\s+%s\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+%s\s*;" % (axis, re.escape(layer)),
                           text, re.M)
        if not found:
            faults.append(f"DEF: no TRACKS {axis} on {layer}")
        elif [(int(o), int(s)) for o, _, s in found] != [(grid["offset"], grid["pitch"])]:
            faults.append(f"DEF: {layer} tracks {axis} {found}, the map's grid is offset {grid['offset']} step {grid['pitch']}")


def escape_box(pin, pin_map):
    """The pin's track from the die edge to the escape depth, as wide as the pin (dbu)."""
    x0, y0, x1, y1 = pin["box"]
    depth = pin_map.edges[pin["edge"]]["escape"]
    width, _ = pin_map.die
    if pin["edge"] == "west":
        return (0, y0, depth, y1)
    if pin["edge"] == "east":
        return (width - depth, y0, width, y1)
    return (x0, 0, x1, depth)


def check_escapes(def_path, pin_map, rules, faults, layout=None):
    """Supply metal (SPECIALNETS) on a pin's layer closer to its escape than the LEF's spacing."""
    layout = layout or Layout(def_path, Library())
    lanes = {pin["name"]: tuple(v / 1000 for v in escape_box(pin, pin_map)) for pin in pin_map.pins}
    # per edge, the box around all its escapes grown by 0.5 um: only metal there can come near one
    areas = {}
    for pin in pin_map.pins:
        lane = lanes[pin["name"]]
        area = areas.get((pin["edge"], pin["layer"]), lane)
        areas[(pin["edge"], pin["layer"])] = (min(area[0], lane[0]), min(area[1], lane[1]),
                                              max(area[2], lane[2]), max(area[3], lane[3]))
    near_edge = {key: [] for key in areas}
    count = 0
    for shape in layout.shapes(sections=("SPECIALNETS",)):
        for (edge, layer), area in areas.items():
            if shape[0] == layer and gap(area, shape[1:5]) < 0.5:
                near_edge[(edge, layer)].append(shape)
                count += 1
    faults += [f"DEF: unread statement or token: {text}" for text in layout.unparsed[:10]]
    near = 0
    used = {}
    for pin in pin_map.pins:
        lane = lanes[pin["name"]]
        lane_width = min(lane[2] - lane[0], lane[3] - lane[1])
        for layer, x0, y0, x1, y1, net, _special, kind in near_edge[(pin["edge"], pin["layer"])]:
            wanted, rule = rules.spacing(layer, lane_width, min(x1 - x0, y1 - y0))
            if wanted is None:
                faults.append(f"escape: no spacing rule for {layer} in the technology LEF")
                return 0, count, []
            used[(layer, wanted)] = rule.split(" (")[0]
            distance = gap(lane, (x0, y0, x1, y1))
            if distance < wanted - 1e-6:
                near += 1
                faults.append(f"escape: {pin['name']} ({pin['group']}): {net} {kind} on {layer} at "
                              f"({x0:.3f}, {y0:.3f}, {x1:.3f}, {y1:.3f}) is {distance:.3f} um from its track within "
                              f"{pin_map.edges[pin['edge']]['escape'] / 1000:.3f} um of the edge; {rule} wants {wanted:.3f}")
    return near, count, [f"{rule} {wanted:.3f} um" for (_, wanted), rule in sorted(used.items())]


def run(map_path, def_path=None, lef_path=None, tech_lef=TECH_LEF, layout=None):
    """The check; layout, a layout_model.Layout of def_path already read, saves reading it again."""
    faults = []
    figures = {}
    notes = []
    try:
        pin_map = pin_map_module.load(map_path)
    except pin_map_module.PinMapError as error:
        return result("pin_map", [f"map {map_path}: {error}"], {})
    figures["map_pins"] = len(pin_map.pins)
    figures["map_groups"] = len(pin_map.groups)
    notes.append(f"{len(pin_map.pins)} pins in {len(pin_map.groups)} groups in {map_path}")
    if def_path is None and lef_path is None:
        return result("pin_map", ["nothing to compare: give --def, --lef or both"], figures, notes)
    if def_path is not None:
        if not os.path.isfile(def_path):
            faults.append(f"DEF {def_path} is missing")
        else:
            text = read_text(def_path)
            units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
            die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not units or int(units.group(1)) != pin_map_module.DBU:
                faults.append(f"DEF: UNITS DISTANCE MICRONS {units.group(1) if units else 'missing'}, the map counts 1000")
            elif not die or tuple(int(v) for v in die.groups()) != (0, 0, *pin_map.die):
                faults.append(f"DEF: DIEAREA {die.groups() if die else 'missing'}, the map's die is {pin_map.die}")
            else:
                check_tracks(text, pin_map, faults)
                found = read_def_pins(text, faults)
                figures["def_signal_pins"] = compare("DEF", found, pin_map, faults, True)
                near, shapes, used = check_escapes(def_path, pin_map, Rules(tech_lef), faults, layout)
                figures["def_supply_shapes_near_edges"] = shapes
                figures["escape_faults"] = near
                notes.append(f"DEF {def_path}: {figures['def_signal_pins']} signal pins; {shapes} VDD/VSS shapes on the pin "
                             f"layers near the escapes measured against them, rules: {'; '.join(used) or 'none'}")
    if lef_path is not None:
        if not os.path.isfile(lef_path):
            faults.append(f"LEF {lef_path} is missing")
        else:
            size, found = read_lef_pins(lef_path, faults)
            if size != pin_map.die:
                faults.append(f"LEF: SIZE {size}, the map's die is {pin_map.die}")
            figures["lef_signal_pins"] = compare("LEF", found, pin_map, faults, False)
            notes.append(f"LEF {lef_path}: {figures['lef_signal_pins']} signal pins")
    figures["fault_count"] = len(faults)
    return result("pin_map", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--map", default=pin_map_module.DEFAULT_MAP)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--json")
    parser.add_argument("--limit", type=int, default=30)
    args = parser.parse_args()
    try:
        outcome = run(args.map, args.def_file, args.lef, args.tech_lef)
    except Exception as error:  # a check that can't run fails
        outcome = result("pin_map", [f"can't run: {type(error).__name__}: {error}"], {})
    if args.json:
        os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(outcome, handle, indent=1)
            handle.write("\n")
    return print_result(outcome, limit=args.limit)


if __name__ == "__main__":
    sys.exit(main())
