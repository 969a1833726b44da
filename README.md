# rut: reclaim-unit tracker and victim selector

`rut` is the block of an enterprise NVMe FDP SSD controller that keeps the
valid-unit count of each of the drive's 2,048 reclaim units, sorts the units
into 32 bands by valid fraction in doubly linked lists, and hands garbage
collection the unit with the best cost-benefit score. Four decrement ports,
an insert port and a victim port run at 800 MHz; a register ring (100 MHz) and
an IEEE 1149.1 TAP (25 MHz) sit on their own clocks. It is built in ASAP7 around
nine SRAM macros (eight 128x64 count banks, one 2048x39 link memory) with full
scan, memory BIST and the TAP.

![layout](runs/layout.png)

Routed layout (M8/M9 supply mesh hidden); placement: [runs/placement.png](runs/placement.png).

Specification: [doc/interface.rst](doc/interface.rst) (ports, registers,
order rules), [doc/plan.rst](doc/plan.rst) (how it is built: pipeline, sizes,
floorplan, clocking), [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst). Run records: [runs/](runs/).

## Release 1.0

Release 1.0 is the block as signed off on the layout of commit 9ecbd7e: RTL
frozen at efb9456 with the review's fixes R3-1, R3-7 and R3-9 (commit 7171938,
each named there), the outline frozen at 238.572 x 132.570 um, every mode signed
off at SS, TT and FF, the hand-off views under [handoff/](handoff/), and the
test and integration descriptions ([doc/test.rst](doc/test.rst),
[doc/integration.rst](doc/integration.rst)). The release run from a clean clone
is recorded in [runs/release-1.0.rst](runs/release-1.0.rst): from a clean clone of
0ba2e74 with an empty HOME and no build/, `make signoff` ended SIGNOFF PASS (31 checks, record
within 2%) with the chain flush and checks-final passing, `signoff run --release` ended SIGNOFF
PASS (faults 14 of 14, broken chain included), and `make handoff` completed; its routed DEF is
the one of the sixth run and its figures equal the table below. Known limits are
listed under "Open items" below.

## Targets and results

Figures are from the whole sign-off run `make signoff SIGNOFF_ARGS=--record`
on the layout of commit 9ecbd7e (RTL of 7171938 and later comment-only changes,
LANES = 2), which ended **SIGNOFF PASS** (30 checks passed; frozen, antenna,
levels and record not applicable), followed in the same `make signoff` by a
passing chain flush of all 16 chains and `make checks-final` (own checks on the
routed DEF). Excerpt: [runs/signoff-excerpt.rst](runs/signoff-excerpt.rst);
recorded figures: [runs/signoff.csv](runs/signoff.csv); run list:
[runs/runs.rst](runs/runs.rst).

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup (all modes, SS/TT/FF) | 1.25 ns, slack >= 0 | +152.7 ps worst (SS, func/capture/mbist); shift +938.6 ps with `scan_en` timed as data | met |
| hold at SS, TT and FF | slack >= 0 after 10 ps uncertainty | +11.5 ps worst (FF), +19.6 TT, +32.1 SS | met |
| ring_clk, tck | 10 ns, 40 ns | slack >= 0 in every mode | met |
| decrements, distinct banks, victim idle | >= 4,000 / kcycle | 4,000 | met |
| decrements, uniform random, victims back to back | >= 3,000 / kcycle | 3,942, each selection scoring 16 candidates (R3-3) | met |
| BIST, all nine macros | < 40,000 cycles, pass/fail and first failing address per macro | 24,579 cycles; signatures against the specified algorithm | met |
| BIST on the final netlist | pass and injected fault | gatesim of every run on the routed netlist passes (24 of 24) | met |
| size | about 50,000 placed instances | 73,232 placed (63,522 synthesized) | estimate; LANES = 2 is nearest |
| SLVT share | <= 28% of cells | 2.14% (1,565 of 73,232, checks-final) | met |
| outline | frozen at RTL freeze, 54% at 1.8:1; die 31,600 to 31,660 um2 | 238.572 x 132.570 um (31,627.5 um2); 53.97% over the core less the keep-out at the floorplan (bounds 53 to 55%), 56.9% at sign-off | met |
| keep-out, pin edges, layers | as specified | checks-final on the routed DEF: 3,242,557 M1-M4/V1-V4 shapes read, 0 in the keep-out; 219 ports on their edges and layers; signals M1 to M7, M8/M9 supply only | met |
| static IR drop at burst power | <= 2.4% per rail (3% at 1.25x) | 1.29% VDD, 1.49% VSS (10.4 mV at count bank 2) | met |
| power at the burst (TT) | reported | 65.8 mW as sign-off counts it (macros 49.9 mW: Liberty plus the specification's figure); 28.0 mW with the macros at the specification's 12.1 mW only | - |
| scan | 16 chains within 2%, lockup latches | 846 to 847 flops (0.12%), 4 lockup latches; flush passes on the routed netlist | met |
| DRC, LVS, routing, equivalence, crossings, gate-level bench | clean | pass; 0 DRC, 0 router violations | met |
| coverage | 90% lines and branches | 99.4% lines, 97.2% branches | met |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30), control 95% (19 of 20) | met |
| hand-off views | committed equal to the built ones | rebuilt 10 of 10 | met |
| planted faults | each caught | faults 13 of 13 (one more, the broken chain, at a release) | met |

