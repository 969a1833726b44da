#!/usr/bin/env python3
"""Scan scope of a routed netlist: what the scan chains do not reach.

Reads the structural netlist (one flat module, kit cells and the macros fakeregfile_128x64 and
fakeram7_2048x39), the kit's Liberty views (cell functions and pin directions) and the chain order
file, and counts:

  - registers (flops and latches) off the chains, grouped by hierarchy prefix: the TAP (u_tap), the
    reset synchronisers (u_rst_sync_*), and every other prefix;
  - cells in the macros' shadow, in two kinds:
      (a) unknown in capture: combinational cells whose inputs are reached, back through
          combinational cells, only from macro outputs (and constants), before any scan flop,
          other register or input port;
      (b) unobserved: combinational cells whose outputs reach, forward through combinational cells,
          only macro inputs, before any scan flop, other register or output port;
    and, beside them, the cells whose inputs come only from macros, off-chain registers and
    constants, and those whose outputs reach only macros and off-chain registers (the TAP's shadow
    added to the macros');
  - outside the macro test wrapper's fold (design review DR-14): for each macro that has a test
    wrapper (registers PREFIX.t_*_q beside PREFIX.u_macro, rtl/rut_rf_wrap.sv, rtl/rut_link_ram.sv),
    each data input pin bit is traced back from the pin through one-input cells (buffers, hold and
    delay buffers, inverters) to its fold branch: the first net with another load in the fold, that
    is in the combinational fan-in of the wrapper's read-data mux (the first cell past one-input
    cells on each macro output) or at a test register's D pin. The one-input cells passed on the
    way are outside the fold: a stuck-at fault on them reaches the macro pin alone, which the
    wrapper does not observe. Pins whose trace reaches a cell of two or more inputs, a register or
    a port before a fold branch are counted apart (the fold taps logic further up); clock pins
    (Liberty 'clock : true') are not traced. Macros without test registers have no wrapper and are
    counted as such.

Cells are counted without fill, decap and tap cells (no logic) and without instances named spare_*
(spare cells, off the chains by design), which are counted apart. Tie cells are constants. The
shadow cells' share of all logic cells (combinational and sequential, macros excluded) bounds the
stuck-at faults that scan cannot test without a macro bypass; the ATPG run (doc/test.rst, "Patterns
and coverage") counts the faults.

  --json PATH   the counts as JSON
  --write DOC   rewrite the section between '.. begin generated: scripts/scan_scope.py ...' and
                '.. end generated' of DOC
  --check DOC   exit 1 when that section differs from what this netlist gives
  --expect K=V  exit 1 unless the count at dotted key K of the JSON (e.g. shadow.unobserved) is V;
                make scan-scope-test uses it on a small netlist with known counts
A master without a Liberty view, a chain element absent from the netlist, or an unparsed chain file
fails: nothing is counted from a netlist that was not read whole."""

import argparse
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "chain_flush"))
from chain_flush import Netlist, read_liberty  # noqa: E402  (the project's netlist and Liberty reader)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from test_doc import ChainFileError, read_chains  # noqa: E402  (the strict chain file reader)

MACRO_MASTERS = ("fakeregfile_128x64", "fakeram7_2048x39")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL)", re.I)
SPARE = re.compile(r"^spare_")
BEGIN = ".. begin generated: scripts/scan_scope.py from {source}"
BEGIN_PATTERN = re.compile(r"^\.\. begin generated: scripts/scan_scope\.py from (.+?)\s*$")
END = ".. end generated"

# source classes of a net (inputs side) and sink classes (outputs side)
MACRO, CONST, SCAN, OFFCHAIN, PORT, DANGLING = 1, 2, 4, 8, 16, 32


def macro_pin_directions(paths):
    """Pin and bus directions of the macro Liberty files: {master: {pin: direction}}."""
    views = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"cell\s*\(\s*(\w+)\s*\)\s*\{", text):
            if cell.group(1) not in MACRO_MASTERS:
                continue
            pins = {}
            body = text[cell.end():]
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", body):
                # the direction attribute at the pin group's own level, past any nested group
                depth = 1
                position = pin.end()
                while depth and position < len(body):
                    if depth == 1:
                        attribute = re.compile(r"\s*direction\s*:\s*(\w+)").match(body, position)
                        if attribute:
                            pins.setdefault(pin.group(2), attribute.group(1))
                            break
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
            views[cell.group(1)] = pins
    return views


