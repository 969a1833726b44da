"""Reader for the LEF geometry that scripts/check_link_macro.py and scripts/check_abstract.py need
and scripts/layout_model.py does not give: one macro's pins and obstructions as rectangles per
layer, and the spacing rules of each layer of a technology LEF. Strict: a statement inside PIN,
PORT or OBS that it does not know (POLYGON, VIA, ITERATE, a RECT without four numbers) is kept in
Macro.unread, and the checks fail on it.
"""

import re

from layout_model import read_text

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


class Macro:
    """One MACRO of a LEF file: name, size, origin, pins {name: {use, direction, shapes}} and
    obstructions [(layer, x0, y0, x1, y1)], in microns, in the macro's own frame."""

    def __init__(self, path, name=None):
        self.path = path
        text = read_text(path)
        macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
        if not macros:
            raise ValueError(f"{path}: no MACRO")
        if name is None:
            if len(macros) != 1:
                raise ValueError(f"{path}: {len(macros)} macros, name one")
            self.name, body = macros[0]
        else:
            chosen = [entry for entry in macros if entry[0] == name]
            if not chosen:
                raise ValueError(f"{path}: no MACRO {name}")
            self.name, body = chosen[0]
        self.unread = []
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            raise ValueError(f"{path}: MACRO {self.name} has no SIZE")
        self.size = (float(size.group(1)), float(size.group(2)))
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
        self.origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        self.pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M)
            shapes = []
            for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", pin_body, re.M | re.S):
                shapes += self._shapes(port, f"PIN {pin}")
            self.pins[pin] = {"use": use.group(1) if use else "SIGNAL",
                              "direction": direction.group(1) if direction else "INOUT", "shapes": shapes}
        obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
        self.obs = self._shapes(obs.group(1), "OBS") if obs else []
        self.has_obs = bool(obs)
        declared = len(re.findall(r"^\s*PIN\s+\S+", body, re.M))
        if declared != len(self.pins):
            self.unread.append(f"{declared} PIN statements, {len(self.pins)} read")

    def _shapes(self, body, where):
        """(layer, x0, y0, x1, y1) of each RECT; anything else but LAYER, CLASS and spacing options is unread."""
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(v) for v in NUMBER.findall(" ".join(w for w in words[1:] if w != "MASK"))]
                if words[1:2] == ["MASK"]:
                    values = values[1:]
                if layer is None or len(values) != 4:
                    self.unread.append(f"{where}: {statement.strip()[:80]}")
                    continue
                x0, y0, x1, y1 = values
                shapes.append((layer, min(x0, x1) + self.origin[0], min(y0, y1) + self.origin[1],
                               max(x0, x1) + self.origin[0], max(y0, y1) + self.origin[1]))
            elif words[0] in ("CLASS", "DESIGNRULEWIDTH", "SPACING"):
                continue
            else:
                self.unread.append(f"{where}: {statement.strip()[:80]}")
        return shapes


def place(box, orient, location, size):
    """A box of the macro's frame placed as DEF places a component: turned by the orientation,
    then moved so that the turned outline's lower-left corner lies on the location."""
    from layout_model import transform
    outline = transform((0.0, 0.0, size[0], size[1]), orient)
    turned = transform(box, orient)
    dx = location[0] - outline[0]
    dy = location[1] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


class Rules:
    """Spacing rules of each layer of a technology LEF: type, minimum width, SPACING, a
    PARALLELRUNLENGTH spacing table, the LEF58 cut spacing table's DEFAULT; and USEMINSPACING OBS."""

    def __init__(self, path):
        text = read_text(path)
        self.path = path
        self.layers = {}
        measure = re.search(r"^\s*CLEARANCEMEASURE\s+(\S+)\s*;", text, re.M)
        self.measure = measure.group(1) if measure else "EUCLIDEAN"
        minspacing = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
        # LEF 5.8: the default is ON (an obstruction is spaced as a minimum-width wire)
        self.obs_min_spacing = (minspacing.group(1) == "ON") if minspacing else True
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            clean = "\n".join(line.split("#")[0] for line in body.splitlines())
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", clean, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", clean, re.M)
            table = None
            found = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", clean, re.M | re.S)
            if found:
                lengths = [float(v) for v in found.group(1).split()]
                rows = []
                for row in re.findall(r"WIDTH\s+([\d.\s]+)", found.group(2)):
                    values = [float(v) for v in row.split()]
                    rows.append((values[0], values[1:]))
                table = (lengths, rows)
            cut_default = re.search(r"LEF58_SPACINGTABLE\s+\"\s*SPACINGTABLE\s+DEFAULT\s+([\d.]+)", clean)
            self.layers[name] = {
                "type": kind.group(1) if kind else None,
                "width": float(width.group(1)) if width else None,
                "spacing": float(spacing.group(1)) if spacing else None,
                "table": table,
                "cut_default": float(cut_default.group(1)) if cut_default else None,
            }

    def spacing(self, layer, width_a, width_b, run=0.0):
        """Minimum spacing between two shapes of the given widths on the layer, and the rule used:
        the table row of the wider width at the largest length column the run reaches; else
        SPACING; else the LEF58 cut table's DEFAULT. None when the layer has no rule."""
        rule = self.layers.get(layer)
        if rule is None:
            return None, f"{layer}: not in the technology LEF"
        wide = max(width_a, width_b)
        if rule["table"]:
            lengths, rows = rule["table"]
            column = max(index for index, length in enumerate(lengths) if run >= length - 1e-9) \
                if any(run >= length - 1e-9 for length in lengths) else 0
            chosen = rows[0]
            for row in rows:
                if wide >= row[0] - 1e-9:
                    chosen = row
            return chosen[1][column], (f"{layer} SPACINGTABLE PARALLELRUNLENGTH {lengths[column]:g}, "
                                       f"row WIDTH {chosen[0]:g} (wider width {wide:.3f})")
        if rule["spacing"] is not None:
            return rule["spacing"], f"{layer} SPACING"
        if rule["cut_default"] is not None:
            return rule["cut_default"], f"{layer} LEF58_SPACINGTABLE DEFAULT"
        return None, f"{layer}: no spacing rule"


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def gap(box, other):
    """Edge distance of two boxes, Euclidean at the corners; 0 when they touch or overlap."""
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def intersection(box, other):
    """The common box of two boxes, or None when their interiors do not meet."""
    x0, y0 = max(box[0], other[0]), max(box[1], other[1])
    x1, y1 = min(box[2], other[2]), min(box[3], other[3])
    if x1 - x0 > 1e-9 and y1 - y0 > 1e-9:
        return (x0, y0, x1, y1)
    return None


def subtract(box, holes):
    """The parts of box outside every hole, as a list of boxes."""
    parts = [box]
    for hole in holes:
        remaining = []
        for part in parts:
            common = intersection(part, hole)
            if common is None:
                remaining.append(part)
                continue
            x0, y0, x1, y1 = part
            if common[1] > y0 + 1e-9:
                remaining.append((x0, y0, x1, common[1]))
            if common[3] < y1 - 1e-9:
                remaining.append((x0, common[3], x1, y1))
            if common[0] > x0 + 1e-9:
                remaining.append((x0, common[1], common[0], common[3]))
            if common[2] < x1 - 1e-9:
                remaining.append((common[2], common[1], x1, common[3]))
        parts = remaining
    return parts
