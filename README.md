# rut: reclaim-unit tracker and victim selector

`rut` is the block of an enterprise NVMe FDP SSD controller that keeps the
valid-unit count of each of the drive's 2,048 reclaim units, sorts the units
into 32 bands by valid fraction in doubly linked lists, and hands garbage
collection the unit with the best cost-benefit score. Four decrement ports,
an insert port and a victim port run at 800 MHz; a register ring (100 MHz) and
an IEEE 1149.1 TAP (25 MHz) sit on their own clocks. It is built in ASAP7 around
nine SRAM macros (eight 128x64 count banks, one 2048x39 link memory) with scan,
memory BIST and the TAP. Scan covers every flop of the `clk` and `ring_clk`
trees but the 4 reset-synchroniser flops: 13,545 scan flops in 16 chains. Off
the chains are the 293 TAP flops on `tck` (the 272-bit status register among
them; tested through the TAP), the 4 synchroniser flops and the 47 tied spare
flops. The nine macros have no scan bypass: 620 cells fed only by macro read
data carry unknowns in capture and 1,516 cells that reach only macro inputs are
not observed, 2,136 cells or 2.90% of the 73,674 logic cells (spares aside),
out of reach of scan; the macros are tested by BIST. No ATPG has been run, so
coverage is unknown ([doc/test.rst](doc/test.rst), "Scan scope").

![layout](runs/layout.png)

Routed layout of release 1.1 (layout of commit 3325473, the seventh whole
sign-off; M8/M9 supply mesh hidden); the keep-out is the die's north-east
corner, under the M5 to M7 wiring. Placement of the same layout with the 47
spare-cell clusters highlighted: [runs/placement.png](runs/placement.png).

Specification: [doc/interface.rst](doc/interface.rst) (ports, registers,
order rules), [doc/plan.rst](doc/plan.rst) (how it is built: pipeline, sizes,
floorplan, spare cells, clocking), [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst). Run records: [runs/](runs/).

## Release 1.1

Release 1.1 is the block as signed off on the layout of commit 3325473 (flow of
eaa85ea; RTL unchanged since release 1.0). It answers the review of the 1.0
hand-off (doc/design_review.rst, R4-1 to R4-10). What changed since 1.0 and why:

- Keep-out (R4-1): the 30 x 24 um monitor keep-out is now the die's north-east
  corner (208.572 to 238.572 x 108.570 to 132.570 um), so it reaches the north
  and east die edges; the abstract's hole on M1 to M4 and the implant layers
  reaches both edges, so the monitor's wiring has a way out. The own keep-out
  check takes the box from the die corner; `scripts/check_abstract.py` checks
  the abstract's hole (it fails on the 1.0 abstract).
- Spare cells (R4-10): 47 clusters of 14 cells (NAND2, NOR2, INV pairs, BUF,
  AO21, OA21, AO22 as a mux, XOR2, a scan flop, tie-low and tie-high), 658
  cells, 0.89% of the logic cells, fixed at the floorplan, inputs tied, every
  point of the standard-cell area within 19.7 um of a cluster; listed in
  handoff/rut.spare_cells.txt. Layout changes of this release are these two.
- Test description (R4-2, R4-3): the chain section of doc/test.rst is generated
  from the delivered chain file (lengths, polarity per chain, lockups, clock
  segments), and CI fails when the two disagree; scan scope, capture protocol
  and IDCODE are stated; "full scan" is qualified above.
- Constraints (R4-4, R4-5): boundary SDCs per mode for the Liberty models
  (`rut_MODE_boundary.sdc`, ports and clocks only, read clean with each corner's
  model); the flat SDCs are for the netlist only; no shipped file sources an
  installation path. The TAP's TDO budget is stated with the measured
  clock-to-TDO (doc/integration.rst, "TAP budget").
- GDS (R4-6): written deterministically, and `make handoff` rebuilds it and
  compares it with the signed-off GDS by digest and XOR. The 1.0 writer had also
  placed the link macro's black box outside the die (its LEF was skipped):
  a chip must take the 1.1 GDS.
- Planted faults (R4-7): an off-by-one in the count bank's forwarded result, a
  wrong BIST LFSR tap in the design, and a lockup latch removed from the routed
  netlist, caught by a new trace of the chains through the netlist
  (`scripts/check_scan_netlist.py`, also in checks-final).
- Link memory (R4-8): measured against the kit's own abstract (open item below).
- Records (R4-9): pictures from the release layout, no machine paths, the fifth
  run's record and the sixth run's overflow.