def macro_clock_pins(paths):
    """Pins of the macro Liberty files marked 'clock : true': {master: set(pin)}."""
    clocks = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"cell\s*\(\s*(\w+)\s*\)\s*\{", text):
            if cell.group(1) not in MACRO_MASTERS:
                continue
            clocks[cell.group(1)] = set(re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?\bclock\s*:\s*true\s*;",
                                                   text[cell.end():]))
    return clocks


def fold_trace(netlist, kinds, cells, clock_pins, direction):
    """The one-input cells between each wrapper fold branch and its macro input pin (DR-14)."""
    drivers = {}
    loads = {}
    for name, instance in netlist.instances.items():
        if kinds.get(name) in (None, "physical", "spare"):
            continue
        for pin, nets in instance["pins"].items():
            for net in nets:
                if net is None:
                    continue
                if direction(name, pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    def one_input(name):
        return kinds.get(name) == "combinational" and not cells[netlist.instances[name]["master"]]["icg"] \
            and len(inputs_of(cells[netlist.instances[name]["master"]])) == 1

    def pin_nets(name, wanted):
        return [(pin, net) for pin, nets in netlist.instances[name]["pins"].items()
                if (direction(name, pin) == "output") == (wanted == "output") for net in nets if net is not None]

    result = {"wrappers": 0, "macros_without_wrapper": 0, "pins_traced": 0, "pins_at_fold": 0,
              "pins_past_logic": 0, "outside_fold": 0, "masters": {}, "by_name": {}, "per_macro": {},
              "cells": [], "pins_past_logic_list": []}
    outside_all = set()
    for macro in sorted(name for name, kind in kinds.items() if kind == "macro"):
        prefix = macro.rsplit(".", 1)[0]
        pattern = re.compile(rf"^{re.escape(prefix)}\.t_\w+?_q(\[\d+\])?(\$|$)")
        registers = {name for name, kind in kinds.items() if kind == "sequential" and pattern.match(name)}
        if not registers:
            result["macros_without_wrapper"] += 1
            continue
        result["wrappers"] += 1
        # the read-data mux: the first cell past one-input cells on each macro output bit
        output_path = set()
        muxes = set()
        frontier = [net for _, net in pin_nets(macro, "output")]
        while frontier:
            net = frontier.pop()
            output_path.add(net)
            for name, _ in loads.get(net, []):
                if one_input(name):
                    frontier.extend(out for _, out in pin_nets(name, "output"))
                elif kinds.get(name) == "combinational":
                    muxes.add(name)
                else:
                    raise ChainFileError(f"{macro}: read data reach {name} with no mux cell between")
        if not muxes:
            raise ChainFileError(f"{macro}: test registers but no read-data mux on its outputs")
        # the fold: the combinational fan-in of the muxes' other inputs and of the registers' D pins
        fold = set(muxes)
        frontier = [net for name in muxes for _, net in pin_nets(name, "input") if net not in output_path]
        frontier += [net for name in registers for pin, net in pin_nets(name, "input") if pin == "D"]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or kinds.get(driver[0]) != "combinational" or driver[0] in fold:
                continue
            fold.add(driver[0])
            frontier.extend(net for _, net in pin_nets(driver[0], "input"))
        entry = {"pins_traced": 0, "pins_at_fold": 0, "pins_past_logic": 0, "outside_fold": 0}
        outside = set()
        master = netlist.instances[macro]["master"]
        for pin, nets in netlist.instances[macro]["pins"].items():
            if direction(macro, pin) == "output" or pin in clock_pins.get(master, ()):
                continue
            for bit, net in enumerate(nets):
                if net is None:
                    continue
                entry["pins_traced"] += 1
                chain = []
                down = (macro, pin)
                while True:
                    others = [load for load in loads.get(net, []) if load != down]
                    if any(name in fold or (name in registers and load_pin == "D") for name, load_pin in others):
                        entry["pins_at_fold"] += 1
                        outside.update(chain)
                        break
                    driver = drivers.get(net)
                    if driver is None or not one_input(driver[0]):
                        entry["pins_past_logic"] += 1
                        result["pins_past_logic_list"].append(f"{macro}/{pin}[{len(nets) - 1 - bit}]")
                        outside.update(chain)
                        break
                    chain.append(driver[0])
                    down = (driver[0], pin_nets(driver[0], "input")[0][0])
                    net = pin_nets(driver[0], "input")[0][1]
        entry["outside_fold"] = len(outside)
        result["per_macro"][prefix] = entry
        for key in ("pins_traced", "pins_at_fold", "pins_past_logic"):
            result[key] += entry[key]
        outside_all |= outside
    result["outside_fold"] = len(outside_all)
    result["cells"] = sorted(outside_all)
    for name in outside_all:
        master = netlist.instances[name]["master"]
        result["masters"][master] = result["masters"].get(master, 0) + 1
        group = re.match(r"^[A-Za-z]+", name)
        group = group.group(0) if group else "synthesis (numbered)"
        result["by_name"][group] = result["by_name"].get(group, 0) + 1
    result["masters"] = dict(sorted(result["masters"].items(), key=lambda item: (-item[1], item[0])))
    result["by_name"] = dict(sorted(result["by_name"].items(), key=lambda item: (-item[1], item[0])))
    return result


def prefix_of(name):
    """Hierarchy group of a register name."""
    top = name.split(".")[0]
    if top == "u_tap":
        return "u_tap"
    if top.startswith("u_rst_sync"):
        return "u_rst_sync_*"
    return top


def analyse(netlist_path, chain_path, liberty_paths):
    faults = []
    with open(netlist_path) as handle:
        text = handle.read()
    netlist = Netlist(text)
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if declaration.group(2) is None:
            ports.add(declaration.group(4))
        else:
            high, low = sorted((int(declaration.group(2)), int(declaration.group(3))), reverse=True)
            ports.update(f"{declaration.group(4)}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        faults.append(f"{netlist_path}: no port declarations")
    cells = read_liberty([path for path in liberty_paths if not any(m in os.path.basename(path) for m in MACRO_MASTERS)])
    macros = macro_pin_directions([path for path in liberty_paths if any(m in os.path.basename(path) for m in MACRO_MASTERS)])
    chains = read_chains(chain_path)
    on_chain = {}
    for chain in chains:
        for element in chain["elements"]:
            on_chain[element["name"].replace("\\", "")] = "lockup" if element["lockup"] else "register"
    missing = [name for name in on_chain if name not in netlist.instances]
    if missing:
        faults.append(f"{len(missing)} chain elements absent from the netlist, e.g. {missing[:3]}")

    kinds = {}
    counts = {"physical": 0, "spare": 0, "macro": 0, "sequential": 0, "combinational": 0, "tie": 0}
    unknown = set()
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if PHYSICAL_ONLY.match(master):
            kinds[name] = "physical"
        elif SPARE.match(name):
            kinds[name] = "spare"
        elif master in MACRO_MASTERS:
            kinds[name] = "macro"
        elif master not in cells:
            unknown.add(master)
            continue
        elif cells[master]["icg"]:
            kinds[name] = "combinational"  # a clock gate: its latch holds no design state; counted as logic
        elif cells[master]["ff"] or cells[master]["latch"]:
            kinds[name] = "sequential"
        elif not inputs_of(cells[master]):
            kinds[name] = "tie"
        else:
            kinds[name] = "combinational"
        counts[kinds[name]] += 1
    for master in sorted({netlist.instances[name]["master"] for name, kind in kinds.items() if kind == "macro"}):
        if not macros.get(master):
            faults.append(f"no Liberty view with pin directions for macro {master}")
    if unknown:
        faults.append(f"masters without a Liberty view: {sorted(unknown)}")
    if faults:
        raise ChainFileError("\n".join(faults))

    def direction(name, pin):
        instance = netlist.instances[name]
        if kinds[name] == "macro":
            return macros[instance["master"]].get(pin)
        return cells[instance["master"]]["pins"].get(pin, {}).get("direction")

    # connectivity: driver class of each net and its loads
    drivers = {}
    loads = {}
    for name, instance in netlist.instances.items():
        kind = kinds[name]
        if kind in ("physical", "spare"):
            continue
        for pin, nets in instance["pins"].items():
            pin_direction = direction(name, pin)
            if pin_direction is None:
                raise ChainFileError(f"{name} ({instance['master']}): pin {pin} has no direction in Liberty")
            for net in nets:
                if net is None:
                    continue
                if pin_direction == "output":
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append(name)

    def source_class(name):
        kind = kinds[name]
        if kind == "macro":
            return MACRO
        if kind == "tie":
            return CONST
        if kind == "sequential":
            return SCAN if name in on_chain else OFFCHAIN
        return None

    def sink_class(name):
        kind = kinds[name]
        if kind == "macro":
            return MACRO
        if kind == "sequential":
            return SCAN if name in on_chain else OFFCHAIN
        return None

    combinational = [name for name, kind in kinds.items() if kind == "combinational"]
    inputs = {}
    outputs = {}
    for name in combinational:
        instance = netlist.instances[name]
        inputs[name] = [net for pin, nets in instance["pins"].items() if direction(name, pin) != "output" for net in nets]
        outputs[name] = [net for pin, nets in instance["pins"].items() if direction(name, pin) == "output" for net in nets]

    # forward: classes of the sources feeding each combinational cell (fixpoint over the cone)
    source = {}
    for name in combinational:
        value = 0
        for net in inputs[name]:
            if net is None:
                value |= CONST
            elif net in drivers:
                driver_class = source_class(drivers[net])
                if driver_class is not None:
                    value |= driver_class
            else:
                value |= PORT  # an input port (or an undriven net, counted apart below)
        source[name] = value
    undriven = sorted({net for name in combinational for net in inputs[name]
                       if net is not None and net not in drivers and net not in ports})
    changed = True
    while changed:
        changed = False
        for name in combinational:
            value = source[name]
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver is not None and kinds[driver] == "combinational":
                    value |= source[driver]
            if value != source[name]:
                source[name] = value
                changed = True

    # backward: classes of the sinks each combinational cell reaches
    sink = {}
    for name in combinational:
        value = 0
        for net in outputs[name]:
            net_loads = loads.get(net, [])
            if not net_loads:
                value |= PORT if net in ports else DANGLING
            for load in net_loads:
                load_class = sink_class(load)
                if load_class is not None:
                    value |= load_class
            if net in ports and net_loads:
                value |= PORT  # a port net with loads inside as well
        sink[name] = value
    changed = True
    while changed:
        changed = False
        for name in combinational:
            value = sink[name]
            for net in outputs[name]:
                for load in loads.get(net, []):
                    if kinds[load] == "combinational":
                        value |= sink[load]
            if value != sink[name]:
                sink[name] = value
                changed = True

    unknown_in_capture = [name for name in combinational if source[name] & MACRO and not source[name] & ~(MACRO | CONST)]
    unobserved = [name for name in combinational if sink[name] & MACRO and not sink[name] & ~MACRO]
    uncontrolled = [name for name in combinational if source[name] & (MACRO | OFFCHAIN) and not source[name] & ~(MACRO | CONST | OFFCHAIN)]
    unobserved_wide = [name for name in combinational if sink[name] & (MACRO | OFFCHAIN) and not sink[name] & ~(MACRO | OFFCHAIN)]
    shadow = set(unknown_in_capture) | set(unobserved)
    shadow_wide = set(uncontrolled) | set(unobserved_wide)

    # scan flops capturing only macro data: D reached only from macros and constants
    sequential = [name for name, kind in kinds.items() if kind == "sequential"]
    x_capture = 0
    for name in sequential:
        if name not in on_chain or on_chain[name] != "register":
            continue
        net = netlist.net_of(name, "D")
        driver = drivers.get(net)
        if driver is None:
            continue
        value = source[driver] if kinds[driver] == "combinational" else (source_class(driver) or 0)
        if value & MACRO and not value & ~(MACRO | CONST):
            x_capture += 1

    clock_pins = macro_clock_pins([path for path in liberty_paths if any(m in os.path.basename(path) for m in MACRO_MASTERS)])
    fold = fold_trace(netlist, kinds, cells, clock_pins, direction)
    fold["in_unobserved"] = len(set(fold["cells"]) & set(unobserved))

    off_chain = {}
    for name in sequential:
        if name in on_chain:
            continue
        group = prefix_of(name)
        entry = off_chain.setdefault(group, {"count": 0, "cells": {}})
        entry["count"] += 1
        master = netlist.instances[name]["master"]
        entry["cells"][master] = entry["cells"].get(master, 0) + 1
    logic = counts["combinational"] + counts["sequential"] + counts["tie"]
    lockups = sum(1 for kind in on_chain.values() if kind == "lockup")
    return {
        "netlist": netlist_path, "chains": chain_path,
        "cells": {"logic": logic, "combinational": counts["combinational"], "sequential": counts["sequential"],
                  "tie": counts["tie"], "macros": counts["macro"], "fill_decap_tap": counts["physical"],
                  "spare": counts["spare"]},
        "registers": {"total": counts["sequential"], "on_chains": len(on_chain) - lockups, "lockup_latches": lockups,
                      "off_chains": sum(entry["count"] for entry in off_chain.values())},
        "off_chain": dict(sorted(off_chain.items())),
        "shadow": {"unknown_in_capture": len(unknown_in_capture), "unobserved": len(unobserved),
                   "either": len(shadow), "share_of_logic": len(shadow) / logic if logic else None,
                   "with_off_chain_registers": len(shadow_wide),
                   "share_with_off_chain": len(shadow_wide) / logic if logic else None,
                   "scan_flops_capturing_macro_data": x_capture},
        "undriven_nets": len(undriven),
        "examples": {"unknown_in_capture": sorted(unknown_in_capture)[:5], "unobserved": sorted(unobserved)[:5]},
        "masters": {"unknown_in_capture": master_counts(netlist, unknown_in_capture),
                    "unobserved": master_counts(netlist, unobserved)},
        "fold_buffers": fold,
    }


def master_counts(netlist, names):
    """Cells of each master among names, most frequent first."""
    counts = {}
    for name in names:
        master = netlist.instances[name]["master"]
        counts[master] = counts.get(master, 0) + 1
    return dict(sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def inputs_of(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


def number(value):
    return f"{value:,}"


def table(result):
    cells = result["cells"]
    shadow = result["shadow"]
    rows = [("logic cells (combinational, sequential, tie; macros, fill, decap, tap and spares excluded)", number(cells["logic"])),
            ("  combinational (clock gates and buffers included)", number(cells["combinational"])),
            ("  sequential (flops and latches)", number(cells["sequential"])),
            ("  tie cells", number(cells["tie"])),
            ("macros", number(cells["macros"])),
            ("fill, decap, tap cells (excluded)", number(cells["fill_decap_tap"])),
            ("spare_* instances (excluded)", number(cells["spare"])),
            ("registers on the chains", number(result["registers"]["on_chains"])),
            ("lockup latches on the chains", number(result["registers"]["lockup_latches"])),
            ("registers off the chains", number(result["registers"]["off_chains"]))]
    for group, entry in result["off_chain"].items():
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(entry["cells"].items()))
        rows.append((f"  {group}", f"{number(entry['count'])} ({kinds})"))
    rows += [("(a) unknown in capture: fed only by macro outputs and constants", number(shadow["unknown_in_capture"])),
             ("(b) unobserved: reaching only macro inputs", number(shadow["unobserved"])),
             ("(a) or (b)", f"{number(shadow['either'])} = {100 * shadow['share_of_logic']:.2f}% of logic cells"),
             ("with off-chain registers counted as macros", f"{number(shadow['with_off_chain_registers'])} = "
                                                            f"{100 * shadow['share_with_off_chain']:.2f}% of logic cells"),
             ("scan flops whose D comes only from macros and constants", number(shadow["scan_flops_capturing_macro_data"]))]
    fold = result["fold_buffers"]
    if fold["wrappers"]:
        rows += [("macros with a test wrapper (DR-14 trace)", f"{fold['wrappers']} ({fold['macros_without_wrapper']} without)"),
                 ("  data pin bits traced / at a fold branch / past logic", f"{fold['pins_traced']} / {fold['pins_at_fold']} / "
                                                                           f"{fold['pins_past_logic']}"),
                 ("  one-input cells between fold branch and macro pin", f"{number(fold['outside_fold'])} ("
                  + ", ".join(f"{count} {master}" for master, count in fold["masters"].items()) + "; by name: "
                  + ", ".join(f"{count} {group}" for group, count in fold["by_name"].items()) + ")")]
        for prefix, entry in fold["per_macro"].items():
            rows.append((f"    {prefix}", f"{entry['outside_fold']} cells; {entry['pins_at_fold']} of {entry['pins_traced']} "
                                          f"pin bits at a fold branch, {entry['pins_past_logic']} past logic"))
    else:
        rows.append(("macros with a test wrapper (DR-14 trace)", f"none ({fold['macros_without_wrapper']} macros without test registers)"))
    width = max(len(label) for label, _ in rows)
    return "\n".join(f"{label:<{width}}  {value}" for label, value in rows)


def section(result):
    cells = result["cells"]
    shadow = result["shadow"]
    registers = result["registers"]
    off = result["off_chain"]
    tap = off.get("u_tap", {"count": 0, "cells": {}})
    sync = off.get("u_rst_sync_*", {"count": 0, "cells": {}})
    others = {group: entry for group, entry in off.items() if group not in ("u_tap", "u_rst_sync_*")}

    def kinds(entry):
        return ", ".join(f"{count} ``{master}``" for master, count in sorted(entry["cells"].items())) or "none"

    out = [BEGIN.format(source=result["netlist"]),
           f".. Generated by scripts/scan_scope.py from {result['netlist']} and {result['chains']};",
           "   do not edit by hand. Rerun make scan-scope-write on each new netlist; make scan-scope checks it.",
           "",
           f"Generated by ``scripts/scan_scope.py`` from ``{result['netlist']}`` and ``{result['chains']}``.",
           "Logic cells are the netlist's standard cells without fill, decap and tap cells, without",
           "``spare_*`` instances and without the macros.",
           "",
           ".. list-table:: scan scope",
           "   :header-rows: 1",
           "",
           "   * - item",
           "     - count",
           "     - effect on coverage",
           "   * - logic cells",
           f"     - {number(cells['logic'])}: {number(cells['combinational'])} combinational, "
           f"{number(cells['sequential'])} sequential (flops and latches), {number(cells['tie'])} tie cells",
           "     - the base of the shares below",
           "   * - registers on the chains",
           f"     - {number(registers['on_chains'])} of {number(cells['sequential'])} sequential cells; "
           f"{registers['lockup_latches']} more are the chains' lockup latches",
           "     - controlled and observed by scan",
           "   * - off the chains: TAP (``u_tap``)",
           f"     - {number(tap['count'])}: {kinds(tap)}",
           "     - not scanned: tested through the TAP protocol (IDCODE, BYPASS, the BIST registers); held in",
           "       Test-Logic-Reset or frozen (``tck`` held) during scan, so its outputs into the core are",
           "       constant and the core logic that feeds only the TAP is not observed by scan",
           "   * - off the chains: reset synchronisers (``u_rst_sync_*``)",
           f"     - {number(sync['count'])}: {kinds(sync)}",
           "     - not scanned (asynchronous reset; the kit's scan flops have none); bypassed when",
           "       ``test_mode`` = 1, so the reset pins drive the core resets as pattern data"]
    if others:
        for group, entry in others.items():
            out += [f"   * - off the chains: ``{group}``",
                    f"     - {number(entry['count'])}: {kinds(entry)}",
                    "     - not scanned; not in the flow's scan candidates"]
    else:
        out += ["   * - off the chains: any other",
                "     - 0",
                "     - none"]
    fold = result["fold_buffers"]
    logic = cells["logic"]
    if fold["wrappers"]:
        out += ["   * - outside the test wrapper's fold (DR-14)",
                f"     - {number(fold['outside_fold'])} one-input cells ("
                + ", ".join(f"{count} ``{master}``" for master, count in fold["masters"].items())
                + "; by name: " + ", ".join(f"{count} {group}" for group, count in fold["by_name"].items()) + ") between a fold",
                f"       branch and a macro pin, {100 * fold['outside_fold'] / logic:.2f}% of the logic cells, "
                f"{fold['in_unobserved']:,} of them in (b) below; over",
                f"       {fold['pins_traced']:,} data pin bits of {fold['wrappers']} wrapped macros, "
                f"{fold['pins_past_logic']} bits reach logic before a branch",
                "     - buffers, hold buffers and inverters the flow put between the net that feeds both the fold",
                "       (or test register) and the macro pin: their stuck-at faults reach the macro pin alone, which",
                "       the wrapper does not observe; listed in the JSON (``fold_buffers.cells``)"]
    out += ["   * - macros' shadow (a): unknown in capture",
            f"     - {number(shadow['unknown_in_capture'])} combinational cells",
            "     - fed only by macro read data (and constants) before any register or port: without a macro",
            "       bypass or a macro model they carry unknowns in capture, and their faults are not",
            "       detected by scan",
            "   * - macros' shadow (b): unobserved",
            f"     - {number(shadow['unobserved'])} combinational cells",
            "     - reach only macro inputs (address, data, enables, clocks) before any register or port:",
            "       without a bypass no capture observes them",
            "   * - macros' shadow, (a) or (b)",
            f"     - {number(shadow['either'])}, {100 * shadow['share_of_logic']:.2f}% of the logic cells",
            "     - the stuck-at faults of these cells cannot be tested by scan without a macro bypass: their",
            "       share is the least the missing bypass costs. Cells with both a macro and a scan source in",
            "       their cone may lose more (unknowns blocking a path); the ATPG run with the macros as",
            "       unknown sources measures that in faults (\"Patterns and coverage\"). Counted in cells here",
            "   * - the same, off-chain registers counted as macros",
            f"     - {number(shadow['with_off_chain_registers'])}, {100 * shadow['share_with_off_chain']:.2f}% of the logic cells",
            "     - adds the TAP's shadow: logic fed only by the TAP or reaching only it",
            "   * - scan flops whose D comes only from macros and constants",
            f"     - {number(shadow['scan_flops_capturing_macro_data'])}",
            "     - capture an unknown unless the macro is modelled",
            "   * - ``spare_*`` instances",
            f"     - {number(cells['spare'])}",
            "     - off the chains by design; not counted above",
            "",
            END]
    return out


def rewrite(doc, wanted, check):
    with open(doc) as handle:
        lines = handle.read().split("\n")
    begins = [index for index, line in enumerate(lines) if BEGIN_PATTERN.match(line)]
    if len(begins) != 1:
        print(f"SCAN SCOPE FAIL: {doc}: {len(begins)} begin markers '.. begin generated: scripts/scan_scope.py from ...'")
        return 1
    ends = [index for index in range(begins[0], len(lines)) if lines[index].strip() == END]
    if not ends:
        print(f"SCAN SCOPE FAIL: {doc}: no '{END}' after the scan scope begin marker")
        return 1
    begin, end = begins[0], ends[0]
    if check:
        found = lines[begin:end + 1]
        differences = [(index, old, new) for index, (old, new) in enumerate(zip(found, wanted)) if old != new]
        if len(found) != len(wanted):
            differences.append((min(len(found), len(wanted)), f"{len(found)} lines", f"{len(wanted)} lines"))
        for index, old, new in differences:
            print(f"  {doc}:{begin + index + 1}: document has '{old.strip()}', netlist gives '{new.strip()}'")
        if differences:
            print(f"SCAN SCOPE FAIL: {len(differences)} differences in the scan scope section of {doc}")
            return 1
        print(f"SCAN SCOPE PASS: the scan scope section of {doc} matches the netlist")
        return 0
    lines[begin:end + 1] = wanted
    with open(doc, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_scope: wrote the scan scope section of {doc}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="routed structural netlist")
    parser.add_argument("--chains", default="handoff/rut.scan_chains.txt", help="chain order file")
    parser.add_argument("--liberty", nargs="+", required=True, help="kit and macro Liberty files")
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--expect", action="append", default=[], metavar="KEY=VALUE",
                        help="expected count at a dotted key of the JSON")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", metavar="DOC", help="rewrite the scan scope section of DOC")
    action.add_argument("--check", metavar="DOC", help="fail when the scan scope section of DOC differs")
    args = parser.parse_args()
    try:
        result = analyse(args.netlist, args.chains, args.liberty)
    except (OSError, ChainFileError) as error:
        print(f"SCAN SCOPE FAIL: {error}")
        return 1
    print(table(result))
    if result["undriven_nets"]:
        print(f"SCAN SCOPE FAIL: {result['undriven_nets']} nets into combinational cells have no driver and are no port")
        return 1
    if args.json:
        os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")
    wrong = []
    for expectation in args.expect:
        key, _, value = expectation.partition("=")
        found = result
        for part in key.split("."):
            found = found.get(part) if isinstance(found, dict) else None
        if found is None or str(found) != value:
            wrong.append(f"{key} = {found}, expected {value}")
    for line in wrong:
        print(f"  {line}")
    if wrong:
        print(f"SCAN SCOPE FAIL: {len(wrong)} of {len(args.expect)} expected counts differ")
        return 1
    if args.expect:
        print(f"SCAN SCOPE PASS: {len(args.expect)} expected counts match")
    if args.write or args.check:
        return rewrite(args.write or args.check, section(result), bool(args.check))
    return 0


if __name__ == "__main__":
    sys.exit(main())
