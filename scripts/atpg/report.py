#!/usr/bin/env python3
"""ATPG coverage report: engine faults.txt + summary.json + model -> coverage report and the generated
"Patterns and coverage" section of doc/test.rst.

Function: reads every uncollapsed fault's class from faults.txt (each site of the model twice, once
each; any missing, doubled or unparsed line fails), groups them by the model's site units and by
their collapsed representative, and writes:
  - a text report (--report): classes and subclasses, uncollapsed and collapsed, overall and per
    unit, test coverage DT / (all - UD) and fault coverage DT / all, the engine's settings and
    pattern counts from summary.json, the collapsing and unit rules and the modelling notes;
  - the reStructuredText section (--write DOC rewrites it between its markers, --check DOC exits 1
    when the committed section differs from what these inputs give; --rst PATH writes it alone).
Cross-checks: the engine's own class totals in summary.json (when it carries them) equal the counts
of faults.txt; members of one equivalence class carry one class.
Latency: a few seconds on the full design. Output is deterministic (the run time is in the report,
not in the section).
"""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

GENERATOR = "scripts/atpg/report.py"
CLASSES = ("DT", "PT", "UD", "AU", "ND")
# display order of the subclasses the specification names; the engine may add others (any lower-case word)
SUBCLASSES = {"DT": ("random", "det", "shift", "tap"), "PT": ("xobs",), "UD": ("tied", "unused", "blocked", "redundant"),
              "AU": ("constrained",), "ND": ("aborted", "untargeted")}
SUBCLASS_WORD = re.compile(r"^[a-z][a-z_]*$")
UNIT_ORDER = ["intake", "bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "lists",
              "selector", "ring", "bist", "tap", "xbar", "regs", "epoch", "reset", "spares", "clock", "top"]
BEGIN = ".. begin generated: scripts/atpg/report.py from {source}"
BEGIN_PATTERN = re.compile(r"^\.\. begin generated: scripts/atpg/report\.py from (.+?)\s*$")
END = ".. end generated"
SECTION_TITLE = "Patterns and coverage"

MODEL_NOTES = [
    "Model: one frame per pattern. Scan registers are loaded (pseudo inputs) and observed after the "
    "procedure's pulse (pseudo outputs); output ports are measured before the pulse. The nine macros "
    "are black boxes: read data unknown (X), inputs observed only in relaxed mode. Non-scan flops (the "
    "TAP's 280 DFFHQNx1 and 13 DFFASRHQNx1, the 4 reset-synchroniser flops) hold X unless an "
    "asynchronous clear or preset is active in the frame (trst_n = 0 clears the TAP's 13).",
    "Clock pins and clock-tree cells (clk, ring_clk and tck trees, the three clock gates) carry clock "
    "activity; a stuck-at on a clock site removes the edge (both polarities inject no edge).",
    "Lockup latches (6 DLLx1): open while CLK is low, so in a frame whose clock pulses Q = D (the "
    "launching register's pre-edge value). With no activity on the latch clock -- a stuck-at on its CLK "
    "pin or on a buffer that feeds only it, either level -- Q is unknown (X): the shift frame's next "
    "register sees X, so these faults are PT, not credited (in silicon CLK stuck at 1 shuts the latch and "
    "breaks every serial load through it, which the gate-level cross-check detects; stuck at 0 leaves it "
    "open, a hold-margin loss).",
    "Relaxed mode (UD/AU split): test_mode, trst_n, tck, scan_en, the clock activities and the X "
    "sources become free inputs and macro inputs and non-scan flop D/CLK pins become observe points; "
    "a fault with no test in any procedure that has one there is AU, otherwise UD.",
    "TAP faults are not credited by scan: the TAP is held in Test-Logic-Reset with tck at 0. They are "
    "credited only by the delivered TAP pattern set (rut.tap_patterns.txt, written by scripts/atpg/tap_sim.py "
    "write; doc/test.rst \"TAP pattern set\"): scripts/atpg/tap_sim.py credit reads that file and fault-"
    "simulates exactly its cycles, sequentially and in three values over the TAP's cone and the core registers "
    "its setup clock pulses reach (macros and other registers X), tdo strobed after each falling edge where "
    "the file expects 0 or 1; a clock-pin fault of a tck flop counts only when detected from both power-up "
    "values of that flop. What it does not detect stays as the engine classed it.",
]


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_model_sites(path):
    """Units of the sites, equivalence classes and the model's design name."""
    units = []
    clocks = []
    equiv = []
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("site "):
                words = line.split()
                if int(words[1]) != len(units):
                    raise ReportError(f"{path}: site ids not dense at {words[1]}")
                units.append(words[3])
                clocks.append(len(words) > 7 and words[7] == "clock")
            elif line.startswith("equiv "):
                equiv.append([tuple(int(x) for x in word.split(":")) for word in line.split()[1:]])
            elif line.startswith("design "):
                design = line.split()[1]
    if not units:
        raise ReportError(f"{path}: no site lines")
    return units, clocks, equiv, design


