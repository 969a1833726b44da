#!/usr/bin/env python3
"""Spare-cell clusters of the final layout (review R4-10): counts the clusters spare_KK and
their cells by master, and fails on a cluster missing a cell or with a wrong master, a spare not
FIXED or off the core rows, a spare in a macro halo or the keep-out, a spare input not on its
cluster's tie net spare_KK_lo, a tie net with another driver or with a load that is not a spare of
its cluster, a connected spare output, and on a point of the standard-cell area (core less macros
with their halo, less the keep-out, sampled on a grid) farther than --max-distance from the centre
of the nearest cluster. Reports clusters, cells, share of the logic cells, tie-offs and the largest
distance with its place. A statement it can't read, a missing master or pin fails.

    scripts/check_spares.py build/pnr/9_final.def [--max-distance 25] [--json build/checks/spares.json]
"""

import argparse
import json
import math
import os
import re
import sys

from layout_model import (DEFAULT_LEFS, Layout, Library, keepout_box, overlaps, print_result,
                          read_text, result, section, unparsed_faults)

# cluster cells: instance suffix -> master (doc/plan.rst, Spare cells)
MIX = {
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "inv_0": "INVx1_ASAP7_75t_L",
    "inv_1": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "sdff": "SDFHx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
TIE = "tielo"
SPARE_NAME = re.compile(r"^spare_(\d{2})_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d{2})_lo$")
MACRO_HALO = 1.0  # flow/common.tcl macro_halo
TOLERANCE = 1e-6


def rounded(values, digits=3):
    return tuple(round(value, digits) for value in values)


def lef_pins(masters, paths=None):
    """Signal pins of each master from the kit's LEF: {master: {pin: 'INPUT' or 'OUTPUT' or 'INOUT'}},
    power and ground pins left out. The shared Library keeps no pins, so they are read here."""
    wanted = set(masters)
    pins = {}
    for path in paths or DEFAULT_LEFS:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            if match.group(1) not in wanted:
                continue
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                found[pin.group(1)] = direction.group(1) if direction else "UNKNOWN"
            pins[match.group(1)] = found
    return pins


def connections(text, faults):
    """Net connectivity of the NETS and SPECIALNETS sections: {net: [(instance or PIN, pin, section)]}.
    Only the connection list before the first '+' of each statement is read."""
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        body = section(text, name)
        if not body and not re.search(r"^%s\s+\d+\s*;" % name, text, re.M):
            if name == "NETS":
                faults.append("no NETS section")
            continue
        for match in re.finditer(r"[^;]*;", body):
            statement = match.group(0)[:-1]
            if not statement.strip():
                continue
            head = re.match(r"\s*-\s+(\S+)((?:\s*\([^()]*\))*)\s*(?:\+|$)", statement)
            if not head:
                faults.append(f"unread {name} statement: {statement.strip()[:80]}")
                continue
            conns = []
            for group in re.findall(r"\(([^()]*)\)", head.group(2)):
                words = group.split()
                if len(words) < 2:
                    faults.append(f"unread connection ({group.strip()}) of {name} {head.group(1)}")
                    continue
                conns.append((words[0], words[1], name))
            nets.setdefault(head.group(1), []).extend(conns)
    return nets


def component_status(text):
    """Placement status of each component whose name starts with spare_: {name: status}."""
    status = {}
    for match in re.finditer(r"^\s*-\s+(spare_\S+)\s+\S+([^;]*);", section(text, "COMPONENTS"), re.M):
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b", match.group(2))
        status[match.group(1)] = place.group(1) if place else "none"
    return status


def row_orients(text, scale):
    """(x0, y, x1, orientation) of each ROW, in microns."""
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x = int(match.group(2)) / scale
        rows.append((x, int(match.group(3)) / scale, x + int(match.group(5)) * int(match.group(6)) / scale,
                     match.group(4), int(match.group(6)) / scale))
    return rows


def legal_orients(row_orient):
    """Cell orientations that keep the rails of a row: a cell flipped about y stays on its row."""
    return {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}.get(row_orient, (row_orient,))


def is_logic(cell, library):
    """A standard cell that is not fill, decap or tap, as check_vt.py counts them; placed or not."""
    kind = library.cells.get(cell["master"], {}).get("class", "")
    return (kind.startswith("CORE") and "WELLTAP" not in kind
            and not cell["master"].startswith(("TAPCELL", "FILLER", "DECAP")))


def spare_model(layout, text):
    """Spares, clusters and connectivity of one layout, for the check and the list."""
    faults = []
    nets = connections(text, faults)
    on_pin = {}  # (instance, pin) -> [net, ...]
    for net, conns in nets.items():
        for inst, pin, _ in conns:
            if inst.startswith("spare_"):
                on_pin.setdefault((inst, pin), []).append(net)
    clusters = {}
    strays = []
    for cell in layout.components:
        if not cell["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.match(cell["name"])
        if not match or match.group(2) not in MIX:
            strays.append(cell)
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = cell
    return {"nets": nets, "on_pin": on_pin, "clusters": clusters, "strays": strays,
            "status": component_status(text), "faults": faults}


def run(layout, max_distance=25.0, step=1.0, halo=MACRO_HALO, min_share=None):
    """Verdict of the spare-cell check on a Layout or a DEF path, as layout_model.result(...)."""
    if isinstance(layout, str):
        layout = Layout(layout, Library())
    text = read_text(layout.path)
    model = spare_model(layout, text)
    faults = list(model["faults"])
    notes = []
    clusters, nets, on_pin, status = model["clusters"], model["nets"], model["on_pin"], model["status"]
    masters = set(MIX.values()) | {cell["master"] for members in clusters.values() for cell in members.values()}
    pins = lef_pins(masters)
    for master in sorted(masters):
        if not pins.get(master):
            faults.append(f"master {master}: no signal pins in the LEF")

    for cell in model["strays"]:
        faults.append(f"spare {cell['name']} ({cell['master']}): name not of the form spare_KK_<cell> with a cell of the mix")
    keys = sorted(clusters)
    if not keys:
        faults.append("no spare clusters (no instance named spare_KK_<cell>)")
    else:
        expected = [f"{k:02d}" for k in range(int(keys[-1]) + 1)]
        for key in expected:
            if key not in clusters:
                faults.append(f"cluster spare_{key} missing (clusters 00..{keys[-1]})")

    # placement: in a row, on its sites, in the row's orientation, FIXED, off macro halos and the keep-out
    core = layout.core()
    # the keep-out sits at the die's north-east corner (R4-1; flow/floorplan.tcl)
    keepout = keepout_box(layout.die)
    rows = row_orients(text, layout.scale)
    macros = [cell for cell in layout.components if cell.get("kind", "").startswith("BLOCK")]
    halos = [(cell["name"], (cell["box"][0] - halo, cell["box"][1] - halo, cell["box"][2] + halo, cell["box"][3] + halo))
             for cell in macros]
    # a cell of unknown master may be a macro, and an unplaced macro has no halo: neither can be judged
    for cell in layout.components:
        kind = layout.library.cells.get(cell["master"], {}).get("class")
        if kind is None:
            faults.append(f"cell {cell['name']} of unknown master {cell['master']}: can't tell macros and halos")
        elif kind.startswith("BLOCK") and "box" not in cell:
            faults.append(f"macro {cell['name']} ({cell['master']}) not placed: can't tell its halo")
    by_master = {}
    spares = []
    for key in keys:
        for suffix, master in MIX.items():
            name = f"spare_{key}_{suffix}"
            cell = clusters[key].get(suffix)
            if cell is None:
                faults.append(f"cluster spare_{key}: {name} ({master}) missing")
                continue
            spares.append(cell)
            by_master[cell["master"]] = by_master.get(cell["master"], 0) + 1
            if cell["master"] != master:
                faults.append(f"{name} is {cell['master']}, not {master}")
            if status.get(name) != "FIXED":
                faults.append(f"{name} is {status.get(name, 'not placed')}, not FIXED")
            if "box" not in cell:
                continue
            box = cell["box"]
            if not (core[0] - TOLERANCE <= box[0] and box[2] <= core[2] + TOLERANCE
                    and core[1] - TOLERANCE <= box[1] and box[3] <= core[3] + TOLERANCE):
                faults.append(f"{name} at {rounded(box)} outside the core {rounded(core)}")
            row = [r for r in rows if abs(r[1] - box[1]) < TOLERANCE and r[0] - TOLERANCE <= box[0] and box[2] <= r[2] + TOLERANCE]
            if not row:
                faults.append(f"{name} at {rounded(box)} on no row")
            else:
                x0, _, _, orient, site = row[0]
                sites = (box[0] - x0) / site
                if abs(sites - round(sites)) > 1e-3:
                    faults.append(f"{name} at x {box[0]:.3f} um off the {site:.3f} um site grid of its row")
                if cell["orient"] not in legal_orients(orient):
                    faults.append(f"{name} in orientation {cell['orient']} on a row of orientation {orient}")
            if overlaps(box, keepout):
                faults.append(f"{name} at {rounded(box)} in the keep-out {rounded(keepout)}")
            for macro, area in halos:
                if overlaps(box, area):
                    faults.append(f"{name} at {rounded(box)} in the {halo:g} um halo of {macro}")

    # connectivity: inputs on the cluster's tie net, outputs open, the tie net driven by the tie cell alone
    tie_offs = 0
    inputs_expected = 0
    for key in keys:
        tie_net = f"spare_{key}_lo"
        members = clusters[key]
        for suffix, cell in sorted(members.items()):
            master_pins = pins.get(cell["master"], {})
            for pin, direction in sorted(master_pins.items()):
                held = on_pin.get((cell["name"], pin), [])
                if direction == "INPUT":
                    inputs_expected += 1
                    if held == [tie_net]:
                        tie_offs += 1
                    elif not held:
                        faults.append(f"{cell['name']}/{pin}: input unconnected, not on {tie_net}")
                    else:
                        faults.append(f"{cell['name']}/{pin}: input on {', '.join(held)}, not on {tie_net}")
                elif suffix == TIE and direction == "OUTPUT":
                    if held != [tie_net]:
                        faults.append(f"{cell['name']}/{pin}: tie output on {', '.join(held) or 'no net'}, not on {tie_net}")
                elif held:
                    faults.append(f"{cell['name']}/{pin}: {direction.lower()} connected to {', '.join(held)}")
        conns = nets.get(tie_net)
        if conns is None:
            faults.append(f"tie net {tie_net} missing")
            continue
        drivers = 0
        for inst, pin, where in conns:
            if where != "NETS":
                faults.append(f"tie net {tie_net} is a special net")
                break
            match = SPARE_NAME.match(inst)
            owner = members.get(match.group(2)) if match and match.group(1) == key else None
            direction = pins.get(owner["master"], {}).get(pin) if owner and owner["name"] == inst else None
            if owner is not None and match.group(2) == TIE and direction == "OUTPUT":
                drivers += 1
            elif direction != "INPUT":
                role = "port" if inst == "PIN" else ("pin" if direction else "cell")
                faults.append(f"tie net {tie_net}: {inst}/{pin} is a {role} that is no spare input of cluster spare_{key}")
        if drivers != 1:
            faults.append(f"tie net {tie_net}: {drivers} drivers, not one (spare_{key}_{TIE})")
    for net in sorted(nets):
        match = TIE_NET.match(net)
        if net.startswith("spare_") and not (match and match.group(1) in clusters):
            faults.append(f"net {net} is no tie net of a cluster")

    # distance: every sampled point of the standard-cell area to the nearest cluster centre
    centres = {}
    for key in keys:
        boxes = [cell["box"] for cell in clusters[key].values() if "box" in cell]
        if boxes:
            centres[key] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0)
    blocked = [keepout] + [area for _, area in halos]

    def axis(low, high):
        count = int(math.floor((high - low) / step + 1e-9))
        values = [low + i * step for i in range(count + 1)]
        if high - values[-1] > 1e-9:
            values.append(high)
        return values

    worst = -1.0
    worst_at = None
    worst_to = None
    samples = 0
    points = list(centres.items())
    for y in axis(core[1], core[3]):
        # closed boxes: the keep-out's north and east edges are the core's own
        row_blocks = [b for b in blocked if b[1] - TOLERANCE <= y <= b[3] + TOLERANCE]
        for x in axis(core[0], core[2]):
            if any(b[0] - TOLERANCE <= x <= b[2] + TOLERANCE for b in row_blocks):
                continue
            samples += 1
            best = math.inf
            best_key = None
            for key, (cx, cy) in points:
                d = (x - cx) ** 2 + (y - cy) ** 2
                if d < best:
                    best, best_key = d, key
            if best > worst:
                worst, worst_at, worst_to = best, (x, y), best_key
    largest = math.sqrt(worst) if worst >= 0 and worst != math.inf else math.inf
    if not samples:
        faults.append("no point of the standard-cell area sampled")
    elif not centres:
        faults.append("no placed cluster: distance unbounded")
    elif largest > max_distance + TOLERANCE:
        faults.append(f"point {rounded(worst_at, 2)} um is {largest:.2f} um from the nearest cluster "
                      f"(spare_{worst_to} at {rounded(centres[worst_to], 2)}), above {max_distance:g} um")

    logic = [cell for cell in layout.components if is_logic(cell, layout.library)]
    share = 100.0 * len(spares) / max(1, len(logic))
    if min_share is not None and share < min_share:
        faults.append(f"spares are {share:.2f}% of the logic cells, below {min_share:g}%")
    faults += unparsed_faults(layout)
    finite = math.isfinite(largest) and samples and centres
    figures = {
        "clusters": len(keys),
        "spare_cells": len(spares),
        "spare_cells_by_master": dict(sorted(by_master.items())),
        "logic_cells": len(logic),
        "spare_share_pct": round(share, 3),
        "tie_offs": tie_offs,
        "spare_inputs": inputs_expected,
        "tie_cells": sum(1 for key in keys if TIE in clusters[key]),
        "max_distance_um": round(largest, 3) if finite else None,
        "max_distance_at_um": rounded(worst_at, 2) if finite else None,
        "max_distance_to": f"spare_{worst_to}" if finite else None,
        "max_distance_limit_um": max_distance,
        "sample_step_um": step,
        "sample_points": samples,
        "macro_halo_um": halo,
        "keepout_um": rounded(keepout),
        "cluster_centres_um": {f"spare_{key}": rounded(centre, 3) for key, centre in sorted(centres.items())},
        "fault_count": len(faults),
    }
    notes.append(f"{len(keys)} clusters, {len(spares)} spare cells, {share:.2f}% of {len(logic)} logic cells; "
                 f"{tie_offs} of {inputs_expected} spare inputs tied; largest distance "
                 + (f"{largest:.2f} um at {rounded(worst_at, 2)} to spare_{worst_to}" if finite else "not measured")
                 + f" (at most {max_distance:g} um, {samples} points on a {step:g} um grid)")
    notes.append("by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    return result("spares", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um from any point of the standard-cell area to a cluster")
    parser.add_argument("--step", type=float, default=1.0, help="sampling grid, um")
    parser.add_argument("--halo", type=float, default=MACRO_HALO, help="macro halo, um")
    parser.add_argument("--min-share", type=float, default=None, help="least spare share of the logic cells, percent (off unless given)")
    parser.add_argument("--json", help="write the figures and faults here")
    args = parser.parse_args()
    if args.step <= 0:
        parser.error("--step must be positive")
    try:
        outcome = run(Layout(args.def_file, Library()), args.max_distance, args.step, args.halo, args.min_share)
    except (OSError, ValueError) as error:  # a check that can't run fails
        outcome = result("spares", [f"can't run: {type(error).__name__}: {error}"], {})
    if args.json:
        os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(outcome, handle, indent=1)
            handle.write("\n")
    return print_result(outcome)


if __name__ == "__main__":
    sys.exit(main())
