"""GDS of a routed DEF: KLayout reads the DEF with the kit's layer map, and the cells' own GDS replace their LEF views.

The file is deterministic: the same DEF, LEFs, cell GDS and KLayout version give the same bytes, whatever the
date, time zone, host or folder (review R4-6). KLayout's own order of cells and shapes follows the inputs and is
stable. Two things varied: the library and structure dates, now written as zero, and the LEFs found, which
depended on the working folder (relative LEF paths); every input is now taken by its absolute path.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def save_options(top):
    """GDS writer settings that leave nothing of the run in the file."""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # BGNLIB and BGNSTR dates as zero: by default KLayout writes the local time of the run, which made
    # the release run's digest differ from the committed manifest (runs/release-1.0.rst).
    options.gds2_write_timestamps = False
    # Library name fixed to the top cell's name, not KLayout's default, so a writer change cannot alter it.
    options.gds2_libname = top
    # No file or cell properties and no KLayout context cell: none carries geometry.
    options.gds2_write_file_properties = False
    options.gds2_write_cell_properties = False
    options.write_context_info = False
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout resolves a relative LEF path against the DEF's folder, not the working folder, and skips a
    # LEF it cannot open with only a warning per macro ("Macro not found in LEF file ... creating dummy
    # macro"): release 1.0 lost build/kit/fakeram7_2048x39.lef that way and its output depended on the
    # folder it ran in. Every input is therefore checked and given by its absolute path.
    missing = [path for path in [args.def_file, args.tech] + args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds: missing input {' '.join(missing)}, {args.out} not written")
    args.def_file, args.tech = os.path.abspath(args.def_file), os.path.abspath(args.tech)
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder; a DEF from elsewhere would lose
    # its vias with only a warning, so every LEF is given by its full path.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Placement blockages and regions are no mask shapes.
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # LEF views out, GDS in
    masters = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the top cell and what it places, without the libraries' other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout in any GDS file")
            errors += 1
    for cell in merged.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")

    merged.write(args.out, save_options(args.top))
    print(f"gds: {args.out} written, {merged.cells()} cells, KLayout {db.__version__}")


if __name__ == "__main__":
    main()
