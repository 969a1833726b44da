#!/usr/bin/env python3
"""README's release state and figures from the sealed release record (review R7-5).

Function: reads a release record (runs/release-N.rst of scripts/release_record.py), refuses it
unless its digest holds (release_record.py --verify), and writes the two generated blocks of
README.md:

    <!-- begin generated release-figures: scripts/readme_figures.py -->   state and figures
    <!-- end generated release-figures -->
    <!-- begin generated release-open: scripts/readme_figures.py -->      the open-items bullet
    <!-- end generated release-open -->

README's release is the number of its first '## Release N' heading. The state says whether the
record is that release's and, if it is, whether its run passed: every step of
release_record.STEPS in order with exit 0, both sign-off verdicts SIGNOFF PASS with no failed
check, every verdict line of release_record.STEP_VERDICTS starting with its passing text, and the
manifest equal to handoff/MANIFEST.sha256; each miss is named. A record of another release (the
newest record before README's release has its run) is said to be that release's, and the
open-items bullet says README's release has no release run yet.

release_record.py --check-commits lets a commit after the run change the blocks' bodies and nothing
else of README. Figures: the run's commit, the steps with exit statuses and minutes, the two
sign-off verdicts, the record's figure table, the coverage report line, the gate-level
validation's total over all its parts, the planted validation runs, the fault-sample cross-check
and the manifest comparison; for a record with a tdf step (release 1.4 on) also the TAP set's
credit and replay, the memory BIST set's replay and the transition set's coverage, validation
total, planted runs and cross-check, each from the step's own quoted lines. The validation total
is the record's 'atpg-validate: PASS, total ...' line (scripts/atpg/validate.mk since R7-5); a
record before it (release 1.3) carries validate.py's own total line of the main run, the last
'validate: seed' line before 'atpg-validate: PASS', which is taken instead and so named.

    scripts/readme_figures.py --record runs/release-1.4.rst --write README.md
    scripts/readme_figures.py --record runs/release-1.4.rst --check README.md

Fails (exit 1) on a record that is not as generated, a record line it needs and cannot find or
read, a README without exactly one of each block or without a '## Release N' heading, and with
--check on a block that differs from what the record gives (the first differing line). Latency:
under a second.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import release_record  # noqa: E402

GENERATOR = "scripts/readme_figures.py"
BLOCKS = ("release-figures", "release-open")


def begin(name):
    return f"<!-- begin generated {name}: {GENERATOR} -->"


def end(name):
    return f"<!-- end generated {name} -->"


class FigureError(Exception):
    pass


def need(pattern, text, what, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise FigureError(f"no {what} in the record (pattern {pattern!r})")
    return match


def thousands(number_text):
    return f"{int(number_text):,}"


def read_record(path):
    lines = Path(path).read_text().splitlines()
    text = "\n".join(lines)
    fig = {"record": str(path)}
    fig["title"] = lines[0].strip()
    fig["release"] = need(r"^Release (\S+) run$", text, "title").group(1)
    fig["commit"] = need(r"clean clone of commit ([0-9a-f]{7,40})", text, "commit").group(1)
    fig["digest"] = lines[-1].rsplit(" ", 1)[-1]
    # steps table: rows of four cells after the header 'step, command, exit, minutes'
    steps = re.findall(r"^   \* - (\w+)\n     - ``([^`]+)``\n     - (-?\d+)\n     - ([\d.]+)$", text, re.M)
    if not steps:
        raise FigureError("no step rows in the record")
    fig["steps"] = steps
    fig["total"] = need(r"^Total ([\d.]+) min\.", text, "total time").group(1)
    verdicts = re.findall(r"^- ``([^`]+)``: (SIGNOFF \w+), (\d+) checks passed; not applicable: ([^;]+); failed: (.+)$", text, re.M)
    if len(verdicts) != 2:
        raise FigureError(f"{len(verdicts)} sign-off verdict lines in the record, not 2")
    fig["verdicts"] = verdicts
    fig["figures"] = re.findall(r"^   \* - ([^\n]+)\n     - ([^\n]+)\n     - ``(\w+)``$", text, re.M)
    if not fig["figures"]:
        raise FigureError("no figure rows in the record")
    fig["step_verdicts"] = re.findall(r"^- step (\w+): (.*)$", text, re.M)
    # the atpg (and tdf) step's log lines, as the record quotes them; a record with a tdf step
    # quotes its lines after "Lines of the tdf step's log", which the stuck-at figures never read
    tdf_at = next((i for i, line in enumerate(lines) if line.startswith("Lines of the tdf step's log")), None)
    quoted = lambda part: [line[3:] for line in part
                           if line.startswith("   ") and not line.startswith("   *") and not line.startswith("    ")]
    manifest_at = next((i for i, line in enumerate(lines) if line == "Hand-off manifest"), len(lines))
    log = quoted(lines[:tdf_at] if tdf_at is not None else lines[:manifest_at])
    tdf_log = quoted(lines[tdf_at:manifest_at]) if tdf_at is not None else None
    fig["coverage"] = need(r"^report: (\d+) faults: DT (\d+), PT (\d+), UD (\d+), AU (\d+), ND (\d+); test coverage ([\d.]+%), "
                           r"fault coverage ([\d.]+%)$", "\n".join(log), "coverage report line").groups()
    total = [line for line in log if line.startswith("atpg-validate: PASS, total")]
    if total:
        fig["validation"] = need(r"^atpg-validate: PASS, total over (\d+) parts: (\d+) of (\d+) patterns \(first (\d+), last (\d+)\), "
                                 r"(\d+) bits compared, (\d+) mismatches, (\d+) failing patterns", total[-1], "validation total").groups()
        fig["validation_source"] = "from the record's 'atpg-validate: PASS, total' line"
    else:
        passed = next((i for i, line in enumerate(log) if line.startswith("atpg-validate: PASS")), None)
        if passed is None:
            raise FigureError("no 'atpg-validate: PASS' line in the record")
        seeds = [line for line in log[:passed] if line.startswith("validate: seed ")]
        if not seeds:
            raise FigureError("no 'validate: seed' total line before 'atpg-validate: PASS'")
        m = need(r"^validate: seed \d+: (\d+) of (\d+) selected patterns ran \(first (\d+), last (\d+)\) in (\d+) parts in \d+ s: "
                 r"(\d+) bits compared, (\d+) mismatches, (\d+) failing patterns", seeds[-1], "validation total")
        ran, selected, first, last, parts, bits, mismatches, failing = m.groups()
        fig["validation"] = (parts, ran, selected, first, last, bits, mismatches, failing)
        fig["validation_source"] = (f"from validate.py's total line of the main run; this record's 'atpg-validate' line "
                                    f"gives the first of the {parts} parts alone")
    fig["planted"] = need(r"^atpg-validate-fail: (PASS, .+)$", "\n".join(log), "planted validation line").group(1)
    xc = "\n".join(log)
    fig["xcheck"] = (need(r"^crosscheck: DT sample: (\d+) of (\d+) detected", xc, "DT sample line").groups()
                     + need(r"^crosscheck: ND/AU sample: (\d+) of (\d+) detected", xc, "ND/AU sample line").groups()
                     + need(r"^crosscheck: UD sample: (\d+) of (\d+) detected", xc, "UD sample line").groups())
    fig["xcheck_seed"] = need(r"^crosscheck: sample seed (\d+)[:,]", xc, "cross-check seed").group(1)
    fig["manifest"] = need(r"^Equal to the committed handoff/MANIFEST\.sha256: (\w+)\.$", text, "manifest comparison").group(1)
    fig["later"] = None
    fig["later_missing"] = []
    if tdf_log is not None:
        # rows of a record with a tdf step; a line the record lacks is shown as lacking (a run that
        # did not pass may lack it) and fails the block when the run otherwise passed
        atpg_text, tdf_text = xc, "\n".join(tdf_log)

        def line(pattern, text, what):
            match = re.search(pattern, text, re.M)
            if match:
                return match.groups()
            fig["later_missing"].append(what)
            return None

        def shown(found, form):
            return form(*found) if found else "not in the record"

        tap = line(r"^atpg-tap: PASS, (.+)$", atpg_text, "atpg-tap line")
        tap_v = line(r"^atpg-tap-validate: PASS, (.+)$", atpg_text, "atpg-tap-validate line")
        bist_h = line(r"^bist_validate: \S+: (.+); stuck-at file", atpg_text, "bist_validate header line")
        bist_v = line(r"^atpg-bist-validate: PASS, (.+)$", atpg_text, "atpg-bist-validate line")
        tdf = line(r"^tdf_report: (.+)$", tdf_text, "tdf_report line")
        tdf_v = line(r"^atpg-tdf-validate: PASS, (.+)$", tdf_text, "atpg-tdf-validate line")
        tdf_p = line(r"^atpg-tdf-validate-fail: (PASS, .+)$", tdf_text, "atpg-tdf-validate-fail line")
        tdt = line(r"^crosscheck: DT sample: (\d+) of (\d+) detected", tdf_text, "transition DT sample line")
        tnd = line(r"^crosscheck: ND/AU sample: (\d+) of (\d+) detected", tdf_text, "transition ND/AU sample line")
        tud = line(r"^crosscheck: UD sample: (\d+) of (\d+) detected", tdf_text, "transition UD sample line")
        same = lambda text: text
        fig["later"] = [
            ("TAP set, credit (`atpg-tap`)", shown(tap, same)),
            ("TAP set, replay on the routed netlist (`atpg-tap-validate`)", shown(tap_v, same)),
            ("memory BIST set, replay after the stuck-at set's last unload (`atpg-bist-validate`)",
             f"{shown(bist_h, same)}; {shown(bist_v, same)}"),
            ("transition test coverage (`atpg-tdf`)", shown(tdf, same)),
            ("transition validation, all parts (`atpg-tdf-validate`)", shown(tdf_v, same)),
            ("transition planted validation runs", shown(tdf_p, same)),
            ("transition fault-sample cross-check",
             "DT " + shown(tdt, lambda a, b: f"{a} of {b}") + " detected; ND/AU " + shown(tnd, lambda a, b: f"{a} of {b}")
             + "; UD " + shown(tud, lambda a, b: f"{a} of {b}"))]
    return fig


def misses(fig):
    """Why the record's run did not pass (empty: it passed)."""
    found = []
    names = [name for name, _, _, _ in fig["steps"]]
    expected = [name for name, _ in release_record.STEPS]
    if names != expected:
        found.append(f"steps {', '.join(names)}, not {', '.join(expected)}")
    found += [f"step {name} exited {rc}" for name, _, rc, _ in fig["steps"] if rc != "0"]
    for name, verdict, _, _, failed in fig["verdicts"]:
        if verdict != "SIGNOFF PASS" or failed != "none":
            found.append(f"`{name}`: {verdict}, failed: {failed}")
    wanted = [(name, passing) for name, prefixes in release_record.STEP_VERDICTS.items() for _, passing in prefixes]
    got = fig["step_verdicts"]
    if len(got) != len(wanted):
        found.append(f"{len(got)} step verdict lines, not {len(wanted)}")
    else:
        for (name, passing), (got_name, line) in zip(wanted, got):
            if got_name != name or not line.startswith(passing):
                found.append(f"step {got_name}: {line}")
    if fig["manifest"] != "yes":
        found.append("the manifest differs from handoff/MANIFEST.sha256")
    return found


