#!/usr/bin/env python3
"""Writes runs/release-N.rst from a release run in a clean clone: the commands, tool
versions, both verdicts, the main figures, the GDS compare and the hand-off manifest's digests.

    scripts/release_record.py --release 1.1 --clone CLONE --out runs/release-1.1.rst

CLONE is the clean clone the release run was made in; the record names its commit, not its
path. Fails if a report, log or the manifest is missing, if either verdict is not PASS, if the
GDS compare of make handoff did not pass, or if the manifest differs from the committed one.

The GDS writer's version is the klayout Python module that flow/gds.py ran, as gds.py printed it in
the clone's build/pnr/gds.log (the GDS of the layout) and build/handoff-gds/gds.log (the compare's
rebuild); both must name one version. Not `klayout -v`: that is the application on PATH, which
writes no GDS here (release 1.1 recorded 0.30.8 from it while the module was 0.30.12)."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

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


def tool(cmd):
    try:
        out = subprocess.run(cmd, capture_output=True, text=True, timeout=60)
        return (out.stdout + out.stderr).strip().splitlines()[0]
    except (OSError, IndexError, subprocess.TimeoutExpired) as error:
        return f"not read ({error})"


GDS_WRITER = re.compile(r"^gds: \S+ written, \d+ cells, KLayout (\S+)$")
GDS_LOGS = ("build/pnr/gds.log", "build/handoff-gds/gds.log")


def gds_writer(clone):
    """The klayout module version flow/gds.py printed in each GDS log of the clone, or exits."""
    versions = {}
    for name in GDS_LOGS:
        path = clone / name
        if not path.exists():
            sys.exit(f"release_record: {path} is missing")
        found = [match.group(1) for match in map(GDS_WRITER.match, path.read_text().splitlines()) if match]
        if len(found) != 1:
            sys.exit(f"release_record: {path} has {len(found)} 'gds: ... written, N cells, KLayout V' lines, not 1")
        versions[name] = found[0]
    if len(set(versions.values())) != 1:
        sys.exit(f"release_record: the GDS logs name different KLayout versions: {versions}")
    return versions[GDS_LOGS[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--clone", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    clone = Path(args.clone)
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
    commit = subprocess.run(["git", "-C", str(clone), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True, check=True).stdout.strip()
    logs = {name: (clone / f"release-{name}.log") for name in ("signoff", "release", "handoff")}
    for path in logs.values():
        if not path.exists():
            sys.exit(f"release_record: {path} is missing")
    signoff_log = logs["signoff"].read_text()
    flush = "CHAIN FLUSH PASS" in signoff_log
    polarity = "CHAIN POLARITY PASS" in signoff_log
    checks = "CHECKS FINAL PASS" in signoff_log
    models = [line for line in signoff_log.splitlines() if line.startswith("model-compare: ")]
    model_fail = [line for line in logs["handoff"].read_text().splitlines() if line.startswith("model-compare-fail: ")]
    compare = [line for line in logs["handoff"].read_text().splitlines() if line.startswith("gds-compare:")]
    writer = gds_writer(clone)

    title = f"Release {args.release} run"
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/release_record.py from the release run in a clean clone of commit "
             f"{commit}, HOME empty, build/ absent at the start. Commands, in order:", "",
             ".. code-block:: text", "",
             "   make signoff", "   signoff run signoff/rut.toml --release -j 4 --out build/signoff/rut.release",
             "   make handoff model-compare-fail", "",
             "Tools", "-----", ""]
    for cmd in (["signoff", "--version"], ["gatesyn", "--version"], ["laypnr", "-version"],
                ["verilator", "--version"], ["python3", "--version"]):
        lines.append(f"- ``{' '.join(cmd)}``: {tool(cmd)}")
    lines.append(f"- GDS writer, the klayout Python module run by flow/gds.py (``{GDS_LOGS[0]}`` and "
                 f"``{GDS_LOGS[1]}``): KLayout {writer}")
    lines += ["", "Verdicts", "--------", ""]
    ok = True
    for name, report in reports.items():
        last = report.get("verdict")
        statuses = [check.get("status") for check in report["checks"].values()]
        passed = statuses.count("pass")
        na = [key for key, check in report["checks"].items() if check.get("status") == "n/a"]
        failed = [key for key, check in report["checks"].items() if check.get("status") not in ("pass", "n/a")]
        ok &= last == "PASS" and not failed
        lines.append(f"- ``{name}``: SIGNOFF {last}, {passed} checks passed; not applicable: "
                     f"{', '.join(na) or 'none'}; failed: {', '.join(failed) or 'none'}")
    lines.append(f"- chain flush of the 16 chains on the routed netlist (in make signoff): "
                 f"{'CHAIN FLUSH PASS' if flush else 'not passed'}")
    lines.append(f"- chain polarity cross-check against the flush's trace (in make signoff): "
                 f"{'CHAIN POLARITY PASS' if polarity else 'not passed'}")
    lines.append(f"- own checks on the routed layout, make checks-final (in make signoff): "
                 f"{'CHECKS FINAL PASS' if checks else 'not passed'}")
    lines.append(f"- timing models against flat timing of the routed netlist (in make signoff): "
                 f"{models[-1] if models else 'no model-compare line in the signoff log'}")
    lines.append(f"- planted cases of the model comparison (make model-compare-fail, after make handoff): "
                 f"{model_fail[-1] if model_fail else 'no model-compare-fail line in the handoff log'}")
    lines.append(f"- GDS written twice from the routed DEF and compared (in make handoff): "
                 f"{compare[-1] if compare else 'no gds-compare line in the handoff log'}")
    compared = bool(compare) and "PASS" in compare[-1]
    models_ok = bool(models) and models[-1].startswith("model-compare: PASS")
    model_fail_ok = bool(model_fail) and model_fail[-1].startswith("model-compare-fail: PASS")
    ok &= flush and polarity and checks and compared and models_ok and model_fail_ok
    lines += ["", "Figures", "-------", "", "Of the ``--release`` run (the make signoff run's agree where both have them).", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - figure", "     - value", "     - name"]
    figures = reports["signoff run signoff/rut.toml --release"]["figures"]
    for key, what, scale, unit in FIGURES:
        if key not in figures:
            sys.exit(f"release_record: figure {key} is missing")
        value = figures[key] * scale
        text = f"{value:+.1f} {unit}" if unit == "ps" else (f"{value:.2f} {unit}" if isinstance(value, float) and value != int(value) else f"{int(value)} {unit}")
        lines += [f"   * - {what}", f"     - {text.strip()}", f"     - ``{key}``"]
    lines += ["", "Hand-off manifest", "-----------------", "",
              "``build/handoff/MANIFEST.sha256`` of ``make handoff``:", "", ".. code-block:: text", ""]
    lines += ["   " + line for line in manifest.read_text().splitlines()]
    committed = Path("handoff/MANIFEST.sha256")
    same = committed.exists() and committed.read_text() == manifest.read_text()
    lines += ["", f"Equal to the committed handoff/MANIFEST.sha256: {'yes' if same else 'NO'}.", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"release_record: {args.out} written; {'all passed' if ok and same else 'NOT ALL PASSED'}")
    return 0 if ok and same else 1


if __name__ == "__main__":
    sys.exit(main())
