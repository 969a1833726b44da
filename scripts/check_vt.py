#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of the standard cells in a DEF (taps and fill aside)."""

import argparse
import sys

from layout_model import Layout, Library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-share", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    layout = Layout(args.def_file, Library())
    cells = [c for c in layout.components if c.get("kind", "CORE").startswith("CORE") and "WELLTAP" not in c.get("kind", "")]
    logic = [c for c in cells if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [c for c in logic if c["master"].endswith("_ASAP7_75t_SL")]
    other = [c for c in logic if not c["master"].endswith(("_ASAP7_75t_SL", "_ASAP7_75t_L"))]
    share = 100.0 * len(slvt) / max(1, len(logic))
    print(f"vt: {len(slvt)} SLVT of {len(logic)} cells, {share:.1f}% (at most {args.max_share:.1f}%); {len(other)} of another Vt")
    failed = share > args.max_share or other
    for cell in other[:10]:
        print(f"vt: not LVT or SLVT: {cell['name']} ({cell['master']})")
    print("CHECK FAIL vt" if failed else "CHECK PASS vt")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
