#!/usr/bin/env python3
"""Reader of the pin map (flow/pin_map.toml, R5-2): every signal pin's edge, layer and position.

load() reads the map strictly and expands each group into its pins, with each pin's centre and shape
in database units (1 nm); it raises PinMapError on a key it does not know, a position off the
layer's track grid or outside its edge's stretch, a pitch below the map's least pitch, two groups
closer than the map's group gap, a port named twice, or a bus range it cannot read. The floorplan,
scripts/check_pin_map.py and the pin table of doc/integration.rst all read the map through it.

    pin_map.py tcl [--map MAP]                  one line a pin for flow/floorplan.tcl:
                                                NAME GROUP EDGE LAYER X_UM Y_UM W_UM H_UM
    pin_map.py table [--map MAP]                the pin table (reStructuredText) on stdout
    pin_map.py doc --check|--write [--map MAP] --doc DOC
                                                the generated pin table between the lines
                                                  .. begin generated: scripts/pin_map.py from MAP
                                                  .. end generated
                                                of DOC: --check exits 1 naming each differing line
                                                (or missing markers), --write rewrites it in place
"""

import argparse
import difflib
import re
import sys
import tomllib

DBU = 1000
EDGES = ("west", "east", "south")
# an edge's pins run along y (west, east) or x (south) and reach the die edge across it
ALONG_AXIS = {"west": "y", "east": "y", "south": "x"}
EDGE_DIRECTION = {"west": "horizontal", "east": "horizontal", "south": "vertical"}
TOP_KEYS = {"die_um", "grid", "pin", "edge", "rules", "group"}
GRID_KEYS = {"direction", "offset_um", "pitch_um"}
PIN_KEYS = {"along_um", "depth_um"}
EDGE_KEYS = {"layer", "low_um", "high_um", "escape_um"}
RULE_KEYS = {"pitch_min_tracks", "group_gap_tracks"}
GROUP_KEYS = {"name", "interface", "edge", "unit", "start_um", "pitch_um", "pins"}
BUS = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
BEGIN = ".. begin generated: scripts/pin_map.py from {source}"
END = ".. end generated"
DEFAULT_MAP = "flow/pin_map.toml"


class PinMapError(Exception):
    pass


def to_dbu(value, what):
    """A length in um as whole database units; a value off the 1 nm grid is an error."""
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise PinMapError(f"{what}: {value!r} is not a number")
    scaled = value * DBU
    whole = round(scaled)
    if abs(scaled - whole) > 1e-6:
        raise PinMapError(f"{what}: {value} um is off the 1 nm grid")
    return whole


def keys_of(table, allowed, what):
    if not isinstance(table, dict):
        raise PinMapError(f"{what}: not a table")
    unknown = sorted(set(table) - allowed)
    missing = sorted(allowed - set(table))
    if unknown:
        raise PinMapError(f"{what}: unknown keys {', '.join(unknown)}")
    if missing:
        raise PinMapError(f"{what}: missing keys {', '.join(missing)}")


def expand(entry, what):
    """The port names of one pins entry: NAME, NAME[i] or NAME[a:b] in the written order."""
    if not isinstance(entry, str):
        raise PinMapError(f"{what}: {entry!r} is not a string")
    bus = BUS.match(entry)
    if bus:
        base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
        if first == last:
            raise PinMapError(f"{what}: range {entry} has one bit, write {base}[{first}]")
        step = 1 if last > first else -1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    if NAME.match(entry):
        return [entry]
    raise PinMapError(f"{what}: cannot read pin entry {entry!r}")


