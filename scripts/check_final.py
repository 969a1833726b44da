#!/usr/bin/env python3
"""Every own layout check on the final routed layout and its chain file, as `make checks-final`
runs them inside `make signoff`: keep-out (cells, pins, every routed M1-M4 wire and V1-V4 via of
regular and special nets), ports on their edges and layers, SLVT share, utilisation over the
core less the keep-out (at the floorplan and of the final layout), macros, scan balance and
lockup latches against the final cells, the chains traced through the final netlist (R4-7), the
bump feed points against the configuration and the final straps, the spare-cell clusters (R4-10),
the abstract's keep-out hole and pin-access channels (R4-1, R5-5) and every signal pin of the DEF
and the abstract against the pin map (flow/pin_map.toml, R5-2). The link macro against the kit's
own abstract (make link-macro-check) is not among them: it fails by the open item R5-1 (make signoff
runs it as make link-macro-miss, and the excerpt lists it as a miss). Writes one
JSON of figures and verdicts and a log; exits 1 if any check fails, and a check that can't run
(missing file, unread statement, error) fails.

    scripts/check_final.py --def build/pnr/9_final.def --floorplan build/pnr/2_scan_swap.def \\
      --chains build/pnr/scan_chains.txt --config signoff/rut.toml --feed build/pnr/power_sources.toml \\
      --netlist build/pnr/9_final.v --lef build/pnr/views/rut.lef \\
      --json build/checks/final.json --log build/checks/final.log
"""

import argparse
import hashlib
import io
import json
import os
import sys
import time
import traceback

import check_abstract
import check_keepout
import check_pin_map
import check_macros
import check_ports
import check_power_sources
import check_scan
import check_scan_netlist
import check_spares
import check_utilisation
import check_vt
from layout_model import Layout, Library, print_result, result

