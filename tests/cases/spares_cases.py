#!/usr/bin/env python3
"""Writes the synthetic spare-cell cases for scripts/check_spares.py and scripts/spare_list.py:
an 80 x 50 um die with the flow's 1.08 um core margin, rows cut at the keep-out (30 x 24 um at the
die's north-east corner, R4-1; 1.08 um margin) and at one fakeregfile_128x64 (1 um halo), as
flow/floorplan.tcl cuts them; five clusters of the R4-10 mix, each tied by its own TIELO; a few
logic, tap and fill cells. spares_good.def passes; each other case breaks one rule.

    python3 tests/cases/spares_cases.py [--out tests/cases]

    case                     fault
    spares_good.def          none
    spares_untied.def        spare_01_nand2_1/B left unconnected
    spares_far.def           cluster spare_04 absent: the south-east corner is 40 um from a cluster
    spares_logic_load.def    tie net spare_02_lo also feeds the logic cell u_logic_2/A
    spares_open_output.def   spare_03_sdff/QN drives the logic net n_0
    spares_placed.def        spare_00_buf PLACED, not FIXED
    spares_halo.def          cluster spare_01 moved into the halo of the macro
    spares_keepout.def       cluster spare_03 moved into the keep-out
    spares_master.def        spare_02_xor2 is an XOR2xp5, not the XOR2x2 of the mix
"""

import argparse
import os

SCALE = 1000
SITE_W = 54
SITE_H = 270
DIE = (0, 0, 80028, 50220)
MARGIN = 1080
CORE = (MARGIN, MARGIN, MARGIN + 1442 * SITE_W, MARGIN + 178 * SITE_H)
KEEPOUT = (DIE[2] - 30000, DIE[3] - 24000, DIE[2], DIE[3])
KEEPOUT_MARGIN = 1080
MACRO = ("u_bank.u_macro", "fakeregfile_128x64", 20000, 8100, 8360, 33600)
HALO = 1000