def read_faults(path, sites):
    faults = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            try:
                if len(words) != 6:
                    raise ValueError
                sid, value = int(words[0]), int(words[1])
                cls, sub, first, rep = words[2], words[3], words[4], words[5]
                rep_sid, rep_value = (int(x) for x in rep.split(":"))
                if value not in (0, 1) or rep_value not in (0, 1) or not 0 <= sid < sites or not 0 <= rep_sid < sites:
                    raise ValueError
                if cls not in CLASSES or not SUBCLASS_WORD.match(sub):
                    raise ValueError
                if first != "-" and not first.isdigit():
                    raise ValueError
                if cls == "DT" and first == "-":
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line: {raw.strip()[:120]}")
            if (sid, value) in faults:
                raise ReportError(f"{path}:{number}: fault {sid}:{value} listed twice")
            faults[(sid, value)] = (cls, sub, first, (rep_sid, rep_value))
    missing = 2 * sites - len(faults)
    if missing:
        raise ReportError(f"{path}: {missing} of {2 * sites} faults missing")
    return faults


def tally():
    return {cls: 0 for cls in CLASSES}


def coverage(counts):
    total = sum(counts.values())
    testable = total - counts["UD"]
    tc = 100.0 * counts["DT"] / testable if testable else None
    fc = 100.0 * counts["DT"] / total if total else None
    return total, tc, fc


def pct(value, width=0):
    """A percentage, or '-' where nothing is testable."""
    text = "-" if value is None else f"{value:.2f}%"
    return text.rjust(width) if width else text


def analyse(faults, units, equiv):
    overall = tally()
    subs = {}
    per_unit = {}
    for (sid, value), (cls, sub, first, rep) in faults.items():
        overall[cls] += 1
        subs[(cls, sub)] = subs.get((cls, sub), 0) + 1
        per_unit.setdefault(units[sid], tally())[cls] += 1
    # collapsed: one fault per representative, the class of the representative
    reps = {}
    for key, (cls, sub, first, rep) in faults.items():
        reps.setdefault(rep, []).append(key)
    inconsistent = []
    collapsed = tally()
    collapsed_subs = {}
    collapsed_unit = {}
    for rep, members in reps.items():
        if rep not in faults:
            raise ReportError(f"representative {rep[0]}:{rep[1]} has no line of its own")
        cls, sub = faults[rep][0], faults[rep][1]
        classes = {faults[m][0] for m in members}
        if len(classes) > 1:
            inconsistent.append((rep, sorted(classes)))
        collapsed[cls] += 1
        collapsed_subs[(cls, sub)] = collapsed_subs.get((cls, sub), 0) + 1
        collapsed_unit.setdefault(units[rep[0]], tally())[cls] += 1
    # the model's equivalence classes must map to one representative each
    split = 0
    for members in equiv:
        if len({faults[tuple(m)][3] for m in members}) != 1:
            split += 1
    return {"overall": overall, "subs": subs, "per_unit": per_unit, "collapsed": collapsed,
            "collapsed_subs": collapsed_subs, "collapsed_unit": collapsed_unit, "inconsistent": inconsistent,
            "split": split, "representatives": len(reps)}


def apply_tap_credit(faults, path, model_path):
    """DT (tap) for the AU, ND and PT faults the delivered TAP pattern set detects (tap.txt of
    scripts/atpg/tap_sim.py credit); UD ones are contradictions. The file must name the model's digest."""
    credited = 0
    detected = 0
    simulated = 0
    contradictions = []
    header = ""
    source = ""
    model_sha = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if raw.startswith("# ") and "tck cycles" in raw:
                header = raw[2:].strip()
            elif raw.startswith("# tap patterns "):
                source = raw.split()[3]
            elif raw.startswith("# model "):
                words = raw.split()
                model_sha = words[4] if len(words) > 4 and words[3] == "sha256" else None
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            try:
                key = (int(words[0]), int(words[1]))
                cycle = None if words[2] == "-" else int(words[2])
                if len(words) != 3 or key not in faults:
                    raise ValueError
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: unparsed line: {raw.strip()[:120]}")
            simulated += 1
            if cycle is None:
                continue
            detected += 1
            cls, sub, first, rep = faults[key]
            if cls in ("AU", "ND", "PT"):
                faults[key] = ("DT", "tap", "-", rep)
                credited += 1
            elif cls == "UD":
                contradictions.append(f"{key[0]}:{key[1]} ({sub})")
    if not header or not source:
        raise ReportError(f"{path}: no header lines naming the TAP pattern file and its cycles")
    if model_sha != sha256(model_path):
        raise ReportError(f"{path}: the credit was simulated on another model than {model_path}")
    if simulated == 0:
        raise ReportError(f"{path}: no simulated fault")
    return credited, contradictions, header, source, detected


def find_engine_totals(summary):
    """The engine's uncollapsed class totals, if summary.json carries them as a dict of class counts."""
    def walk(node, path):
        if isinstance(node, dict):
            if set(CLASSES) <= set(node) and all(isinstance(node[c], int) for c in CLASSES):
                yield path, {c: node[c] for c in CLASSES}
            for key, value in node.items():
                yield from walk(value, path + [str(key)])
    found = list(walk(summary, []))
    for path, counts in found:
        if any("uncollapsed" in part for part in path) and not any(part.startswith("unit") for part in path):
            return "/".join(path), counts
    return None, None


