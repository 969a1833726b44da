#!/usr/bin/env python3
"""Cost of the macro test wrapper from the synthesized netlist, before the layout.

Reads the synthesis netlist (registers, clock gates and macros keep their hierarchical names; other
cells are named by number), the kit's Liberty views (areas, pin directions, arcs) and the
floorplan stage's log, and counts by part, for each macro's wrapper (rtl/rut_rf_wrap.sv,
rtl/rut_link_ram.sv):

  read-data mux   the cell reading each macro output bit (the wrapper's test_mode mux, the only
                  reader of m_rdata), and the cells fed only by the test register's outputs and
                  feeding only those muxes (its output inverters);
  fold            combinational cells whose outputs reach only the muxes, the test register's data
                  pins and each other (exclusive fan-out): the XOR fold of the macro inputs, back
                  to the branch nets (the nets that feed the macro pin and the fold);
  test register   the wrapper's registers named PREFIX.t_*_q[*] (t_read_q, t_rdata_q), with their
                  area before the scan swap and as the swap's twin (flow/common.tcl scan_twin:
                  DFFHQNxN becomes SDFHxN);
  ICG             PREFIX.u_icg_test.*;

and beside them the capacity copies (--copies: registers u_regs.cap_bank_q, with the cells that
feed only their data pins), the test_mode distribution that serves only the wrappers (buffers
and inverters from the test_mode port whose loads are all wrapper cells), and the total against
the architecture's estimate (--estimate), the whole netlist against the release's RTL synthesized by
the same script (--base-netlist), and the floorplan utilisation of the new layout against
release 1.3's (--base-excerpt: the utilisation_floorplan row of the release's sign-off excerpt).

  --write DOC   rewrite the section between '.. begin generated: scripts/wrapper_cost.py from ...'
                and '.. end generated' of DOC
  --check DOC   exit 1 when that section differs from what these inputs give (stale)
  --json PATH   the counts as JSON

Fails (exit 1) on anything not read whole: a master without a view or area, a macro output with
another reader than one cell, a wrapper without test register or ICG, a missing floorplan line."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Design, NetlistError  # noqa: E402

MACRO_MASTERS = ("fakeregfile_128x64", "fakeram7_2048x39")
ICG_PREFIX = "{prefix}.u_icg_test."
FLOORPLAN_LINE = re.compile(r"^floorplan: core ([\d.]+) x ([\d.]+) um, utilisation ([\d.]+)% over the core less the "
                            r"keep-out \(target ([\d.]+)%, bounds ([\d.]+) to ([\d.]+)%\)\s*$", re.M)
EXCERPT_ROW = re.compile(r"^\s*\* - utilisation_floorplan\s*\n\s*- (\w+)\s*\n\s*- ([\d.]+)% over the core less the keep-out "
                         r"at the floorplan\s*$", re.M)
BEGIN = ".. begin generated: scripts/wrapper_cost.py from {source}"
BEGIN_PATTERN = re.compile(r"^\.\. begin generated: scripts/wrapper_cost\.py from (.+?)\s*$")
END = ".. end generated"


class CostError(Exception):
    pass


def scan_twin(master):
    """The scan swap's twin of a flop master (flow/common.tcl, scan_twin)."""
    return re.sub(r"^DFFHQN(x[0-9])", r"SDFH\1", master)


def exclusive_cone(design, sinks, starts, stop):
    """Combinational cells whose every output load is a sink pin or a cell of the cone, found back
    from the nets in starts; stop: nets not to pass. sinks: set of (instance, pin)."""
    cone = set()
    changed = True
    while changed:
        changed = False
        frontier = set(starts)
        for name in cone:
            frontier.update(net for _, net in design.pin_nets(name, "input"))
        for net in frontier:
            if net in stop:
                continue
            driver = design.drivers.get(net)
            if driver is None or driver[0] == "assign" or driver[0] in cone or design.kind(driver[0]) != "comb":
                continue
            loads, port = design.output_loads(driver[0])
            if not port and all(load in sinks or load[0] in cone for load in loads):
                cone.add(driver[0])
                changed = True
    return cone


