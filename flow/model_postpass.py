#!/usr/bin/env python3
"""Post-pass on write_timing_model's Liberty of rut (R6-1): reset arcs counted from the pin, boundary-net hold guard.

1. Resets. The flat SDC bounds the asynchronous resets of the modes func, capture and mbist by
   set_max_delay -ignore_clock_latency from the port (sign-off's rule for asynchronous inputs): the bound runs
   from the pin to the register, and the capturing register's clock insertion is not counted. write_timing_model
   writes each input's setup arc against the clock pin, C = max over registers R of (d_R + s_R - c_R): data
   delay and setup less the register's early clock insertion c_R. A timer that ignores the clock latency then
   reads the model's reset slack larger than the flat by about the insertion (release 1.2: rst_n 1,367.9 against
   1,069.1 ps at SS). This pass adds to every setup and recovery table of the named reset pins, row by row of the
   clock-pin transition, the model's own max_clock_tree_path of the related clock and edge (the latest insertion
   over the clock's registers, late derate): C + max_R c_R >= max_R (d_R + s_R). Hold and removal arcs of these
   pins, which the SDC leaves untimed (set_false_path -hold), stay.

2. Hold guard. write_timing_model characterises an input's arcs from an ideal ramp at the pin; a driver with
   output resistance reaches the first stage behind the pin's RC net sooner after its own 50% point, so on long
   boundary nets the model's hold arc asks less than the block needs (release 1.2, SS: scan_in[11] 2.3 ps,
   ins_data[35] 1.4 ps). From flow/models.tcl's first-stage delays of each data input (driver: the routed net
   driven by BUFx2_ASAP7_75t_L, the weakest driver the block allows; ramp: ideal ramps at the pin), the guard is
       max over the port's rise and fall [ d_L + ramp(s_L) - driver ],  floored at 0,
   with d_L and s_L the driver's delay and slew into the model's lumped pin capacitance (--driver-lib, input
   slew 0, the delay less the no-load delay, as a timer computes a driving cell, without the early derate, which
   only lowers it) and ramp(s) the ramp delay at that slew: what a timer reads from
   the model less what the block has. It is added to every entry of the pin's hold tables.

Values come from the model, the kit's driver cell and the block's own first-stage timing, never from the
comparison with the flat timing.

  python3 flow/model_postpass.py --lib RAW.lib --ports-file RESETS.txt --guards GUARDS.txt \\
      --driver-lib INVBUF.lib.gz --out rut_func_ss.lib

Fails on a named pin the model lacks, a reset pin without a setup arc, a related clock without a
max_clock_tree_path of the edge, an unknown template, an unparsed table or guard line, or a driver cell it
cannot read.
"""

import argparse
import gzip
import os
import re
import sys

EDGE = {"setup_rising": "cell_rise", "recovery_rising": "cell_rise",
        "setup_falling": "cell_fall", "recovery_falling": "cell_fall"}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(why):
    sys.exit("model-postpass: FAIL %s" % why)


def groups(lines):
    """(kind, name, start, end) of every group, by brace depth; end is the line of its closing brace."""
    found, stack = [], []
    for number, line in enumerate(lines):
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        depth_change = line.count("{") - line.count("}")
        if opened:
            stack.append((opened.group(1), opened.group(2).strip().strip('"'), number))
            if depth_change == 0:      # a group opened and closed on one line
                kind, name, start = stack.pop()
                found.append((kind, name, start, number))
            continue
        for _ in range(line.count("}") - line.count("{")):
            if not stack:
                fail("unbalanced brace at line %d" % (number + 1))
            kind, name, start = stack.pop()
            found.append((kind, name, start, number))
    if stack:
        fail("%d groups not closed" % len(stack))
    return found


def floats(text):
    return [float(value) for value in NUMBER.findall(text)]


def values_of(lines, start, end):
    """The rows of the values(...) inside lines[start:end+1], as lists of floats, and the line span."""
    first = None
    for number in range(start, end + 1):
        if lines[number].strip().startswith("values"):
            first = number
            break
    if first is None:
        fail("table at line %d without values" % (start + 1))
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
        if last > end:
            fail("values at line %d not closed" % (first + 1))
    text = " ".join(lines[first:last + 1])
    body = text[text.index("(") + 1:text.rindex(")")]
    rows = [floats(row) for row in re.findall(r'"([^"]*)"', body)]
    if not rows or any(not row for row in rows):
        fail("values at line %d unparsed" % (first + 1))
    return rows, first, last


