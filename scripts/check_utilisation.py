#!/usr/bin/env python3
"""Fails when cells, taps and macros fill the core less the keep-out outside the target band."""

import argparse
import sys

from layout_model import Layout, Library, keepout_box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=54.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent points either way")
    args = parser.parse_args()

    layout = Layout(args.def_file, Library())
    core = layout.core()
    keepout = keepout_box(core)
    free = (core[2] - core[0]) * (core[3] - core[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    used = 0.0
    unknown = []
    for cell in layout.components:
        size = layout.library.cells.get(cell["master"])
        if size is None:
            unknown.append(cell["name"])
            continue
        if cell["master"].startswith(("FILLER", "DECAP")):
            continue
        used += size["width"] * size["height"]
    share = 100.0 * used / free
    failed = abs(share - args.target) > args.tolerance or unknown
    print(f"utilisation: {used:.1f} um2 of cells, taps and macros over {free:.1f} um2 of core less keep-out: "
          f"{share:.2f}% (target {args.target:.1f} +-{args.tolerance:.1f})")
    for name in unknown[:10]:
        print(f"utilisation: cell of unknown size {name}")
    print("CHECK FAIL utilisation" if failed else "CHECK PASS utilisation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
