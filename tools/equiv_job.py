"""Prepares an eqcheck job of a layout netlist against the RTL and writes job.yaml.

Scan outputs exist in the RTL only as tied-low ports, so they leave both sides; scan_en and
test_mode are held at 0, the functional mode. The three clocks are asynchronous, so the
control rule (glitches on clocks and resets) is off; crossings are judged by signoff.

    python3 tools/equiv_job.py WORK NETLIST LIB...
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
        "budget_wall_s: 1500",
    ]
    if hints.exists():
        lines.append("hints: ['in/st']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