# (suffix, master, width in DBU, signal inputs, output)
MIX = [
    ("nand2_0", "NAND2x1_ASAP7_75t_L", 324, ("A", "B"), "Y"),
    ("nand2_1", "NAND2x1_ASAP7_75t_L", 324, ("A", "B"), "Y"),
    ("nor2_0", "NOR2x1_ASAP7_75t_L", 324, ("A", "B"), "Y"),
    ("nor2_1", "NOR2x1_ASAP7_75t_L", 324, ("A", "B"), "Y"),
    ("inv_0", "INVx1_ASAP7_75t_L", 162, ("A",), "Y"),
    ("inv_1", "INVx1_ASAP7_75t_L", 162, ("A",), "Y"),
    ("buf", "BUFx2_ASAP7_75t_L", 270, ("A",), "Y"),
    ("ao21", "AO21x1_ASAP7_75t_L", 324, ("A1", "A2", "B"), "Y"),
    ("oa21", "OA21x2_ASAP7_75t_L", 378, ("A1", "A2", "B"), "Y"),
    ("ao22", "AO22x1_ASAP7_75t_L", 486, ("A1", "A2", "B1", "B2"), "Y"),
    ("xor2", "XOR2x2_ASAP7_75t_L", 594, ("A", "B"), "Y"),
    ("sdff", "SDFHx1_ASAP7_75t_L", 1350, ("CLK", "D", "SE", "SI"), "QN"),
    ("tielo", "TIELOx1_ASAP7_75t_L", 162, (), "L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 162, (), "H"),
]
# cluster origin: (site index from the core's west edge, row index)
CLUSTERS = {"00": (130, 40), "01": (130, 136), "02": (650, 40), "03": (650, 136), "04": (1170, 40)}
HALO_SITE = (285, 100)  # spare_01 in spares_halo.def: its east end inside the macro's halo
KEEPOUT_SITE = (1300, 170)  # spare_03 in spares_keepout.def: inside the keep-out


def row_orient(index):
    return "N" if index % 2 == 0 else "FS"


def rows():
    """Rows over the core, cut at the keep-out (with its margin) and at the macro halo."""
    out = []
    mx0, my0 = MACRO[2] - HALO, MACRO[3] - HALO
    mx1, my1 = MACRO[2] + MACRO[4] + HALO, MACRO[3] + MACRO[5] + HALO
    kx0, ky0 = KEEPOUT[0] - KEEPOUT_MARGIN, KEEPOUT[1] - KEEPOUT_MARGIN
    for index in range((CORE[3] - CORE[1]) // SITE_H):
        y = CORE[1] + index * SITE_H
        cuts = []
        if y + SITE_H > my0 and y < my1:
            cuts.append((mx0, mx1))
        if y + SITE_H > ky0:
            cuts.append((kx0, CORE[2] + SITE_W))
        start = CORE[0]
        part = 0
        for cut0, cut1 in sorted(cuts) + [(CORE[2], CORE[2])]:
            sites = (min(cut0, CORE[2]) - start) // SITE_W
            if sites > 0:
                out.append(f"ROW ROW_{index}_{part} asap7sc7p5t {start} {y} {row_orient(index)} DO {sites} BY 1 STEP {SITE_W} 0 ;")
                part += 1
            start = CORE[0] + -(-(cut1 - CORE[0]) // SITE_W) * SITE_W
    return out


def build(case):
    clusters = dict(CLUSTERS)
    if case == "far":
        del clusters["04"]
    if case == "halo":
        clusters["01"] = HALO_SITE
    if case == "keepout":
        clusters["03"] = KEEPOUT_SITE
    components = [f"- {MACRO[0]} {MACRO[1]} + FIXED ( {MACRO[2]} {MACRO[3]} ) N ;"]
    nets = []
    for key, (site, row) in sorted(clusters.items()):
        x = CORE[0] + site * SITE_W
        y = CORE[1] + row * SITE_H
        conns = []
        for suffix, master, width, inputs, output in MIX:
            name = f"spare_{key}_{suffix}"
            status = "PLACED" if (case == "placed" and name == "spare_00_buf") else "FIXED"
            if case == "master" and name == "spare_02_xor2":
                master = "XOR2xp5_ASAP7_75t_L"  # 0.486 um: the 0.108 um after it stays empty
            components.append(f"- {name} {master} + {status} ( {x} {y} ) {row_orient(row)} ;")
            x += width
            if suffix == "tielo":
                conns.insert(0, f"( {name} {output} )")
            for pin in inputs:
                if case == "untied" and name == "spare_01_nand2_1" and pin == "B":
                    continue
                conns.append(f"( {name} {pin} )")
        if case == "logic_load" and key == "02":
            conns.append("( u_logic_2 A )")
        nets.append(f"- spare_{key}_lo " + " ".join(conns) + " + USE SIGNAL ;")
    # logic, taps and fill south of the keep-out, clear of every cluster
    logic_row = 20
    y = CORE[1] + logic_row * SITE_H
    x = CORE[0] + 400 * SITE_W
    for index in range(3):
        components.append(f"- u_logic_{index} BUFx2_ASAP7_75t_L + PLACED ( {x + index * 540} {y} ) {row_orient(logic_row)} ;")
    components.append(f"- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( {CORE[0]} {y} ) {row_orient(logic_row)} ;")
    components.append(f"- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( {x + 1620} {y} ) {row_orient(logic_row)} ;")
    n_0 = "- n_0 ( u_logic_0 Y ) ( u_logic_1 A )"
    if case == "open_output":
        n_0 += " ( spare_03_sdff QN )"
    nets.append(n_0 + " + USE SIGNAL ;")
    nets.append("- n_1 ( u_logic_1 Y ) ( u_logic_2 A ) + USE SIGNAL ;" if case != "logic_load"
                else "- n_1 ( u_logic_1 Y ) + USE SIGNAL ;")
    title = {
        "good": "Good input for check_spares.py: five clusters, every input tied, every output open.",
        "untied": "Bad input for check_spares.py: spare_01_nand2_1/B left unconnected.",
        "far": "Bad input for check_spares.py: cluster spare_04 absent, the south-east corner 40 um from a cluster.",
        "logic_load": "Bad input for check_spares.py: tie net spare_02_lo also feeds the logic cell u_logic_2/A.",
        "open_output": "Bad input for check_spares.py: spare_03_sdff/QN drives the logic net n_0.",
        "placed": "Bad input for check_spares.py: spare_00_buf PLACED, not FIXED.",
        "halo": "Bad input for check_spares.py: cluster spare_01 inside the 1 um halo of the macro.",
        "keepout": "Bad input for check_spares.py: cluster spare_03 inside the keep-out.",
        "master": "Bad input for check_spares.py: spare_02_xor2 is an XOR2xp5, not the XOR2x2 of the mix.",
    }[case]
    lines = [
        f"# {title}",
        "# Generated by tests/cases/spares_cases.py; do not edit.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN rut ;",
        f"UNITS DISTANCE MICRONS {SCALE} ;",
        f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;",
    ]
    lines += rows()
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + line for line in components]
    lines.append("END COMPONENTS")
    lines.append("SPECIALNETS 2 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER ;")
    lines.append("    - VSS ( * VSS ) + USE GROUND ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    lines += ["    " + line for line in nets]
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    for case in ("good", "untied", "far", "logic_load", "open_output", "placed", "halo", "keepout", "master"):
        path = os.path.join(args.out, f"spares_{case}.def")
        with open(path, "w") as handle:
            handle.write(build(case))
        print(f"spares_cases: {path}")


if __name__ == "__main__":
    main()
