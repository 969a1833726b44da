#!/usr/bin/env python3
"""Planted cases of a whole release run: release_record.py's verdict lines and the driver's step
list (make release-record-fail; R6-3).

Function: for each case, a scratch clone under --work is built from tests/cases/release_status/clone/:
a git repository with one commit (a Makefile whose tool-versions target runs this repository's
`make tool-versions`, so the record reads the real version check), release-status.txt of all six
steps with that commit, the six step logs (release-STEP.log, the lines each step's targets print),
the two sign-off reports (the logs of the atpg, handoff, tdf and bench steps are those of
release 1.4's run), the GDS logs naming the writer version of tools/README.rst and the
committed handoff/MANIFEST.sha256 as the run's manifest. The case then edits one log and runs
release_record.py on the clone (from the repository's top, as make does). Cases:

    complete         no edit: the record must be written with 'all passed' and exit 0, --verify must
                     pass on it, and scripts/readme_figures.py must write README's blocks from it into
                     a copy of README.md and --check that copy (the record still feeds the figures);
                     in a copy whose release heading is the record's (0.0) the release-open bullet
                     must say the run passed
    bist-missing     release-atpg.log without its 'atpg-bist-validate: ' line: the record must fail,
                     on that line alone, and README's release-open bullet (copy headed 0.0) must say
                     the run did not pass, naming the step
    eval-missing     release-handoff.log without the transition evaluator's 'EVAL ' line (make
                     handoff runs that rule; release 1.4's record looked for it in the tdf step): the
                     record must fail, on that line alone, and README's bullet must say so
    tdf-not-planted  release-tdf.log with atpg-tdf-crosscheck-fail's closing line replaced by the
                     line its rule prints when the planted fault is not the one disagreement: the
                     record must fail, on that line alone, and README's bullet must say so

Then the driver against the record's step list: scripts/release_run.sh, copied into a scratch git
repository, runs with shims of its two commands first in PATH (each prints its words and exits 0):

    driver           the release-status.txt it writes must pass read_status (STEPS: the same steps
                     in the same order, each command word for word, exit 0, no overlap)
    driver-stop      the shim exits 1 for the bench step: the driver must stop there (exit 1, no tdf
                     step) and read_status must fail on 'step bench exited 1'

Prints one line a case and 'release-record-cases: PASS, 6 cases as planted (2 pass, 4 fail)' or
'... FAIL'. Exit 1 unless every case comes out as planted. Latency: a few seconds (make
tool-versions once a record case).

    scripts/release_record_cases.py --work build/release-record-fail/clones
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests/cases/release_status/clone"
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "scripts"))
from tool_versions import GDS_WRITER_ROW, read_table  # noqa: E402
import release_record  # noqa: E402

STEP_NAMES = [name for name, _ in release_record.STEPS]
REPORTS = {"signoff_report.json": "build/signoff/rut/report.json",
           "release_report.json": "build/signoff/rut.release/report.json"}
# name, edit (log, start of the line to edit, replacement or None to drop it), the one verdict
# miss release_record.py must print (None: the record passes)
PLANTED = [
    ("complete", None, None),
    ("bist-missing", ("release-atpg.log", "atpg-bist-validate: ", None),
     "release_record: verdict: step atpg: no line starting 'atpg-bist-validate: ' in release-atpg.log"),
    ("eval-missing", ("release-handoff.log", "EVAL ", None),
     "release_record: verdict: step handoff: no line starting 'EVAL ' in release-handoff.log"),
    ("tdf-not-planted", ("release-tdf.log", "atpg-tdf-crosscheck-fail: ",
                         "atpg-tdf-crosscheck-fail: the cross-check failed, but not on the planted fault alone"),
     "release_record: verdict: step tdf: last line starting 'atpg-tdf-crosscheck-fail: ' is not "
     "'atpg-tdf-crosscheck-fail: the cross-check caught': "
     "atpg-tdf-crosscheck-fail: the cross-check failed, but not on the planted fault alone"),
]


class CaseError(Exception):
    pass


def git(repo, *args):
    return subprocess.run(["git", "-c", "user.name=case", "-c", "user.email=case@localhost", *args], cwd=repo,
                          check=True, capture_output=True, text=True).stdout.strip()


def build_clone(clone, edit):
    shutil.rmtree(clone, ignore_errors=True)
    clone.mkdir(parents=True)
    (clone / "Makefile").write_text(
        "# Scratch clone of scripts/release_record_cases.py (planted case of make release-record-fail):\n"
        "# the record's tool-versions query runs the repository's own check.\n"
        "tool-versions:\n"
        f"\t@$(MAKE) -s --no-print-directory -C {ROOT} tool-versions\n")
    git(clone, "init", "-q")
    git(clone, "add", "Makefile")
    git(clone, "commit", "-q", "-m", "scratch clone of a release run")
    head = git(clone, "rev-parse", "HEAD")
    status = (CASE_DIR / "release-status.txt").read_text()
    if "commit @HEAD@\n" not in status:
        raise CaseError(f"{CASE_DIR / 'release-status.txt'} has no 'commit @HEAD@' line")
    (clone / "release-status.txt").write_text(status.replace("commit @HEAD@\n", f"commit {head}\n"))
    for name in STEP_NAMES:
        log = f"release-{name}.log"
        text = (CASE_DIR / log).read_text()
        if edit and edit[0] == log:
            lines = text.splitlines()
            hits = [i for i, line in enumerate(lines) if line.startswith(edit[1])]
            if len(hits) != 1:
                raise CaseError(f"{CASE_DIR / log}: {len(hits)} lines start with {edit[1]!r}, the edit needs 1")
            if edit[2] is None:
                del lines[hits[0]]
            else:
                lines[hits[0]] = edit[2]
            text = "\n".join(lines) + "\n"
        (clone / log).write_text(text)
    for source, target in REPORTS.items():
        (clone / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(CASE_DIR / source, clone / target)
    (clone / "build/handoff").mkdir(parents=True)
    shutil.copyfile(ROOT / "handoff/MANIFEST.sha256", clone / "build/handoff/MANIFEST.sha256")
    # the writer version tools/README.rst lists: the GDS check is not what these cases plant
    version = read_table(ROOT / "tools/README.rst")[GDS_WRITER_ROW].split(" ", 1)[0]
    for folder in ("build/pnr", "build/handoff-gds"):
        (clone / folder).mkdir(parents=True, exist_ok=True)
        (clone / folder / "gds.log").write_text(f"gds: {folder}/rut.gds written, 1 cells, {GDS_WRITER_ROW} {version}\n")


def run(*args):
    out = subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True)
    return out.returncode, (out.stdout + out.stderr).strip().splitlines()


def run_case(work, name, edit, expect):
    """(as planted, the line that says so or why not)"""
    clone = work / name
    build_clone(clone, edit)
    record = clone / "record.rst"
    code, lines = run(ROOT / "scripts/release_record.py", "--release", "0.0", "--clone", clone, "--out", record)
    last = lines[-1] if lines else "(no output)"
    misses = [line for line in lines if line.startswith("release_record: verdict: ")]
    if not record.exists():
        return False, f"no record written (exit {code}): {last}"
    if expect is None:
        if code or misses or not last.endswith("written; all passed"):
            return False, f"exit {code}: {'; '.join(misses) or last}"
        vcode, vlines = run(ROOT / "scripts/release_record.py", "--verify", record)
        if vcode:
            return False, f"--verify: {vlines[-1] if vlines else '(no output)'}"
        readme = clone / "README.md"
        shutil.copyfile(ROOT / "README.md", readme)
        for mode in ("--write", "--check"):
            fcode, flines = run(ROOT / "scripts/readme_figures.py", "--record", record, mode, readme)
            if fcode:
                return False, f"readme_figures.py {mode}: {flines[-1] if flines else '(no output)'}"
        state = readme_state(clone, record)
        if not state.startswith("- Release run of 0.0: nothing open; it passed"):
            return False, f"README's release-open bullet for the passing record: {state[:120]}"
        return True, f"{last}; --verify: {vlines[-1]}; README blocks written from it and checked, state passed"
    if code == 0:
        return False, f"passed: {last}"
    if misses != [expect]:
        return False, f"exit {code}, verdict misses {misses or 'none'}, expected only {expect!r}"
    state = readme_state(clone, record)
    reason = expect.split("verdict: ", 1)[1].split(": ", 1)[0]
    if not state.startswith(f"- The release run of 0.0 did not pass: {reason}"):
        return False, f"README's release-open bullet for the failing record: {state[:120]}"
    return True, f"{misses[0]} ({last}); README state: did not pass, {reason}"


def readme_state(clone, record):
    """README's release-open bullet that scripts/readme_figures.py writes from the record into a copy
    of README.md whose release heading is the record's (0.0)."""
    readme = clone / "README.state.md"
    text = (ROOT / "README.md").read_text()
    readme.write_text(re.sub(r"^## Release \S+\s*$", "## Release 0.0", text, count=1, flags=re.M))
    code, lines = run(ROOT / "scripts/readme_figures.py", "--record", record, "--write", readme)
    if code:
        return f"readme_figures.py --write: {lines[-1] if lines else '(no output)'}"
    body = readme.read_text().split("<!-- begin generated release-open: scripts/readme_figures.py -->\n", 1)
    return body[1].split("\n", 1)[0] if len(body) == 2 else "no release-open block"