Power (review R3-13): sign-off counts each macro at its Liberty power plus the
specification's `macro_mw` (49.9 mW of 65.8 mW); at the specification's macro
figures alone the block draws 28.0 mW at the burst (40.0 mA a rail at 0.7 V).
The grid is sized on sign-off's larger figure (93.9 mA a rail), at which it
drops 1.49% against 2.4%; doc/plan.rst, "Power at the burst", gives the sizing.

RTL freeze: the RTL is frozen at commit efb9456; later RTL changes each name
their reason (review findings R3-1, R3-7, R3-9 in 7171938; comment-only changes
in 963f60e and e425b53). The outline is frozen as fixed figures in
flow/common.tcl. A fresh clone over a restored build/ redoes no stage, since
stages are keyed on content stamps (runs/runs.rst, "Content stamps").

## Hand-off

Committed under [handoff/](handoff/) (see its README), each equal at sign-off to
the view just built ([[rebuilt]]): rut.lef (keep-out left free on M1-M4 and the
implant layers), rut_ss/tt/ff.lib (one corner a session, SDC without
`set_driving_cell`), rut_func/shift/capture/mbist.sdc, rut.scan_chains.txt,
rut.bump_feed.toml, and MANIFEST.sha256 of `make handoff`, which collects in
`build/handoff/` the GDS, routed DEF, netlist with scan and SPEF with the views.

Test floor: [doc/test.rst](doc/test.rst) (modes, chains, capture protocol, TAP,
MBIST_CTRL/STATUS, BIST run time and signatures). Chip integration:
[doc/integration.rst](doc/integration.rst) (budgets, clocks, crossings,
resets, power per rail, bumps, keep-out, pins, memory requirements).

## Test

    make ci

`.ci/run` installs what the checks use and runs that command: the models'
tests, `make bench-seeds` (lists and random over seeds 1 to 20), `make
unit-benches` (seven unit benches), `make bench-collision` (the 12 runs with the
count-bank collision checker), `signoff run --only lock,design,bench,mutants`,
the X check, the layout through scan stitch with its timing report and own
checks, check-fail, equivalence of the stitched netlist and `signoff run
--early`. `make signoff` rebuilds the layout to GDS and views and runs the whole
sign-off, the chain flush and `make checks-final`.

## Tools

The sign-off command `signoff` (1.6d) must be installed; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are listed in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD, KLayout and
Python 3 with pytest are also used.

## Open items

Nothing is on the sign-off's pending list. Weaknesses and limits:

- Hold at FF is +11.5 ps after the SDC's 10 ps uncertainty; flat timing of a
  chip can read hold inside a block a few ps worse than the block alone.
- Mutants at 26 of 30, one above the bar: three change nothing at the ports (a
  spurious link-macro read at BIST start, an epoch bit that decrements ignore,
  one extra cycle of the selector's pending flag in a state that does not read
  it); an epoch prescaler bit shows only after more than 2^20 cycles. The
  scorer's product bit and the peek restart are caught under fixed seeds and a
  0.7 ns ring clock only.
- CNT_MERGE is checked exactly only without stalls; under stalls the bench
  checks an upper bound (R3-4).
- The count-bank collision checker (R3-8) runs in `make bench-collision` and
  the bank's unit bench, not in sign-off's bench, whose design check refuses a
  bind inside the design.
- The event-slot back-pressure check in `+test=lists` uses the queue sizes of
  `rtl/rut_pkg.sv`, which the specification does not state.
- The link macro is used with a derived abstract (M4 straps and obstruction
  0.3 um off the pin edge); the chip's memory must meet that
  (doc/integration.rst).
- Timing through the macros rests on typical-only views with 10% derate, and
  their power is Liberty's plus the specification's figure, so those paths and
  the macros' share of power and IR are estimates.
- No ATPG run: pattern count and fault coverage are not known (doc/test.rst).
- The release run's GDS digest differs from the committed manifest's (DEF, netlist, SPEF and
  views equal); no GDS layout compare was run (runs/release-1.0.rst).