def find_engine_collapsed(summary):
    def walk(node, path):
        if isinstance(node, dict):
            if set(CLASSES) <= set(node) and all(isinstance(node[c], int) for c in CLASSES):
                yield path, {c: node[c] for c in CLASSES}
            for key, value in node.items():
                yield from walk(value, path + [str(key)])
    for path, counts in walk(summary, []):
        if any(part == "collapsed" or part.startswith("collapsed") for part in path) and not any(part.startswith("unit") for part in path):
            return "/".join(path), counts
    return None, None


def scalar_items(summary, prefix=""):
    for key in sorted(summary):
        value = summary[key]
        if isinstance(value, dict):
            yield from scalar_items(value, f"{prefix}{key}.")
        elif isinstance(value, (int, float, str, bool)):
            yield f"{prefix}{key}", value


def unit_rows(per_unit):
    order = [unit for unit in UNIT_ORDER if unit in per_unit] + sorted(set(per_unit) - set(UNIT_ORDER))
    return [(unit, per_unit[unit]) for unit in order]


def pattern_counts(raw_path):
    counts = {}
    total = 0
    with open(raw_path) as handle:
        for line in handle:
            if line.startswith("pattern "):
                words = line.split()
                counts[words[2]] = counts.get(words[2], 0) + 1
                total += 1
    return total, counts


def fmt(number):
    return f"{number:,}"


def subclasses_of(cls, result):
    seen = {sub for (c, sub) in list(result["subs"]) + list(result["collapsed_subs"]) if c == cls}
    return [sub for sub in SUBCLASSES[cls] if sub in seen] + sorted(seen - set(SUBCLASSES[cls]))


AU_CAUSES = [
    ("tap", "TAP: off the chains, held in Test-Logic-Reset with tck at 0; not detected by the TAP pattern set"),
    ("macro shadow", "macros' shadow: in the fan-out of a macro's read data (X in capture) or the fan-in of a "
                     "macro input (not observed), outside the TAP"),
    ("reset", "reset synchronisers and their test-mode bypass (test_mode = 1)"),
    ("other", "other test constraints (test_mode, scan_en, trst_n, tck, clocks held by the procedure)"),
]


def au_causes(model_path, faults, units):
    """AU faults (after the TAP credit) by cause, uncollapsed, each counted once in AU_CAUSES order."""
    counts = {name: 0 for name, _ in AU_CAUSES}
    for cause in au_cause_map(model_path, faults, units).values():
        counts[cause] += 1
    return counts


def au_cause_map(model_path, faults, units):
    """Cause of every AU fault: the TAP unit first, then the macros' shadow (structural: the site's node
    lies in the forward cone of a macro X source or the backward cone of a macro input's relaxed
    observe point), then the reset unit, then the rest. {(sid, value): cause}; also used by
    scripts/atpg/crosscheck.py to draw its AU samples per cause."""
    inputs = {}
    macro_x = []
    relaxed = []
    site_node = []
    macros = set()
    with open(model_path) as handle:
        for line in handle:
            if line.startswith("node "):
                words = line.split()
                node, kind = int(words[1]), words[2]
                if kind == "X" and len(words) > 3 and words[3] == "macro":
                    macro_x.append(node)
                    macros.add(words[4].split("/")[0])
                elif kind not in ("PI", "STATE", "CONST0", "CONST1", "PROC", "X", "PLACEHOLDER"):
                    inputs[node] = [int(word) for word in words[3:]]
            elif line.startswith("site "):
                site_node.append(int(line.split()[2]))
            elif line.startswith("obs ") and " relaxed " in line:
                words = line.split()
                relaxed.append((int(words[1]), words[3]))
    fanout = {}
    for node, ins in inputs.items():
        for source in ins:
            fanout.setdefault(source, []).append(node)
    shadow = set()
    stack = list(macro_x)
    while stack:
        node = stack.pop()
        if node in shadow:
            continue
        shadow.add(node)
        stack.extend(fanout.get(node, ()))
    seen = set()
    stack = [node for node, name in relaxed if name.split("/")[0] in macros]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(inputs.get(node, ()))
    shadow |= seen
    causes = {}
    for (sid, value), (cls, _sub, _first, _rep) in faults.items():
        if cls != "AU":
            continue
        if units[sid] == "tap":
            causes[(sid, value)] = "tap"
        elif site_node[sid] in shadow:
            causes[(sid, value)] = "macro shadow"
        elif units[sid] == "reset":
            causes[(sid, value)] = "reset"
        else:
            causes[(sid, value)] = "other"
    return causes


UD_CAUSES = [
    ("doubled", "redundant: the faulted input pin shares its net with another input pin of its cell"),
    ("tie", "tie constants: UD tied (the opposite value is impossible under the tie cells), or redundant on a cell "
            "with an input on a tie cell"),
    ("unused", "unused or unobservable: UD unused (no path to an observe point) and UD blocked (refuted without a "
               "decision)"),
    ("other", "other redundant faults (reconvergent logic, registers whose clock gate is off whenever the fault "
              "is active, ...)"),
]
DOUBLED_ROW_MIN = 100    # cell types with fewer doubled-net redundant faults share one row
TIED_ROW_MIN = 50        # groupings with fewer instances share one row in the tied-input table


