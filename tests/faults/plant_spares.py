#!/usr/bin/env python3
"""Plants one deliberate spare-cell fault in a copy of a final DEF, in place, for the [[fault]]
entry of signoff/rut.toml (review R4-10). Paths are relative to the project's root, never
absolute, so that only the copy is damaged; a symbolic link is replaced by a damaged copy of its
target. Exits 1 when the DEF does not have the form the fault needs (no tie net spare_00_lo, or
the pin not on it), so that a fault that was not planted is never taken for one that was caught.

    plant_spares.py untied_input build/pnr/9_final.def
        spare_00_nand2_1/B taken off its tie net spare_00_lo: the input floats
"""

import os
import re
import sys

NET = "spare_00_lo"
INSTANCE = "spare_00_nand2_1"
PIN = "B"


def fail(message):
    print(f"plant_spares: {message}")
    sys.exit(1)


def read(path):
    if os.path.isabs(path):
        fail(f"{path} is absolute; give the copy's relative path")
    if os.path.islink(path):
        # a link would damage the file it points to, outside the copy
        with open(os.path.realpath(path)) as handle:
            text = handle.read()
        os.unlink(path)
        return text
    with open(path) as handle:
        return handle.read()


def untied_input(path):
    text = read(path)
    nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not nets:
        fail(f"{path}: no NETS section")
    net = re.compile(r"^\s*-\s+%s\s" % re.escape(NET), re.M).search(text, nets.end())
    if not net:
        fail(f"{path}: no net {NET}")
    end = text.index(";", net.start())
    statement = text[net.start():end]
    head_end = statement.find("+")
    head = statement if head_end < 0 else statement[:head_end]
    pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(INSTANCE), re.escape(PIN)))
    found = pattern.findall(head)
    if len(found) != 1:
        fail(f"{path}: {INSTANCE} {PIN} is on {NET} {len(found)} times, not once")
    head = pattern.sub("", head, count=1)
    text = text[:net.start()] + head + ("" if head_end < 0 else statement[head_end:]) + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"plant_spares: {INSTANCE}/{PIN} taken off {NET} in {path}")


FAULTS = {"untied_input": untied_input}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        fail(f"usage: plant_spares.py {{{','.join(FAULTS)}}} DEF")
    FAULTS[sys.argv[1]](sys.argv[2])


if __name__ == "__main__":
    main()