The release run from a clean clone of cce1cef (empty HOME, no build/) is
recorded in [runs/release-1.1.rst](runs/release-1.1.rst): `make signoff` ended
SIGNOFF PASS (31 checks, record within 2%) with the chain flush and
checks-final passing, `signoff run --release` ended SIGNOFF PASS (faults 18 of
18, the broken chain included), and `make handoff` printed gds-compare PASS; its
routed DEF equals the seventh run's and its manifest equals the committed
handoff/MANIFEST.sha256, GDS included. Release 1.0's record:
[runs/release-1.0.rst](runs/release-1.0.rst).

## Targets and results

Figures are from the seventh whole sign-off run, `make signoff
SIGNOFF_ARGS=--record` on the layout of commit 3325473 (RTL of 7171938 and
later comment-only changes, LANES = 2), which ended **SIGNOFF PASS** in func,
shift, capture and mbist at SS, TT and FF (30 checks passed; frozen, antenna,
levels and record not applicable), followed in the same `make signoff` by a
passing chain flush of all 16 chains and `make checks-final` (11 own checks on
the routed DEF, netlist and abstract). Excerpt: [runs/signoff-excerpt.rst](runs/signoff-excerpt.rst);
recorded figures: [runs/signoff.csv](runs/signoff.csv); run list:
[runs/runs.rst](runs/runs.rst).

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup (all modes, SS/TT/FF) | 1.25 ns, slack >= 0 | +140.1 ps worst (SS, func/capture/mbist, link macro read to write data); shift +893.5 ps with `scan_en` timed as data | met |
| hold at SS, TT and FF | slack >= 0 after 10 ps uncertainty; +10 ps at FF for release 1.1 | +11.5 ps worst (FF), +19.5 TT, +33.7 SS | met |
| ring_clk, tck | 10 ns, 40 ns | slack >= 0 in every mode; clock-to-TDO 309.3 ps at SS (doc/integration.rst, "TAP budget") | met |
| decrements, distinct banks, victim idle | >= 4,000 / kcycle | 4,000 | met |
| decrements, uniform random, victims back to back | >= 3,000 / kcycle | 3,942, each selection scoring 16 candidates (R3-3) | met |
| BIST, all nine macros | < 40,000 cycles, pass/fail and first failing address per macro | 24,579 cycles; signatures against the specified algorithm | met |
| BIST on the final netlist | pass and injected fault | gatesim of every run on the routed netlist passes (24 of 24) | met |
| size | about 50,000 placed instances | 74,332 placed, 658 of them spares (63,522 synthesized) | estimate; LANES = 2 is nearest |
| SLVT share | <= 28% of cells | 2.43% (1,809 of 74,332, checks-final) | met |
| outline | frozen at RTL freeze, 54% at 1.8:1; die 31,600 to 31,660 um2 | 238.572 x 132.570 um (31,627.5 um2); 54.09% over the core less the keep-out at the floorplan (bounds 53 to 55%), 57.2% at sign-off (own), 56.0% (sign-off's figure over the core) | met |
| keep-out, pin edges, layers | 30 x 24 um at the die's north-east corner, no cells, no M1-M4 shapes | checks-final on the routed DEF: 3,238,402 M1-M4/V1-V4 shapes read, 0 in the keep-out; abstract's hole to both die edges; 219 ports on their edges and layers; signals M1 to M7, M8/M9 supply only | met |
| spare cells | about 1% of the cells on a grid, inputs tied, within about 25 um | 47 clusters, 658 cells (0.89% of the logic cells), 1,269 of 1,269 inputs tied, largest distance 19.7 um (checks-final) | met |
| static IR drop at burst power | <= 2.4% per rail (3% at 1.25x) | 1.29% VDD, 1.49% VSS (10.4 mV at count bank 2) | met |
| power at the burst (TT) | reported | 65.8 mW as sign-off counts it (macros 49.9 mW: Liberty plus the specification's figure); 28.0 mW with the macros at the specification's 12.1 mW only | - |
| scan | 16 chains within 2%, lockup latches | 846 to 847 flops (0.12%), 4 lockup latches; flush and netlist trace pass on the routed netlist; 47 tied spare flops off the chains | met |
| DRC, LVS, routing, equivalence, crossings, gate-level bench | clean | pass; 0 DRC, 0 router violations | met |
| coverage | 90% lines and branches | 99.4% lines, 97.2% branches | met |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30), control 95% (19 of 20) | met |
| hand-off views | committed equal to the built ones | rebuilt 15 of 15 (LEF, Liberty x3, flat and boundary SDCs x8, chains, feed points, spare list) | met |
| hand-off GDS | rebuilt from the routed DEF equal to the signed-off GDS | `make handoff`: gds-compare PASS, sha256 96dc6e3d... equal, 0 XOR differences on 44 layers | met |
| planted faults | each caught | faults 17 of 17 (one more, the broken chain, at a release) | met |

Power (review R3-13): sign-off counts each macro at its Liberty power plus the
specification's `macro_mw` (49.9 mW of 65.8 mW); at the specification's macro
figures alone the block draws 28.0 mW at the burst (40.0 mA a rail at 0.7 V).
The grid is sized on sign-off's larger figure (94.0 mA a rail), at which it
drops 1.49% against 2.4%; doc/plan.rst, "Power at the burst", gives the sizing.

RTL freeze: the RTL is frozen at commit efb9456; later RTL changes each name
their reason (review findings R3-1, R3-7, R3-9 in 7171938; comment-only changes
in 963f60e and e425b53). The outline is frozen as fixed figures in
flow/common.tcl. A fresh clone over a restored build/ redoes no stage, since
stages are keyed on content stamps (runs/runs.rst, "Content stamps").

## Hand-off

Committed under [handoff/](handoff/) (see its README), each equal at sign-off to
the view just built ([[rebuilt]]): rut.lef (keep-out hole on M1-M4 and the
implant layers to both die edges), rut_ss/tt/ff.lib (one corner a session, SDC
without `set_driving_cell`), flat rut_MODE.sdc (for the netlist with SPEF,
flat timing only) and boundary rut_MODE_boundary.sdc (for the Liberty models)
for func, shift, capture and mbist, rut.scan_chains.txt, rut.spare_cells.txt,
rut.bump_feed.toml, and MANIFEST.sha256 of `make handoff`, which collects in
`build/handoff/` the GDS, routed DEF, netlist with scan and SPEF with the views.
`make handoff` first builds the GDS a second time from the routed DEF and
requires an equal SHA-256 and zero XOR differences on every layer, labels and
black-box placements included, against the GDS that sign-off judged
(`gds-compare`, flow/gds_check.mk); the GDS carries no dates or paths. The two
macros are black boxes the chip's merge supplies. No shipped file sources an
installation path.

Test floor: [doc/test.rst](doc/test.rst) (modes, chains generated from the chain
file, polarity per chain, capture protocol, scan scope, TAP and IDCODE,
MBIST_CTRL/STATUS, BIST run time and signatures). Chip integration:
[doc/integration.rst](doc/integration.rst) (budgets, TAP budget, clocks,
crossings, resets, power per rail, bumps, keep-out, pins, memory requirements).

## Test

    make ci

`.ci/run` installs what the checks use and runs that command: the models'
tests, `make bench-seeds` (lists and random over seeds 1 to 20), `make
unit-benches` (seven unit benches), `make bench-collision` (the 12 runs with the
count-bank collision checker), `signoff run --only lock,design,bench,mutants`,
the X check, the layout through scan stitch with its timing report and own
checks, check-fail, equivalence of the stitched netlist, `signoff run
--early`, and the checks of release 1.1 on their planted cases (spares, link
macro, abstract, generated test document, scan scope, boundary SDCs with the
committed Liberty views). `make signoff` rebuilds the layout to GDS and views
and runs the whole sign-off, the chain flush and `make checks-final`.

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
- The link macro is used with a derived abstract (M4 straps and obstruction
  0.300 um off the pin edge). Against the kit's own abstract (0.048 um) the
  layout has 212 faulty M4 shapes, one a short to its VDD/VSS straps (`make
  link-macro-check`, scripts/check_link_macro.py): the layout is legal only with
  a link memory that keeps all M4 metal but its pins at least 0.300 um off the
  pin edge (doc/integration.rst, "Link memory: against the kit's abstract").
- No macro bypass and no ATPG run: 2,136 logic cells (2.90%) sit in the macros'
  shadow, and pattern count and fault coverage are not known (doc/test.rst,
  "Scan scope"). The Liberty views are func-mode models, so the shift and
  capture boundary SDCs constrain every port but the model times them with
  func's arcs.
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
- Timing through the macros rests on typical-only views with 10% derate, and
  their power is Liberty's plus the specification's figure, so those paths and
  the macros' share of power and IR are estimates.
- Spare cells are 0.89% of the logic cells: 7 of the 54 grid sites fall on the
  link macro or the keep-out and are left out; the distance bound holds.
- Release 1.0's GDS places the link macro's black box outside the die (its LEF
  was given by a relative path, which KLayout skipped); its polygons equal the
  1.1 writer's on all 44 layers. A chip merged from the 1.0 GDS must take the
  1.1 GDS (R4-6). The GDS digest is reproducible for one KLayout version
  (0.30.12).