class PinMap:
    """The map as read: die, grids, pin shapes, edges, rules, groups, and pins in map order."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except OSError as error:
            raise PinMapError(f"{path}: {error.strerror}") from error
        except tomllib.TOMLDecodeError as error:
            raise PinMapError(f"{path}: {error}") from error
        keys_of(data, TOP_KEYS, path)
        die = data["die_um"]
        if not (isinstance(die, list) and len(die) == 2):
            raise PinMapError(f"{path}: die_um wants [width, height]")
        self.die = tuple(to_dbu(value, "die_um") for value in die)

        self.grid = {}
        for layer, table in data["grid"].items():
            keys_of(table, GRID_KEYS, f"grid.{layer}")
            if table["direction"] not in ("horizontal", "vertical"):
                raise PinMapError(f"grid.{layer}: direction {table['direction']!r}")
            pitch = to_dbu(table["pitch_um"], f"grid.{layer}.pitch_um")
            if pitch <= 0:
                raise PinMapError(f"grid.{layer}: pitch must be positive")
            self.grid[layer] = {"direction": table["direction"], "offset": to_dbu(table["offset_um"], f"grid.{layer}.offset_um"),
                                "pitch": pitch}
        self.shape = {}
        for layer, table in data["pin"].items():
            keys_of(table, PIN_KEYS, f"pin.{layer}")
            self.shape[layer] = {"along": to_dbu(table["along_um"], f"pin.{layer}.along_um"),
                                 "depth": to_dbu(table["depth_um"], f"pin.{layer}.depth_um")}
            if self.shape[layer]["along"] % 2:
                raise PinMapError(f"pin.{layer}: along_um must be an even number of nm, so the pin centres on its track")
        self.edges = {}
        for edge, table in data["edge"].items():
            if edge not in EDGES:
                raise PinMapError(f"edge.{edge}: not one of {', '.join(EDGES)}")
            keys_of(table, EDGE_KEYS, f"edge.{edge}")
            layer = table["layer"]
            if layer not in self.grid or layer not in self.shape:
                raise PinMapError(f"edge.{edge}: layer {layer} has no [grid.{layer}] or [pin.{layer}]")
            if self.grid[layer]["direction"] != EDGE_DIRECTION[edge]:
                raise PinMapError(f"edge.{edge}: {layer} is {self.grid[layer]['direction']}, the {edge} edge needs a "
                                  f"{EDGE_DIRECTION[edge]} layer to be reached right-way")
            low = to_dbu(table["low_um"], f"edge.{edge}.low_um")
            high = to_dbu(table["high_um"], f"edge.{edge}.high_um")
            length = self.die[1] if ALONG_AXIS[edge] == "y" else self.die[0]
            if not 0 <= low < high <= length:
                raise PinMapError(f"edge.{edge}: stretch {low / DBU}..{high / DBU} um outside the die edge")
            escape = to_dbu(table["escape_um"], f"edge.{edge}.escape_um")
            depth = self.die[0] if ALONG_AXIS[edge] == "y" else self.die[1]
            if not 0 < escape <= depth:
                raise PinMapError(f"edge.{edge}: escape_um {escape / DBU} outside the die")
            self.edges[edge] = {"layer": layer, "low": low, "high": high, "escape": escape}
        keys_of(data["rules"], RULE_KEYS, "rules")
        self.rules = {"pitch_min_tracks": data["rules"]["pitch_min_tracks"],
                      "group_gap_tracks": data["rules"]["group_gap_tracks"]}
        for key in ("pitch_min_tracks", "group_gap_tracks"):
            if not isinstance(self.rules[key], int) or self.rules[key] < 1:
                raise PinMapError(f"rules.{key}: a whole number of tracks, at least 1")

        self.groups = []
        self.pins = []
        seen = {}
        names = set()
        for number, table in enumerate(data["group"], 1):
            what = f"group {number}"
            keys_of(table, GROUP_KEYS, what)
            name = table["name"]
            what = f"group {name}"
            if name in names:
                raise PinMapError(f"{what}: name used twice")
            names.add(name)
            edge = table["edge"]
            if edge not in self.edges:
                raise PinMapError(f"{what}: edge {edge!r} has no [edge.{edge}]")
            layer = self.edges[edge]["layer"]
            grid = self.grid[layer]
            start = to_dbu(table["start_um"], f"{what}.start_um")
            pitch = to_dbu(table["pitch_um"], f"{what}.pitch_um")
            if (start - grid["offset"]) % grid["pitch"]:
                raise PinMapError(f"{what}: start {start / DBU} um is off the {layer} tracks "
                                  f"({grid['offset'] / DBU} + k * {grid['pitch'] / DBU} um)")
            if pitch % grid["pitch"] or pitch < self.rules["pitch_min_tracks"] * grid["pitch"]:
                raise PinMapError(f"{what}: pitch {pitch / DBU} um is not a whole number of {layer} tracks of at least "
                                  f"{self.rules['pitch_min_tracks']}")
            if not isinstance(table["pins"], list) or not table["pins"]:
                raise PinMapError(f"{what}: pins must be a non-empty list")
            ports = [port for entry in table["pins"] for port in expand(entry, what)]
            group = {"name": name, "interface": table["interface"], "edge": edge, "layer": layer, "unit": table["unit"],
                     "start": start, "pitch": pitch, "entries": list(table["pins"]), "pins": []}
            for index, port in enumerate(ports):
                if port in seen:
                    raise PinMapError(f"{what}: {port} is already in group {seen[port]}")
                seen[port] = name
                along = start + index * pitch
                if not self.edges[edge]["low"] <= along <= self.edges[edge]["high"]:
                    raise PinMapError(f"{what}: {port} at {along / DBU} um lies outside the {edge} stretch "
                                      f"{self.edges[edge]['low'] / DBU}..{self.edges[edge]['high'] / DBU} um")
                pin = {"name": port, "group": name, "edge": edge, "layer": layer, "index": index, "along": along,
                       "track": (along - grid["offset"]) // grid["pitch"]}
                pin["box"] = self.box(edge, layer, along)
                pin["centre"] = ((pin["box"][0] + pin["box"][2]) // 2, (pin["box"][1] + pin["box"][3]) // 2)
                group["pins"].append(pin)
                self.pins.append(pin)
            self.groups.append(group)
        self._check_spacing()
        self.by_name = {pin["name"]: pin for pin in self.pins}

    def box(self, edge, layer, along):
        """Pin rectangle (x0, y0, x1, y1) in dbu: along_um wide about the centre, depth_um in from the edge."""
        half = self.shape[layer]["along"] // 2
        depth = self.shape[layer]["depth"]
        width, height = self.die
        if edge == "west":
            return (0, along - half, depth, along + half)
        if edge == "east":
            return (width - depth, along - half, width, along + half)
        return (along - half, 0, along + half, depth)

    def _check_spacing(self):
        for edge in self.edges:
            pins = sorted((pin for pin in self.pins if pin["edge"] == edge), key=lambda pin: pin["along"])
            track = self.grid[self.edges[edge]["layer"]]["pitch"]
            for before, after in zip(pins, pins[1:]):
                distance = after["along"] - before["along"]
                if before["group"] == after["group"]:
                    continue
                if distance < self.rules["group_gap_tracks"] * track:
                    raise PinMapError(f"{before['name']} ({before['group']}) and {after['name']} ({after['group']}) on the "
                                      f"{edge} edge are {distance / DBU} um apart, less than the group gap of "
                                      f"{self.rules['group_gap_tracks']} tracks")
            # groups contiguous: no pin of another group between a group's first and last pin
            for group in (g for g in self.groups if g["edge"] == edge):
                low, high = group["pins"][0]["along"], group["pins"][-1]["along"]
                intruders = [pin["name"] for pin in pins if pin["group"] != group["name"] and low <= pin["along"] <= high]
                if intruders:
                    raise PinMapError(f"group {group['name']}: {', '.join(intruders[:4])} stand between its first and last pin")


def load(path=DEFAULT_MAP):
    return PinMap(path)


def um(value):
    return f"{value / DBU:.3f}"


def tcl_lines(pin_map):
    lines = []
    for pin in pin_map.pins:
        x0, y0, x1, y1 = pin["box"]
        lines.append(f"{pin['name']} {pin['group']} {pin['edge']} {pin['layer']} {um((x0 + x1) / 2)} {um((y0 + y1) / 2)} "
                     f"{um(x1 - x0)} {um(y1 - y0)}")
    return lines


def order_text(group):
    """Order of a group's pins along its edge, from its low end, with bus ranges kept."""
    end = "south" if ALONG_AXIS[group["edge"]] == "y" else "west"
    return f"from the {end}: " + ", ".join(f"``{entry}``" for entry in group["entries"])


