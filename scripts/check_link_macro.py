#!/usr/bin/env python3
"""Routed shapes near the link macro against the kit's own abstract of it (R4-8, R5-1).

The layout is routed against a derived abstract (flow/derive_views.py: M4 straps and M4
obstruction 0.300 um off the pin edge); the kit's abstract keeps its M4 obstruction over the whole
outline and its straps 0.048 um from that edge (R5-1: no connection is legal against it,
runs/link-macro-escape.rst). This check places the kit abstract's
obstructions and pin shapes (signal pins and the VDD/VSS straps) by the macro's placement in the
DEF (orientation turned, then the turned outline's lower-left corner on the location, as DEF
places a component) and measures every routed shape on the same layer (signal wires at their
widths, patches, the cut and both enclosure shapes of every via by its definition, special-net
wires and vias):

  overlap      a shape of another net overlaps a kit obstruction
  overhang     a shape of net N that touches a kit pin of net N overlaps the obstruction outside
               the pins of N: own-net metal on the memory's M4 other than the pin (the part on
               its own pin is the connection and legal)
  short        a shape overlaps a kit pin or strap of another net
  spacing      a shape stands closer than the layer's minimum spacing to a kit obstruction (not
               measured for a shape on its own pin: the obstruction reaches the pin itself) or to
               a kit pin or strap of another net

Counted apart, not a fault (kit_pin_spacing): a shape that touches its own pin P and stands
closer than the rule to a strap or pin S of another net, but no closer to S than P itself does.
The kit's pin already stands at that distance from its own strap (0.024 um from a 0.096 um
strap that needs 0.072 um), so that spacing is the memory's, not the layout's; the rule and each
such shape are listed.

Spacing is the technology LEF's, Euclidean (CLEARANCEMEASURE): SPACINGTABLE PARALLELRUNLENGTH
row of the wider of the two widths (width = the shorter side) at the run length reached, else
SPACING, else the LEF58 cut table's DEFAULT; an obstruction counts at its drawn width under
USEMINSPACING OBS OFF, at the layer's minimum width under ON. The rule used per layer is printed.
A connected signal pin that no routed shape of its net touches is also a fault (the placement
transform or the wiring is wrong). Fails on any fault and on anything unread.

With --derived-lef (make link-macro-check gives build/kit/fakeram7_2048x39.lef, the view the layout
was routed against) the check also states the requirement on the delivered memory: the derived
abstract's M4 keep-off (least distance from the pin edge to its M4 straps and obstruction), the
M4 keep-off the layout needs (deepest M4 reach past the pin edge plus the M4 spacing rule) and the
margin between them. A derived abstract whose signal pins differ from the kit's, whose outline
differs, or whose keep-off is less than the layout needs is a fault. The DEF's SHA-256 is in the
figures, so that a report can be tied to the layout it measured (scripts/link_macro_doc.py).

    check_link_macro.py DEF [--kit-lef LEF] [--derived-lef LEF] [--tech-lef LEF] [--json OUT] [--limit N]
"""

import argparse
import hashlib
import json
import os
import re
import sys

from layout_model import PLATFORM_LEF, Layout, Library, print_result, read_text, result, section, unparsed_faults
from lef_macro import Macro, Rules, gap, intersection, place, subtract, width

KIT_LEF = os.path.join(PLATFORM_LEF, "fakeram7_2048x39.lef")
TECH_LEF = os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")
MASTER = "fakeram7_2048x39"
RANK = {"overlap": 0, "short": 1, "overhang": 2, "spacing": 3}


def r3(box):
    return tuple(round(value, 3) for value in box)


def pin_nets(path, instance):
    """{macro pin: net} from the connections of NETS and SPECIALNETS ('( * PIN )' names every instance)."""
    text = read_text(path)
    found = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(";"):
            head = statement.split("+", 1)[0]
            net = re.match(r"\s*-\s+(\S+)", head)
            if not net:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst.replace("\\", "") in (instance, "*"):
                    found[pin.replace("\\", "")] = net.group(1)
    return found


