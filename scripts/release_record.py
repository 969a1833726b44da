#!/usr/bin/env python3
"""Writes runs/release-N.rst from a release run in a clean clone (scripts/release_run.sh): the steps
with their exit statuses and times, tool versions, the verdicts, the main figures, the ATPG's
coverage and validation, the GDS compare and the hand-off manifest's digests.

    scripts/release_record.py --release 1.3 --clone CLONE --out runs/release-1.3.rst
    scripts/release_record.py --verify runs/release-1.3.rst
    scripts/release_record.py --check-commits runs/release-1.3.rst

CLONE is the clean clone the release run was made in; the record names its commit, not its path.
The steps (STEPS, in this order, each command word for word as scripts/release_run.sh runs it):

    signoff  make signoff SIGNOFF_ARGS=--record: layout to GDS and views, the whole sign-off, chain
             flush and polarity, checks-final, the link macro's listed miss, the model comparison
    release  signoff run signoff/rut.toml --release -j 4 --out build/signoff/rut.release
    handoff  make handoff: GDS written twice and compared, the hand-off set with the stuck-at, TAP
             and BIST pattern files, the manifest
    atpg     make ATPG_TARGETS: stuck-at coverage, gate-level validation, cross-check, redundancy
             proofs, each with its planted twin; the TAP set's credit, replay, cross-check and
             planted cases; the BIST set's replay and planted cases; the model comparison's planted
             cases; the generated sections of doc/test.rst and doc/integration.rst equal to the run
    bench    make wrapper-bench: the macro test wrapper's RTL bench with its probe (DR-12)
    tdf      make TDF_TARGETS: the transition set's engine run, pattern file, coverage, gate-level
             validation and cross-check with their planted twins, doc/test.rst "Transition patterns"
             equal to the run (engine at scripts/atpg/tdf.mk's 12 threads)

Each step's log (release-STEP.log in the clone) must hold the verdict lines of STEP_VERDICTS, PASS
or as planted; the record lists each, and a missing or failing one fails the record (it is still
written, with the line or 'no line starting ...' in its Verdicts). The record quotes the atpg and
tdf steps' summary lines (ATPG_LINE) under "Patterns and coverage".

Fails if the clone's release-status.txt lacks a step, names a step out of order or runs another
command in it, has steps that overlap in time or a step whose exit status is not 0 (R6-3), if a
report, log or the manifest is missing, if a verdict line is missing or neither PASS nor as
planted, if the GDS compare of make handoff did not pass, or if the manifest differs from the
committed one; each reason is printed. The record is written whole by this script and takes no
hand additions: its last line is the SHA-256 of the lines above it, which --verify recomputes, so a
record edited after generation fails. --check-commits fails when a commit after the record's
commit changes anything but records (R7-5): the record itself and the files the record step
writes beside it (RECORD_FILES: runs/signoff.csv of `make signoff SIGNOFF_ARGS=--record`,
runs/signoff-excerpt.rst of `make signoff-excerpt`), and in any other file only the bodies of
generated blocks ('.. begin generated' to '.. end generated', '.. BEGIN NAME' to '.. END NAME', and
in Markdown '<!-- begin generated NAME ... -->' to '<!-- end generated NAME -->'); an added, deleted
or binary file, or a change outside those bodies, fails. Each generated block has its own check of
its body against its source (README's release figures: scripts/readme_figures.py --check).

Tool versions (R7-6): the record cites tools/README.rst and takes the last line of `make
tool-versions` in the clone (tools/commands.mk: each tool's version query against that table); it
names no tool. The GDS writer's version is the module version that flow/gds.py ran, as gds.py
printed it in the clone's build/pnr/gds.log (the GDS of the layout) and build/handoff-gds/gds.log
(the compare's rebuild); both must name one version, the one tools/README.rst lists. Not the
version of the viewer application on PATH, which writes no GDS here (release 1.1 recorded 0.30.8
from it while the module was 0.30.12)."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
from tool_versions import GDS_WRITER_ROW, read_table  # noqa: E402

FIGURES = [
    ("setup_slack_ns", "worst setup slack, all modes and corners", 1000, "ps"),
    ("hold_slack_ns", "worst hold slack, all modes and corners", 1000, "ps"),
    ("placed_cells", "placed cells", 1, ""),
    ("synth_cells", "synthesized cells", 1, ""),
    ("die_area_um2", "die area", 1, "um2"),
    ("utilisation_pct", "utilisation over the core (sign-off's figure)", 1, "%"),
    ("power_mw", "burst power at TT as sign-off counts it", 1, "mW"),
    ("macro_power_mw", "of it, macros", 1, "mW"),
    ("ir_drop_pct", "worst static drop", 1, "%"),
    ("bench_distinct_dec_per_kcycle", "decrements a kcycle, distinct banks", 1, ""),
    ("bench_random_dec_per_kcycle", "decrements a kcycle, random, victims back to back", 1, ""),
    ("bench_mbist_cycles", "BIST cycles", 1, ""),
    ("lines_percent", "line coverage", 1, "%"),
    ("branches_percent", "branch coverage", 1, "%"),
    ("mutants_percent", "mutants caught", 1, "%"),
    ("control_mutants_percent", "control mutants caught", 1, "%"),
]


def tool_versions(clone):
    """Last line of `make tool-versions` in the clone (tools/commands.mk), and whether it passed."""
    try:
        out = subprocess.run(["make", "-s", "--no-print-directory", "tool-versions"], cwd=clone,
                             capture_output=True, text=True, timeout=600)
        lines = (out.stdout + out.stderr).strip().splitlines()
        last = lines[-1] if lines else "(no output)"
        return last, out.returncode == 0 and last.startswith("tool-versions: PASS")
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"make tool-versions did not run ({error})", False


# gds.py's closing line: output, cell count, then the writer module and its version
GDS_WRITER = re.compile(r"^gds: \S+ written, \d+ cells, \S+ (\S+)$")
GDS_LOGS = ("build/pnr/gds.log", "build/handoff-gds/gds.log")


def gds_writer(clone):
    """The writer module's version flow/gds.py printed in each GDS log of the clone, or exits."""
    versions = {}
    for name in GDS_LOGS:
        path = clone / name
        if not path.exists():
            sys.exit(f"release_record: {path} is missing")
        found = [match.group(1) for match in map(GDS_WRITER.match, path.read_text().splitlines()) if match]
        if len(found) != 1:
            sys.exit(f"release_record: {path} has {len(found)} 'gds: ... written, N cells, WRITER V' lines, not 1")
        versions[name] = found[0]
    if len(set(versions.values())) != 1:
        sys.exit(f"release_record: the GDS logs name different writer versions: {versions}")
    return versions[GDS_LOGS[0]]