def state_lines(fig, current):
    """The state sentence of the figures block and the open-items bullet."""
    record = f"[{fig['record']}]({fig['record']})"
    if fig["release"] != current:
        return ([f"No release run of {current} is recorded yet: the figures below are release {fig['release']}'s run, "
                 f"the newest record; every {current} figure outside this block is of a main-tree run."],
                [f"- The release run of {current} (clean clone, empty HOME, no build/, `scripts/release_run.sh`, "
                 f"record runs/release-{current}.rst, manifest equal to the committed one) has not been made; every "
                 f"{current} figure in this file is of a main-tree run."])
    found = misses(fig)
    if not found and fig["later_missing"]:
        raise FigureError(f"a passing record without its {', '.join(fig['later_missing'])}")
    if found:
        reasons = "; ".join(found)
        return ([f"The release run of {current} did not pass: {reasons} (record {record})."],
                [f"- The release run of {current} did not pass: {reasons} (record {record})."])
    return ([f"The release run of {current} passed: every step of `scripts/release_run.sh` exited 0 in a clean clone "
             f"of commit {fig['commit']}, both sign-off runs ended SIGNOFF PASS with no failed check, every verdict line "
             f"is PASS or as planted and the hand-off manifest equals handoff/MANIFEST.sha256 (record {record})."],
            [f"- Release run of {current}: nothing open; it passed from a clean clone of commit {fig['commit']} "
             f"(record {record}; figures in \"Release {current}\")."])