def ud_causes(model_path, faults, masters):
    """UD faults by cause, uncollapsed, each counted once in UD_CAUSES order; doubled-net faults per
    cell type. Two input pins share a net when the model's pin nodes (a BUF a pin) read one driver
    node; a tie cell's output is a CONST node with reason 'tie'."""
    kind = {}
    first_input = {}
    tie_nodes = set()
    sites = []
    with open(model_path) as handle:
        for line in handle:
            if line.startswith("node "):
                words = line.split(";")[0].split()
                node = int(words[1])
                if words[2] == "BUF":
                    first_input[node] = int(words[3])
                elif words[2] in ("CONST0", "CONST1") and len(words) > 3 and words[3] == "tie":
                    tie_nodes.add(node)
            elif line.startswith("site "):
                words = line.split()
                sites.append((int(words[2]), words[4], words[5], words[6]))
    drivers = {}
    for node, inst, pin, direction in sites:
        if direction == "in" and node in first_input:
            drivers.setdefault(inst, []).append((pin, first_input[node]))
    counts = {name: 0 for name, _ in UD_CAUSES}
    doubled = {}
    subs = {"tied": 0, "tie_cell": 0, "unused": 0, "blocked": 0}
    for (sid, _value), (cls, sub, _first, _rep) in faults.items():
        if cls != "UD":
            continue
        node, inst, pin, direction = sites[sid]
        if sub == "tied":
            counts["tie"] += 1
            subs["tied"] += 1
            continue
        if sub in ("unused", "blocked"):
            counts["unused"] += 1
            subs[sub] += 1
            continue
        pins = drivers.get(inst, [])
        own = first_input.get(node) if direction == "in" else None
        if own is not None and sum(1 for _pin, drv in pins if drv == own) > 1:
            counts["doubled"] += 1
            master = masters.get(inst, "?")
            doubled[master] = doubled.get(master, 0) + 1
        elif any(drv in tie_nodes for _pin, drv in pins):
            counts["tie"] += 1
            subs["tie_cell"] += 1
        else:
            counts["other"] += 1
    return counts, doubled, subs


def build_section(result, meta):
    """The generated reStructuredText section (markers included)."""
    lines = [BEGIN.format(source=meta["source"]),
             f".. Generated by {GENERATOR} from {meta['run']}/faults.txt, summary.json and the model; do not",
             "   edit by hand. Rerun make atpg-doc-write after a new ATPG run; make atpg-doc checks it.",
             "",
             f"Generated by ``{GENERATOR}`` from the ATPG run in ``{meta['source']}`` on ``{meta['netlist']}``",
             f"(netlist sha256 ``{meta['netlist_sha'][:16]}``), chain file sha256 ``{meta['chains_sha'][:16]}``;",
             f"engine settings: {meta['settings']}.",
             "",
             f"Patterns: {fmt(meta['patterns'])} ({meta['pattern_split']}), pattern file ``rut.patterns.txt`` "
             f"(``format rut-patterns 1``, lmax {meta['lmax']}).",
             ""] + textwrap.wrap(meta["test_time"], 100) + [""] + textwrap.wrap(meta["generation"], 100) + [
             "",
             ".. list-table:: stuck-at classes of the routed netlist",
             "   :header-rows: 1",
             "",
             "   * - class",
             "     - subclass",
             "     - uncollapsed",
             "     - collapsed"]
    for cls in CLASSES:
        subs = [sub for sub in subclasses_of(cls, result) if result["subs"].get((cls, sub)) or result["collapsed_subs"].get((cls, sub))]
        for sub in subs or [SUBCLASSES[cls][0]]:
            lines += [f"   * - {cls}", f"     - {sub}", f"     - {fmt(result['subs'].get((cls, sub), 0))}",
                      f"     - {fmt(result['collapsed_subs'].get((cls, sub), 0))}"]
    total_u, tc_u, fc_u = coverage(result["overall"])
    total_c, tc_c, fc_c = coverage(result["collapsed"])
    lines += ["   * - all", "     - ", f"     - {fmt(total_u)}", f"     - {fmt(total_c)}",
              "   * - test coverage", "     - DT / (all - UD)", f"     - {pct(tc_u)}", f"     - {pct(tc_c)}",
              "   * - fault coverage", "     - DT / all", f"     - {pct(fc_u)}", f"     - {pct(fc_c)}",
              "",
              ".. list-table:: per unit, uncollapsed faults",
              "   :header-rows: 1",
              "",
              "   * - unit", "     - faults", "     - DT", "     - PT", "     - UD", "     - AU", "     - ND",
              "     - test coverage", "     - fault coverage"]
    for unit, counts in unit_rows(result["per_unit"]):
        total, tc, fc = coverage(counts)
        lines += [f"   * - {unit}", f"     - {fmt(total)}"] + [f"     - {fmt(counts[c])}" for c in CLASSES] + \
                 [f"     - {pct(tc)}", f"     - {pct(fc)}"]
    if meta.get("au_causes") is not None:
        total_au = sum(meta["au_causes"].values())
        lines += ["", f".. list-table:: AU faults by cause, uncollapsed ({fmt(total_au)}; each counted once, in this order)",
                  "   :header-rows: 1", "", "   * - cause", "     - faults", "     - share of all faults"]
        for name, what in AU_CAUSES:
            lines += [f"   * - {what}", f"     - {fmt(meta['au_causes'][name])}",
                      f"     - {pct(100.0 * meta['au_causes'][name] / meta['faults_total'])}"]
    lines += ud_section(meta)
    lines += [""] + textwrap.wrap(meta["tap_note"] + ".", 100)
    lines += ["", "Collapsing (union-find, :math:`2 \\times` sites uncollapsed faults):", ""]
    for rule in meta["collapse_rules"]:
        lines += textwrap.wrap(rule, 100, initial_indent="- ", subsequent_indent="  ")
    lines += [""] + textwrap.wrap(f"Units: {meta['unit_rule']}", 100) + [""]
    for note in MODEL_NOTES:
        lines += textwrap.wrap(note, 100, initial_indent="- ", subsequent_indent="  ")
    lines += ["", END]
    return lines