def table_lines(pin_map, source):
    """The pin table: one row a group, in map order."""
    lines = [
        BEGIN.format(source=source),
        f".. Generated by scripts/pin_map.py from {source}; do not edit by hand. Rerun",
        ".. make pin-map-doc-write after a change of the map; make pin-map-doc checks this table.",
        "",
        ".. list-table:: pin map (um, block coordinates; position = first + i x pitch along the edge)",
        "   :header-rows: 1",
        "",
        "   * - group",
        "     - interface",
        "     - edge",
        "     - layer",
        "     - pins",
        "     - first",
        "     - last",
        "     - pitch",
        "     - order",
    ]
    for group in pin_map.groups:
        axis = ALONG_AXIS[group["edge"]]
        lines += [
            f"   * - ``{group['name']}``",
            f"     - {group['interface']}",
            f"     - {group['edge']}",
            f"     - {group['layer']}",
            f"     - {len(group['pins'])}",
            f"     - {axis} = {um(group['pins'][0]['along'])}",
            f"     - {axis} = {um(group['pins'][-1]['along'])}",
            f"     - {um(group['pitch'])}",
            f"     - {order_text(group)}",
        ]
    lines.append(END)
    return lines


def doc_section(text, source):
    """(start, end) line indices of the generated section, end inclusive; PinMapError without markers."""
    lines = text.splitlines()
    begin = BEGIN.format(source=source)
    starts = [i for i, line in enumerate(lines) if line.strip() == begin]
    if len(starts) != 1:
        raise PinMapError(f"want one line '{begin}', found {len(starts)}")
    ends = [i for i in range(starts[0], len(lines)) if lines[i].strip() == END]
    if not ends:
        raise PinMapError(f"no line '{END}' after '{begin}'")
    return starts[0], ends[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("tcl", "table", "doc"))
    parser.add_argument("--map", default=DEFAULT_MAP)
    parser.add_argument("--doc")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--check", action="store_true")
    mode.add_argument("--write", action="store_true")
    args = parser.parse_args()
    try:
        pin_map = load(args.map)
        if args.command == "tcl":
            print("\n".join(tcl_lines(pin_map)))
            return 0
        wanted = table_lines(pin_map, args.map)
        if args.command == "table":
            print("\n".join(wanted))
            return 0
        if not args.doc or not (args.check or args.write):
            parser.error("doc needs --doc and one of --check, --write")
        with open(args.doc) as handle:
            text = handle.read()
        start, end = doc_section(text, args.map)
        lines = text.splitlines()
        found = lines[start:end + 1]
        if args.write:
            rest = lines[:start] + wanted + lines[end + 1:]
            with open(args.doc, "w") as handle:
                handle.write("\n".join(rest) + "\n")
            print(f"pin-map-doc: {args.doc} lines {start + 1}-{start + len(wanted)} written from {args.map}")
            return 0
        if found == wanted:
            print(f"pin-map-doc: {args.doc} pin table equals {args.map} ({len(pin_map.groups)} groups, "
                  f"{len(pin_map.pins)} pins)")
            print("CHECK PASS pin_map_doc")
            return 0
        for line in difflib.unified_diff(found, wanted, f"{args.doc} (lines {start + 1}-{end + 1})", args.map,
                                         lineterm="", n=0):
            print(f"pin-map-doc: {line}")
        print("CHECK FAIL pin_map_doc")
        return 1
    except PinMapError as error:
        print(f"pin-map: {args.map}: {error}")
        print("CHECK FAIL pin_map")
        return 1
    except OSError as error:
        print(f"pin-map: {error}")
        print("CHECK FAIL pin_map")
        return 1


if __name__ == "__main__":
    sys.exit(main())