# the atpg and tdf steps' target lists, as scripts/release_run.sh runs them (ATPG_TARGETS, TDF_TARGETS)
ATPG_TARGETS = ("atpg atpg-validate atpg-validate-fail atpg-crosscheck atpg-crosscheck-fail "
                "atpg-redundancy-proof atpg-redundancy-proof-fail "
                "atpg-tap atpg-tap-validate atpg-tap-validate-fail atpg-tap-crosscheck atpg-tap-crosscheck-fail "
                "atpg-tap-credit-fail atpg-bist-validate atpg-bist-validate-fail "
                "model-compare-fail atpg-doc atpg-tap-doc model-doc-check link-macro-doc scan-scope test-doc")
TDF_TARGETS = ("atpg-tdf atpg-tdf-validate atpg-tdf-validate-fail atpg-tdf-crosscheck atpg-tdf-crosscheck-fail "
               "atpg-tdf-doc")
STEPS = [
    ("signoff", "make signoff SIGNOFF_ARGS=--record"),
    ("release", "signoff run signoff/rut.toml --release -j 4 --out build/signoff/rut.release"),
    ("handoff", "make handoff"),
    ("atpg", "make " + ATPG_TARGETS),
    ("bench", "make wrapper-bench"),
    ("tdf", "make " + TDF_TARGETS),
]
# verdict lines each step's log must hold, PASS or as planted: (the line's start, the start of a
# passing line); the last line with the start is judged, and a missing line fails. Each is the
# closing line of the target named beside it (the rules of scripts/atpg/*.mk, flow/models.mk,
# scripts/macro.mk, scripts/testdoc.mk, tb/wrapper.mk; the tdf targets: scripts/atpg/tdf.mk).
# Targets whose rule prints no PASS line are judged on the line they print on the planted item
# ('... caught'), the generated-section checks on the script's 'equals' or PASS line.
STEP_VERDICTS = {
    "signoff": [("CHAIN FLUSH ", "CHAIN FLUSH PASS"), ("CHAIN POLARITY ", "CHAIN POLARITY PASS"),
                ("CHECKS FINAL ", "CHECKS FINAL PASS"), ("model-compare: ", "model-compare: PASS")],
    # make handoff builds the transition set (atpg-tdf's pattern rule), so tools/atpg/model_eval.py's
    # re-check of its pattern file prints here, not in the tdf step (release 1.4's run: the tdf step
    # found the set built and printed no EVAL line)
    "handoff": [("gds-compare: ", "gds-compare: PASS"), ("EVAL ", "EVAL PASS")],
    "atpg": [
        # stuck-at set
        ("atpg: ", "atpg: PASS"),
        ("atpg-validate: ", "atpg-validate: PASS"),
        ("atpg-validate-fail: ", "atpg-validate-fail: PASS"),
        ("atpg-crosscheck: ", "atpg-crosscheck: PASS"),
        # atpg-crosscheck-fail: its two planted runs, each with its own closing line
        ("atpg-crosscheck-fail: the cross-check ", "atpg-crosscheck-fail: the cross-check caught"),
        ("atpg-crosscheck-fail: the relaxed testability check ",
         "atpg-crosscheck-fail: the relaxed testability check caught"),
        ("atpg-redundancy-proof: ", "atpg-redundancy-proof: PASS"),
        ("atpg-redundancy-proof-fail: ", "atpg-redundancy-proof-fail: PASS"),
        # TAP set
        ("atpg-tap: ", "atpg-tap: PASS"),
        ("atpg-tap-validate: ", "atpg-tap-validate: PASS"),
        ("atpg-tap-validate-fail: ", "atpg-tap-validate-fail: PASS"),
        ("atpg-tap-crosscheck: ", "atpg-tap-crosscheck: PASS"),
        ("atpg-tap-crosscheck-fail: ", "atpg-tap-crosscheck-fail: the cross-check caught"),
        ("atpg-tap-credit-fail: ", "atpg-tap-credit-fail: PASS"),
        # memory BIST set
        ("atpg-bist-validate: ", "atpg-bist-validate: PASS"),
        ("atpg-bist-validate-fail: ", "atpg-bist-validate-fail: PASS"),
        ("model-compare-fail: ", "model-compare-fail: PASS"),
        # generated sections equal to the run: atpg-doc, atpg-tap-doc, model-doc-check,
        # link-macro-doc, scan-scope, test-doc (on a failure each prints another line and exits 1)
        ("report: doc/test.rst: ", "report: doc/test.rst: the 'Patterns and coverage' section equals the run"),
        ("tap_sim: doc/test.rst: ", "tap_sim: doc/test.rst: the TAP pattern set section equals"),
        ("model-excerpt: doc/integration.rst model_compare section ",
         "model-excerpt: doc/integration.rst model_compare section equals"),
        ("link-macro-doc: doc/integration.rst link-memory section ",
         "link-macro-doc: doc/integration.rst link-memory section equals"),
        ("SCAN SCOPE ", "SCAN SCOPE PASS"),
        ("TEST DOC ", "TEST DOC PASS"),
    ],
    "bench": [("wrapper-bench: ", "wrapper-bench: PASS")],
    "tdf": [
        ("atpg-tdf: ", "atpg-tdf: PASS"),
        ("atpg-tdf-validate: ", "atpg-tdf-validate: PASS"),
        ("atpg-tdf-validate-fail: ", "atpg-tdf-validate-fail: PASS"),
        ("atpg-tdf-crosscheck: ", "atpg-tdf-crosscheck: PASS"),
        ("atpg-tdf-crosscheck-fail: ", "atpg-tdf-crosscheck-fail: the cross-check caught"),
        ("atpg-tdf-doc: ", "atpg-tdf-doc: PASS"),
    ],
}
# lines of the atpg and tdf steps' logs the record quotes: the closing lines of the targets and the
# summary lines of their scripts (stuck-at validate.py, crosscheck.py, report.py, patterns.py;
# tap_validate.py, tap_sim.py; bist_validate.py with the bench's closing line of each run;
# redundancy_proof.py; the transition engine's last lines, model_eval.py and tdf_report.py)
ATPG_LINE = re.compile(r"^(?:(?:atpg|atpg-[a-z-]+|crosscheck|validate|report|patterns|model-compare-fail"
                       r"|tap_validate|tap_crosscheck|tap_sim|bist_validate|redundancy_proof|rut_atpg|tdf_report): "
                       r"|bist_bench: seed |EVAL (?:PASS|FAIL) )")