def masters_of(design, names):
    counts = {}
    for name in names:
        counts[design.master(name)] = counts.get(design.master(name), 0) + 1
    return dict(sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def part(design, names, twin=False):
    names = sorted(names)
    area = sum(design.area(design.master(name)) for name in names)
    entry = {"cells": len(names), "area": round(area, 5), "masters": masters_of(design, names)}
    if twin:
        twins = [scan_twin(design.master(name)) for name in names]
        missing = sorted({master for master in twins if master not in design.views})
        if missing:
            raise CostError(f"scan twins without a Liberty view: {missing}")
        entry["area_scan"] = round(sum(design.area(master) for master in twins), 5)
        entry["masters_scan"] = {}
        for master in twins:
            entry["masters_scan"][master] = entry["masters_scan"].get(master, 0) + 1
    return entry


def wrapper(design, macro):
    prefix = macro.rsplit(".", 1)[0]
    outputs = [net for _, net in design.pin_nets(macro, "output")]
    inputs = {net for _, net in design.pin_nets(macro, "input")}
    faults = []
    muxes = set()
    readers = {}
    for net in outputs:
        cells = sorted({load[0] for load in design.loads.get(net, [])})
        if len(cells) != 1 or cells[0] == "assign" or design.kind(cells[0]) != "comb":
            faults.append(f"{macro}: read data net {net} has {len(cells)} reading cells "
                          f"({', '.join(cells[:3])}), not one mux cell")
            continue
        readers.setdefault(cells[0], []).append(net)
        muxes.add(cells[0])
    for name, nets in readers.items():
        if len(nets) > 1:
            faults.append(f"{macro}: {name} reads {len(nets)} read data bits")
    pattern = re.compile(rf"^{re.escape(prefix)}\.t_\w+?_q(\[\d+\])?(\$|$)")
    registers = sorted(name for name in design.instances if pattern.match(name) and design.kind(name) in ("ff", "latch"))
    icgs = sorted(name for name in design.instances if name.startswith(ICG_PREFIX.format(prefix=prefix)))
    if not registers:
        faults.append(f"{macro}: no test register {prefix}.t_*_q")
    if len(icgs) != 1 or design.kind(icgs[0]) != "icg":
        faults.append(f"{macro}: {len(icgs)} cells under {prefix}.u_icg_test, not one clock gate")
    if faults:
        raise CostError("\n".join(faults))
    register_set = set(registers)
    data_pins = set()
    for name in registers:
        clock = {related for pin in design.view(name)["pins"].values() if pin["direction"] == "output"
                 for related, _ in pin["arcs"]}
        data_pins.update((name, pin) for pin, _ in design.pin_nets(name, "input") if pin not in clock)
    mux_pins = {(name, pin) for name in muxes for pin, _ in design.pin_nets(name, "input")}
    starts = {net for name in muxes for _, net in design.pin_nets(name, "input")}
    starts |= {design.instances[name]["pins"][pin][0] for name, pin in data_pins}
    cone = exclusive_cone(design, mux_pins | data_pins, starts, set(outputs))
    # cells fed (through the cone) from the test register's outputs belong to the read side
    register_nets = {net for name in registers for _, net in design.pin_nets(name, "output")}
    read_side = set()
    changed = True
    while changed:
        changed = False
        for name in cone - read_side:
            nets = [net for _, net in design.pin_nets(name, "input")]
            if any(net in register_nets or (design.drivers.get(net, ("",))[0] in read_side) for net in nets):
                read_side.add(name)
                changed = True
    fold = cone - read_side
    branch = {net for name in fold for _, net in design.pin_nets(name, "input")
              if design.drivers.get(net, ("",))[0] not in fold} & inputs
    entering = {net for name in fold for _, net in design.pin_nets(name, "input")
                if design.drivers.get(net, ("",))[0] not in fold} - inputs
    select = {net for name in muxes for _, net in design.pin_nets(name, "input")} - set(outputs) \
        - {net for name in cone for _, net in design.pin_nets(name, "output")} - register_nets
    return {
        "prefix": prefix, "macro": design.master(macro), "read_bits": len(outputs),
        "mux": part(design, muxes | read_side), "mux_cells": len(muxes), "register_output_cells": len(read_side),
        "fold": dict(part(design, fold), inverter_area=round(sum(
            design.area(design.master(name)) for name in fold if design.master(name).startswith(("INV", "BUF"))), 5)),
        "fold_branch_nets": len(branch), "fold_other_inputs": len(entering),
        "register": part(design, registers, twin=True), "icg": part(design, icgs),
        "select_nets": sorted(select), "_cells": muxes | read_side | fold | register_set | set(icgs),
    }


def test_mode_tree(design, port, wrapper_pins):
    """Buffers and inverters driven, through each other, from the port, whose loads are all wrapper
    pins or other such cells; and those shared with other logic."""
    tree = set()
    frontier = [port]
    seen = set()
    while frontier:
        net = frontier.pop()
        for name, _ in design.loads.get(net, []):
            if name == "assign" or name in seen or design.kind(name) != "comb":
                continue
            if len(design.pin_nets(name, "input")) != 1:
                continue
            seen.add(name)
            tree.add(name)
            frontier.extend(net for _, net in design.pin_nets(name, "output"))
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for name in tree - exclusive:
            loads, is_port = design.output_loads(name)
            if not is_port and all(load in wrapper_pins or load[0] in exclusive for load in loads):
                exclusive.add(name)
                changed = True
    return exclusive, tree - exclusive


def floorplan(path):
    with open(path) as handle:
        text = handle.read()
    found = FLOORPLAN_LINE.findall(text)
    if len(found) != 1:
        raise CostError(f"{path}: {len(found)} 'floorplan: core ... utilisation ...' lines, not one")
    width, height, utilisation, target, low, high = (float(value) for value in found[0])
    return {"log": path, "core_um": [width, height], "utilisation_pct": utilisation, "target_pct": target,
            "bounds_pct": [low, high]}


def base_utilisation(path):
    with open(path) as handle:
        found = EXCERPT_ROW.findall(handle.read())
    if len(found) != 1 or found[0][0] != "pass":
        raise CostError(f"{path}: no passing utilisation_floorplan row")
    return {"excerpt": path, "utilisation_pct": float(found[0][1])}


def analyse(args):
    design = Design(args.netlist, args.liberty)
    macros = sorted(name for name in design.instances if design.master(name) in MACRO_MASTERS)
    if not macros:
        raise CostError(f"{args.netlist}: no macro instances")
    wrappers = [wrapper(design, macro) for macro in macros]
    copies_pattern = re.compile(args.copies)
    copies = sorted(name for name in design.instances if copies_pattern.match(name) and design.kind(name) == "ff")
    if not copies:
        raise CostError(f"no register matches --copies {args.copies}")
    copy_pins = set()
    for name in copies:
        copy_pins.update((name, pin) for pin in ("D",) if pin in design.instances[name]["pins"])
    copy_cone = exclusive_cone(design, copy_pins, {design.instances[name]["pins"]["D"][0] for name in copies}, set())
    wrapper_cells = set().union(*(entry["_cells"] for entry in wrappers))
    wrapper_pins = {(name, pin) for name in wrapper_cells for pin, _ in design.pin_nets(name, "input")}
    select_nets = set().union(*(set(entry["select_nets"]) for entry in wrappers))
    exclusive, shared = test_mode_tree(design, args.test_mode_port, wrapper_pins)
    tree_nets = {net for name in exclusive | shared for _, net in design.pin_nets(name, "output")} | {args.test_mode_port}
    foreign_selects = sorted(select_nets - tree_nets)
    if foreign_selects:
        raise CostError(f"mux select nets not from the {args.test_mode_port} tree: {foreign_selects[:5]}")
    standard = [name for name in design.instances if design.kind(name) != "macro"]
    total_area = sum(design.area(design.master(name)) for name in standard)
    base = Design(args.base_netlist, args.liberty)
    base_standard = [name for name in base.instances if base.kind(name) != "macro"]
    base_area = sum(base.area(base.master(name)) for name in base_standard)
    for entry in wrappers:
        del entry["_cells"]
        entry["select_nets"] = len(entry["select_nets"])
    result = {
        "netlist": args.netlist,
        "wrappers": wrappers,
        "copies": {"registers": part(design, copies, twin=True), "data_cells": part(design, copy_cone)},
        "test_mode_tree": {"wrapper_only": part(design, exclusive), "shared": len(shared)},
        "netlist_cells": len(standard), "netlist_area": round(total_area, 5),
        "base_netlist": args.base_netlist, "base_cells": len(base_standard), "base_area": round(base_area, 5),
        "floorplan": floorplan(args.floorplan_log), "base": base_utilisation(args.base_excerpt),
        "estimate": parse_estimate(args.estimate, design),
    }
    return result


def parse_estimate(text, design):
    """'flops=103,muxes=551,xor2=589,icg=9,area=190'; the unit masters price each count."""
    items = dict(item.split("=", 1) for item in text.split(","))
    wanted = ("flops", "muxes", "xor2", "icg", "area")
    missing = [key for key in wanted if key not in items]
    if missing:
        raise CostError(f"--estimate lacks {missing}")
    return {key: float(items[key]) if key == "area" else int(items[key]) for key in wanted}


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def masters_text(masters):
    return ", ".join(f"{count} {master.replace('_ASAP7_75t_', '_')}" for master, count in masters.items()) or "none"


def section(result):
    wrappers = result["wrappers"]
    banks = [entry for entry in wrappers if entry["macro"] == "fakeregfile_128x64"]
    links = [entry for entry in wrappers if entry["macro"] == "fakeram7_2048x39"]

    def total(key, field="cells", entries=wrappers):
        return sum(entry[key][field] for entry in entries)

    def merged(key, field="masters", entries=wrappers):
        counts = {}
        for entry in entries:
            for master, count in entry[key][field].items():
                counts[master] = counts.get(master, 0) + count
        return dict(sorted(counts.items(), key=lambda item: (-item[1], item[0])))

    before = sum(total(key, "area") for key in ("mux", "fold", "register", "icg"))
    after = before - total("register", "area") + total("register", "area_scan")
    copies = result["copies"]
    tree = result["test_mode_tree"]["wrapper_only"]
    all_before = before + copies["registers"]["area"] + copies["data_cells"]["area"] + tree["area"]
    all_after = after + copies["registers"]["area_scan"] + copies["data_cells"]["area"] + tree["area"]
    fp = result["floorplan"]
    base = result["base"]
    estimate = result["estimate"]
    source = result["netlist"]
    out = [BEGIN.format(source=source),
           f".. Generated by scripts/wrapper_cost.py from {source}, {result['base_netlist']}, {fp['log']} and",
           f"   {base['excerpt']};",
           "   do not edit by hand. make wrapper-cost-write rewrites it; make wrapper-cost checks it.",
           "",
           f"Generated by ``scripts/wrapper_cost.py`` from the synthesized netlist ``{source}``",
           f"({number(result['netlist_cells'])} standard cells, {number(result['netlist_area'], 1)} um2 without the macros)",
           "and the kit's SS Liberty areas. A wrapper's cells are found by connectivity: the mux is the",
           "one cell reading each macro output bit; the fold is every cell whose outputs reach only the",
           "muxes or the test register's data pins; the test register and ICG by name. Flop areas are",
           "given as synthesized (``DFFHQN``) and after the scan swap (``SDFH``, ``flow/common.tcl``",
           "``scan_twin``). Branch nets feed both the fold and a macro pin; other nets enter the fold from",
           "logic it shares with the functional path.",
           "",
           ".. list-table:: wrapper cells and area by macro",
           "   :header-rows: 1",
           "",
           "   * - wrapper",
           "     - read-data mux",
           "     - fold",
           "     - test register",
           "     - ICG",
           "     - area, um2 (after scan swap)"]
    for entry in wrappers:
        area = sum(entry[key]["area"] for key in ("mux", "fold", "register", "icg"))
        scan = area - entry["register"]["area"] + entry["register"]["area_scan"]
        mux = f"{entry['mux_cells']}" + (f" + {entry['register_output_cells']} inverters" if entry["register_output_cells"] else "")
        out += [f"   * - ``{entry['prefix']}``",
                f"     - {mux}",
                f"     - {entry['fold']['cells']} ({entry['fold_branch_nets']} branch nets"
                + (f", {entry['fold_other_inputs']} other net{'s' if entry['fold_other_inputs'] > 1 else ''})"
                   if entry["fold_other_inputs"] else ")"),
                f"     - {entry['register']['cells']}",
                f"     - {entry['icg']['cells']}",
                f"     - {area:.2f} ({scan:.2f})"]
    out += ["",
            ".. list-table:: wrapper cost by part",
            "   :header-rows: 1",
            "",
            "   * - part",
            "     - cells",
            "     - masters",
            "     - area, um2"]
    rows = [("read-data muxes", "mux", None), ("fold", "fold", None), ("test registers", "register", "scan"),
            ("ICGs", "icg", None)]
    for label, key, scan in rows:
        area = f"{total(key, 'area'):.2f}"
        masters = masters_text(merged(key))
        if scan:
            area += f"; {total(key, 'area_scan'):.2f} after scan swap"
            masters += f"; after scan swap {masters_text(merged(key, 'masters_scan'))}"
        out += [f"   * - {label}", f"     - {number(total(key))}", f"     - {masters}", f"     - {area}"]
    out += ["   * - wrapper, total",
            f"     - {number(sum(total(key) for key in ('mux', 'fold', 'register', 'icg')))}",
            f"     - {len(banks)} count banks, {len(links)} link memory",
            f"     - {before:.2f}; {after:.2f} after scan swap",
            f"   * - ``test_mode`` buffers serving only the wrappers",
            f"     - {tree['cells']}",
            f"     - {masters_text(tree['masters'])} ({result['test_mode_tree']['shared']} more buffers also serve other logic)",
            f"     - {tree['area']:.2f}",
            "   * - capacity copies (``u_regs.cap_bank_q``)",
            f"     - {copies['registers']['cells']} registers, {copies['data_cells']['cells']} data-path cells",
            f"     - {masters_text(copies['registers']['masters'])}; {masters_text(copies['data_cells']['masters'])}",
            f"     - {copies['registers']['area'] + copies['data_cells']['area']:.2f}; "
            f"{copies['registers']['area_scan'] + copies['data_cells']['area']:.2f} after scan swap",
            "   * - all of the change",
            f"     - {number(sum(total(key) for key in ('mux', 'fold', 'register', 'icg')) + tree['cells'] + copies['registers']['cells'] + copies['data_cells']['cells'])}",
            f"     - {100 * all_before / result['netlist_area']:.2f}% of the netlist's standard-cell area",
            f"     - {all_before:.2f}; {all_after:.2f} after scan swap",
            f"   * - the whole netlist against release 1.3's synthesis (``{result['base_netlist']}``)",
            f"     - {result['netlist_cells'] - result['base_cells']:+,}",
            f"     - {number(result['base_cells'])} to {number(result['netlist_cells'])} standard cells; the parts above"
            f" explain {100 * all_before / (result['netlist_area'] - result['base_area']):.0f}% of the area",
            f"     - {result['netlist_area'] - result['base_area']:+.2f} ({number(result['base_area'], 2)} to {number(result['netlist_area'], 2)})",
            "",
            ".. list-table:: against the architecture's estimate",
            "   :header-rows: 1",
            "",
            "   * - item",
            "     - estimate",
            "     - synthesis"]
    fold = merged("fold")
    xor2 = sum(count for master, count in fold.items() if master.startswith(("XOR2", "XNOR2")))
    adders = sum(count for master, count in fold.items() if master.startswith("FA"))
    inverters = sum(count for master, count in fold.items() if master.startswith(("INV", "BUF")))
    others = total("fold") - xor2 - adders - inverters
    inverter_area = sum(entry["fold"]["inverter_area"] for entry in wrappers)
    out += ["   * - test (scan) flops", f"     - {estimate['flops']}", f"     - {total('register')}",
            "   * - muxes", f"     - {estimate['muxes']}",
            f"     - {sum(entry['mux_cells'] for entry in wrappers)} mux cells"
            + (f" and {sum(entry['register_output_cells'] for entry in wrappers)} inverters at the test register"
               if any(entry["register_output_cells"] for entry in wrappers) else ""),
            "   * - XOR2", f"     - {estimate['xor2']}",
            f"     - {xor2 + 2 * adders} XOR2 equivalents: {xor2} XOR2 or XNOR2 and {adders} full-adder sums (a 3-input"
            f" XOR each); besides them {inverters} inverters and buffers" + (f" and {others} other cells" if others else "")
            + f" in the fold ({number(total('fold'))} cells, {inverter_area:.2f} um2 of inverters and buffers)",
            "   * - ICGs", f"     - {estimate['icg']}", f"     - {total('icg')}",
            "   * - area, um2", f"     - about {estimate['area']:g}",
            f"     - {after:.2f} after scan swap ({after - estimate['area']:+.2f}, {100 * (after / estimate['area'] - 1):+.1f}%)",
            "",
            f"Floorplan utilisation of the new layout (``{fp['log']}``): {fp['utilisation_pct']:.2f}% over the",
            f"core less the keep-out, core {fp['core_um'][0]:.3f} x {fp['core_um'][1]:.3f} um, bounds "
            f"{fp['bounds_pct'][0]:g} to {fp['bounds_pct'][1]:g}% ({fp['bounds_pct'][1] - fp['utilisation_pct']:.2f} points below the",
            f"upper bound); release 1.3: {base['utilisation_pct']:.2f}% (``{base['excerpt']}``, utilisation_floorplan),",
            f"{fp['utilisation_pct'] - base['utilisation_pct']:+.2f} points.",
            "",
            END]
    return out


def rewrite(doc, wanted, check):
    with open(doc) as handle:
        lines = handle.read().split("\n")
    begins = [index for index, line in enumerate(lines) if BEGIN_PATTERN.match(line)]
    if len(begins) != 1:
        print(f"WRAPPER COST FAIL: {doc}: {len(begins)} begin markers '.. begin generated: scripts/wrapper_cost.py from ...'")
        return 1
    ends = [index for index in range(begins[0], len(lines)) if lines[index].strip() == END]
    if not ends:
        print(f"WRAPPER COST FAIL: {doc}: no '{END}' after the begin marker")
        return 1
    begin, end = begins[0], ends[0]
    if check:
        found = lines[begin:end + 1]
        differences = [(index, old, new) for index, (old, new) in enumerate(zip(found, wanted)) if old != new]
        if len(found) != len(wanted):
            differences.append((min(len(found), len(wanted)), f"{len(found)} lines", f"{len(wanted)} lines"))
        for index, old, new in differences:
            print(f"  {doc}:{begin + index + 1}: document has '{old.strip()}', inputs give '{new.strip()}'")
        if differences:
            print(f"WRAPPER COST FAIL: {len(differences)} differences in the wrapper cost section of {doc} (stale)")
            return 1
        print(f"WRAPPER COST PASS: the wrapper cost section of {doc} matches the inputs")
        return 0
    lines[begin:end + 1] = wanted
    with open(doc, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrapper_cost: wrote the wrapper cost section of {doc}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (hierarchical register names)")
    parser.add_argument("--liberty", nargs="+", required=True, help="kit and macro Liberty files")
    parser.add_argument("--floorplan-log", required=True, help="the new layout's floorplan stage log")
    parser.add_argument("--base-excerpt", required=True, help="release sign-off excerpt with the utilisation_floorplan row")
    parser.add_argument("--base-netlist", required=True, help="the release's RTL synthesized by the same script")
    parser.add_argument("--estimate", required=True, help="flops=N,muxes=N,xor2=N,icg=N,area=UM2")
    parser.add_argument("--copies", default=r"^u_regs\.cap_bank_q\[", help="regex of the capacity copies' names")
    parser.add_argument("--test-mode-port", default="test_mode")
    parser.add_argument("--json", help="write the counts here")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", metavar="DOC")
    action.add_argument("--check", metavar="DOC")
    args = parser.parse_args()
    try:
        result = analyse(args)
    except (OSError, NetlistError, CostError) as error:
        print(f"WRAPPER COST FAIL: {error}")
        return 1
    text = section(result)
    print("\n".join(text))
    if args.json:
        os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")
    if args.write or args.check:
        return rewrite(args.write or args.check, text, bool(args.check))
    return 0


if __name__ == "__main__":
    sys.exit(main())
