"""Reader for the parts of LEF and DEF that the own layout checks need.

Library: cell sizes and classes, routing layer order and default widths, and the geometry of
each LEF via. Layout: die, rows, components, pins with their shapes, blockages, and the wiring
of SPECIALNETS and NETS (wire segments, RECT patches and vias of every layer, regular and
special), read strictly: a token of the routing grammar that the reader does not know is kept in
Layout.unparsed, and a check that finds any fails, since it could not judge the whole layout.
"""

import gzip
import os
import re

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
DEFAULT_LEFS = [
    os.path.join(PLATFORM_LEF, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram7_2048x39.lef",
    )
]

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r"\(\s*[^)]*\)|[^\s()]+")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def transform(box, orient):
    """Box (x0, y0, x1, y1) about the origin, turned by a DEF orientation."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    if orient == "N":
        turned = corners
    elif orient == "S":
        turned = [(-x, -y) for x, y in corners]
    elif orient == "W":
        turned = [(-y, x) for x, y in corners]
    elif orient == "E":
        turned = [(y, -x) for x, y in corners]
    elif orient == "FN":
        turned = [(-x, y) for x, y in corners]
    elif orient == "FS":
        turned = [(x, -y) for x, y in corners]
    elif orient == "FW":
        turned = [(y, x) for x, y in corners]
    elif orient == "FE":
        turned = [(-y, -x) for x, y in corners]
    else:
        raise ValueError(f"orientation {orient}")
    xs = [x for x, _ in turned]
    ys = [y for _, y in turned]
    return (min(xs), min(ys), max(xs), max(ys))


class Library:
    """Cell sizes and classes, routing layers with their default widths, and LEF via geometry."""

    def __init__(self, paths=None):
        self.cells = {}
        self.vias = {}
        self.layers = []
        self.widths = {}
        for path in paths or DEFAULT_LEFS:
            self._read(read_text(path))

    def _read(self, text):
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name = match.group(1)
            if name not in self.layers:
                self.layers.append(name)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width and name not in self.widths:
                self.widths[name] = float(width.group(1))
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            rects = []
            layer = None
            for statement in match.group(2).split(";"):
                words = statement.split()
                # the header word (DEFAULT) and the first LAYER share a statement
                while words and words[0] not in ("LAYER", "RECT", "POLYGON"):
                    words = words[1:]
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON") and layer:
                    values = [float(v) for v in NUMBER.findall(" ".join(words[1:]))]
                    xs, ys = values[0::2], values[1::2]
                    rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            self.vias[match.group(1)] = rects
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            self.cells[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part) if kind else "CORE",
            }


class Layout:
    """Die, rows, components, pins, blockages and wiring of one DEF file; sizes in microns.

    Wiring is read on demand by shapes(), which yields one box a wire segment, RECT patch or
    via layer; unknown routing tokens go to self.unparsed."""

    def __init__(self, path, library):
        self.path = path
        text = read_text(path)
        self.library = library
        self.unparsed = []
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.scale = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site = library_site(match.group(2))
            x = int(match.group(3)) / self.scale
            y = int(match.group(4)) / self.scale
            count_x = int(match.group(6))
            step_x = int(match.group(8)) / self.scale
            self.rows.append((x, y, x + count_x * step_x, y + site[1]))
        self.ndr_widths = self._ndrs(section(text, "NONDEFAULTRULES"))
        self.via_shapes = {name: [(layer, *(round(v * self.scale) for v in box)) for layer, *box in rects]
                           for name, rects in library.vias.items()}
        self.via_shapes.update(self._def_vias(section(text, "VIAS")))
        self.components = self._components(section(text, "COMPONENTS"))
        self.pins = self._pins(section(text, "PINS"))
        self.blockages = self._blockages(section(text, "BLOCKAGES"))
        self._wiring_text = {"SPECIALNETS": section(text, "SPECIALNETS"), "NETS": section(text, "NETS")}
        self.net_counts = {name: len(re.findall(r"^\s*-\s", body, re.M)) for name, body in self._wiring_text.items()}

    def core(self):
        """Bounding box of the rows."""
        if not self.rows:
            raise ValueError(f"{self.path}: no ROW statements")
        return (
            min(row[0] for row in self.rows),
            min(row[1] for row in self.rows),
            max(row[2] for row in self.rows),
            max(row[3] for row in self.rows),
        )

    def _ndrs(self, body):
        widths = {}
        for statement in statements(body):
            name = re.match(r"-\s+(\S+)", statement)
            if name:
                widths[name.group(1)] = {layer: int(width) for layer, width in
                                         re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
        return widths

    def _def_vias(self, body):
        """Shapes in DBU of each DEF via: RECT/POLYGON lists, or a cut array by VIARULE parameters."""
        vias = {}
        for statement in statements(body):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            shapes = []
            for layer, points in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
                values = [int(v) for v in re.findall(r"-?\d+", points)]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if rule:
                def field(key, count, default):
                    found = re.search(r"\+\s*%s%s" % (key, r"\s+(-?\d+)" * count), statement)
                    return [int(v) for v in found.groups()] if found else default
                cut_w, cut_h = field("CUTSIZE", 2, None) or (0, 0)
                space_x, space_y = field("CUTSPACING", 2, [0, 0])
                bot_x, bot_y, top_x, top_y = field("ENCLOSURE", 4, [0, 0, 0, 0])
                rows, cols = field("ROWCOL", 2, [1, 1])
                origin_x, origin_y = field("ORIGIN", 2, [0, 0])
                off = field("OFFSET", 4, [0, 0, 0, 0])
                half_w = (cols * cut_w + (cols - 1) * space_x) / 2.0
                half_h = (rows * cut_h + (rows - 1) * space_y) / 2.0
                bottom, cut, top = rule.groups()
                shapes.append((cut, origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h))
                shapes.append((bottom, origin_x + off[0] - half_w - bot_x, origin_y + off[1] - half_h - bot_y,
                               origin_x + off[0] + half_w + bot_x, origin_y + off[1] + half_h + bot_y))
                shapes.append((top, origin_x + off[2] - half_w - top_x, origin_y + off[3] - half_h - top_y,
                               origin_x + off[2] + half_w + top_x, origin_y + off[3] + half_h + top_y))
            if not shapes:
                self.unparsed.append(f"VIAS {words[1]}: no shapes read")
            vias[words[1]] = shapes
        return vias

    def _blockages(self, body):
        """(layer or PLACEMENT, x0, y0, x1, y1) of each rectangular blockage."""
        found = []
        for statement in statements(body):
            kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
            corners = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if kind and corners:
                layer = kind.group(2) or "PLACEMENT"
                found.append((layer, *(int(value) / self.scale for value in corners.groups())))
            else:
                self.unparsed.append(f"BLOCKAGES: {statement[:80]}")
        return found

    def _components(self, body):
        found = []
        for statement in statements(body):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                self.unparsed.append(f"COMPONENTS: {statement[:80]}")
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            cell = self.library.cells.get(match.group(2))
            entry = {"name": match.group(1), "master": match.group(2), "placed": bool(place)}
            if place and cell:
                x = int(place.group(2)) / self.scale
                y = int(place.group(3)) / self.scale
                width, height = cell["width"], cell["height"]
                if place.group(4) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                entry.update(box=(x, y, x + width, y + height), orient=place.group(4), kind=cell["class"])
            found.append(entry)
        return found

    def _pins(self, body):
        """Pins with their first layer and placement, and every port shape as (layer, box) in microns."""
        found = []
        for statement in statements(body):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                self.unparsed.append(f"PINS: {statement[:80]}")
                continue
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            ports = re.split(r"\+\s*PORT\b", statement)
            if len(ports) == 1:
                ports = [statement]
            else:
                ports = ports[1:]
            shapes = []
            first_at = None
            for port in ports:
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                    self.unparsed.append(f"PINS {match.group(1)}: POLYGON or VIA port shapes")
                if not place:
                    continue
                x = int(place.group(2))
                y = int(place.group(3))
                if first_at is None:
                    first_at = (x / self.scale, y / self.scale)
                for layer, *values in rects:
                    box = transform(tuple(int(v) for v in values), place.group(4))
                    shapes.append((layer, (box[0] + x) / self.scale, (box[1] + y) / self.scale,
                                   (box[2] + x) / self.scale, (box[3] + y) / self.scale))
            found.append({
                "name": match.group(1).replace("\\", ""),
                "layer": shapes[0][0] if shapes else None,
                "at": first_at,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            })
        return found

    def shapes(self, sections=("SPECIALNETS", "NETS")):
        """Yields (layer, x0, y0, x1, y1, net, special, kind) in microns for every wire segment (widened
        by half its width on each side and at each end), RECT patch and via layer of the wiring;
        kind is wire, wire end, patch, rect, polygon or 'via NAME'."""
        for name in sections:
            special = name == "SPECIALNETS"
            for match in re.finditer(r"[^;]*;", self._wiring_text[name]):
                statement = match.group(0)
                if not statement.strip() or statement.strip() == ";":
                    continue
                for shape in self._net_shapes(statement[:-1], special):
                    yield shape

    def _net_shapes(self, statement, special):
        scale = self.scale
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] != "-":
            self.unparsed.append(f"{'SPECIALNETS' if special else 'NETS'}: {statement.strip()[:80]}")
            return
        net = tokens[1]
        ndr = None
        index = 2
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token.startswith("("):
                index += 1
                continue
            if token == "+":
                keyword = tokens[index + 1] if index + 1 < count else ""
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    if keyword == "SHIELD":
                        index += 1
                    index = yield from self._path(tokens, index, net, special, ndr)
                elif keyword in ("RECT", "POLYGON") and special:
                    layer = tokens[index]
                    points = []
                    index += 1
                    while index < count and tokens[index].startswith("("):
                        points.append([int(v) for v in tokens[index].strip("() ").split()])
                        index += 1
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    if len(points) < 2:
                        self.unparsed.append(f"SPECIALNETS {net}: {keyword} with {len(points)} points")
                        continue
                    yield (layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale, net, special, keyword.lower())
                elif keyword == "VIA" and special:
                    name = tokens[index]
                    index += 1
                    orient = "N"
                    if index < count and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    while index < count and tokens[index].startswith("("):
                        x, y = (int(v) for v in tokens[index].strip("() ").split()[:2])
                        index += 1
                        yield from self._via(name, orient, x, y, net, special)
                elif keyword == "NONDEFAULTRULE":
                    ndr = tokens[index]
                    index += 1
                elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY",
                                 "VOLTAGE", "SHIELDNET", "SPECIAL"):
                    index += 0 if keyword == "SPECIAL" else 1
                elif keyword == "FIXEDBUMP":
                    pass
                elif keyword == "PROPERTY":
                    index += 2
                else:
                    self.unparsed.append(f"{'SPECIALNETS' if special else 'NETS'} {net}: + {keyword}")
                    return
                continue
            if token == "MUSTJOIN":
                index += 1
                continue
            self.unparsed.append(f"{'SPECIALNETS' if special else 'NETS'} {net}: {token}")
            return

    def _via(self, name, orient, x, y, net, special, do=None):
        shapes = self.via_shapes.get(name)
        if shapes is None:
            self.unparsed.append(f"via {name} of {net}: not defined in the LEF or the DEF")
            return
        scale = self.scale
        columns, rows, step_x, step_y = do or (1, 1, 0, 0)
        for layer, *box in shapes:
            turned = transform(tuple(box), orient)
            yield (layer, (x + turned[0]) / scale, (y + turned[1]) / scale,
                   (x + turned[2] + (columns - 1) * step_x) / scale, (y + turned[3] + (rows - 1) * step_y) / scale,
                   net, special, "via " + name)

    def _via_layers(self, name):
        layers = [layer for layer, *_ in self.via_shapes.get(name, [])]
        metals = sorted({layer for layer in layers if layer in self.library.layers and layer.startswith("M")},
                        key=self.library.layers.index)
        return metals

    def _path(self, tokens, index, net, special, ndr):
        """One wiring statement from its first layer name to the next '+' option or the end;
        yields its shapes and returns the index after it."""
        scale = self.scale
        count = len(tokens)
        what = "SPECIALNETS" if special else "NETS"
        while True:
            if index >= count:
                self.unparsed.append(f"{what} {net}: path without a layer")
                return index
            layer = tokens[index]
            index += 1
            width = None
            if special:
                if index < count and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index])
                    index += 1
                else:
                    self.unparsed.append(f"{what} {net}: special wire on {layer} without a width")
                    return count
                while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            taper = False
            while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK") and not special:
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    taper = True
                    index += 2
                else:
                    index += 2
            if width is None:
                default = self.library.widths.get(layer)
                if default is None:
                    self.unparsed.append(f"{what} {net}: layer {layer} has no width in the LEF")
                    return count
                width = round(default * scale)
                if ndr and not taper and layer in self.ndr_widths.get(ndr, {}):
                    width = max(width, self.ndr_widths[ndr][layer])
            half = width / 2.0
            last = None
            last_extension = 0
            drew = False
            while index < count:
                token = tokens[index]
                if token.startswith("("):
                    values = token.strip("() ").split()
                    if len(values) not in (2, 3):
                        self.unparsed.append(f"{what} {net}: point {token}")
                        return count
                    try:
                        point = (
                            last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]),
                        )
                    except (TypeError, ValueError):
                        self.unparsed.append(f"{what} {net}: point {token}")
                        return count
                    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else half
                    # each end extends by its own value; the box takes the larger of the two ends
                    grow = max(half, extension, last_extension)
                    last_extension = extension
                    if last is not None:
                        yield (layer, (min(last[0], point[0]) - grow) / scale, (min(last[1], point[1]) - grow) / scale,
                               (max(last[0], point[0]) + grow) / scale, (max(last[1], point[1]) + grow) / scale,
                               net, special, "wire")
                        drew = True
                    last = point
                    index += 1
                elif token == "MASK":
                    index += 2
                elif token == "RECT":
                    values = tokens[index + 1].strip("() ").split() if index + 1 < count else []
                    if last is None or len(values) != 4:
                        self.unparsed.append(f"{what} {net}: RECT without a point or four offsets")
                        return count
                    dx0, dy0, dx1, dy1 = (int(v) for v in values)
                    yield (layer, (last[0] + min(dx0, dx1)) / scale, (last[1] + min(dy0, dy1)) / scale,
                           (last[0] + max(dx0, dx1)) / scale, (last[1] + max(dy0, dy1)) / scale, net, special, "patch")
                    drew = True
                    index += 2
                elif token == "VIRTUAL":
                    values = tokens[index + 1].strip("() ").split() if index + 1 < count else []
                    if last is None or len(values) != 2:
                        self.unparsed.append(f"{what} {net}: VIRTUAL without a point")
                        return count
                    last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                    index += 2
                elif token in self.via_shapes:
                    if last is None:
                        self.unparsed.append(f"{what} {net}: via {token} without a point")
                        return count
                    index += 1
                    orient = "N"
                    if index < count and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    do = None
                    if index < count and tokens[index] == "DO":
                        try:
                            do = (int(tokens[index + 1]), int(tokens[index + 3]), int(tokens[index + 5]), int(tokens[index + 6]))
                        except (IndexError, ValueError):
                            self.unparsed.append(f"{what} {net}: via array {' '.join(tokens[index:index + 7])}")
                            return count
                        index += 7
                    yield from self._via(token, orient, last[0], last[1], net, special, do)
                    drew = True
                    metals = self._via_layers(token)
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if layer == metals[0] else metals[0]
                        default = self.library.widths.get(layer)
                        if not special and default is not None:
                            half = max(round(default * scale), self.ndr_widths.get(ndr, {}).get(layer, 0)) / 2.0
                elif token in ("NEW", "+"):
                    break
                else:
                    self.unparsed.append(f"{what} {net}: {token}")
                    return count
            if last is not None and not drew:
                # a lone point: the wire end itself
                yield (layer, (last[0] - half) / scale, (last[1] - half) / scale,
                       (last[0] + half) / scale, (last[1] + half) / scale, net, special, "wire end")
            if index < count and tokens[index] == "NEW":
                index += 1
                continue
            return index


def library_site(name):
    """Width and height of the ASAP7 core site in microns."""
    sites = {"asap7sc7p5t": (0.054, 0.27)}
    return sites.get(name, (0.054, 0.27))


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def overlaps(box, other, tolerance=1e-6):
    """True when the interiors of two boxes meet by more than the tolerance, or a point lies inside or on a box."""
    if box[0] == box[2] and box[1] == box[3]:
        return other[0] <= box[0] <= other[2] and other[1] <= box[1] <= other[3]
    return (box[0] + tolerance < other[2] and other[0] + tolerance < box[2]
            and box[1] + tolerance < other[3] and other[1] + tolerance < box[3])


def keepout_box(die, width=30.0, height=24.0):
    """The monitor keep-out at the north-east corner of the die (R4-1)."""
    return (die[2] - width, die[3] - height, die[2], die[3])


def overlap_area(box, other):
    """Area shared by two boxes."""
    return max(0.0, min(box[2], other[2]) - max(box[0], other[0])) * max(0.0, min(box[3], other[3]) - max(box[1], other[1]))


def result(check, faults, figures, notes=()):
    """A check's verdict, its figures and faults, as the single checks and check_final.py report them."""
    return {"check": check, "status": "fail" if faults else "pass", "figures": figures,
            "faults": list(faults), "notes": list(notes)}


def print_result(outcome, limit=20, out=None):
    """Prints a result as the single checks always have: notes, faults, then CHECK PASS or FAIL."""
    name = outcome["check"]
    lines = [f"{name}: {note}" for note in outcome["notes"]]
    lines += [f"{name}: {fault}" for fault in outcome["faults"][:limit]]
    if len(outcome["faults"]) > limit:
        lines.append(f"{name}: {len(outcome['faults']) - limit} more")
    lines.append(f"CHECK {'FAIL' if outcome['faults'] else 'PASS'} {name}")
    text = "\n".join(lines)
    print(text, file=out) if out else print(text)
    return 1 if outcome["faults"] else 0


def unparsed_faults(layout, limit=10):
    """Faults for what the reader could not read: a check that can't read all of its input fails."""
    found = [f"unread DEF statement or token in {layout.path}: {text}" for text in layout.unparsed[:limit]]
    if len(layout.unparsed) > limit:
        found.append(f"{len(layout.unparsed) - limit} more unread statements or tokens")
    return found