def ud_section(meta):
    """UD faults by cause and the tied-input table (reStructuredText lines)."""
    if meta.get("ud_causes") is None:
        return ["", "UD faults by cause and cells with one net on two input pins: not computed (report.py ran "
                    "without --netlist and --liberty)."]
    counts, doubled, subs = meta["ud_causes"]
    total = sum(counts.values())
    lines = ["", f".. list-table:: UD faults by cause, uncollapsed ({fmt(total)}; each counted once, in this order)",
             "   :header-rows: 1", "", "   * - cause", "     - faults", "     - share of UD"]
    for name, what in UD_CAUSES:
        if name == "doubled":
            types = sorted(doubled.items(), key=lambda item: (-item[1], item[0]))
            big = [(cell, n) for cell, n in types if n >= DOUBLED_ROW_MIN]
            rest = [(cell, n) for cell, n in types if n < DOUBLED_ROW_MIN]
            for cell, n in big:
                lines += [f"   * - {what}: {cell}", f"     - {fmt(n)}", f"     - {pct(100.0 * n / total)}"]
            if rest:
                n = sum(v for _c, v in rest)
                lines += [f"   * - {what}: {len(rest)} other cell types", f"     - {fmt(n)}", f"     - {pct(100.0 * n / total)}"]
            continue
        extra = ""
        if name == "tie":
            extra = f" ({fmt(subs['tied'])} tied, {fmt(subs['tie_cell'])} redundant)"
        elif name == "unused":
            extra = f" ({fmt(subs['unused'])} unused, {fmt(subs['blocked'])} blocked)"
        lines += [f"   * - {what}", f"     - {fmt(counts[name])}{extra}", f"     - {pct(100.0 * counts[name] / total)}"]
    rows, spares = meta["tied_rows"]
    if not rows:
        return lines + ["", "No cell has one net on two input pins."]
    lines += ["", ".. list-table:: cells with one net on two or more input pins (spare cells left out): the function "
                  "then realised and the smallest kit cell of the same flavour that realises it directly (synthesis "
                  "dont-use *x1p*, *xp* left out); areas from the Liberty",
              "   :header-rows: 1", "", "   * - cell", "     - pins on one net", "     - instances (of the type)",
              "     - function with the tie", "     - direct cell", "     - area tied / direct (um2)"]
    small = [row for row in rows if row[2] < TIED_ROW_MIN]
    for master, ties, number, of, function, direct, direct_area, area in rows:
        if number < TIED_ROW_MIN:
            continue
        lines += [f"   * - {master}", f"     - {ties}", f"     - {fmt(number)} ({fmt(of)})", f"     - {function}",
                  f"     - {direct or 'none'}",
                  f"     - {area:.5f} / {direct_area:.5f}" if direct else f"     - {area:.5f} / -"]
    if small:
        lines += [f"   * - {len(small)} other groupings", "     - ", f"     - {fmt(sum(r[2] for r in small))}", "     - ",
                  f"     - {sum(1 for r in small if r[5])} with a direct cell", "     - "]
    with_direct = [r for r in rows if r[5]]
    smaller = [r for r in with_direct if r[7] < r[6]]
    equal = [r for r in with_direct if r[7] == r[6]]
    larger = [r for r in with_direct if r[7] > r[6]]
    none = [r for r in rows if not r[5]]
    n = lambda group: fmt(sum(r[2] for r in group))  # noqa: E731
    saved = sum(r[2] * (r[6] - r[7]) for r in smaller)
    lines += [""] + textwrap.wrap(
        f"Tied-input mapping against the direct cell ({fmt(sum(r[2] for r in rows))} instances with one net on two or "
        f"more input pins; {fmt(spares)} spare-cell instances, whose inputs are tied by design, left out): "
        f"{n(smaller)} instances are smaller than the direct cell ({saved:.1f} um2 in all), {n(equal)} equal, "
        f"{n(larger)} larger; {n(none)} realise a function no single kit cell realises.", 100)
    return lines


def replace_section(text, section):
    lines = text.splitlines()
    begin = [i for i, line in enumerate(lines) if BEGIN_PATTERN.match(line)]
    end = [i for i, line in enumerate(lines) if line.strip() == END]
    if len(begin) == 1:
        after = [i for i in end if i > begin[0]]
        if not after:
            raise ReportError("generated section has no end marker")
        return "\n".join(lines[:begin[0]] + section + lines[after[0] + 1:]) + "\n"
    if begin:
        raise ReportError("more than one generated ATPG section")
    return None