def build_blocks(fig, current):
    state, bullet = state_lines(fig, current)
    steps = "; ".join(f"{name} {minutes} min, exit {rc}" for name, _, rc, minutes in fig["steps"])
    out = [begin("release-figures"), ""] + state + ["",
           f"Release {fig['release']} run, from its record [{fig['record']}]({fig['record']}) (record digest "
           f"`{fig['digest'][:16]}...`), written by `{GENERATOR}`; do not edit (`make readme-figures-check`). "
           f"Clean clone of commit {fig['commit']}, steps one after the other: {steps}; {fig['total']} min in all.", "",
           "| figure | value |", "|---|---|"]
    for name, verdict, passed, na, failed in fig["verdicts"]:
        out.append(f"| `{name}` | {verdict}, {passed} checks passed; not applicable: {na}; failed: {failed} |")
    for what, value, key in fig["figures"]:
        out.append(f"| {what} (`{key}`) | {value} |")
    faults, dt, pt, ud, au, nd, tc, fc = fig["coverage"]
    out.append(f"| stuck-at test coverage, DT / (all - UD) | {tc} (DT {thousands(dt)}, PT {thousands(pt)}, UD {thousands(ud)}, "
               f"AU {thousands(au)}, ND {thousands(nd)} of {thousands(faults)} faults; fault coverage {fc}) |")
    parts, ran, selected, first, last, bits, mismatches, failing = fig["validation"]
    out.append(f"| gate-level validation, all parts | {thousands(ran)} of {thousands(selected)} patterns (first {first}, last {last}) "
               f"in {parts} parts: {thousands(bits)} bits compared, {mismatches} mismatches, {failing} failing patterns "
               f"({fig['validation_source']}) |")
    out.append(f"| planted validation runs | {fig['planted']} |")
    dt_hit, dt_n, nd_hit, nd_n, ud_hit, ud_n = fig["xcheck"]
    out.append(f"| fault-sample cross-check, seed {fig['xcheck_seed']} | DT {dt_hit} of {dt_n} detected; ND/AU {nd_hit} of {nd_n}; "
               f"UD {ud_hit} of {ud_n} |")
    for what, value in fig["later"] or []:
        out.append(f"| {what} | {value} |")
    out.append(f"| hand-off manifest equal to handoff/MANIFEST.sha256 | {fig['manifest']} |")
    out += ["", end("release-figures")]
    return {"release-figures": out, "release-open": [begin("release-open")] + bullet + [end("release-open")]}