# files the record step writes beside the record, which a commit after the run's may change whole
# (R7-5); anything else only inside the bodies of its generated blocks
RECORD_FILES = ("runs/signoff.csv", "runs/signoff-excerpt.rst")
SEAL = "Record digest (SHA-256 of every line above this one, written by scripts/release_record.py): "


def read_status(clone):
    """Steps of release-status.txt in order, each with exit 0 and no overlap, or exits."""
    path = clone / "release-status.txt"
    if not path.exists():
        sys.exit(f"release_record: {path} is missing (run scripts/release_run.sh in the clone)")
    commit = None
    steps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["commit"] and len(fields) == 2:
            commit = fields[1]
        elif fields[:1] == ["step"] and len(fields) >= 6:
            steps.append({"name": fields[1], "rc": int(fields[2]), "start": int(fields[3]),
                          "end": int(fields[4]), "command": " ".join(fields[5:])})
        else:
            sys.exit(f"release_record: {path}:{number}: unparsed line: {line}")
    if commit is None:
        sys.exit(f"release_record: {path} names no commit")
    for step in steps:
        if step["rc"] != 0:
            sys.exit(f"release_record: step {step['name']} exited {step['rc']}")
    names = [step["name"] for step in steps]
    if names != [name for name, _ in STEPS]:
        sys.exit(f"release_record: steps {names}, expected {[name for name, _ in STEPS]} in that order")
    for step, (name, command) in zip(steps, STEPS):
        if step["command"] != command:
            sys.exit(f"release_record: step {name} ran '{step['command']}', expected '{command}'")
    for before, after in zip(steps, steps[1:]):
        if after["start"] < before["end"]:
            sys.exit(f"release_record: step {after['name']} started before step {before['name']} ended")
    return commit, steps


