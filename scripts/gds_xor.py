"""Layout compare of two GDS files (review R4-6): flat XOR of the top cell on every layer/datatype.

    gds_xor.py --top rut A.gds B.gds            compare; exit 0 only with zero differences
    gds_xor.py --top rut --plant IN.gds OUT.gds  copy IN with one planted box (the seen-to-fail case)

The compare takes every layer/datatype present in either file; a layer in one file only counts its
shapes as differences. Per layer it prints the shape counts of A and B, the number of XOR polygons and
their area. Besides polygons it compares, flat over the top cell, the text labels of each layer
(string and position) and the placements of empty cells (the macros' black boxes), which an XOR of
polygons cannot see. KLayout's deep (hierarchical) mode with 4 threads keeps the full-chip compare in
seconds.

Exit status: 0 no difference on any layer; 1 differences; 2 the compare could not run (missing file,
read error, missing top cell, bad argument). Net and instance name properties are not compared.
"""

import argparse
import collections
import os
import sys
import time

import klayout.db as db

THREADS = 4  # pinned, as every tool of the flow


class CompareError(Exception):
    """The compare cannot run; never a pass."""


def load(path, top):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: read error: {error}") from error
    if not layout.has_cell(top):
        raise CompareError(f"{path}: no top cell {top}")
    return layout, layout.cell(top)


def layer_map(layout):
    """(layer, datatype) -> layer index, for every layer the file holds."""
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def texts(layout, cell, index):
    """Flat multiset of (string, x, y) of the labels on one layer."""
    found = collections.Counter()
    if index is None:
        return found
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def black_boxes(layout, cell):
    """Flat multiset of (cell name, transformation) of the placements of cells without shapes."""
    empty = [c.cell_index() for c in layout.each_cell()
             if c.cell_index() != cell.cell_index() and c.bbox().empty()]
    found = collections.Counter()
    if not empty:
        return found
    iterator = db.RecursiveInstanceIterator(layout, cell)
    iterator.targets = empty
    for element in iterator.each():
        trans = element.trans() * element.current_inst_element().specific_trans()
        found[(element.inst_cell().name, str(trans))] += 1
    return found


def compare(path_a, path_b, top):
    layout_a, top_a = load(path_a, top)
    layout_b, top_b = load(path_b, top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"gds_xor: database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")
        return 1, 0
    dbu = layout_a.dbu
    print(f"gds_xor: A {path_a}, B {path_b}, top {top}, dbu {dbu} um")

    store = db.DeepShapeStore()
    store.threads = THREADS
    layers_a = layer_map(layout_a)
    layers_b = layer_map(layout_b)
    differences = 0
    layers = sorted(set(layers_a) | set(layers_b))
    for key in layers:
        index_a, index_b = layers_a.get(key), layers_b.get(key)
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        xor = region_a ^ region_b
        polygons = xor.count()
        area = xor.area() * dbu * dbu
        text_a = texts(layout_a, top_a, index_a)
        text_b = texts(layout_b, top_b, index_b)
        text_diff = sum(((text_a - text_b) + (text_b - text_a)).values())
        where = "" if index_a is not None and index_b is not None else (" (A only)" if index_b is None else " (B only)")
        print(f"gds_xor: layer {key[0]:>3}/{key[1]:<3} shapes A {region_a.count():>9} B {region_b.count():>9}"
              f"  xor {polygons:>6} polygons {area:12.6f} um2  texts A {sum(text_a.values())} B {sum(text_b.values())}"
              f" differ {text_diff}{where}")
        differences += polygons + text_diff

    boxes_a = black_boxes(layout_a, top_a)
    boxes_b = black_boxes(layout_b, top_b)
    box_diff = sum(((boxes_a - boxes_b) + (boxes_b - boxes_a)).values())
    for (name, trans), count in sorted((boxes_a - boxes_b).items()):
        print(f"gds_xor: empty cell {name} at {trans} in A only ({count})")
    for (name, trans), count in sorted((boxes_b - boxes_a).items()):
        print(f"gds_xor: empty cell {name} at {trans} in B only ({count})")
    print(f"gds_xor: empty-cell placements A {sum(boxes_a.values())} B {sum(boxes_b.values())} differ {box_diff}")
    differences += box_diff
    return differences, len(layers)


def plant(path_in, path_out, top, layer, box_um, text):
    """Copy of path_in with one box (or one label at the box's lower left) added to the top cell;
    written as flow/gds.py writes (no dates)."""
    layout, cell = load(path_in, top)
    number, datatype = (int(part) for part in layer.split("/"))
    shapes = cell.shapes(layout.layer(number, datatype))
    if text:
        shapes.insert(db.DText(text, db.DTrans(box_um[0], box_um[1])))
        box_um = f"label {text!r} at {box_um[0]}, {box_um[1]}"
    else:
        shapes.insert(db.DBox(*box_um))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    try:
        layout.write(path_out, options)
    except RuntimeError as error:
        raise CompareError(f"{path_out}: write error: {error}") from error
    print(f"gds_xor: planted {box_um} um on {layer} in {top}: {path_out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plant", action="store_true", help="write B as A with one planted box; no compare")
    parser.add_argument("--plant-layer", default="30/0", help="layer/datatype of the planted box (M3 is 30/0)")
    parser.add_argument("--plant-box", default="10,10,11,11", help="x1,y1,x2,y2 in um (1 x 1 um by default)")
    parser.add_argument("--plant-text", default="", help="plant this label at the box's lower left instead of the box")
    parser.add_argument("a")
    parser.add_argument("b")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        if args.plant:
            box = [float(v) for v in args.plant_box.split(",")]
            if len(box) != 4:
                raise CompareError(f"--plant-box {args.plant_box}: four numbers expected")
            plant(args.a, args.b, args.top, args.plant_layer, box, args.plant_text)
            return 0
        differences, layers = compare(args.a, args.b, args.top)
    except (CompareError, ValueError) as error:
        print(f"gds_xor: ERROR {error}")
        return 2
    seconds = time.monotonic() - start
    if differences:
        print(f"gds_xor: FAIL {differences} differences over {layers} layers ({seconds:.1f} s)")
        return 1
    if layers == 0:
        print("gds_xor: ERROR no layer in either file")
        return 2
    print(f"gds_xor: PASS 0 differences on {layers} layers ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
