# rut: reclaim-unit tracker and victim selector

`rut` is the block of an enterprise NVMe FDP SSD controller that keeps the
valid-unit count of each of the drive's 2,048 reclaim units, sorts the units
into 32 bands by valid fraction in doubly linked lists, and hands garbage
collection the unit with the best cost-benefit score. Four decrement ports,
an insert port and a victim port run at 800 MHz; a register ring (100 MHz) and
an IEEE 1149.1 TAP (25 MHz) sit on their own clocks. It is built in ASAP7 around
nine SRAM macros (eight 128x64 count banks, one 2048x39 link memory) with full
scan, memory BIST and the TAP.

![placement](runs/placement.png)

Specification: [doc/interface.rst](doc/interface.rst) (ports, registers,
order rules), [doc/plan.rst](doc/plan.rst) (how it is built: pipeline, sizes,
floorplan, clocking), [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst). Run records: [runs/](runs/).

## Targets and results

STATUS_TABLE

## Test

    make ci

`.ci/run` installs what the checks use and runs that command. It runs the
models' tests, `signoff run --only lock,design,bench,mutants`, the X check,
the layout through scan stitch with its timing report and floorplan checks,
the equivalence of the stitched netlist with the RTL, and `signoff run
--early`. `make signoff` rebuilds the layout to GDS and runs the whole
sign-off with the chain flush; `make bench` runs the 12 bench runs alone.

## Tools

The sign-off command `signoff` (1.6d) must be installed; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are listed in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD, KLayout and
Python 3 with pytest are also used.

## Open items

OPEN_ITEMS
