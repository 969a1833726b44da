#!/usr/bin/env python3
"""README's release figures from the sealed release record (review R7-5).

Function: reads a release record (runs/release-N.rst of scripts/release_record.py), refuses it
unless its digest holds (release_record.py --verify), and writes the figures of the release run
into the one generated block of README.md:

    <!-- begin generated release-figures: scripts/readme_figures.py -->
    ...
    <!-- end generated release-figures -->

The block names the record it came from; release_record.py --check-commits lets a commit after the
run change the block's body and nothing else of README. Figures: the run's commit, the steps with
exit statuses and minutes, the two sign-off verdicts, the record's figure table, the coverage
report line, the gate-level validation's total over all its parts, the planted validation runs,
the fault-sample cross-check and the manifest comparison. The validation total is the record's
'atpg-validate: PASS, total ...' line (scripts/atpg/validate.mk since R7-5); a record before it
(release 1.3) carries validate.py's own total line of the main run, the last 'validate: seed'
line before 'atpg-validate: PASS', which is taken instead and so named.

    scripts/readme_figures.py --record runs/release-1.3.rst --write README.md
    scripts/readme_figures.py --record runs/release-1.3.rst --check README.md

Fails (exit 1) on a record that is not as generated, a record line it needs and cannot find or
read, a README without exactly one block, and with --check on a block that differs from what the
record gives (the first differing line). Latency: under a second.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import release_record  # noqa: E402

GENERATOR = "scripts/readme_figures.py"
BEGIN = f"<!-- begin generated release-figures: {GENERATOR} -->"
END = "<!-- end generated release-figures -->"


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
    # the atpg step's log lines, as the record quotes them
    log = [line[3:] for line in lines if line.startswith("   ") and not line.startswith("   *") and not line.startswith("    ")]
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
    fig["xcheck_seed"] = need(r"^crosscheck: sample seed (\d+):", xc, "cross-check seed").group(1)
    fig["manifest"] = need(r"^Equal to the committed handoff/MANIFEST\.sha256: (\w+)\.$", text, "manifest comparison").group(1)
    return fig


def build_block(fig):
    steps = "; ".join(f"{name} {minutes} min, exit {rc}" for name, _, rc, minutes in fig["steps"])
    out = [BEGIN, "",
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
    out.append(f"| hand-off manifest equal to handoff/MANIFEST.sha256 | {fig['manifest']} |")
    out += ["", END]
    return out


def replace_block(text, block):
    lines = text.split("\n")
    starts = [i for i, line in enumerate(lines) if line.startswith("<!-- begin generated release-figures")]
    if len(starts) != 1:
        raise FigureError(f"{len(starts)} '<!-- begin generated release-figures' lines, not 1")
    end = next((i for i in range(starts[0] + 1, len(lines)) if lines[i] == END), None)
    if end is None:
        raise FigureError(f"no '{END}' line after the block's start")
    return "\n".join(lines[:starts[0]] + block + lines[end + 1:])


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
        block = build_block(read_record(args.record))
        doc = args.write or args.check
        text = Path(doc).read_text()
        new = replace_block(text, block)
        if args.check:
            if new != text:
                for number, (a, b) in enumerate(zip(text.split("\n"), new.split("\n")), 1):
                    if a != b:
                        raise FigureError(f"{doc}:{number}: block differs from {args.record}: '{a[:100]}' vs '{b[:100]}'")
                raise FigureError(f"{doc}: block differs from {args.record} in length")
            print(f"readme-figures: {doc}: the release-figures block equals {args.record}")
        else:
            Path(doc).write_text(new)
            print(f"readme-figures: {doc}: block written from {args.record}")
    except (FigureError, OSError) as error:
        print(f"readme-figures: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