def readme_release(text):
    match = re.search(r"^## Release (\S+)\s*$", text, re.M)
    if not match:
        raise FigureError("no '## Release N' heading")
    return match.group(1)


def replace_block(text, name, block):
    lines = text.split("\n")
    starts = [i for i, line in enumerate(lines) if line.startswith(f"<!-- begin generated {name}:")]
    if len(starts) != 1:
        raise FigureError(f"{len(starts)} '<!-- begin generated {name}:' lines, not 1")
    stop = next((i for i in range(starts[0] + 1, len(lines)) if lines[i] == end(name)), None)
    if stop is None:
        raise FigureError(f"no '{end(name)}' line after the block's start")
    return "\n".join(lines[:starts[0]] + block + lines[stop + 1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--record", required=True, help="sealed release record (runs/release-N.rst)")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="README")
    group.add_argument("--check", metavar="README")
    args = parser.parse_args()
    try:
        if release_record.verify(args.record):  # prints its own verdict line
            raise FigureError(f"{args.record} is not as generated")
        doc = args.write or args.check
        text = Path(doc).read_text()
        blocks = build_blocks(read_record(args.record), readme_release(text))
        new = text
        for name in BLOCKS:
            new = replace_block(new, name, blocks[name])
        if args.check:
            if new != text:
                for number, (a, b) in enumerate(zip(text.split("\n"), new.split("\n")), 1):
                    if a != b:
                        raise FigureError(f"{doc}:{number}: block differs from {args.record}: '{a[:100]}' vs '{b[:100]}'")
                raise FigureError(f"{doc}: block differs from {args.record} in length")
            print(f"readme-figures: {doc}: the release-figures and release-open blocks equal {args.record}")
        else:
            Path(doc).write_text(new)
            print(f"readme-figures: {doc}: blocks written from {args.record}")
    except (FigureError, OSError) as error:
        print(f"readme-figures: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