def seal(lines):
    import hashlib
    return hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()


def verify(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[-1].startswith(SEAL):
        print(f"release_record: {path} has no record digest: not written by this script")
        return 1
    if lines[-1][len(SEAL):] != seal(lines[:-1]):
        print(f"release_record: {path} was changed after generation (digest differs)")
        return 1
    print(f"release_record: {path} is as generated")
    return 0


BLOCK_BEGIN = re.compile(r"^(?:\.\. (?P<rst>begin generated)|\.\. BEGIN (?P<name>\S+(?: \S+)?)"
                         r"|<!-- begin generated (?P<md>[\w-]+)\b.*-->\s*$)")
BLOCK_END = re.compile(r"^(?:\.\. (?P<rst>end generated)\s*$|\.\. END (?P<name>\S+(?: \S+)?)\s*$"
                       r"|<!-- end generated (?P<md>[\w-]+) -->\s*$)")


def block_key(match):
    return "generated" if match.group("rst") else (match.group("name") or "md:" + match.group("md"))


def strip_generated(text):
    """The text with the bodies of generated blocks left out, and their count: between '.. begin
    generated' and '.. end generated' lines, between '.. BEGIN NAME' and '.. END NAME' lines (the
    blocks of scripts/integration_figures.py, model_excerpt.py and path_place.tcl), and in Markdown
    between '<!-- begin generated NAME ... -->' and '<!-- end generated NAME -->' lines (README's
    release figures, scripts/readme_figures.py). The marker lines stay; a block without its end
    line keeps its body (so an edit there counts)."""
    lines = text.splitlines()
    out, index, blocks = [], 0, 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        begin = BLOCK_BEGIN.match(line)
        if begin:
            key = block_key(begin)
            end = next((j for j in range(index + 1, len(lines))
                        if BLOCK_END.match(lines[j]) and block_key(BLOCK_END.match(lines[j])) == key), None)
            if end is not None:
                out.append(lines[end])
                index = end + 1
                blocks += 1
                continue
        index += 1
    return "\n".join(out), blocks


def git_text(commit, name):
    """A file's text at a commit, or None when it did not exist there or is not text."""
    shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
    if shown.returncode:
        return None
    try:
        return shown.stdout.decode("utf-8")
    except UnicodeDecodeError:
        return None


def check_commits(path):
    text = Path(path).read_text()
    if verify(path):
        return 1
    match = re.search(r"clean clone of commit ([0-9a-f]{7,40})", text)
    if not match:
        print(f"release_record: {path} names no commit")
        return 1
    commit = match.group(1)
    changed = subprocess.run(["git", "diff", "--name-only", "--no-renames", commit, "HEAD"],
                             capture_output=True, text=True)
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    if changed.returncode or top.returncode:
        print(f"release_record: git diff {commit} HEAD failed: {(changed.stderr + top.stderr).strip()}")
        return 1
    record = Path(path).resolve().relative_to(Path(top.stdout.strip()).resolve()).as_posix()
    bad, whole, in_blocks = [], [], []
    for name in changed.stdout.split():
        if name == record or name in RECORD_FILES:
            whole.append(name)
            continue
        old = git_text(commit, name)
        new = git_text("HEAD", name)
        if old is None or new is None:
            bad.append(f"{name} (added, deleted or not text)")
            continue
        old_stripped, blocks = strip_generated(old)
        new_stripped, _ = strip_generated(new)
        if blocks and old_stripped == new_stripped:
            in_blocks.append(name)
            continue
        bad.append(name)
    if bad:
        print(f"release_record: commits after {commit} change more than records: {', '.join(bad)}")
        return 1
    print(f"release_record: commits after {commit} change only records: {', '.join(whole) or 'no record file'}; "
          f"generated blocks only in {', '.join(in_blocks) or 'no other file'}")
    return 0


def last_line(text, prefix):
    found = [line for line in text.splitlines() if line.startswith(prefix)]
    return found[-1] if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release")
    parser.add_argument("--clone")
    parser.add_argument("--out")
    parser.add_argument("--verify")
    parser.add_argument("--check-commits")
    args = parser.parse_args()
    if args.verify:
        return verify(args.verify)
    if args.check_commits:
        return check_commits(args.check_commits)
    if not (args.release and args.clone and args.out):
        parser.error("--release, --clone and --out are needed to write a record")
    clone = Path(args.clone)
    status_commit, steps = read_status(clone)
    runs = {"make signoff": clone / "build/signoff/rut/report.json",
            "signoff run signoff/rut.toml --release": clone / "build/signoff/rut.release/report.json"}
    reports = {}
    for name, path in runs.items():
        if not path.exists():
            sys.exit(f"release_record: {path} is missing")
        reports[name] = json.loads(path.read_text())
    manifest = clone / "build/handoff/MANIFEST.sha256"
    if not manifest.exists():
        sys.exit(f"release_record: {manifest} is missing")
    head = subprocess.run(["git", "-C", str(clone), "rev-parse", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    if head != status_commit:
        sys.exit(f"release_record: the clone is at {head}, the run was made at {status_commit}")
    commit = head[:7]
    logs = {}
    for name, _ in STEPS:
        path = clone / f"release-{name}.log"
        if not path.exists():
            sys.exit(f"release_record: {path} is missing")
        logs[name] = path.read_text()
    writer = gds_writer(clone)

    # the commit of this script's own repository (the record's generator, which may be later than the
    # run's commit when the record script was mended after the run; release 1.4)
    own = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    generator = own.stdout.strip() if own.returncode == 0 else "unknown"
    generator_dirty = subprocess.run(["git", "status", "--porcelain", "--", "scripts/release_record.py"],
                                     capture_output=True, text=True).stdout.strip()
    generator_line = (f"Record written by scripts/release_record.py of commit {generator}"
                      f"{' (with uncommitted changes to it)' if generator_dirty else ''}; the run's commit is {commit}.")
    title = f"Release {args.release} run"
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/release_record.py from the release run in a clean clone of commit "
             f"{commit}, HOME empty, build/ absent at the start, driven by scripts/release_run.sh. The steps "
             f"ran one after the other (none started before the one before it ended); each exit status "
             f"is the one the shell captured:", "", generator_line, "",
             ".. list-table::", "   :header-rows: 1", "", "   * - step", "     - command", "     - exit",
             "     - minutes"]
    for step in steps:
        lines += [f"   * - {step['name']}", f"     - ``{step['command']}``", f"     - {step['rc']}",
                  f"     - {(step['end'] - step['start']) / 60:.1f}"]
    total = (steps[-1]["end"] - steps[0]["start"]) / 60
    lines += ["", f"Total {total:.1f} min. Commits after {commit} may change only records (this file, "
              f"{', '.join(RECORD_FILES)}) and the bodies of generated blocks; ``scripts/release_record.py "
              f"--check-commits`` on this file fails otherwise.", "", "Tools", "-----", ""]
    versions_line, versions_ok = tool_versions(clone)
    listed = read_table(ROOT / "tools/README.rst").get(GDS_WRITER_ROW, "")
    writer_ok = listed.split(" ", 1)[0] == writer
    lines.append(f"- Versions: tools/README.rst, the Tool / Version table; ``make tool-versions`` in the clone: "
                 f"{versions_line}")
    lines.append(f"- GDS writer, the module run by flow/gds.py (``{GDS_LOGS[0]}`` and ``{GDS_LOGS[1]}``): "
                 f"{writer}, {'as' if writer_ok else 'NOT as'} tools/README.rst lists it ({listed})")
    lines += ["", "Verdicts", "--------", ""]
    ok = versions_ok and writer_ok
    misses = []
    for name, report in reports.items():
        last = report.get("verdict")
        statuses = [check.get("status") for check in report["checks"].values()]
        passed = statuses.count("pass")
        na = [key for key, check in report["checks"].items() if check.get("status") == "n/a"]
        failed = [key for key, check in report["checks"].items() if check.get("status") not in ("pass", "n/a")]
        ok &= last == "PASS" and not failed
        if last != "PASS" or failed:
            misses.append(f"{name}: SIGNOFF {last}, failed: {', '.join(failed) or 'none'}")
        lines.append(f"- ``{name}``: SIGNOFF {last}, {passed} checks passed; not applicable: "
                     f"{', '.join(na) or 'none'}; failed: {', '.join(failed) or 'none'}")
    for name, prefixes in STEP_VERDICTS.items():
        for start, passing in prefixes:
            line = last_line(logs[name], start)
            good = line is not None and line.startswith(passing)
            ok &= good
            lines.append(f"- step {name}: {line if line else 'no line starting ' + repr(start) + ' in its log'}")
            if not good:
                misses.append(f"step {name}: " + (f"last line starting {start!r} is not {passing!r}: {line}" if line
                                                   else f"no line starting {start!r} in release-{name}.log"))
    lines += ["", "Figures", "-------", "", "Of the ``--release`` run (the make signoff run's agree where both have them).", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - figure", "     - value", "     - name"]
    figures = reports["signoff run signoff/rut.toml --release"]["figures"]
    for key, what, scale, unit in FIGURES:
        if key not in figures:
            sys.exit(f"release_record: figure {key} is missing")
        value = figures[key] * scale
        text = f"{value:+.1f} {unit}" if unit == "ps" else (f"{value:.2f} {unit}" if isinstance(value, float) and value != int(value) else f"{int(value)} {unit}")
        lines += [f"   * - {what}", f"     - {text.strip()}", f"     - ``{key}``"]
    lines += ["", "Patterns and coverage", "---------------------"]
    for name, what in (("atpg", "the stuck-at, TAP and memory BIST sets, their validation and planted runs"),
                       ("tdf", "the transition set, its validation and planted runs")):
        quoted = [line for line in logs[name].splitlines() if ATPG_LINE.match(line)]
        lines += ["", f"Lines of the {name} step's log ({what}):", "", ".. code-block:: text", ""]
        lines += ["   " + line for line in quoted] or ["   (none)"]
    lines += ["", "Hand-off manifest", "-----------------", "",
              "``build/handoff/MANIFEST.sha256`` of ``make handoff``:", "", ".. code-block:: text", ""]
    lines += ["   " + line for line in manifest.read_text().splitlines()]
    committed = Path("handoff/MANIFEST.sha256")
    same = committed.exists() and committed.read_text() == manifest.read_text()
    lines += ["", f"Equal to the committed handoff/MANIFEST.sha256: {'yes' if same else 'NO'}.", ""]
    lines.append(SEAL + seal(lines))
    Path(args.out).write_text("\n".join(lines) + "\n")
    for miss in misses:
        print(f"release_record: verdict: {miss}")
    if not versions_ok:
        print(f"release_record: make tool-versions in the clone did not pass: {versions_line}")
    if not writer_ok:
        print(f"release_record: GDS writer {writer} is not tools/README.rst's {listed}")
    if not same:
        print("release_record: build/handoff/MANIFEST.sha256 differs from the committed handoff/MANIFEST.sha256")
    print(f"release_record: {args.out} written; {'all passed' if ok and same else 'NOT ALL PASSED'}")
    return 0 if ok and same else 1


if __name__ == "__main__":
    sys.exit(main())
