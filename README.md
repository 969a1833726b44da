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

Figures are from the first whole sign-off run (`make signoff`), made on the
layout of the RTL of commit fea1c5e with the flow and bench of commit 51fee1f,
LANES = 2. The link manager's last commit (efb9456) moved one register's capture
out of its reset block, which changed the netlist and the outline slightly; a
second whole run on the present commit was cut off by the end of the session,
so its figures are not here. The design is **not signed off**: the first run
ended SIGNOFF FAIL on the items under "Open items".

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS (all modes) | 1.25 ns, slack >= 0 | +95.9 ps worst over func, shift, capture, mbist | met |
| hold at SS and FF | slack >= 0 | +7.0 ps worst | met |
| ring_clk, tck | 10 ns, 40 ns | slack >= 0 in every mode | met |
| decrements, distinct banks, victim idle | >= 4,000 / kcycle | 4,000 | met |
| decrements, uniform random, victims back to back | >= 3,000 / kcycle | 3,935 | met |
| BIST, all nine macros | < 40,000 cycles | 24,579 | met |
| size | about 50,000 placed instances | 71,879 placed (63,422 synthesized) | estimate; LANES = 2 is nearest |
| SLVT share | <= 28% of cells | 1.2% | met |
| outline | 1.8:1, 54% | 238.57 x 132.57 um, 53.99% over the core less the keep-out (present layout) | met |
| keep-out, pin edges, layers | as specified | own checks pass; routing on M1 to M7 | met |
| static IR drop at burst power | <= 2.4% per rail | 3.99% VDD, 3.43% VSS (run read an older bump map) | open |
| scan | 16 chains within 2%, lockup latches | 845 to 846 flops, 6 lockup latches; flush passes on the routed netlist | met |
| DRC, LVS, routing, equivalence, crossings, gate-level bench | clean | pass | met |
| mutants | 85% of 30, 70% of 20 control | 73.3% of 30; control met | open |

RTL freeze: the RTL is frozen at commit efb9456; a later RTL change needs a
reason from a report, a review or a failing test. The outline that 54%
utilisation gives for it (cells, taps and macros over the core less the
keep-out, 1.8:1) is a die of 238.57 x 132.57 um (31,627 um2), core 236.41 x
130.41 um. Its layout, rebuilt in CI, routes with setup +127.8 ps and hold
+6.7 ps by the flow's own report (not sign-off figures).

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

Each stands in `signoff/pending` with its figure.

- **IR drop** (`rut:ir`): 3.99% on VDD and 3.43% on VSS against 2.4%, worst
  at the count-bank macros in the north row. The run read feed points of an
  older outline (the bump map is pasted from `build/pnr/power_sources.toml` into
  `signoff/rut.toml`, and the own check `power_sources` now holds them equal);
  the present map has not been judged yet. If the drop stays high, the north
  row needs denser M5/M6 straps over the count-bank macros.
- **Mutants** (`rut:mutants:all`): 22 of 30 caught. Survivors: MISR signature
  bits (the bench prints BIST signatures but holds no expected value), the link
  sequencer's select, the peek start flag, a lane's product bit, the bank's
  event-slot bound, an unused op bit in the crossbar, the selector's start, an
  epoch prescaler bit, the ring's read-data take, and the register file's
  core-up counter. Each needs a sharper bench check.
- **Record** (`rut:record`): `runs/signoff.csv` is written by the next whole
  run with `--record`.
- The bench's list-order check allows free order only for list events under 64
  cycles apart; `+test=lists +seed=3` fails it on a backlog of events from
  different banks, whose order the specification leaves free. Not in the
  sign-off runs (default seed); the check needs the list manager's backlog.
- The link macro is used with a derived abstract (M4 straps and obstruction
  0.3 um off the pin edge), without which its turned pins are unreachable; the
  chip's memory must meet that (doc/integration.rst).
- Timing through the macros rests on typical-only views with 10% derate, so
  those paths and the macros' share of power and IR are estimates.
