"""Reader for the parts of LEF and DEF that the floorplan checks need."""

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


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    """Cell sizes and classes, layer names and via layers from LEF files."""

    def __init__(self, paths=None):
        self.cells = {}
        self.vias = {}
        self.layers = []
        for path in paths or DEFAULT_LEFS:
            self._read(read_text(path))

    def _read(self, text):
        for match in re.finditer(r"^LAYER\s+(\S+)", text, re.M):
            if match.group(1) not in self.layers:
                self.layers.append(match.group(1))
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            self.vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            self.cells[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part) if kind else "CORE",
            }


class Layout:
    """Die, rows, components, pins and wiring of one DEF file, in microns."""

    def __init__(self, path, library):
        text = read_text(path)
        self.library = library
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.scale = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site = library_site(match.group(2))
            x = int(match.group(3)) / self.scale
            y = int(match.group(4)) / self.scale
            count_x = int(match.group(6))
            step_x = int(match.group(8)) / self.scale
            self.rows.append((x, y, x + count_x * step_x, y + site[1]))
        self.via_layers = dict(library.vias)
        self.via_layers.update(self._def_vias(section(text, "VIAS")))
        self.components = self._components(section(text, "COMPONENTS"))
        self.pins = self._pins(section(text, "PINS"))
        self.blockages = self._blockages(section(text, "BLOCKAGES"))
        self.shapes = self._wiring(section(text, "SPECIALNETS"), special=True)
        self.shapes += self._wiring(section(text, "NETS"), special=False)

    def core(self):
        """Bounding box of the rows."""
        return (
            min(row[0] for row in self.rows),
            min(row[1] for row in self.rows),
            max(row[2] for row in self.rows),
            max(row[3] for row in self.rows),
        )

    def _def_vias(self, body):
        vias = {}
        for statement in statements(body):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            layers = set()
            layer_list = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if layer_list:
                layers.update(layer_list.groups())
            layers.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
            vias[words[1]] = layers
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
        return found

    def _components(self, body):
        found = []
        for statement in statements(body):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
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
        found = []
        for statement in statements(body):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            found.append({
                "name": match.group(1).replace("\\", ""),
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            })
        return found

    def _wiring(self, body, special):
        """Boxes (layer, x0, y0, x1, y1) of wire segments and vias, widened by half the wire width."""
        shapes = []
        for statement in statements(body):
            for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
                tokens = re.findall(r"\(\s*[^)]*\)|\S+", path)
                if not tokens:
                    continue
                layer = tokens[0]
                width = 0.0
                position = 1
                if special and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                    width = int(tokens[position]) / self.scale
                    position += 1
                last = None
                index = position
                while index < len(tokens):
                    token = tokens[index]
                    index += 1
                    if token == "+":
                        keyword = tokens[index] if index < len(tokens) else ""
                        index += 1
                        if keyword in ("SHAPE", "STYLE", "MASK"):
                            index += 1
                        elif keyword == "RECT":
                            corners = [int(v) / self.scale for v in re.findall(r"-?\d+", " ".join(tokens[index:index + 2]))]
                            if len(corners) == 4:
                                shapes.append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                                               max(corners[0], corners[2]), max(corners[1], corners[3])))
                            index += 2
                    elif token.startswith("("):
                        values = token.strip("() ").split()
                        if len(values) < 2:
                            continue
                        if last is None:
                            point = (int(values[0]) / self.scale, int(values[1]) / self.scale)
                        else:
                            point = (
                                last[0] if values[0] == "*" else int(values[0]) / self.scale,
                                last[1] if values[1] == "*" else int(values[1]) / self.scale,
                            )
                        if last is not None:
                            half = width / 2.0
                            shapes.append((layer, min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                           max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                        elif index >= len(tokens) or tokens[index] not in self.via_layers:
                            shapes.append((layer, point[0], point[1], point[0], point[1]))
                        last = point
                    elif token in self.via_layers and last is not None:
                        for via_layer in self.via_layers[token]:
                            shapes.append((via_layer, last[0], last[1], last[0], last[1]))
        return shapes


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


def keepout_box(core, width=30.0, height=24.0):
    """The monitor keep-out at the north-east corner of the core."""
    return (core[2] - width, core[3] - height, core[2], core[3])