SHIM = """#!/bin/sh
# shim of scripts/release_record_cases.py: prints its words; exits 1 when they are FAIL_WORDS
echo "shim: $(basename "$0") $*"
[ "$*" = "@FAIL@" ] && exit 1
exit 0
"""
# name, the shim's failing command (words after the command name; None: every command exits 0),
# the read_status failure expected (None: it passes)
DRIVER = [("driver", None, None), ("driver-stop", "wrapper-bench", "step bench exited 1")]


def run_driver_case(work, name, fail_words, expect):
    """scripts/release_run.sh in a scratch repository with shims; (as planted, why)"""
    base = work / name
    shutil.rmtree(base, ignore_errors=True)
    (base / "bin").mkdir(parents=True)
    for command in ("make", "signoff"):
        shim = base / "bin" / command
        shim.write_text(SHIM.replace("@FAIL@", fail_words or "-"))
        shim.chmod(0o755)
    repo = base / "clone"
    (repo / "scripts").mkdir(parents=True)
    shutil.copyfile(ROOT / "scripts/release_run.sh", repo / "scripts/release_run.sh")
    (repo / "scripts/release_run.sh").chmod(0o755)
    git(repo, "init", "-q")
    git(repo, "add", "-A")
    git(repo, "commit", "-q", "-m", "scratch repository of the release driver")
    env = dict(os.environ, PATH=f"{base / 'bin'}{os.pathsep}{os.environ.get('PATH', '')}")
    out = subprocess.run(["bash", str(repo / "scripts/release_run.sh")], env=env, capture_output=True, text=True)
    last = (out.stdout + out.stderr).strip().splitlines()[-1:] or ["(no output)"]
    if (out.returncode == 0) != (expect is None):
        return False, f"release_run.sh exit {out.returncode}: {last[0]}"
    try:
        release_record.read_status(repo)
    except SystemExit as stop:
        message = str(stop.code)
        if expect is not None and expect in message:
            return True, f"{last[0]}; {message}"
        return False, f"read_status: {message}"
    if expect is not None:
        return False, f"read_status took a run that stopped: {last[0]}"
    return True, f"{last[0]}; read_status takes its release-status.txt ({len(release_record.STEPS)} steps as STEPS)"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    wrong = 0
    for name, edit, expect in PLANTED:
        try:
            good, why = run_case(work, name, edit, expect)
        except (OSError, KeyError, ValueError, CaseError, subprocess.CalledProcessError) as error:
            good, why = False, f"could not run: {error}"
        verb = "passes" if expect is None else "fails"
        print(f"release-record-cases: {name}: {verb + ' as planted' if good else 'NOT as planted'}: {why}")
        wrong += not good
    for name, fail_words, expect in DRIVER:
        try:
            good, why = run_driver_case(work, name, fail_words, expect)
        except (OSError, subprocess.CalledProcessError) as error:
            good, why = False, f"could not run: {error}"
        verb = "passes" if expect is None else "fails"
        print(f"release-record-cases: {name}: {verb + ' as planted' if good else 'NOT as planted'}: {why}")
        wrong += not good
    cases = PLANTED + DRIVER
    if wrong:
        print(f"release-record-cases: FAIL, {wrong} of {len(cases)} cases not as planted")
        return 1
    fails = sum(1 for _, _, expect in cases if expect)
    print(f"release-record-cases: PASS, {len(cases)} cases as planted ({len(cases) - fails} pass, {fails} fail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
