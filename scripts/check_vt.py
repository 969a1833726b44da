#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of the standard cells in a DEF (taps and fill aside),
when a cell is of neither LVT nor SLVT, or when the DEF can't be read whole."""

import argparse
import sys

from layout_model import Layout, Library, print_result, result, unparsed_faults


def run(layout, max_share=28.0):
    cells = [c for c in layout.components if c.get("kind", "CORE").startswith("CORE") and "WELLTAP" not in c.get("kind", "")]
    logic = [c for c in cells if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [c for c in logic if c["master"].endswith("_ASAP7_75t_SL")]
    other = [c for c in logic if not c["master"].endswith(("_ASAP7_75t_SL", "_ASAP7_75t_L"))]
    unknown = [c for c in layout.components if "kind" not in c]
    share = 100.0 * len(slvt) / max(1, len(logic))
    faults = []
    if share > max_share:
        faults.append(f"SLVT share {share:.1f}% over {max_share:.1f}%")
    faults += [f"not LVT or SLVT: {cell['name']} ({cell['master']})" for cell in other[:10]]
    faults += [f"cell of unknown master or unplaced: {cell['name']} ({cell['master']})" for cell in unknown[:10]]
    if not logic:
        faults.append("no standard cells read")
    faults += unparsed_faults(layout)
    figures = {"slvt_cells": len(slvt), "logic_cells": len(logic), "slvt_pct": round(share, 2),
               "max_slvt_pct": max_share, "other_vt_cells": len(other)}
    notes = [f"{len(slvt)} SLVT of {len(logic)} cells, {share:.1f}% (at most {max_share:.1f}%); {len(other)} of another Vt"]
    return result("vt", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-share", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    return print_result(run(Layout(args.def_file, Library()), args.max_share))


if __name__ == "__main__":
    sys.exit(main())
