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

## Targets and results

Figures are from the whole sign-off run `make signoff SIGNOFF_ARGS=--record`
on the layout of commit e9fc149 (RTL frozen at efb9456, LANES = 2), which ended
**SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable) and was followed by a passing chain flush of all 16 chains
on that layout's routed netlist. Excerpt: [runs/signoff-excerpt.rst](runs/signoff-excerpt.rst);
recorded figures: [runs/signoff.csv](runs/signoff.csv). The layout before the
hold margin (commit 23f21dd) had also passed, with +5.5 ps of hold.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS (all modes) | 1.25 ns, slack >= 0 | +137.1 ps worst over func, shift, capture, mbist | met |
| hold at SS, TT and FF | slack >= 0 after 10 ps uncertainty | +10.2 ps worst (FF, vic_ready to the selector); the flow repairs to 10 ps | met |
| ring_clk, tck | 10 ns, 40 ns | slack >= 0 in every mode | met |
| decrements, distinct banks, victim idle | >= 4,000 / kcycle | 4,000 | met |
| decrements, uniform random, victims back to back | >= 3,000 / kcycle | 3,935 | met |
| BIST, all nine macros | < 40,000 cycles, pass/fail and first failing address per macro | 24,579 cycles; signatures checked against the specified algorithm | met |
| BIST on the final netlist | pass and injected fault | gatesim of every run on the routed netlist passes | met |
| size | about 50,000 placed instances | 73,704 placed (63,765 synthesized, 1,616 hold buffers) | estimate; LANES = 2 is nearest |
| SLVT share | <= 28% of cells | 1.2% (891 of 73,704, own check on the final DEF) | met |
| outline | 1.8:1, 54% | 238.57 x 132.57 um (31,627 um2), 53.99% over the core less the keep-out at the floorplan; 55.8% with tree and repair cells at sign-off | met |
| keep-out, pin edges, layers | as specified | own checks pass; signals on M1 to M7, M8/M9 supply only | met |
| static IR drop at burst power | <= 2.4% per rail (3% at 1.25x) | 1.27% VDD, 1.48% VSS (10.3 mV at count bank 2) | met |
| power at the burst (TT) | reported | 66.2 mW, of which macros 49.9 mW | - |
| scan | 16 chains within 2%, lockup latches | 845 to 846 flops (0.12%), 6 lockup latches; flush passes on the routed netlist | met |
| DRC, LVS, routing, equivalence, crossings, gate-level bench | clean | pass | met |
| coverage | 90% lines and branches | 99.4% lines, 97.2% branches | met |
| mutants | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 19 of 20 control | met |

RTL freeze: the RTL is frozen at commit efb9456; a later RTL change needs a
reason from a report, a review or a failing test. The outline that 54%
utilisation gives for it (cells, taps and macros over the core less the
keep-out, 1.8:1) is a die of 238.57 x 132.57 um (31,627 um2), core 236.41 x
130.41 um. A clean clone of commit 80a3de6 rebuilt the layout with `make gds`
to the same DEF and an equal GDS (KLayout layout compare) as the one signed off
there, and `make signoff` in a clean clone of 2c1a9ad with an empty HOME
rebuilt synthesis and layout and ended SIGNOFF PASS with the same DEF and
figures as the fourth run (runs/runs.rst).

How the drop was closed: [runs/pdn-trial.rst](runs/pdn-trial.rst). The
count-bank macros draw 4.4 mW each at the burst; they got their own M5/M6/M7
grid, and M8/M9 run at the deck's 2 um maximum width.

## Hand-off

`make handoff` collects the deliverables of the signed-off layout in
`build/handoff/` with a SHA-256 manifest:

| file | content | made by |
|---|---|---|
| rut.gds | layout, macros as black boxes | `make gds` (flow/gds.py) |
| rut.def, rut.v, rut.spef | routed layout, its netlist with scan, extracted parasitics | flow/finish.tcl |
| rut_func/shift/capture/mbist.sdc | constraints of each mode with the built tree | `make views` |
| rut.lef, rut_ss/tt/ff.lib | abstract (M9 straps as supply pins), timing views, one corner a session | `make views` |
| rut.scan_chains.txt | order of the 16 chains, lockup latches named | flow/scan_stitch.tcl |
| rut.bump_feed.toml | the bump feed points sign-off used | flow/pdn_grid.tcl |
| rut_source.sdc | the one SDC the modes are read from (SIGNOFF_MODE) | flow/sdc/rut.sdc |

BIST and TAP: doc/interface.rst, "TAP and memory BIST" (instructions, the
272-bit status, the algorithm and the fault-free signatures). Integration
rules: doc/integration.rst.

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

Nothing is on the sign-off's pending list. Weaknesses and limits:

- Hold at FF is +10.2 ps after the SDC's 10 ps uncertainty, bought with 1,616
  hold buffers in the finish stage; flat timing of a chip can read hold inside a
  block a few ps worse than the block alone.
- Three mutants of the draw change nothing at the ports (a spurious link-macro
  read at BIST start, an epoch bit that decrements ignore, one extra cycle of
  the selector's pending flag in a state that does not read it); an epoch
  prescaler bit shows only after more than 2^20 cycles, beyond the bench's time.
  The scorer's product bit and the peek restart are caught by near ties and a
  0.7 ns ring clock under fixed seeds: other seeds or ring periods may miss them.
- The event-slot back-pressure check in `+test=lists` uses the queue sizes of
  `rtl/rut_pkg.sv` (22 decrements before a stall), which the specification does
  not state.
- The bench's list-order check allows free order only for list events under 64
  cycles apart; `+test=lists +seed=3` fails it on a backlog of events from
  different banks, whose order the specification leaves free. Not in the
  sign-off runs (default seed); the check needs the list manager's backlog.
- The link macro is used with a derived abstract (M4 straps and obstruction
  0.3 um off the pin edge), without which its turned pins are unreachable; the
  chip's memory must meet that (doc/integration.rst).
- Timing through the macros rests on typical-only views with 10% derate, and
  their power is Liberty's plus the specification's figure, so those paths and
  the macros' share of power and IR are estimates.
