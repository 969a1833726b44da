#!/usr/bin/env python3
"""Boundary SDC of one mode for the Liberty models of rut (R4-5, R6-2).

The source SDC (flow/sdc/rut.sdc) is evaluated with SIGNOFF_MODE set, in a timer session that holds
only a Liberty view of rut under a wrapper (the boundary: ports, no layout) plus the kit libraries the
source SDC names (its input driver cell, the macros its derates name). Before the clock tree is built
sign-off's at_mean_arrival gives '-clock CLOCK' alone, so no reference pin is written. The session's
write_sdc output is then filtered command by command:

  kept     create_clock, set_clock_uncertainty, set_input_delay,
           set_output_delay, set_max_delay, set_min_delay, set_false_path, set_multicycle_path,
           set_clock_groups, set_case_analysis, set_load, global set_timing_derate; each only on ports
           and clocks
  left out current_design, set_driving_cell, set_timing_derate on lib cells; each named in the output's header
           with its reason
  refused  any other command, and any command with an internal object (get_pins, get_cells, get_nets),
           -reference_pin, -through, a sourced file or an absolute path

and rewritten to the convention of R6-2, which holds with propagated clocks and needs no clock-tree-path arc:

  - every clock on a port is propagated on the model (its arcs count from the pin and hold the insertion);
  - every port budget counts from a virtual clock CLOCK_reg of the same waveform, whose early and late source
    latency, per corner and edge, are the arrivals at the register the flat SDC's budgets count from
    (--insertion CORNER=FILE, scripts/register_insertion.tcl on the routed netlist); the timer takes the late
    one for a setup launch or a hold capture, the early one for a hold launch or a setup capture, as it takes
    the flat SDC's -reference_pin;
  - each exception that names a clock names its virtual clock too, so port paths keep the flat SDC's bounds;
  - the corner is chosen by the Tcl variable (or environment variable) RUT_BOUNDARY_CORNER, ss, tt or ff;
    reading the SDC without it is an error.

A refused command, a timer warning or error in the session, a missing or malformed insertion file, or a
session that does not finish makes the generator fail; nothing is dropped unnamed.

  python3 flow/boundary_sdc.py --mode func --lib build/pnr/views/rut_func_ss.lib \\
      --kit-lib LIB [--kit-lib LIB ...] --insertion ss=build/pnr/views/models/insertion_func_ss.txt \\
      --insertion tt=... --insertion ff=... --out build/pnr/views/rut_func_boundary.sdc
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools"))
from toolcmd import ToolCommandError, command as tool_command  # noqa: E402

MODES = ("func", "shift", "capture", "mbist")

KEEP = {
    "create_clock", "set_clock_uncertainty", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_clock_groups", "set_case_analysis", "set_load", "set_timing_derate",
}

LEFT_OUT = {
    "current_design": "names the wrapper of the generator's session; the chip's session names its own",
    "set_driving_cell": (
        "the drivers are the chip's, at least as strong as BUFx2_ASAP7_75t_L "
        "(signoff/rut.limits.toml [[timing.port]]); the Liberty view holds no kit cell to name"),
    "set_timing_derate on lib cells": (
        "the macros' 10% derate names lib cells inside the model; the model's arcs carry no derate "
        "(the global 5% set below applies to them)"),
}

INTERNAL = [
    (re.compile(r"\bget_(pins|cells|nets)\b"), "internal object"),
    (re.compile(r"-reference_pin\b"), "reference pin"),
    (re.compile(r"-through\b"), "path through an internal point"),
    (re.compile(r"^\s*source\b"), "sourced file"),
    (re.compile(r"(^|[\s\[{\"])/[A-Za-z]"), "absolute path"),
]

OBJECT = re.compile(r"\[(get_\w+)")
PORTS = re.compile(r"get_ports \{([^}]*)\}")

SESSION = r"""
# Written by flow/boundary_sdc.py for one session; not a project file.
proc quit_with {why} { puts "boundary-sdc-session: FAIL $why"; exit 1 }
sta::redirect_string_begin
set failed [catch {
  read_liberty {%(lib)s}
  foreach lib {%(kit_libs)s} { read_liberty $lib }
} message]
set log [sta::redirect_string_end]
if {$failed} { quit_with "read_liberty: $message" }
set cells [get_lib_cells -quiet */rut]
if {[llength $cells] != 1} { quit_with "[llength $cells] cells named rut" }
set ports {}
foreach pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {
  if {[$pin is_bus] || [$pin is_bundle]} continue
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $ports $base]} {
      lassign [dict get $ports $base] had low high
      dict set ports $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    } else {
      dict set ports $base [list $direction $index $index]
    }
  } else {
    dict set ports $name [list $direction -1 -1]
  }
}
set handle [open {%(wrapper)s} w]
puts $handle "module rut_boundary ([join [dict keys $ports] {, }]);"
dict for {name spec} $ports {
  lassign $spec direction low high
  if {$low < 0} { puts $handle "  $direction $name;" } else { puts $handle "  $direction \[$high:$low\] $name;" }
}
puts $handle "  rut u_rut ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle
sta::redirect_string_begin
set failed [catch {
  read_verilog {%(wrapper)s}
  link_design rut_boundary
  set ::SIGNOFF_MODE %(mode)s
  set ::FLOW_TEST_FREE 0
  read_sdc {%(sdc)s}
} message]
append log [sta::redirect_string_end]
if {$failed} { quit_with "$message" }
foreach line [split $log \n] {
  if {[regexp {^\s*(Warning|Error)} $line]} { quit_with "timer message: [string trim $line]" }
}
write_sdc -no_timestamp {%(raw)s}
puts "boundary-sdc-session: OK"
"""


def commands(text):
    """The commands of a write_sdc file: continuations joined, comments and blank lines skipped."""
    joined = text.replace("\\\n", " ")
    out = []
    for number, line in enumerate(joined.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        out.append((number, re.sub(r"\s+", " ", line)))
    return out


def classify(command):
    """('keep', None), ('out', name) or ('refuse', why)."""
    name = command.split(" ", 1)[0]
    if name == "set_timing_derate" and "[get_lib_cells" in command:
        # the macros' derate names their lib cells; nothing else internal is let through
        name = "set_timing_derate on lib cells"
    if name in LEFT_OUT:
        rest = re.sub(r"\[get_lib_cells \{[^}]*\}\]", "", command)
        for pattern, why in INTERNAL:
            if pattern.search(rest):
                return "refuse", why
        return "out", name
    if name not in KEEP:
        return "refuse", "unknown command %s" % name
    for pattern, why in INTERNAL:
        if pattern.search(command):
            return "refuse", why
    for kind in OBJECT.findall(command):
        if kind not in ("get_ports", "get_clocks"):
            return "refuse", "object %s" % kind
    if name == "create_clock" and "[get_ports" not in command:
        return "refuse", "clock not on a port"
    if name in ("set_case_analysis", "set_load", "set_input_delay", "set_output_delay") \
            and "[get_ports" not in command:
        return "refuse", "%s not on a port" % name
    return "keep", None


CORNERS = ("ss", "tt", "ff")
CORNER_VARIABLE = "RUT_BOUNDARY_CORNER"
INSERTION_CLOCK = re.compile(
    r"^clock (\S+) reference (\S+) mean (-?[\d.]+) rise (-?[\d.]+) (-?[\d.]+) fall (-?[\d.]+) (-?[\d.]+)$")


def read_insertion(path, mode, corner):
    """{clock: (reference, mean, rise early, rise late, fall early, fall late)} of scripts/register_insertion.tcl."""
    if not os.path.isfile(path):
        sys.exit("boundary-sdc: FAIL %s: insertion file %s missing" % (mode, path))
    clocks, header, ended = {}, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if ended is not None:
                sys.exit("boundary-sdc: FAIL %s: %s line %d after the end line" % (mode, path, number))
            found = re.match(r"^mode (\S+) corner (\S+) netlist \S+ spef \S+$", line)
            if found:
                header = found.groups()
                continue
            found = INSERTION_CLOCK.match(line)
            if found:
                name = found.group(1)
                if name in clocks:
                    sys.exit("boundary-sdc: FAIL %s: %s line %d: clock %s twice" % (mode, path, number, name))
                values = tuple(float(v) for v in found.groups()[2:])
                if values[1] > values[2] or values[3] > values[4]:
                    sys.exit("boundary-sdc: FAIL %s: %s line %d: early after late" % (mode, path, number))
                clocks[name] = (found.group(2),) + values
                continue
            found = re.match(r"^end (\d+) clocks$", line)
            if found:
                ended = int(found.group(1))
                continue
            sys.exit("boundary-sdc: FAIL %s: %s line %d unparsed: %s" % (mode, path, number, line))
    if header != (mode, corner):
        sys.exit("boundary-sdc: FAIL %s: %s is of %s, expected mode %s corner %s" % (mode, path, header, mode, corner))
    if ended is None or ended != len(clocks):
        sys.exit("boundary-sdc: FAIL %s: %s cut short (end %s, %d clocks)" % (mode, path, ended, len(clocks)))
    return clocks


def virtual(name):
    return name + "_reg"


def rewrite(kept, clocks):
    """The kept commands under the convention of R6-2: real clocks propagated, budgets against virtual clocks,
    exceptions on both. Fails on a clock without insertion or a budget on no known clock."""
    out = []
    real = []
    for command in kept:
        name = command.split(" ", 1)[0]
        if name == "create_clock":
            found = re.match(r"^create_clock -name (\S+) (.*) \[get_ports \{[^}]*\}\]$", command)
            if not found:
                sys.exit("boundary-sdc: FAIL: create_clock not of the written form: %s" % command)
            clock, timing = found.groups()
            if clock not in clocks:
                sys.exit("boundary-sdc: FAIL: clock %s has no register insertion" % clock)
            real.append(clock)
            out.append(command)
            out.append("set_propagated_clock [get_clocks {%s}]" % clock)
            out.append("create_clock -name %s %s" % (virtual(clock), timing))
        elif name == "set_clock_uncertainty":
            found = re.match(r"^(set_clock_uncertainty .*) (\S+)$", command)
            if not found or found.group(2) not in real:
                sys.exit("boundary-sdc: FAIL: set_clock_uncertainty not on a clock of the SDC: %s" % command)
            out.append(command)
            out.append("%s %s" % (found.group(1), virtual(found.group(2))))
        elif name in ("set_input_delay", "set_output_delay"):
            found = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
            if not found or found.group(1) not in real:
                sys.exit("boundary-sdc: FAIL: budget on no clock of the SDC: %s" % command)
            out.append(command.replace(found.group(0), "-clock [get_clocks {%s}]" % virtual(found.group(1))))
        elif name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups"):
            def both(match):
                names = match.group(1).split()
                for clock in names:
                    if clock not in real:
                        sys.exit("boundary-sdc: FAIL: exception on an unknown clock %s: %s" % (clock, command))
                return "[get_clocks {%s}]" % " ".join(n for clock in names for n in (clock, virtual(clock)))
            out.append(re.sub(r"\[get_clocks \{([^}]*)\}\]", both, command))
        else:
            out.append(command)
    return out, real


def latency_block(real, insertion):
    """Tcl that sets each virtual clock's source latency at the corner RUT_BOUNDARY_CORNER names."""
    lines = [
        "# Register insertion of rut, the early and late arrival of each edge at the register the flat budgets count",
        "# from (scripts/register_insertion.tcl: routed netlist with SPEF, BUFx2_ASAP7_75t_L on the clock pins as in",
        "# the flat SDC): source latency of the virtual clocks. Set %s (Tcl or environment) to ss, tt or ff." % CORNER_VARIABLE,
        "if {[info exists ::%s]} {" % CORNER_VARIABLE,
        "  set rut_boundary_corner $::%s" % CORNER_VARIABLE,
        "} elseif {[info exists ::env(%s)]} {" % CORNER_VARIABLE,
        "  set rut_boundary_corner $::env(%s)" % CORNER_VARIABLE,
        "} else {",
        "  error \"rut boundary SDC: set %s to ss, tt or ff, the corner of the model read\"" % CORNER_VARIABLE,
        "}",
    ]
    for index, corner in enumerate(CORNERS):
        lines.append("%s {$rut_boundary_corner eq \"%s\"} {" % ("if" if index == 0 else "} elseif", corner))
        for clock in real:
            reference, mean, rise_early, rise_late, fall_early, fall_late = insertion[corner][clock]
            lines.append("  # %s: mean %.3f ps over the registers; reference %s" % (clock, mean, reference))
            for edge, early, late in (("rise", rise_early, rise_late), ("fall", fall_early, fall_late)):
                for side, value in (("early", early), ("late", late)):
                    lines.append("  set_clock_latency -source -%s -%s %.3f [get_clocks {%s}]" % (edge, side, value, virtual(clock)))
    lines.append("} else {")
    lines.append("  error \"rut boundary SDC: %s is '$rut_boundary_corner', not ss, tt or ff\"" % CORNER_VARIABLE)
    lines.append("}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--sdc", default="flow/sdc/rut.sdc", help="source SDC, relative to the repository root")
    parser.add_argument("--lib", required=True, help="a Liberty view of rut (its ports)")
    parser.add_argument("--kit-lib", action="append", default=[],
                        help="kit libraries the source SDC names (driver cell, macros)")
    parser.add_argument("--insertion", action="append", default=[], metavar="CORNER=FILE",
                        help="register insertion of the mode at each corner (scripts/register_insertion.tcl)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", help="timer command (default: $STA, else tools/*.mk's STA; tools/toolcmd.py)")
    args = parser.parse_args()

    work = args.out + ".d"
    os.makedirs(work, exist_ok=True)
    raw = os.path.join(work, "written.sdc")
    if os.path.exists(raw):
        os.remove(raw)
    script = os.path.join(work, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION % {
            "lib": args.lib, "kit_libs": " ".join("{%s}" % lib for lib in args.kit_lib),
            "wrapper": os.path.join(work, "wrapper.v"), "mode": args.mode, "sdc": args.sdc, "raw": raw})
    try:
        timer = shlex.split(args.sta) if args.sta else tool_command("STA")
        run = subprocess.run(timer + ["-no_init", "-exit", script], capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired, ToolCommandError) as error:
        sys.exit("boundary-sdc: FAIL %s: timing session: %s" % (args.mode, error))
    with open(os.path.join(work, "session.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "boundary-sdc-session: OK" not in run.stdout or not os.path.exists(raw):
        tail = [line for line in (run.stdout + run.stderr).splitlines() if line.strip()][-3:]
        sys.exit("boundary-sdc: FAIL %s: timing session exit %d: %s" % (args.mode, run.returncode, " | ".join(tail)))

    with open(raw) as handle:
        written = commands(handle.read())
    kept, left_out, refused = [], {}, []
    for number, command in written:
        verdict, detail = classify(command)
        if verdict == "keep":
            kept.append(command)
        elif verdict == "out":
            ports = sum(len(found.split()) for found in PORTS.findall(command))
            count, bits = left_out.get(detail, (0, 0))
            left_out[detail] = (count + 1, bits + ports)
        else:
            refused.append("line %d: %s: %s" % (number, detail, command[:160]))
    if refused:
        for line in refused:
            print("boundary-sdc: refused %s" % line, file=sys.stderr)
        sys.exit("boundary-sdc: FAIL %s: %d commands refused" % (args.mode, len(refused)))
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if not any(command.startswith(needed + " ") for command in kept):
            sys.exit("boundary-sdc: FAIL %s: no %s in the written SDC" % (args.mode, needed))

    insertion = {}
    for item in args.insertion:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path or corner in insertion:
            sys.exit("boundary-sdc: FAIL %s: --insertion %s: CORNER=FILE, once each of %s" % (args.mode, item, " ".join(CORNERS)))
        insertion[corner] = read_insertion(path, args.mode, corner)
    if sorted(insertion) != sorted(CORNERS):
        sys.exit("boundary-sdc: FAIL %s: --insertion for each of %s" % (args.mode, " ".join(CORNERS)))
    if len({tuple(sorted(clocks)) for clocks in insertion.values()}) != 1:
        sys.exit("boundary-sdc: FAIL %s: the insertion files name different clocks" % args.mode)

    kept, real = rewrite(kept, insertion["ss"])
    name = os.path.basename(args.out)
    header = [
        "# %s: generated by flow/boundary_sdc.py from flow/sdc/rut.sdc, mode %s; do not edit." % (name, args.mode),
        "# Boundary constraints of rut for its timing models of this mode (rut_%s_ss.lib, rut_%s_tt.lib," % (args.mode, args.mode),
        "# rut_%s_ff.lib): clocks on the ports, uncertainty, port budgets, case analysis, exceptions between clocks" % args.mode,
        "# and from ports. No internal object, no sourced file. Times in ps, loads in fF.",
        "# Convention (R6-2; doc/integration.rst, Timing models): the clocks on the ports are propagated, so the",
        "# model's arcs count from the pin and hold the block's insertion, and no clock-tree-path arc is used. A",
        "# budget counts from the block's register clock, as in the flat rut_%s.sdc, which names a register clock" % args.mode,
        "# pin (-reference_pin): here from a virtual clock CLOCK_reg of the same waveform whose early and late source",
        "# latency are that register's early and late arrival at the corner %s names (set it before" % CORNER_VARIABLE,
        "# reading this file). Exceptions name both clocks. The resets under set_max_delay -ignore_clock_latency",
        "# count from the pin in the flat SDC, here and in the model (flow/model_postpass.py).",
    ]
    for command in sorted(left_out):
        count, bits = left_out[command]
        where = " on %d ports" % bits if bits else ""
        header.append("# Left out: %s (%d command%s%s): %s." % (
            command, count, "" if count == 1 else "s", where, LEFT_OUT[command]))
    tmp = args.out + ".tmp"
    with open(tmp, "w") as handle:
        handle.write("\n".join(header + kept + latency_block(real, insertion)) + "\n")
    os.replace(tmp, args.out)
    counts = {}
    for command in kept:
        key = command.split(" ", 1)[0]
        counts[key] = counts.get(key, 0) + 1
    print("boundary-sdc: %s: %d commands kept (%s), left out %s -> %s" % (
        args.mode, len(kept), ", ".join("%s %d" % item for item in sorted(counts.items())),
        ", ".join("%s %d" % (k, v[0]) for k, v in sorted(left_out.items())) or "none", args.out))


if __name__ == "__main__":
    main()