def insert_section(text, section):
    """A new 'Patterns and coverage' section before the TAP chapter."""
    lines = text.splitlines()
    for i in range(len(lines) - 1):
        if lines[i] == "TAP" and set(lines[i + 1]) == {"-"}:
            block = [SECTION_TITLE, "-" * len(SECTION_TITLE), "", *PROTOCOL_RST, ""] + section + [""]
            return "\n".join(lines[:i] + block + lines[i:]) + "\n"
    raise ReportError("no 'TAP' chapter to insert the section before")


PROTOCOL_RST = [
    "Stuck-at patterns of the routed scan netlist (``build/pnr/9_final.v``, shipped as ``rut.v``) are",
    "generated by the project's own engine (``tools/atpg``, ``rut_atpg``) on a model written by",
    "``scripts/atpg/netlist_model.py`` and turned into the tester file ``rut.patterns.txt`` by",
    "``scripts/atpg/patterns.py`` (``make atpg``). Faults: stuck-at 0 and 1 on every input and output",
    "pin of every standard-cell instance, spares included. Test protocol, per pattern:",
    "",
    "1. load: ``scan_en`` = 1, ``test_mode`` = 1, ``trst_n`` = 0, ``tck`` = 0; ``clk`` and ``ring_clk``",
    "   one 100 MHz tester clock (10 ns, edges aligned); lmax = 847 shift cycles; ``scan_in`` changes",
    "   at the falling edge;",
    "2. force the pattern's inputs (clocks low; ``scan_en`` = 0 for ``capture_clk`` and",
    "   ``capture_ring``, 1 for ``shift``);",
    "3. measure every output port before any capture pulse;",
    "4. apply the procedure's pulse: ``capture_clk`` one ``clk`` pulse with ``ring_clk`` low;",
    "   ``capture_ring`` one ``ring_clk`` pulse with ``clk`` low; ``shift`` one pulse on both clocks",
    "   with ``scan_en`` = 1 (a chain-test frame);",
    "5. unload: ``scan_en`` = 1, lmax shift cycles, ``scan_out`` strobed 1 ns before each rising edge;",
    "   the next pattern's load overlaps this unload.",
    "",
    "Register k of a chain (k = 1 next to ``scan_in``) holds load character lmax - k + 1 inverted",
    "k - 1 times (each SDFH passes QN on); strobe j of the unload shows register L - j + 1 inverted j",
    "times (\"Polarity rule\" above). ``patterns.py`` traces these inversions link by link in the",
    "netlist and fails on any difference from the chain file or the rule. This is a stuck-at set",
    "with one capture pulse; the launch-off-capture pair of \"Capture\" above is for transition",
    "patterns, which are not generated.",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True)
    parser.add_argument("--model-json", required=True, help="side file of netlist_model.py (--sites-json)")
    parser.add_argument("--run", required=True, help="engine output folder (faults.txt, summary.json, patterns.raw)")
    parser.add_argument("--patterns", help="tester pattern file, for its lmax")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--rst", help="write the generated section alone here")
    parser.add_argument("--write", metavar="DOC", help="rewrite the generated section of DOC")
    parser.add_argument("--check", metavar="DOC", help="exit 1 when the section of DOC differs")
    parser.add_argument("--source", help="run folder name shown in the section (default: --run)")
    parser.add_argument("--tap", help="tap.txt of scripts/atpg/tap_sim.py credit: faults the delivered TAP pattern set detects")
    parser.add_argument("--netlist", help="the netlist of the model: cell types for the UD causes and the tied-input table")
    parser.add_argument("--liberty", nargs="*", default=[], help="the kit's Liberty files: functions and areas for the "
                                                                 "tied-input table")
    args = parser.parse_args()
    try:
        for name in ("faults.txt", "summary.json", "patterns.raw"):
            if not os.path.isfile(os.path.join(args.run, name)):
                raise ReportError(f"{args.run}/{name} missing")
        units, clocks, equiv, design = read_model_sites(args.model)
        with open(args.model_json) as handle:
            side = json.load(handle)
        with open(os.path.join(args.run, "summary.json")) as handle:
            summary = json.load(handle)
        faults = read_faults(os.path.join(args.run, "faults.txt"), len(units))
        result = analyse(faults, units, equiv)
        problems = []
        if result["inconsistent"]:
            problems.append(f"{len(result['inconsistent'])} representatives with members of different classes, "
                            f"e.g. {result['inconsistent'][:3]}")
        if result["split"]:
            problems.append(f"{result['split']} equivalence classes of the model split over representatives")
        path, engine_counts = find_engine_totals(summary)
        if engine_counts is None:
            problems.append("summary.json carries no uncollapsed class totals to cross-check")
        elif engine_counts != result["overall"]:
            problems.append(f"summary.json {path} {engine_counts} differs from faults.txt {result['overall']}")
        cpath, engine_collapsed = find_engine_collapsed(summary)
        if engine_collapsed is not None and engine_collapsed != result["collapsed"]:
            problems.append(f"summary.json {cpath} {engine_collapsed} differs from faults.txt's collapsed counts {result['collapsed']}")
        if problems:
            raise ReportError("; ".join(problems))
        tap_note = "TAP pattern set: not given (AU and ND faults of the TAP stay as the engine classed them)"
        if args.tap:
            before_unit = result["per_unit"].get("tap")
            before_all = dict(result["overall"])
            credited, contradictions, header, source, detected = apply_tap_credit(faults, args.tap, args.model)
            if contradictions:
                raise ReportError(f"the TAP pattern set detects {len(contradictions)} faults the engine classed UD, e.g. {contradictions[:3]}")
            result = analyse(faults, units, equiv)
            if result["inconsistent"]:
                raise ReportError(f"TAP credit splits {len(result['inconsistent'])} equivalence classes, e.g. {result['inconsistent'][:3]}")
            unit_note = ""
            if before_unit is not None:
                after_unit = result["per_unit"]["tap"]
                unit_note = (f"; TAP unit test coverage {pct(coverage(after_unit)[1])} with the credit, "
                             f"{pct(coverage(before_unit)[1])} without ({fmt(after_unit['AU'])} AU left)")
            tap_note = (f"TAP pattern set ({os.path.basename(source)}, credit by scripts/atpg/tap_sim.py credit: {header}): "
                        f"{fmt(credited)} faults the engine classed AU, ND or PT are detected at tdo and counted DT "
                        f"(subclass tap){unit_note}; test coverage {pct(coverage(result['overall'])[1])} with the "
                        f"credit, {pct(coverage(before_all)[1])} without")
        total, by_proc = pattern_counts(os.path.join(args.run, "patterns.raw"))
        lmax = "?"
        if args.patterns:
            with open(args.patterns) as handle:
                for line in handle:
                    if line.startswith("lmax "):
                        lmax = line.split()[1]
                        break
            if lmax == "?":
                raise ReportError(f"{args.patterns}: no lmax line")
        settings = []
        flat = dict(scalar_items(summary))
        for key in sorted(flat):
            if re.search(r"(seed|thread|backtrack|effort|random_max|time_limit)", key) and not re.search(r"(time_s|seconds|wall)", key):
                settings.append(f"{key} {flat[key]}")
        meta = {"source": args.source or args.run, "run": args.run, "netlist": side.get("netlist"), "netlist_sha": side.get("netlist_sha256", ""),
                "chains_sha": side.get("chains_sha256", ""), "settings": ", ".join(settings) or "none given in summary.json",
                "patterns": total, "pattern_split": ", ".join(f"{by_proc[p]} {p}" for p in sorted(by_proc)),
                "lmax": lmax, "collapse_rules": side["collapse_rules"], "unit_rule": side["unit_rule"], "tap_note": tap_note}
        if result["representatives"] != side["faults_collapsed"]:
            raise ReportError(f"faults.txt has {result['representatives']} representatives, the model {side['faults_collapsed']} collapsed faults")
        # test time at the 100 MHz shift clock: each load overlaps the previous unload, one unload more at
        # the end, and three tester cycles a pattern for force, measure and the capture pulse
        if lmax != "?":
            cycles = (total + 1) * int(lmax) + 3 * total
            meta["test_time"] = (f"Test time at the 100 MHz shift clock (10 ns): ({fmt(total)} + 1) x {lmax} shift cycles "
                                 f"(each load overlaps the previous unload, one unload more at the end) and 3 cycles a "
                                 f"pattern for force, measure and capture: {fmt(cycles)} cycles, {cycles * 10e-6:.2f} ms.")
        else:
            meta["test_time"] = "Test time: not computed (no pattern file given)."
        before = flat.get("patterns.before_compaction")
        meta["generation"] = (f"Generation: random patterns with fault simulation and fault dropping, then PODEM per "
                              f"remaining fault and procedure at the backtrack limit above, an own SAT check "
                              f"(conflict limit {flat.get('sat_conflict_limit', '?')}) on each abort, a relaxed re-run "
                              f"for the UD/AU split; compaction: compatible cubes of one procedure merged, random fill, "
                              f"reverse-order fault simulation ({before if before is not None else '?'} patterns before, "
                              f"{fmt(total)} after).")
        meta["au_causes"] = au_causes(args.model, faults, units)
        if args.netlist and args.liberty:
            sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "chain_flush"))
            import chain_flush
            import tied_inputs
            with open(args.netlist) as handle:
                netlist = chain_flush.Netlist(handle.read())
            masters = {name: inst["master"] for name, inst in netlist.instances.items()}
            meta["ud_causes"] = ud_causes(args.model, faults, masters)
            site_units = {}
            with open(args.model) as handle:
                for line in handle:
                    if line.startswith("site "):
                        words = line.split()
                        site_units[words[4]] = words[3]
            spares = {name for name, unit in site_units.items() if unit == "spares"}
            rows = tied_inputs.rows(netlist, tied_inputs.read_cells(args.liberty), skip=spares)
            spare_rows = tied_inputs.rows(netlist, tied_inputs.read_cells(args.liberty), only=spares)
            meta["tied_rows"] = (rows, sum(r[2] for r in spare_rows))
        elif args.netlist or args.liberty:
            raise ReportError("--netlist and --liberty go together")
        meta["faults_total"] = len(faults)
        section = build_section(result, meta)
        if args.rst:
            with open(args.rst, "w") as out:
                out.write("\n".join(section) + "\n")
        if args.report:
            with open(args.report, "w") as out:
                out.write(f"rut ATPG coverage report. Generated by {GENERATOR}; do not edit.\n")
                out.write(f"model {args.model} sha256 {sha256(args.model)}; run {args.run}\n")
                out.write(f"faults.txt sha256 {sha256(os.path.join(args.run, 'faults.txt'))}\n\n")
                total_u, tc_u, fc_u = coverage(result["overall"])
                total_c, tc_c, fc_c = coverage(result["collapsed"])
                out.write(f"{'class':6} {'subclass':11} {'uncollapsed':>12} {'collapsed':>10}\n")
                for cls in CLASSES:
                    for sub in subclasses_of(cls, result):
                        a, b = result["subs"].get((cls, sub), 0), result["collapsed_subs"].get((cls, sub), 0)
                        if a or b:
                            out.write(f"{cls:6} {sub:11} {a:12d} {b:10d}\n")
                    out.write(f"{cls:6} {'(all)':11} {result['overall'][cls]:12d} {result['collapsed'][cls]:10d}\n")
                out.write(f"{'all':18} {total_u:12d} {total_c:10d}\n")
                out.write(f"test coverage DT/(all-UD)  {pct(tc_u, 9)} {pct(tc_c, 10)}\n")
                out.write(f"fault coverage DT/all      {pct(fc_u, 9)} {pct(fc_c, 10)}\n\n")
                for title, per in (("per unit, uncollapsed", result["per_unit"]), ("per unit, collapsed (unit of the representative)", result["collapsed_unit"])):
                    out.write(f"{title}\n{'unit':10} {'faults':>8} " + " ".join(f"{c:>7}" for c in CLASSES) + "      TC      FC\n")
                    for unit, counts in unit_rows(per):
                        t, tc, fc = coverage(counts)
                        out.write(f"{unit:10} {t:8d} " + " ".join(f"{counts[c]:7d}" for c in CLASSES) + f" {pct(tc, 7)} {pct(fc, 7)}\n")
                    out.write("\n")
                out.write("AU by cause, uncollapsed (each counted once, in this order)\n")
                for name, what in AU_CAUSES:
                    out.write(f"  {meta['au_causes'][name]:7d}  {what}\n")
                out.write("\n")
                if meta.get("ud_causes") is not None:
                    counts, doubled, subs = meta["ud_causes"]
                    out.write("UD by cause, uncollapsed (each counted once, in this order)\n")
                    for name, what in UD_CAUSES:
                        out.write(f"  {counts[name]:7d}  {what}\n")
                        if name == "doubled":
                            for cell, n in sorted(doubled.items(), key=lambda item: (-item[1], item[0])):
                                out.write(f"           {n:7d}  {cell}\n")
                    out.write(f"  (tie: {subs['tied']} tied, {subs['tie_cell']} redundant; unused: {subs['unused']} unused, "
                              f"{subs['blocked']} blocked)\n\n")
                    rows, spares = meta["tied_rows"]
                    out.write(f"cells with one net on two or more input pins ({spares} spare-cell instances left out)\n")
                    for master, ties, number, of, function, direct, direct_area, area in rows:
                        out.write(f"  {master:24} {ties:18} {number:6d} of {of:6d}  area {area:.5f}  direct "
                                  f"{direct or '-':24} {('%.5f' % direct_area) if direct else '-':>8}  {function}\n")
                    out.write("\n")
                out.write(f"patterns {total}: " + ", ".join(f"{by_proc[p]} {p}" for p in sorted(by_proc)) + "\n")
                out.write(meta["tap_note"] + "\n")
                out.write("engine summary.json:\n")
                for key, value in scalar_items(summary):
                    out.write(f"  {key} = {value}\n")
                out.write("collapsing rules:\n" + "".join(f"  {rule}\n" for rule in side["collapse_rules"]))
                out.write(f"collapse unions: {side['collapse']}\n")
                out.write(f"unit rule: {side['unit_rule']}\n")
                out.write("model notes:\n" + "".join(f"  - {note}\n" for note in MODEL_NOTES))
                out.write(f"clock sites {side['clock_sites']}, X sources {side['x_sources']}, observe points {side['obs']}\n")
        if args.write or args.check:
            doc = args.write or args.check
            with open(doc) as handle:
                text = handle.read()
            new = replace_section(text, section)
            if new is None:
                if args.check:
                    raise ReportError(f"{doc} has no generated '{SECTION_TITLE}' section; make atpg-doc-write adds it")
                new = insert_section(text, section)
            if args.check:
                if new != text:
                    old = text.splitlines()
                    fresh = new.splitlines()
                    for i, (a, b) in enumerate(zip(old, fresh)):
                        if a != b:
                            raise ReportError(f"{doc}:{i + 1}: section differs from the run: '{a[:80]}' vs '{b[:80]}'")
                    raise ReportError(f"{doc}: section differs from the run in length")
                print(f"report: {doc}: the '{SECTION_TITLE}' section equals the run")
            else:
                with open(doc, "w") as handle:
                    handle.write(new)
                print(f"report: {doc}: section written")
    except (ReportError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"report: FAIL: {error}", file=sys.stderr)
        return 1
    total_u, tc_u, fc_u = coverage(result["overall"])
    print(f"report: {total_u} faults: " + ", ".join(f"{c} {result['overall'][c]}" for c in CLASSES) +
          f"; test coverage {pct(tc_u)}, fault coverage {pct(fc_u)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