def number_text(value):
    """Two decimals, trailing zeros dropped, as write_timing_model writes its tables."""
    text = ("%.2f" % value).rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    for i in range(len(xs) - 1):
        if x <= xs[i + 1] or i == len(xs) - 2:
            x0, x1, y0, y1 = xs[i], xs[i + 1], ys[i], ys[i + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return ys[-1]


def lut2(index_1, index_2, rows, x, y):
    """Bilinear interpolation, linear extrapolation beyond the table, as a timer reads an NLDM table."""
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


def driver_tables(path, cell="BUFx2_ASAP7_75t_L"):
    """{'cell_rise': (i1, i2, rows), ...} of the driver cell's Y arc from A."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find("cell (%s)" % cell)
    if start < 0:
        fail("%s has no cell %s" % (path, cell))
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pin = body.find("pin (Y)")
    timing = body.find("timing ()", pin)
    if pin < 0 or timing < 0:
        fail("%s: %s has no timing on Y" % (path, cell))
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        found = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \(([^;]*)\);",
                          body[timing:])
        if not found:
            fail("%s: %s %s unparsed" % (path, cell, kind))
        rows = [floats(row) for row in re.findall(r'"([^"]*)"', found.group(3))]
        tables[kind] = (floats(found.group(1)), floats(found.group(2)), rows)
    return tables


def read_guards(path):
    ramps, ports, ended = None, {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("ramps "):
                ramps = floats(line)
                continue
            words = line.split()
            if words[0] == "port" and len(words) > 6 and words[2] == "driver" and words[5] == "ramp_rise" \
                    and "ramp_fall" in words and ramps:
                split = words.index("ramp_fall")
                try:
                    rise = [float(v) for v in words[6:split]]
                    fall = [float(v) for v in words[split + 1:]]
                    measured = (float(words[3]), float(words[4]))
                except ValueError:
                    fail("%s line %d unparsed: %s" % (path, number, line))
                if len(rise) != len(ramps) or len(fall) != len(ramps):
                    fail("%s line %d: %d ramps, %d/%d delays" % (path, number, len(ramps), len(rise), len(fall)))
                ports[words[1]] = measured + (rise, fall)
                continue
            found = re.match(r"^end (\d+) ports$", line)
            if found:
                ended = int(found.group(1))
                continue
            fail("%s line %d unparsed: %s" % (path, number, line))
    if ended is None or ended != len(ports):
        fail("%s cut short (end %s, %d ports)" % (path, ended, len(ports)))
    return ramps, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--ports", nargs="*", default=[])
    parser.add_argument("--ports-file", help="one port a line (models.tcl: the set_max_delay -ignore_clock_latency ports)")
    parser.add_argument("--guards", help="first-stage delays of the data inputs (flow/models.tcl)")
    parser.add_argument("--driver-lib", help="kit library with BUFx2_ASAP7_75t_L (with --guards)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.guards) != bool(args.driver_lib):
        fail("--guards and --driver-lib go together")
    ports = list(args.ports)
    if args.ports_file:
        with open(args.ports_file) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    ports.append(line)
    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    found = groups(lines)

    templates = {}
    for kind, name, start, end in found:
        if kind != "lu_table_template":
            continue
        text = "\n".join(lines[start:end + 1])
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", text))
        indexes = {key: floats(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", text)}
        templates[name] = (variables, indexes)

    pins = {name: (start, end) for kind, name, start, end in found if kind == "pin"}
    timings = [(start, end) for kind, name, start, end in found if kind == "timing"]

    def timing_groups(pin):
        start, end = pins[pin]
        return [(s, e) for s, e in timings if start < s and e < end]

    def attribute(start, end, key):
        for number in range(start, end + 1):
            match = re.match(r'\s*%s\s*:\s*"?([^";]*)"?\s*;' % key, lines[number])
            if match:
                return match.group(1)
        return None

    def tables(start, end):
        return [(kind, name, s, e) for kind, name, s, e in found
                if start < s and e < end and kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]

    def clock_tree(clock, table_kind):
        """(transitions, insertion) of the clock pin's max_clock_tree_path, for one edge."""
        if clock not in pins:
            fail("related clock %s is not a pin of the model" % clock)
        for start, end in timing_groups(clock):
            if attribute(start, end, "timing_type") != "max_clock_tree_path":
                continue
            for kind, template, s, e in tables(start, end):
                if kind != table_kind:
                    continue
                rows, _, _ = values_of(lines, s, e)
                if template == "scalar":
                    return [0.0], rows[0]
                if template not in templates:
                    fail("unknown template %s" % template)
                variables, indexes = templates[template]
                if variables.get("variable_1") != "input_net_transition" or len(rows) != 1:
                    fail("max_clock_tree_path of %s: template %s not over the clock transition" % (clock, template))
                return indexes["index_1"], rows[0]
        fail("clock %s has no max_clock_tree_path %s" % (clock, table_kind))

    edits = {}
    report = []
    for port in ports:
        if port not in pins:
            fail("port %s is not a pin of %s" % (port, args.lib))
        changed = 0
        for start, end in timing_groups(port):
            timing_type = attribute(start, end, "timing_type")
            if timing_type not in EDGE:
                continue
            clock = attribute(start, end, "related_pin")
            xs, insertion = clock_tree(clock, EDGE[timing_type])
            for kind, template, s, e in tables(start, end):
                rows, first, last = values_of(lines, s, e)
                if template == "scalar":
                    adds = [max(insertion)]
                else:
                    if template not in templates:
                        fail("unknown template %s" % template)
                    variables, indexes = templates[template]
                    if variables.get("variable_1") == "related_pin_transition":
                        adds = [interpolate(xs, insertion, x) for x in indexes["index_1"]]
                        by_row = True
                    elif variables.get("variable_2") == "related_pin_transition":
                        adds = [interpolate(xs, insertion, x) for x in indexes["index_2"]]
                        by_row = False
                    else:
                        fail("template %s of %s %s has no related_pin_transition" % (template, port, timing_type))
                if template == "scalar":
                    new_rows = [[value + adds[0] for value in row] for row in rows]
                elif by_row:
                    if len(rows) != len(adds):
                        fail("%s %s: %d rows for %d clock transitions" % (port, timing_type, len(rows), len(adds)))
                    new_rows = [[value + add for value in row] for row, add in zip(rows, adds)]
                else:
                    new_rows = [[value + add for value, add in zip(row, adds)] for row in rows]
                    if any(len(row) != len(adds) for row in rows):
                        fail("%s %s: columns differ from the clock transitions" % (port, timing_type))
                indent = re.match(r"\s*", lines[first]).group(0)
                text = ",\\\n".join('%s"%s"' % (indent if i else "", ",".join(number_text(v) for v in row))
                                    for i, row in enumerate(new_rows))
                edits[first] = (last, indent + "values(" + text.lstrip() + ");")
                changed += 1
            report.append("%s %s/%s +%.1f..%.1f ps" % (port, timing_type, clock, min(adds), max(adds)))
        if changed == 0:
            fail("port %s has no setup or recovery arc" % port)

    guarded = []
    if args.guards:
        ramps, firsts = read_guards(args.guards)
        driver = driver_tables(args.driver_lib)
        for port, (driver_rise, driver_fall, ramp_rise, ramp_fall) in sorted(firsts.items()):
            if port not in pins:
                fail("guard port %s is not a pin of %s" % (port, args.lib))
            start, end = pins[port]
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", "\n".join(lines[start:end + 1]))
            if not capacitance:
                fail("pin %s has no capacitance" % port)
            load = float(capacitance.group(1))
            # the driver into the lumped pin capacitance, input slew 0, each edge (BUFx2 is positive unate)
            # (a driving cell adds its delay at the load less its delay at no load, as the timer and the SDC have it)
            lumped = {edge: (lut2(*driver["cell_" + edge], 0.0, load) - lut2(*driver["cell_" + edge], 0.0, 0.0),
                             lut2(*driver[edge + "_transition"], 0.0, load))
                      for edge in ("rise", "fall")}
            guard = 0.0
            for edge, measured, ramp in (("rise", driver_rise, ramp_rise), ("fall", driver_fall, ramp_fall)):
                delay, slew = lumped[edge]
                guard = max(guard, delay + interpolate(ramps, ramp, slew) - measured)
            if guard <= 0.0:
                continue
            changed = 0
            for start_t, end_t in timing_groups(port):
                timing_type = attribute(start_t, end_t, "timing_type")
                if timing_type not in ("hold_rising", "hold_falling"):
                    continue
                for kind, template, s_, e_ in tables(start_t, end_t):
                    if s_ in edits:
                        fail("pin %s: a table edited twice" % port)
                    rows, first, last = values_of(lines, s_, e_)
                    indent = re.match(r"\s*", lines[first]).group(0)
                    text = ",\\\n".join('%s"%s"' % (indent if i else "", ",".join(number_text(v + guard) for v in row))
                                         for i, row in enumerate(rows))
                    edits[first] = (last, indent + "values(" + text.lstrip() + ");")
                    changed += 1
            if changed:
                guarded.append((guard, port))
        guarded.sort(reverse=True)
        report.append("hold guard on %d inputs%s" % (len(guarded), ", largest %.2f ps at %s" % guarded[0] if guarded else ""))

    out = []
    number = 0
    while number < len(lines):
        if number in edits:
            last, text = edits[number]
            out.extend(text.split("\n"))
            number = last + 1
            continue
        out.append(lines[number])
        number += 1
    notes = []
    if ports:
        notes.append("/* post-pass by flow/model_postpass.py (R6-1): setup arcs of %s counted from the pin */" % " ".join(ports))
    if guarded:
        notes.append("/* post-pass by flow/model_postpass.py (R6-1): boundary-net hold guard on %d inputs, up to %.2f ps */"
                     % (len(guarded), guarded[0][0]))
    out[1:1] = notes
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(out))
    os.replace(args.out + ".tmp", args.out)
    print("model-postpass: %s -> %s: %s" % (args.lib, args.out, "; ".join(report) if report else "no change"))


if __name__ == "__main__":
    main()
