"""Prepares an eqcheck job of a layout netlist against the RTL and writes job.yaml.

Scan outputs exist in the RTL only as tied-low ports, so they leave both sides; scan_en and
test_mode are held at 0, the functional mode. The three clocks are asynchronous, so the
control rule (glitches on clocks and resets) is off; crossings are judged by signoff.

    python3 tools/equiv_job.py [--threads N] [--budget S] WORK NETLIST LIB...

--threads bounds eqcheck's threads (make equiv-release: 4, beside other jobs); without it the job
names none, as make equiv has it. --budget replaces the wall-clock budget of 1500 s (the planted
twin of make equiv-release-fail, which cannot end in a proof, stops at 180 s).
"""

import re
import shutil
import sys
from pathlib import Path


def strip_scan_out(text):
    header = re.search(r"\bmodule\s+rut\s*\(([^;]*)\);", text)
    ports = [port.strip() for port in header.group(1).split(",")] if header else []
    if "scan_out" not in ports:
        sys.exit("equiv_job: scan_out port not found in the netlist")
    ports.remove("scan_out")
    text = text[: header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, decls = re.subn(r"output\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", text, count=1)
    if decls != 1:
        sys.exit("equiv_job: scan_out declaration not found in the netlist")
    return text


def main(argv):
    threads = None
    budget = 1500
    while argv[:1] in (["--threads"], ["--budget"]):
        if len(argv) < 2 or not argv[1].isdigit():
            sys.exit(f"equiv_job: {argv[0]} needs a count")
        if argv[0] == "--threads":
            threads = int(argv[1])
        else:
            budget = int(argv[1])
        argv = argv[2:]
    if len(argv) < 3:
        sys.exit("usage: equiv_job.py [--threads N] [--budget S] WORK NETLIST LIB...")
    work, netlist, libs = Path(argv[0]), Path(argv[1]), argv[2:]
    (work / "in").mkdir(parents=True, exist_ok=True)
    (work / "in" / "net.v").write_text(strip_scan_out(netlist.read_text()))
    hints = work / "in" / "st"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'rut'",
        "verilog_design2_top: 'rut'",
        "liberty_files: [" + ", ".join(repr(lib) for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk', 'tck']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        f"budget_wall_s: {budget}",
    ]
    if hints.exists():
        lines.append("hints: ['in/st']")
    if threads is not None:
        lines.append(f"threads: {threads}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