def run_length(box, other):
    """Parallel run length of two boxes: the longer overlap of their projections, 0 when none."""
    return max(min(box[2], other[2]) - max(box[0], other[0]), min(box[3], other[3]) - max(box[1], other[1]), 0.0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def keep_off(macro, layer, orient, location, pin_edge, outline, obs=True):
    """Least distance from the pin edge to the macro's non-signal metal on a layer (obstructions,
    unless obs is False, and supply pins), placed as in the layout; None when the layer has none."""
    boxes = [tuple(box) for name, *box in macro.obs if name == layer] if obs else []
    boxes += [tuple(box) for entry in macro.pins.values() if entry["use"] != "SIGNAL"
              for name, *box in entry["shapes"] if name == layer]
    near = []
    for box in boxes:
        placed = place(box, orient, location, macro.size)
        near.append({"west": placed[0] - outline[0], "east": outline[2] - placed[2],
                     "south": placed[1] - outline[1], "north": outline[3] - placed[3]}[pin_edge])
    return round(min(near), 4) if near else None


def signal_shapes(macro):
    return {pin: sorted(tuple(round(v, 4) for v in shape[1:]) + (shape[0],) for shape in entry["shapes"])
            for pin, entry in macro.pins.items() if entry["use"] == "SIGNAL"}


def run(def_path, kit_lef=KIT_LEF, tech_lef=TECH_LEF, derived_lef=None):
    faults = []
    notes = []
    library = Library()
    layout = Layout(def_path, library)
    kit = Macro(kit_lef, MASTER)
    rules = Rules(tech_lef)
    faults += [f"unread statement in the kit abstract {kit_lef}: {text}" for text in kit.unread]
    if not kit.obs:
        faults.append(f"kit abstract {kit_lef}: no obstruction read")
    instances = [c for c in layout.components if c["master"] == MASTER]
    if len(instances) != 1 or "box" not in instances[0]:
        faults.append(f"{len(instances)} placed instances of {MASTER} in {def_path}, one expected")
        faults += unparsed_faults(layout)
        return result("link_macro", faults, {"fault_count": len(faults)}, notes)
    macro = instances[0]
    location = (macro["box"][0], macro["box"][1])
    orient = macro["orient"]
    outline = place((0.0, 0.0) + kit.size, orient, location, kit.size)
    nets = pin_nets(def_path, macro["name"])

    obs = {}
    for layer, *box in kit.obs:
        obs.setdefault(layer, []).append(place(tuple(box), orient, location, kit.size))
    pins = {}
    for pin, entry in kit.pins.items():
        for layer, *box in entry["shapes"]:
            pins.setdefault(layer, []).append((place(tuple(box), orient, location, kit.size), pin, nets.get(pin)))
    layers = sorted(set(obs) | set(pins), key=lambda name: library.layers.index(name) if name in library.layers else 99)

    # the pin edge: the outline edge that the signal pins touch
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for layer in pins:
        for box, pin, _ in pins[layer]:
            if kit.pins[pin]["use"] != "SIGNAL":
                continue
            edges["west"] += abs(box[0] - outline[0]) < 1e-6
            edges["east"] += abs(box[2] - outline[2]) < 1e-6
            edges["south"] += abs(box[1] - outline[1]) < 1e-6
            edges["north"] += abs(box[3] - outline[3]) < 1e-6
    pin_edge = max(edges, key=edges.get)

    def depth(box):
        """How far a box reaches into the outline from the pin edge."""
        return {"west": box[2] - outline[0], "east": outline[2] - box[0],
                "south": box[3] - outline[1], "north": outline[3] - box[1]}[pin_edge]

    # the widest spacing any rule can ask, to bound the search
    reach = 0.0
    rule_text = {}
    for layer in layers:
        obs_width = rules.layers.get(layer, {}).get("width") or 0.0
        widest = max([width(b) for b in obs.get(layer, [])] + [width(b) for b, *_ in pins.get(layer, [])] + [0.0])
        value, text = rules.spacing(layer, obs_width, widest)
        if value is None:
            faults.append(f"no spacing rule for {layer} in {tech_lef}: {text}")
            continue
        reach = max(reach, value)
        rule_text[layer] = f"{value:.3f} um ({text})"
    # 20 nm beyond the widest rule, so that a shape at exactly the rule's distance is examined
    margin = reach + 0.020
    window = (outline[0] - margin, outline[1] - margin, outline[2] + margin, outline[3] + margin)

    examined = {layer: 0 for layer in layers}
    by_layer = {layer: 0 for layer in layers}
    by_category = {name: 0 for name in RANK}
    reached = set()
    found = []
    apart = []
    deepest = {layer: 0.0 for layer in layers}
    for layer, x0, y0, x1, y1, net, special, kind in layout.shapes():
        if layer not in examined:
            continue
        box = (x0, y0, x1, y1)
        if x1 < window[0] or x0 > window[2] or y1 < window[1] or y0 > window[3]:
            continue
        examined[layer] += 1
        own = [pin_box for pin_box, pin, pin_net in pins.get(layer, []) if pin_net == net]
        touched = [pin for pin_box, pin, pin_net in pins.get(layer, []) if pin_net == net and gap(box, pin_box) == 0.0]
        reached.update(touched)
        hits = []
        for obs_box in obs.get(layer, []):
            common = intersection(box, obs_box)
            if common and touched:
                for part in subtract(common, own):
                    hits.append(("overhang", -width(part), f"overhangs its pin into the obstruction by {r3(part)}"))
                    deepest[layer] = max(deepest[layer], depth(part))
            elif common:
                hits.append(("overlap", -width(common), f"overlaps the obstruction over {r3(common)}"))
                deepest[layer] = max(deepest[layer], depth(common))
            elif not touched:
                other = rules.layers[layer]["width"] if rules.obs_min_spacing else width(obs_box)
                need, _ = rules.spacing(layer, width(box), other, run_length(box, obs_box))
                distance = gap(box, obs_box)
                if need is not None and distance < need - 1e-6:
                    hits.append(("spacing", distance - need,
                                 f"{distance:.3f} um from the obstruction, {need:.3f} um needed"))
        own_touched = [pin_box for pin_box, pin, pin_net in pins.get(layer, [])
                       if pin_net == net and gap(box, pin_box) == 0.0]
        for pin_box, pin, pin_net in pins.get(layer, []):
            if pin_net == net:
                continue
            common = intersection(box, pin_box)
            if common:
                hits.append(("short", -width(common), f"overlaps pin {pin} (net {pin_net}) over {r3(common)}"))
                continue
            distance = gap(box, pin_box)
            need, _ = rules.spacing(layer, width(box), width(pin_box), run_length(box, pin_box))
            if need is not None and distance < need - 1e-6:
                kit_distance = min([gap(own, pin_box) for own in own_touched], default=None)
                if kit_distance is not None and distance >= kit_distance - 1e-6:
                    apart.append({"layer": layer, "net": net, "box": r3(box), "to": f"{pin} (net {pin_net})",
                                  "distance_um": round(distance, 4), "kit_pin_distance_um": round(kit_distance, 4),
                                  "needed_um": round(need, 4)})
                    continue
                hits.append(("spacing", distance - need,
                             f"{distance:.3f} um from pin {pin} (net {pin_net}) at {r3(pin_box)}, {need:.3f} um needed"))
        if not hits:
            continue
        by_layer[layer] += 1
        for category in {hit[0] for hit in hits}:
            by_category[category] += 1
        worst = min(hits, key=lambda hit: (RANK[hit[0]], hit[1]))
        found.append({
            "layer": layer, "kind": kind, "net": net, "special": special, "box": r3(box),
            "category": worst[0], "measure_um": round(worst[1], 4), "what": worst[2], "violations": len(hits),
            "also": sorted({hit[0] for hit in hits} - {worst[0]}, key=RANK.get),
        })
    found.sort(key=lambda entry: (RANK[entry["category"]], entry["measure_um"]))
    for entry in found:
        faults.append(f"{entry['layer']} {entry['kind']} of {'special net' if entry['special'] else 'net'} "
                      f"{entry['net']} at {entry['box']}: {entry['category']}, {entry['what']}"
                      + (f" (also {', '.join(entry['also'])})" if entry["also"] else ""))
    connected = [pin for pin, entry in kit.pins.items() if entry["use"] == "SIGNAL" and pin in nets]
    unreached = [pin for pin in connected if pin not in reached]
    for pin in unreached:
        faults.append(f"pin {pin} of net {nets[pin]}: no routed shape of its net touches it")
    faults += unparsed_faults(layout)
    needed = {layer: round(deepest[layer] + float(rule_text[layer].split()[0]), 3)
              for layer in layers if deepest[layer] > 0 and layer in rule_text}

    # the requirement on the delivered memory: M4 keep-off of the derived abstract against the layout's
    requirement = None
    if derived_lef is not None:
        derived = Macro(derived_lef, MASTER)
        faults += [f"unread statement in the derived abstract {derived_lef}: {text}" for text in derived.unread]
        if tuple(round(v, 4) for v in derived.size) != tuple(round(v, 4) for v in kit.size):
            faults.append(f"derived abstract {derived_lef}: size {derived.size} differs from the kit's {kit.size}")
        kit_signal, derived_signal = signal_shapes(kit), signal_shapes(derived)
        differing = sorted(pin for pin in set(kit_signal) | set(derived_signal)
                           if kit_signal.get(pin) != derived_signal.get(pin))
        if differing:
            faults.append(f"derived abstract {derived_lef}: {len(differing)} signal pins differ from the kit's "
                          f"({', '.join(differing[:5])})")
        spacing_m4 = float(rule_text["M4"].split()[0]) if "M4" in rule_text else None
        derived_keep = keep_off(derived, "M4", orient, location, pin_edge, outline)
        if derived_keep is None or spacing_m4 is None:
            faults.append(f"derived abstract {derived_lef}: no M4 obstruction or strap to measure, or no M4 rule")
        else:
            layout_needs = round(deepest["M4"] + spacing_m4, 4)
            slack = round(derived_keep - layout_needs, 4)
            requirement = {
                "derived_lef": derived_lef,
                "derived_m4_keep_off_um": derived_keep,
                "kit_m4_keep_off_um": keep_off(kit, "M4", orient, location, pin_edge, outline),
                "kit_m4_strap_keep_off_um": keep_off(kit, "M4", orient, location, pin_edge, outline, obs=False),
                "m4_reach_um": round(deepest["M4"], 4),
                "m4_spacing_um": spacing_m4,
                "layout_m4_keep_off_um": layout_needs,
                "margin_um": slack,
                "signal_pins": len(kit_signal),
                "signal_pins_differing": len(differing),
                "pin_depth_um": round(max(depth(box) for layer in pins for box, pin, _ in pins[layer]
                                          if kit.pins[pin]["use"] == "SIGNAL"), 4),
            }
            if slack < 0:
                faults.append(f"M4 of the layout reaches {deepest['M4']:.3f} um past the pin edge and needs "
                              f"{layout_needs:.3f} um kept off with the {spacing_m4:.3f} um spacing; the derived "
                              f"abstract {derived_lef} keeps only {derived_keep:.3f} um")
    figures = {
        "def": def_path,
        "def_sha256": sha256(def_path),
        "window_um": round(margin, 4),
        "requirement": requirement,
        "instance": macro["name"], "orient": orient, "location_um": r3(location), "outline_um": r3(outline),
        "pin_edge": pin_edge,
        "kit_lef": kit_lef, "tech_lef": tech_lef,
        "kit_obstructions": {layer: len(boxes) for layer, boxes in obs.items()},
        "kit_pin_shapes": {layer: len(entries) for layer, entries in pins.items()},
        "spacing_rule": rule_text,
        "obs_spacing_at": "layer minimum width (USEMINSPACING OBS ON)" if rules.obs_min_spacing
                          else "drawn width (USEMINSPACING OBS OFF)",
        "shapes_examined_by_layer": examined,
        "signal_pins_connected": len(connected), "signal_pins_reached": len(connected) - len(unreached),
        "faulty_shapes": len(found),
        "faulty_shapes_by_layer": by_layer,
        "faulty_shapes_by_category": by_category,
        "kit_pin_spacing_apart": len(apart),
        "kit_pin_spacing_rule": "a shape on its own pin P closer than the rule to a strap or pin S of another "
                                "net, but no closer to S than P itself: counted apart, not a fault",
        "kit_pin_spacing_list": apart,
        "deepest_reach_into_outline_um": {layer: round(value, 3) for layer, value in deepest.items()},
        "edge_needed_um": needed,
        "worst": found[:10],
        "fault_count": len(faults),
    }
    notes.append(f"{macro['name']} {MASTER} {orient} at {r3(location)}, outline {r3(outline)}, pins on the {pin_edge} edge; "
                 f"kit abstract {len(kit.obs)} obstructions and "
                 f"{sum(len(entry['shapes']) for entry in kit.pins.values())} pin shapes on {', '.join(layers)}")
    for layer in layers:
        if layer in rule_text:
            notes.append(f"{layer}: spacing to the widest kit shape {rule_text[layer]}; {examined[layer]} routed shapes "
                         f"examined, {by_layer[layer]} faulty; deepest reach past the pin edge "
                         f"{deepest[layer]:.3f} um")
    notes.append(f"signal pins reached by their net: {len(connected) - len(unreached)} of {len(connected)} connected")
    notes.append(f"counted apart (kit_pin_spacing): {len(apart)} shapes on their own pin closer than the rule to a "
                 f"strap or pin of another net, none closer to it than the kit's own pin"
                 + (f"; nearest {min(a['distance_um'] for a in apart):.3f} um against "
                    f"{max(a['needed_um'] for a in apart):.3f} um needed" if apart else ""))
    if requirement:
        notes.append(f"requirement: the derived abstract {requirement['derived_lef']} keeps M4 "
                     f"{requirement['derived_m4_keep_off_um']:.3f} um off the pin edge (kit: obstruction "
                     f"{requirement['kit_m4_keep_off_um']:.3f} um, straps {requirement['kit_m4_strap_keep_off_um']:.3f} um); "
                     f"the layout's M4 reaches {requirement['m4_reach_um']:.3f} um, with the "
                     f"{requirement['m4_spacing_um']:.3f} um spacing it needs {requirement['layout_m4_keep_off_um']:.3f} um: "
                     f"margin {requirement['margin_um'] * 1000:+.0f} nm; signal pins as the kit's: "
                     f"{requirement['signal_pins'] - requirement['signal_pins_differing']} of {requirement['signal_pins']}")
    notes.append(f"faulty shapes: {len(found)} (" + ", ".join(f"{name} {count}" for name, count in by_category.items())
                 + "), worst first")
    return result("link_macro", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--kit-lef", default=KIT_LEF)
    parser.add_argument("--derived-lef", help="abstract the layout was routed against: states the requirement")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--json", help="write the verdict and figures here")
    parser.add_argument("--limit", type=int, default=10, help="faults printed")
    args = parser.parse_args()
    try:
        outcome = run(args.def_file, args.kit_lef, args.tech_lef, args.derived_lef)
    except (OSError, ValueError) as error:
        outcome = result("link_macro", [f"cannot run: {error}"], {"fault_count": 1})
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(outcome, handle, indent=1)
    return print_result(outcome, limit=args.limit)


if __name__ == "__main__":
    sys.exit(main())