CHECKS = ("keepout", "ports", "vt", "utilisation_floorplan", "utilisation_final", "macros", "scan", "scan_netlist",
          "power_sources", "spares", "abstract", "pin_map")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF at the floorplan, for its utilisation")
    parser.add_argument("--chains", required=True, help="chain order file of the scan stitch")
    parser.add_argument("--config", required=True, help="signoff configuration with the feed points")
    parser.add_argument("--feed", required=True, help="feed points that the grid stage wrote")
    parser.add_argument("--netlist", required=True, help="final netlist, for the chains traced through it")
    parser.add_argument("--lef", required=True, help="abstract of the block (hand-off view)")
    parser.add_argument("--pin-map", default="flow/pin_map.toml", help="committed pin map (R5-2)")
    parser.add_argument("--json", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--target", type=float, default=54.0, help="utilisation at the floorplan, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent points either way at the floorplan")
    # the final layout: below the floorplan's lower bound it has lost cells; above the global
    # placement's density target (flow/place.tcl, -density 0.6) it is fuller than routing was planned for
    parser.add_argument("--final-low", type=float, default=53.0)
    parser.add_argument("--final-high", type=float, default=60.0)
    args = parser.parse_args()

    started = time.time()
    log = io.StringIO()
    inputs = {"def": args.def_file, "floorplan": args.floorplan, "chains": args.chains,
              "config": args.config, "feed": args.feed, "netlist": args.netlist, "lef": args.lef,
              "pin_map": args.pin_map}
    missing = [f"{key} file {path} is missing" for key, path in inputs.items() if not os.path.isfile(path)]
    outcomes = {}
    library = Library()
    layouts = {}

    def layout_of(path):
        if path not in layouts:
            layouts[path] = Layout(path, library)
        return layouts[path]

    steps = {
        "keepout": (["def"], lambda: check_keepout.run(layout_of(args.def_file))),
        "ports": (["def"], lambda: check_ports.run(layout_of(args.def_file))),
        "vt": (["def"], lambda: check_vt.run(layout_of(args.def_file))),
        "utilisation_floorplan": (["floorplan"], lambda: check_utilisation.run(
            layout_of(args.floorplan), args.target - args.tolerance, args.target + args.tolerance, "utilisation_floorplan")),
        "utilisation_final": (["def"], lambda: check_utilisation.run(
            layout_of(args.def_file), args.final_low, args.final_high, "utilisation_final")),
        "macros": (["def"], lambda: check_macros.run([layout_of(args.def_file)])),
        "scan": (["chains", "def"], lambda: check_scan.run(args.chains, layout=layout_of(args.def_file))),
        "scan_netlist": (["netlist", "chains"], lambda: check_scan_netlist.run(args.netlist, args.chains)),
        "power_sources": (["config", "feed", "def"], lambda: check_power_sources.run(
            args.config, args.feed, layout_of(args.def_file))),
        "spares": (["def"], lambda: check_spares.run(layout_of(args.def_file))),
        "abstract": (["lef", "def"], lambda: check_abstract.run(args.lef, layout=layout_of(args.def_file))),
        "pin_map": (["pin_map", "def", "lef"], lambda: check_pin_map.run(
            args.pin_map, args.def_file, args.lef, layout=layout_of(args.def_file))),
    }
    for name in CHECKS:
        needs, step = steps[name]
        absent = [f"{key} file {inputs[key]} is missing" for key in needs if not os.path.isfile(inputs[key])]
        if absent:
            outcome = result(name, [f"can't run: {text}" for text in absent], {})
        else:
            try:
                outcome = step()
                outcome["check"] = name
            except Exception as error:  # a check that can't run fails
                outcome = result(name, [f"can't run: {type(error).__name__}: {error}"], {},
                                 [traceback.format_exc().strip().splitlines()[-1]])
        outcomes[name] = outcome
        print_result(outcome, out=log)

    failed = [name for name, outcome in outcomes.items() if outcome["status"] != "pass"]
    verdict = "FAIL" if failed or missing else "PASS"
    for text in missing:
        log.write(f"checks-final: {text}\n")
    log.write(f"checks-final: {len(CHECKS) - len(failed)} of {len(CHECKS)} checks pass in {time.time() - started:.0f} s\n")
    log.write(f"CHECKS FINAL {verdict}\n")

    def figure(name, key):
        return outcomes[name]["figures"].get(key)

    report = {
        "generated_by": "scripts/check_final.py (make checks-final)",
        "verdict": verdict,
        "failed": failed,
        "inputs": {key: {"path": path, "sha256": sha256(path) if os.path.isfile(path) else None}
                   for key, path in inputs.items()},
        "summary": {
            "keepout_shapes_read": figure("keepout", "shapes_read_m1_m4_v1_v4"),
            "keepout_via_shapes_read": figure("keepout", "via_shapes_read_m1_m4_v1_v4"),
            "keepout_cells_read": figure("keepout", "cells_read"),
            "keepout_faults": figure("keepout", "fault_count"),
            "ports_checked": figure("ports", "signal_pins_checked"),
            "ports_faults": figure("ports", "fault_count"),
            "slvt_cells": figure("vt", "slvt_cells"),
            "logic_cells": figure("vt", "logic_cells"),
            "slvt_pct": figure("vt", "slvt_pct"),
            "utilisation_floorplan_pct": figure("utilisation_floorplan", "pct"),
            "utilisation_final_pct": figure("utilisation_final", "pct"),
            "chains": figure("scan", "chains"),
            "chain_length_min": figure("scan", "min_length"),
            "chain_length_max": figure("scan", "max_length"),
            "chain_spread_pct": figure("scan", "spread_pct"),
            "lockup_latches": figure("scan", "lockup_latches"),
            "scan_flops_on_no_chain": figure("scan", "def_unchained_scan_flops"),
            "feed_points_vdd": figure("power_sources", "VDD_points"),
            "feed_points_vss": figure("power_sources", "VSS_points"),
            "feed_points_off_strap": figure("power_sources", "points_off_strap"),
            "scan_netlist_flops": figure("scan_netlist", "traced_flops"),
            "scan_netlist_latches": figure("scan_netlist", "traced_latches"),
            "spare_scan_flops_off_chains": figure("scan", "def_spare_scan_flops"),
            "spare_clusters": figure("spares", "clusters"),
            "spare_cells": figure("spares", "spare_cells"),
            "spare_share_pct": figure("spares", "spare_share_pct"),
            "spare_tie_offs": figure("spares", "tie_offs"),
            "spare_max_distance_um": figure("spares", "max_distance_um"),
            "abstract_keepout_um": figure("abstract", "keepout_um"),
            "pin_map_def_pins": figure("pin_map", "def_signal_pins"),
            "pin_map_lef_pins": figure("pin_map", "lef_signal_pins"),
            "pin_map_faults": figure("pin_map", "fault_count"),
        },
        "checks": outcomes,
        "seconds": round(time.time() - started, 1),
    }
    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    with open(args.log, "w") as handle:
        handle.write(log.getvalue())
    print(log.getvalue(), end="")
    print(f"checks-final: {args.json}, {args.log}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
