# rut: reclaim-unit tracker and victim selector

`rut` is the block of an enterprise NVMe FDP SSD controller that keeps the
valid-unit count of each of the drive's 2,048 reclaim units, sorts the units
into 32 bands by valid fraction in doubly linked lists, and hands garbage
collection the unit with the best cost-benefit score. Four decrement ports,
an insert port and a victim port run at 800 MHz; a register ring (100 MHz) and
an IEEE 1149.1 TAP (25 MHz) sit on their own clocks. It is built in ASAP7 around
nine SRAM macros (eight 128x64 count banks, one 2048x39 link memory) with scan,
memory BIST and the TAP. Scan covers every flop of the `clk` and `ring_clk`
trees but the 4 reset-synchroniser flops: 13,710 scan flops in 16 chains. Off
the chains are the 293 TAP flops on `tck` (the 272-bit status register among
them; tested through the TAP pattern set), the 4 synchroniser flops and the 47
tied spare flops. Since release 1.4 each macro has a test wrapper selected by
`test_mode` (architecture change after the 1.3 coverage report): in test mode
the count banks' read data are their write inputs XOR a fold of the other
write-side inputs, the link memory's come from a 39-bit test register, and
test registers observe the read side; 246 cells (0.32% of the logic cells)
stay out of scan's reach, against 2,210 (3.01%) in release 1.3. The project's
own ATPG gives 99.11% stuck-at test coverage on the routed scan netlist with
1,796 patterns (97.87% before the TAP set's credit), validated in gate-level
simulation ([doc/test.rst](doc/test.rst), "Patterns and coverage"), and
84.80% transition (launch-off-capture) test coverage over the goal units with
9,045 patterns, against a goal of 85% missed after three attempts
([runs/tdf-attempts.rst](runs/tdf-attempts.rst)).

![layout](runs/layout.png)

Routed layout of commit 0aad5df (M8/M9 supply mesh hidden); the keep-out is
the die's north-east corner, the link macro lies along the south edge, the pins
sit in their fixed groups of flow/pin_map.toml. Placement with the 47
spare-cell clusters highlighted: [runs/placement.png](runs/placement.png).

Specification: [doc/interface.rst](doc/interface.rst) (ports, registers,
order rules), [doc/plan.rst](doc/plan.rst) (how it is built: pipeline, sizes,
floorplan, spare cells, clocking), [doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst). Run records: [runs/](runs/).

## This tree

This tree is release 1.4's design with the RTL changed after freeze for four defects reported
against the release (the TAP's update edge, a unit peek read ahead of older decrements, a
victim-port livelock under reopens, the BIST results cleared by `rst_n`), each held by a sign-off
bench check (`+test=mbist`, `+test=order+ecc`, `+test=victim`); it is not a release. The layout of
0aad5df is new from synthesis, on the frozen outline, pin map and flow, with no ECO. The figures of
"Targets and results" and of the coverage table below are of that layout, main-tree runs named in
runs/runs.rst; the generated block at the end of "Release 1.4" is release 1.4's run (commit
2c5f5d1, layout of de4c843) and does not describe this tree. No release run has been made of this
tree.

## Release 1.4

Release 1.4 adds the macro test wrapper and the transition, TAP and memory
BIST pattern sets to production test and
answers the review of the 1.3 hand-off (doc/design_review.rst, DR-11 to DR-16 and R7-1 to R7-7). The RTL
changed after freeze, for two reasons from reports: release 1.3's coverage
report (AU by cause: 24,954 faults in the macros' shadow) and
runs/setup-and-clock-entry.rst (the broadcast `cap_q`); commit de4c843. The
layout is new from synthesis on, with the frozen outline, pin map and flow.
State: the figures of this section's prose are release 1.4's main-tree
runs, each named (runs/runs.rst), at commit 3829c38 or before (pattern sets
and model comparison: commits 2575d29 to 3829c38 on the same layout); its
coverage table below is of the layout of 0aad5df. A whole
`make signoff` of commit 026630b on this layout passed every check but
`record`, whose reference figures (runs/signoff.csv) were still release 1.3's;
a `signoff run --only ... record --record` of the figure groups renewed them
(runs/runs.rst). The release run's state and figures are the generated block
at the end of this section.

What changed since 1.3 and why:

- Macro test wrapper (rtl/rut_rf_wrap.sv, rtl/rut_link_ram.sv; doc/test.rst,
  "Macro test wrapper"): selected by `test_mode` alone; bank read data in test
  mode are `m_wdata` XOR a fold of `m_wen`, `m_waddr`, `m_wmask` (each input in
  one bit position), with an 8-bit test register per bank for `m_ren` and
  `m_raddr`; the link memory's read data come from a 39-bit test register
  loading `m_wdata` XOR a fold of `m_ce`, `m_we`, `m_addr`; the collars read
  through the same mux; the test registers sit behind an ICG enabled by
  `test_mode`. Cost from synthesis before the layout: 214.2 um2 (architecture
  estimate 190 um2; doc/plan.rst, "Macro test wrapper cost"); floorplan
  utilisation 54.95% of the 53 to 55% bounds (1.3: 54.09%, DR-11). With
  `test_mode` = `scan_en` = 0 the new RTL is equal to release 1.3's netlist
  (eqcheck, 1,306 points; the reverse direction stays undecided within its
  budget, runs/equiv-release-1.3.rst). No combinational loop (`make
  loop-check`: RTL, synthesized and routed netlists).
- `cap_q` copy per half of the bank row (R7-7): the routed estimate before
  repair went from +39.2 to +64.3 ps; the path is now its 20-stage carry chain.
- Bench: `+test=wrapper` in the sign-off bench list (port checks of the
  test-mode BIST flags and signatures), with its probe in `make wrapper-bench`
  (every read-data mux and test-register capture against a reference fold each
  cycle, each of the 1,204 macro input bits forced alone flipping one observed
  bit; five planted RTL defects caught, DR-12). The tool allows twelve runs, so
  `+test=order` and `+test=ecc` run as one (`+test=order+ecc`, two resets, fresh
  model). Mutants 27 of 30 (1.3: 26).
- Pattern sets, each with its format in doc/atpg_interface.rst and in `make
  handoff`'s manifest: stuck-at (`rut.patterns.txt`), transition
  (`rut.tdf_patterns.txt` with its report `rut.tdf_report.txt`: launch off
  capture, two `clk` pulses 1.25 ns apart, `ring_clk` in its own procedure at
  10 ns; the engine's two-frame mode, its unit cases with four planted
  builds, DR-16), TAP (`rut.tap_patterns.txt`,
  R7-1: the credit comes only from this delivered file) and memory BIST
  (`rut.bist_patterns.txt`, DR-13: `test_mode` = 0, `rst_n` low 4 clk cycles
  with clk running, `trst_n` pulse, MBIST_CTRL through the TAP). Each replays
  on the routed netlist in gate-level simulation and fails on its planted
  cases.
- ATPG checks (R7-2, R7-3): every relaxed "no test" re-decided by SAT in the
  engine run; 233 of 233 sampled redundant faults proven by an independent
  SAT miter on netlist cut-outs; UD by cause and the tied-input area table
  (synthesis's area choice: no doubled-net cell is larger than the cell it
  stands for); cross-check stratified by unit and AU cause.
- Records and tools (R7-4 to R7-6): attempts re-recorded from their own runs;
  check-commits exempts only the record files and generated blocks; README's
  release figures generated from the sealed record; no tool name in scripts
  outside tools/; views name their flow stage.

Coverage on the routed netlist of the layout of 0aad5df (`make atpg`, `make atpg-tap`,
`make atpg-tdf` and their validation targets, main tree; doc/test.rst; release 1.4's own figures
are in its generated block below):

| set | figure | goal | state |
|---|---|---|---|
| stuck-at | test coverage 99.11% (97.87% before the TAP credit), every unit but tap, reset, clock and spares at 98.79% or more; 1,796 patterns | >= 95% overall and per unit | met |
| stuck-at validation | 1,796 of 1,796 patterns serially, 24,739,900 bits, 0 mismatches; planted flip and DT fault fail; cross-check: see doc/atpg_validation.rst | bench passes, fails on planted | met (main tree) |
| TAP | 1,898 TCK cycles; 7,750 faults credited; tap unit 84.10%; replayed on the routed netlist from three random starts, 0 mismatches; flipped `tdo` and injected credited fault caught; cross-check: 101 of 101 sampled credited faults detected | every credited fault detected in simulation | met (main tree; doc/atpg_validation.rst) |
| memory BIST | 1,445 TCK cycles, 24,579-cycle run, from the stuck-at set's last unload; replay on the routed netlist passes at fills 0, 1 and repeat; flipped bit, stuck cells, protocol `scan-levels` and an all-X file fail where planted; the planted protocol `no-reset` is not caught | passes; fails on each planted case | missed on one planted case (Open items) |
| transition (LOC) | 84.80% test coverage over the goal units (83.58% all units, fault coverage 80.29%), 9,045 patterns, 77.80 ms; per unit `selector` (89.80%) and `xbar` (85.10%) meet 85%, the banks 81.9 to 83.8%, `ring` 60.85%; release 1.4's netlist gave 84.76% | >= 85% overall and per unit, tap, reset, clock, spares apart | missed after three attempts on the release 1.4 netlist (runs/tdf-attempts.rst; best 84.83%, outputs strobed at speed, engine only): the SE and SI pins (52,226 faults there, 8.6% of the goal units' denominator) cannot be tested by launch off capture |
| transition validation | 9,045 of 9,045 patterns serially through the 16 chains, 124,006,950 bits, 0 mismatches; planted flip and injected DT transition fault fail where planted; cross-check seed 1: 200 of 200 DT detected, 0 of 164 ND/AU, 0 of 100 UD, parallel load equal to serial on 16 patterns | bench passes, fails on planted | met (main tree) |
| test program | TAP, stuck-at, memory BIST, transition in that order: 93.38 ms of tester time (doc/test.rst, "Test program") | order, counts and time stated | stated |

The release run from a clean clone (empty HOME, no build/): `scripts/release_run.sh`
runs its six steps (signoff, release, handoff, atpg, bench, tdf; "Tests" below)
one after the other and captures each exit status; `scripts/release_record.py`
writes the record runs/release-N.rst whole and seals it. Its state and figures,
written from the newest sealed record by `scripts/readme_figures.py` (with the
open-items bullet of the release run, the only parts of this file a commit after
the run may change; `make release-record-check`):

<!-- begin generated release-figures: scripts/readme_figures.py -->

The release run of 1.4 passed: every step of `scripts/release_run.sh` exited 0 in a clean clone of commit 2c5f5d1, both sign-off runs ended SIGNOFF PASS with no failed check, every verdict line is PASS or as planted and the hand-off manifest equals handoff/MANIFEST.sha256 (record [runs/release-1.4.rst](runs/release-1.4.rst)).

Release 1.4 run, from its record [runs/release-1.4.rst](runs/release-1.4.rst) (record digest `0b983dcc3f5e9109...`), written by `scripts/readme_figures.py`; do not edit (`make readme-figures-check`). Clean clone of commit 2c5f5d1, steps one after the other: signoff 109.8 min, exit 0; release 70.5 min, exit 0; handoff 29.6 min, exit 0; atpg 32.7 min, exit 0; bench 0.4 min, exit 0; tdf 20.4 min, exit 0; 263.5 min in all.

| figure | value |
|---|---|
| `make signoff` | SIGNOFF PASS, 29 checks passed; not applicable: lock, frozen, antenna, levels, record; failed: none |
| `signoff run signoff/rut.toml --release` | SIGNOFF PASS, 31 checks passed; not applicable: frozen, antenna, levels; failed: none |
| worst setup slack, all modes and corners (`setup_slack_ns`) | +146.9 ps |
| worst hold slack, all modes and corners (`hold_slack_ns`) | +11.4 ps |
| placed cells (`placed_cells`) | 75823 |
| synthesized cells (`synth_cells`) | 65471 |
| die area (`die_area_um2`) | 31627.49 um2 |
| utilisation over the core (sign-off's figure) (`utilisation_pct`) | 56.94 % |
| burst power at TT as sign-off counts it (`power_mw`) | 67.01 mW |
| of it, macros (`macro_power_mw`) | 49.86 mW |
| worst static drop (`ir_drop_pct`) | 1.48 % |
| decrements a kcycle, distinct banks (`bench_distinct_dec_per_kcycle`) | 4000 |
| decrements a kcycle, random, victims back to back (`bench_random_dec_per_kcycle`) | 3942 |
| BIST cycles (`bench_mbist_cycles`) | 24579 |
| line coverage (`lines_percent`) | 99.56 % |
| branch coverage (`branches_percent`) | 97.56 % |
| mutants caught (`mutants_percent`) | 90 % |
| control mutants caught (`control_mutants_percent`) | 95 % |
| stuck-at test coverage, DT / (all - UD) | 99.10% (DT 616,564, PT 334, UD 37,051, AU 5,291, ND 4 of 659,244 faults; fault coverage 93.53%) |
| gate-level validation, all parts | 1,760 of 1,760 patterns (first 0, last 1759) in 8 parts: 24,201,760 bits compared, 0 mismatches, 0 failing patterns (from the record's 'atpg-validate: PASS, total' line) |
| planted validation runs | PASS, the bench failed on the flipped bit and on the injected DT fault, each where planted |
| fault-sample cross-check, seed 1 | DT 216 of 216 detected; ND/AU 0 of 104; UD 0 of 100 |
| TAP set, credit (`atpg-tap`) | TAP unit test coverage 84.32% with the credit, 0.20% without (1,406 AU left); test coverage 99.10% with the credit, 97.87% without |
| TAP set, replay on the routed netlist (`atpg-tap-validate`) | seeds 1,2,3: seed 1: 1898 cycles, 1898 strobes compared, 0 mismatches (first at cycle -1) |
| memory BIST set, replay after the stuck-at set's last unload (`atpg-bist-validate`) | 1445 tck cycles, 46246 clk cycles, run 24579 clk cycles, 9 reads; fills 0 1 repeat |
| transition test coverage (`atpg-tdf`) | goal units test coverage 84.76%, all units 83.58%, 9466 patterns |
| transition validation, all parts (`atpg-tdf-validate`) | total over 8 parts: 9466 of 9466 patterns (first 0, last 9465), 129551676 bits compared, 0 mismatches, 0 failing patterns, seed 1 |
| transition planted validation runs | PASS, the bench failed on the flipped bit and on the injected DT transition fault, each where planted |
| transition fault-sample cross-check | DT 200 of 200 detected; ND/AU 0 of 164; UD 0 of 100 |
| hand-off manifest equal to handoff/MANIFEST.sha256 | yes |

<!-- end generated release-figures -->

## Release 1.3

Release 1.3 adds production test to the hand-off and answers the review of
the 1.2 hand-off (doc/design_review.rst, R6-1 to R6-6). RTL unchanged since
release 1.0; the layout changed from global route on (R6-6). What changed
since 1.2 and why:

- Stuck-at patterns and coverage: the project's own ATPG (`tools/atpg`,
  `rut_atpg`, C++; front end and writers in `scripts/atpg`) on the routed
  scan netlist that `make handoff` ships. Of 648,472 faults (stuck-at 0 and 1 on
  every pin of every cell, spares included; 471,017 collapsed): DT 576,892,
  PT 1,107, UD 37,100 (32,335 proven redundant), AU 33,286, ND 87: test
  coverage 94.36%, fault coverage 88.96%, with 5,114 TAP faults credited by a
  fault-simulated TCK sequence. The 95% goal is missed after three attempts
  on the release 1.3 netlist, each from its own run (random and PODEM,
  91.70%; aborts decided by SAT and the relaxed UD/AU split, 93.52%, of
  which +0.01 point from DT and +1.81 from faults proven UD; the TAP's TCK
  sequence, 94.36%; runs/atpg-attempts.rst lists the 12 units under 95%):
  AU in the macros' shadow,
  24,954 faults (3.85% of all), limits it; without them test coverage would
  be 98.4%. That count is the case for a macro bypass. The pattern file
  `rut.patterns.txt` (documented text format, protocol in its header and in
  doc/test.rst, "Patterns and coverage") and its report are collected by
  `make handoff` with their digests in the manifest. A gate-level bench
  (Verilator, cells from the kit's Liberty) shifts every pattern serially
  through the 16 chains of the routed netlist and compares every unload bit
  that is not X; it fails on a flipped expected bit and on an injected DT
  fault; a seeded cross-check injects sampled DT, ND/AU and UD faults into it
  (doc/atpg_validation.rst). The release run's validation total over all
  parts and the cross-check's samples are in its figures below.
- Timing models (R6-1, R6-2): no model reads more slack than flat timing of
  the routed netlist: model slack <= flat + 1 ps for every port, check, mode
  and corner (worst +0.29 ps), the comparison one-sided with its pessimism
  per pin-map group ([runs/model-compare.rst](runs/model-compare.rst)). The
  boundary SDC propagates the real clocks on the model and times the budgets
  against virtual clocks whose early and late source latency is the block's
  register insertion; the ideal-clock pair is dropped. Reset arcs count from
  the pin as the SDC does; input hold arcs carry a real driver's first stage.
- Release record (R6-3): `scripts/release_run.sh` runs the release steps one
  after the other in a clean clone and captures each exit status;
  `scripts/release_record.py` writes the record whole, fails on any status
  but 0 and seals it against hand edits.
- Integration notes (R6-4, R6-5): the link-memory section, the model section
  and the run figures of doc/integration.rst are generated from the release's
  run and checked; README's DRC row names the derived link-macro abstract and
  the kit-abstract figure, and the excerpt lists the link macro as a miss.
- Setup (R6-6): the global-route setup repair margin goes from 5 to 100 ps:
  1.2's routed estimate had no endpoint below 5 ps, so the pass sized for
  area and the `cap_q` to `band_q` path (a broadcast register between the two
  band-logic clusters; placement was not the cause) signed off at +93.4 ps.
  The release run's worst setup and hold slacks are in its figures below;
  the worst setup path is now `u_victim` lane 0 (logic depth), the worst
  hold path at FF a direct scan connection that read 10.4 ps before repair,
  just above the finish stage's 10 ps target. The input-path statement of doc/integration.rst is
  corrected to the decode logic the layout has; the clock entry stays (the
  best legal site saves 3.5 ps of about 300 ps insertion)
  ([runs/setup-and-clock-entry.rst](runs/setup-and-clock-entry.rst)).

The release run from a clean clone (empty HOME, no build/) is recorded in
the release record, written whole by `scripts/release_record.py` from the
exit statuses `scripts/release_run.sh` captured, one step after the other:
`make signoff SIGNOFF_ARGS=--record` (with the chain flush, polarity
cross-check, checks-final, the link macro's listed miss and the model
comparison), `signoff run --release`, `make handoff` (GDS compare, ATPG and
pattern file) and the ATPG step (validation, planted runs, cross-check, the
model comparison's planted cases and the checks of the generated sections).
Release 1.3's run: clean clone of commit 3a61099, steps signoff, release,
handoff and atpg one after the other, each exit 0, 190.0 min in all; both
sign-off runs SIGNOFF PASS; manifest equal to the committed one (record
[runs/release-1.3.rst](runs/release-1.3.rst)).

Release 1.2 (layout of 58a8d19) answered the review of the 1.1 hand-off for
chip integration (R5-1 to R5-6: pin map, timing models per mode and corner,
abstract channels, chain polarity, records); its record is
[runs/release-1.2.rst](runs/release-1.2.rst), which was edited by hand after
generation (R6-3), and release 1.1's [runs/release-1.1.rst](runs/release-1.1.rst).

## Targets and results

Figures are from the main-tree `make signoff SIGNOFF_ARGS=--record` of commit f6c1be1 (layout of
0aad5df; LANES = 2), a whole run in func, shift, capture and mbist at
SS, TT and FF: SIGNOFF PASS, 30 checks passed (lock among them; frozen, antenna and levels not
applicable, `record` not applicable since the run wrote runs/signoff.csv), followed in the same
`make signoff` by the chain flush of all 16 chains with its polarity cross-check, `make
checks-final` (12 own checks), the link macro as the listed miss and the one-sided model
comparison; the ATPG figures are of main-tree `make atpg`, `make atpg-tdf` and their validation
targets on the same layout. Release 1.4's run is the generated block of "Release 1.4".
Excerpt: [runs/signoff-excerpt.rst](runs/signoff-excerpt.rst); recorded
figures: [runs/signoff.csv](runs/signoff.csv); run list: [runs/runs.rst](runs/runs.rst).

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup (all modes, SS/TT/FF) | 1.25 ns, slack >= 0 | +140.0 ps worst (SS, func/mbist, link macro `rd_out[11]` through the test-mode read mux, ECC and the write-data logic to `wd_in[33]`, the path of release 1.4), +356.4 TT, +441.3 FF; capture +157.5 ps (`u_mbist.rf_en_q` to bank 4's `s2_entry_q`); shift +1,009.9 ps; release 1.4: +146.9 ps | met |
| hold at SS, TT and FF | slack >= 0 after 10 ps uncertainty; +10 ps at FF since release 1.1 | +10.9 ps worst (FF, every mode, a direct scan connection between two `s3_entry_q` flops of bank 5; 1.4: +11.4), +18.2 TT, +29.6 SS | met |
| ring_clk, tck | 10 ns, 40 ns | slack >= 0 in every mode; clock-to-TDO 447.2 ps at SS (doc/integration.rst, "TAP budget"; release 1.3 layout: 336.2 ps) | met |
| decrements, distinct banks, victim idle | >= 4,000 / kcycle | 4,000 | met |
| decrements, uniform random, victims back to back | >= 3,000 / kcycle | 3,942, each selection scoring 16 candidates (R3-3) | met |
| BIST, all nine macros | < 40,000 cycles, pass/fail and first failing address per macro | 24,579 cycles; signatures against the specified algorithm | met |
| BIST on the final netlist | pass and injected fault | gatesim of every run on the synthesized and routed netlists passes (24 of 24); the BIST pattern set replays on the routed netlist from the stuck-at set's last unload (`make atpg-bist-validate`) | met |
| size | about 50,000 placed instances | 76,471 placed, 658 of them spares (65,411 synthesized, best of 8 draws; 1.4: 75,823) | estimate; LANES = 2 is nearest |
| SLVT share | <= 28% of cells | 2.9% (2,196 of 76,471, checks-final; 1.4: 2.2%) | met |
| outline | frozen at RTL freeze, 54% at 1.8:1; die 31,600 to 31,660 um2 | 238.572 x 132.570 um (31,627.5 um2), unchanged; 54.99% over the core less the keep-out at the floorplan (bounds 53 to 55%, 0.01 points to spare; 1.4: 54.95%; runs/utilisation-frozen-outline.rst), 58.27% at sign-off (own), 57.0% (sign-off's figure over the core) | met |
| keep-out, pin edges, layers | 30 x 24 um at the die's north-east corner, no cells, no M1-M4 shapes | checks-final on the routed DEF: 3,317,798 M1-M4/V1-V4 shapes read, 0 in the keep-out; abstract's hole to both die edges, every signal pin's access channel free; 219 ports on their edges and layers and on their places of flow/pin_map.toml (DEF and abstract); signals M1 to M7, M8/M9 supply only | met |
| spare cells | about 1% of the cells on a grid, inputs tied, within about 25 um | 47 clusters, 658 cells (0.86% of the logic cells), 1,269 of 1,269 inputs tied, largest distance 19.7 um (checks-final) | met |
| static IR drop at burst power | <= 2.4% per rail (3% at 1.25x) | 1.28% VDD, 1.49% VSS (10.4 mV) | met |
| power at the burst (TT) | reported | 66.6 mW as sign-off counts it (macros 49.9 mW: Liberty plus the specification's figure; 1.4: 67.0 mW) | - |
| scan | 16 chains within 2%, lockup latches | 856 to 857 flops (0.12%), 4 lockup latches, 13,710 scan flops; flush, polarity cross-check and netlist trace pass on the routed netlist; 47 tied spare flops off the chains | met |
| stuck-at test coverage | >= 95% overall and in every unit but tap, reset, clock, spares | 99.11% (97.87% before the TAP set's credit; fault coverage 93.42%), every other unit at 98.79% or more; 1,796 patterns; doc/test.rst, "Patterns and coverage" | met (main tree) |
| pattern validation | bench on the routed netlist passes, fails on planted errors; fault-simulator cross-check | 1,796 of 1,796 patterns serially, 24,739,900 bits, 0 mismatches; flipped bit and injected DT fault fail where planted; seed 1: 216 of 216 DT detected, 0 of 108 ND/AU, 0 of 100 UD, 100 of 100 sampled AU testable in relaxed mode, parallel load equal to serial on 16 patterns (46,063,600 bits); 235 of 235 sampled redundant faults proven independently (600 s a proof) | met (main tree) |
| transition coverage | >= 85% over the goal units and per unit (architecture, production test) | 84.80% over the goal units, 9,045 patterns; only `selector` and `xbar` meet it per unit; validated on the routed netlist (see the coverage table above) | missed after three attempts on the release 1.4 netlist (pending; runs/tdf-attempts.rst) |
| DRC, LVS, routing, equivalence, crossings, gate-level bench | clean | pass; 0 DRC, 0 router violations, with the link macro judged against the derived abstract `build/kit/fakeram7_2048x39.lef` (M4 straps and obstruction 0.300 um off the pin edge); against the kit's own abstract 218 faulty M4 shapes, 2 of them shorts; the layout's M4 needs 0.144 um of the derived 0.300 um (R5-1, `make link-macro-miss`, a listed miss in the excerpt) | met against the derived view; R5-1 open |
| coverage | 90% lines and branches | 99.7% lines, 97.9% branches | met |
| mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), control 95% (19 of 20) in the whole sign-off; 93% (28 of 30), control 100% (20 of 20) in `--only design,bench,coverage,mutants` of 1eea494, and the same of 10b55ef (reset-edge count and first-request probe of the bench mended), whose bench checks `rut_intake.sv:304` (`older_in_skid` stuck at 0) and `rut_regs.sv:214` (register-file hold 2 cycles short); the two left are equivalent at the ports (`rut_xbar.sv:191`: bit 6 of the op, the epoch, which a decrement never uses; `rut_mbist_seq.sv:150`: one extra read of link word 0, which no compare, signature or list read sees) | met |
| hand-off views | committed equal to the built ones | rebuilt 24 of 24 (LEF, Liberty models x12, flat and boundary SDCs x8, chains, feed points, spare list); every model's port slack at most 1 ps above flat timing of the routed netlist, 12 of 12 (worst +0.60 ps at TT, `scan_en` setup in shift mode, R6-1; `make port-slack-flat model-compare` in the main-tree `make signoff` on this layout), with propagated clocks (R6-2) | met |
| hand-off GDS | rebuilt from the routed DEF equal to the signed-off GDS | `make handoff` on this layout: gds-compare PASS | met (main tree) |
| planted faults | each caught | faults 18 of 18 in `make signoff` (one more, the broken chain, at a release) | met |

Power (review R3-13): sign-off counts each macro at its Liberty power plus the
specification's `macro_mw` (49.9 mW of 66.6 mW on this layout; the table
above). The grid was sized on the layout of 9ecbd7e (doc/plan.rst, "Power at
the burst"): 65.8 mW as sign-off counts it, 93.9 mA a rail at 0.7 V, 1.49%
drop against 2.4%; 28.0 mW (40.0 mA a rail) at the specification's macro
figures alone. On this layout the drop is 1.49% (VSS).

RTL freeze: the RTL is frozen at commit efb9456; later RTL changes each name
their reason (review findings R3-1, R3-7, R3-9 in 7171938; comment-only changes
in 963f60e and e425b53; release 1.4's macro test wrapper and `cap_q` copy in
de4c843, from release 1.3's coverage report and
runs/setup-and-clock-entry.rst; the four defects reported against release 1.4 in ad8ecfc,
3d3fd06, 881b9ad, 92e01ef, af7c992, b669fe5 and 4ad2840, with comment-only changes in f357409 and
871da9b, "This tree"). The outline is frozen as fixed figures in
flow/common.tcl. A fresh clone over a restored build/ redoes no stage, since
stages are keyed on content stamps (runs/runs.rst, "Content stamps").

## Hand-off

Committed under [handoff/](handoff/) (see its README), each equal at sign-off to
the view just built ([[rebuilt]]): rut.lef (pins fixed by flow/pin_map.toml,
each with an access channel; keep-out hole on M1-M4 and the implant layers to
both die edges), rut_MODE_CORNER.lib for func, shift, capture and mbist at SS,
TT and FF (one corner a session, SDC without `set_driving_cell`), each paired
with boundary rut_MODE_boundary.sdc; flat rut_MODE.sdc (for the netlist with
SPEF, flat timing only); rut.scan_chains.txt, rut.spare_cells.txt,
rut.bump_feed.toml, and MANIFEST.sha256 of `make handoff`, which collects in
`build/handoff/` the GDS, routed DEF, netlist with scan and SPEF with the views,
the stuck-at pattern file `rut.patterns.txt` and its coverage report
`rut.atpg_report.txt`, the transition set `rut.tdf_patterns.txt` and its report
`rut.tdf_report.txt`, the TAP set `rut.tap_patterns.txt` and the memory BIST
set `rut.bist_patterns.txt` (formats in doc/atpg_interface.rst and each file's
header; their order and test time on the tester in doc/test.rst, "Test
program").
`make handoff` first builds the GDS a second time from the routed DEF and
requires an equal SHA-256 and zero XOR differences on every layer, labels and
black-box placements included, against the GDS that sign-off judged
(`gds-compare`, flow/gds_check.mk); the GDS carries no dates or paths. The two
macros are black boxes the chip's merge supplies. No shipped file sources an
installation path.

Test floor: [doc/test.rst](doc/test.rst) (modes, chains generated from the chain
file, polarity per chain, capture protocol, scan scope, stuck-at patterns and
coverage with their protocol and validation, transition patterns, TAP and
IDCODE, MBIST_CTRL/STATUS, BIST run time and signatures, the TAP and BIST
pattern sets, the test program). Chip integration:
[doc/integration.rst](doc/integration.rst) (budgets, TAP budget, clocks,
crossings, resets, power per rail, bumps, keep-out, pins, memory requirements).

## Test

    make ci

`.ci/run` installs what the checks use (make, xvfb, g++, patch, pytest) and runs that
command: the models' tests, `make bench-seeds` (lists, random and reset over seeds 1
to 20), `make unit-benches` (seven unit benches), `make bench-collision` (the 12
runs with the count-bank collision checker), `signoff run --only
lock,design,bench,mutants`, the X check, the layout through scan stitch with
its timing report and own checks (pin map among them), check-fail, equivalence
of the stitched netlist, `signoff run --early`, the planted cases of the own
checks of releases 1.1 to 1.3 (spares, link macro, abstract with its pin
channels, generated test document, chain polarity, scan scope, boundary SDCs
with the committed models and their refusal of ideal clocks, pin map, its
document table and the floorplan's refusal of a wrong map, the link-memory
section generator, the release record), the ATPG engine's unit models (four
of them in transition mode) and its eleven planted builds (`atpg-engine-test`,
`atpg-engine-test-fail`), the front
end's unit case end to end with its planted failures (`atpg-unit`,
`atpg-unit-fail`), the small netlist through model, engine, pattern file,
gate-level bench, planted runs and cross-check (`atpg-small-validate`), and the
checks of review R7: the attempts record against its runs' summaries with its
planted cases (`atpg-attempts-doc`, `atpg-attempts-fail`), the validation's
total over all parts (`atpg-validate-total-fail`), README's release figures
against the sealed record (`readme-figures-check`, `readme-figures-fail`), no
tool name in a script outside tools/ (`tool-names-check`,
`tool-names-check-fail`), the tools at the versions of tools/README.rst
(`tool-versions`, `tool-versions-fail`) and the views' generator line
(`view-header-test`), and those of release 1.4: the wrapper bench with its probe and five
planted RTL defects (`wrapper-bench`, `wrapper-bench-fail`), equivalence with
`test_mode` = 0 against release 1.3 and its planted twin (`equiv-release`,
`equiv-release-fail`; the reference is release 1.4's RTL), the loop check (`loop-check`, `loop-check-test`), the
wrapper cost section (`wrapper-cost`, `wrapper-cost-fail`), the TAP set on the
small netlist (`atpg-tap-small`), the BIST set's generator
(`atpg-bist`, `atpg-bist-gen-fail`), the transition set on the small netlist
through engine, pattern file, report, bench, planted runs and cross-check
(`atpg-tdf-small`) and the transition attempts record against its runs'
summaries (`atpg-tdf-attempts-doc`).

`make signoff` rebuilds the layout to GDS and views and runs the whole
sign-off, the chain flush with its polarity cross-check, `make checks-final`,
the link macro against the kit's abstract as the listed miss of R5-1 (`make
link-macro-miss`: its report must be complete and of the signed-off DEF) and
the models against flat timing (`port-slack-flat model-compare`, one-sided).
`make handoff` runs the ATPG (`make atpg`: model, engine, pattern file,
re-check by an independent simulator, TAP credit, report; `make atpg-tdf`: the
transition engine run, pattern file, re-check and report; the TAP and BIST
set files) and collects the pattern files and reports. The release run (`scripts/release_run.sh`, in a
clean clone) runs six steps one after the other: `make signoff`, `signoff run
--release`, `make handoff`; `atpg`: the stuck-at set (`atpg atpg-validate
atpg-validate-fail atpg-crosscheck atpg-crosscheck-fail atpg-redundancy-proof
atpg-redundancy-proof-fail`), the TAP set (`atpg-tap atpg-tap-validate
atpg-tap-validate-fail atpg-tap-crosscheck atpg-tap-crosscheck-fail
atpg-tap-credit-fail`), the BIST set (`atpg-bist-validate
atpg-bist-validate-fail`), `model-compare-fail` and the checks of the generated
sections committed before it (`atpg-doc`, `atpg-tap-doc`, `model-doc-check`,
`link-macro-doc`, `scan-scope`, `test-doc`); `bench`: `make wrapper-bench`;
`tdf`: the transition set (`atpg-tdf atpg-tdf-validate atpg-tdf-validate-fail
atpg-tdf-crosscheck atpg-tdf-crosscheck-fail atpg-tdf-doc`, engine at 12
threads). `scripts/release_record.py` writes its record and fails it on any
step's missing or failing verdict line (`make release-record-fail` plants
one of each). After a run, the
records generated from its reports are checked with `make
signoff-excerpt-check` and `make integration-figures-doc` (planted cases
`signoff-excerpt-fail`, `integration-figures-doc-fail`), README's release
figures are written from the sealed record (`make readme-figures
RELEASE_RECORD=runs/release-N.rst`), and `make release-record-check` shows the
record as generated, README's block equal to it and the later commits as
records only: the record, runs/signoff.csv, runs/signoff-excerpt.rst and the
bodies of generated blocks, nothing else (R7-5).

## Tools

The sign-off command `signoff` (1.6d) must be installed; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are listed in
[tools/README.rst](tools/README.rst). Verilator (gate-level benches, chain
flush, pattern validation), Yosys, OpenROAD and its `sta`, KLayout, g++ (the
ATPG engine, C++17, built by `make atpg-engine`) and Python 3 with pytest are
also used. The ATPG is the project's own (tools/atpg/README.rst); it uses no
outside ATPG or SAT package.

## Open items

Nothing is on the sign-off's pending list. Open against the goals of this tree
(layout of 0aad5df) and release 1.4, and weaknesses and limits:

<!-- begin generated release-open: scripts/readme_figures.py -->
- Release run of 1.4: nothing open; it passed from a clean clone of commit 2c5f5d1 (record [runs/release-1.4.rst](runs/release-1.4.rst); figures in "Release 1.4").
<!-- end generated release-open -->
- `make release-record-check` fails for release 1.4 (R7-5): its record
  (runs/release-1.4.rst) was written from the run's logs by the record script
  of 0d390ab, and the commits after the release commit 2c5f5d1 change scripts
  (release_record.py, readme_figures.py, release_record_cases.py, release.mk)
  and the planted clone's logs, not records only. The release commit's own
  script reads the run as NOT ALL PASSED (record of 68361b8): it seeks the
  transition evaluator's `EVAL` line in the tdf step's log, while `make
  handoff`'s log holds it (`EVAL PASS patterns 9466 ..., mismatches 0`). A
  release run with the present scripts closes this. In that run's clone the
  `make signoff` step found no locked limits beside the clone's folder (lock
  not applicable, 29 checks); the `--release` step compared them (lock PASS,
  31 checks).
- Transition goal (85% over the goal units and in each of them): missed after
  three attempts on the release 1.4 netlist (runs/tdf-attempts.rst). Best
  84.83% there (attempt 3, outputs strobed at speed, engine only, not adopted
  for 0.07 points); the set of the layout of 0aad5df gives 84.80%, and only
  `selector` and `xbar` meet the goal per unit. Every AU fault
  is proven untestable under launch off capture; the SE and SI pins of the scan
  registers (52,226 faults) and the inputs, `scan_en`, the other clock domain
  and the outputs held or unobserved over the pair (29,446) limit it. Lifting
  it needs a launch-off-shift procedure with an at-speed `scan_en`, or tester
  timing for inputs and outputs at speed, or test points in `ring`, `bist`,
  `epoch` and `intake`; none is in this release. The AU relaxed replay of
  the cross-check does not run in transition mode (two-frame node ids); the
  engine's own relaxed check runs there as in the stuck-at run.
- The TAP unit stays at 84.10% with the delivered set (release 1.4: 84.32%;
  the BIST results, kept over `rst_n`, stay unknown over the set's
  set-up): 1,456 faults need BIST
  done or running/done transitions with known status, which the set cannot
  reach with the core held in reset; a core state loaded by scan and read
  through the TAP would reach them, not built. The stuck-at goal leaves tap,
  reset, clock and spares out and reports them apart.
- Equivalence with `test_mode` = 0 against release 1.3 is proven for release
  1.4's RTL (`equiv-release` takes it from commit 2c5f5d1) in one direction
  (the 1.3 netlist against the 1.4 RTL); the reverse run stays undecided within
  25 minutes, and the planted twin ends "not proved" (exit 2), not with a
  counterexample (runs/equiv-release-1.3.rst). This tree's RTL differs from
  1.4 in functional mode on purpose ("This tree") and is compared with its own
  netlists only (`equiv` and sign-off's `equiv`).
- `make atpg-bist-validate-fail` fails on its planted protocol `no-reset`
  (DR-13, no reset phase before the memory BIST set) on the layout of 0aad5df:
  the last stuck-at pattern's unload leaves `u_mbist.running_q` = 1 with both
  sequencers near their end, so the stray run ends before the first status
  read and the set reads as with the reset phase, at fills 0, 1 and repeat.
  The reset phase stays in the protocol; the planted case stays in, failing
  (doc/test.rst, "Open"). Every other planted case of the set is caught.
- The peek's sign-off bench check during a flood (C = 262,144) bounds the count
  between the decrements before the write's frame and before done, since the
  register file's write cycle is not visible at the ports; the exact case is the
  C = 512 one, and `rut_decpath_tb` checks the barrier cycle by cycle.
- The starvation bound of doc/interface.rst ("Victim port") is derived, not
  measured: 370 cycles with list moves in one bank, 1,602 with every bank's
  event FIFO full. The bench's load of R3-9 reaches 210 cycles against its
  limit of 300 and loads neither worst case.
- The floorplan utilisation of the frozen outline is 54.99% against the 55%
  bound (0.01 points to spare, with synthesis keeping the best of 8 draws); the
  next RTL change may cross it (runs/utilisation-frozen-outline.rst).
- The wrapper's probe (each macro input forced alone) reaches inside the
  design, which a sign-off bench may not: it runs in `make wrapper-bench` (CI),
  while the sign-off bench's `+test=wrapper` checks the ports only.
- 235 buffers and inverters between fold branches and macro pins (127 hold
  buffers) are outside the fold (DR-14), among the 246 cells out of scan's
  reach.
- ATPG model limits (doc/test.rst, "Patterns and coverage"; doc/atpg_validation.rst):
  lockup-latch clock faults come out PT (a stuck latch clock makes the next
  register's shift value unknown in the model); 8 faults are ND; the
  validation bench is zero-delay, one X seed a run; the cross-check does not
  judge X bits or scan-path DT faults in the parallel-against-serial
  comparison; sampled AU faults are shown testable in relaxed mode in the
  model simulator, not in the bench.
- Link memory against the kit's abstract (R5-1, open): the link macro is used
  with a derived abstract (M4 straps and obstruction 0.300 um off the pin
  edge). Against the kit's own abstract the layout of 0aad5df has 218 faulty M4
  shapes, 2 of them shorts (`make link-macro-miss` in `make signoff`, listed
  as a miss): the layout is legal only with a link memory that keeps all M4
  metal but its pins at least 0.300 um off the pin edge; the layout's M4
  reaches 0.072 um past it, 0.144 um with the spacing, 156 nm inside that
  requirement (1.4: 12 nm; doc/integration.rst, "Link memory", regenerated
  from this layout's sign-off run). No escape is legal against the kit abstract as
  delivered (runs/link-macro-escape.rst). A memory whose rotated pins are 44 nm
  across or on M5, or a die tall enough to place it unrotated, lifts it.
- The timing models are pessimistic by up to the register-clock spread on
  outputs and resets (at most 43.3 ps at SS, `scan_out[8]` setup, on this layout) and within
  1 ps of flat timing elsewhere
  ([runs/model-compare.rst](runs/model-compare.rst)); the input hold guard
  assumes a BUFx2 driver (the weakest allowed) and was not checked with
  others. The boundary SDC needs `RUT_BOUNDARY_CORNER` set by the chip.
- `make model-compare-fail`, `atpg-validate`, `atpg-crosscheck` and the
  records' checks need a routed netlist or a whole run's reports and run in
  the release run, not in CI (CI runs the ATPG and bench on a small netlist).
- The input-path table and the TDO budget of doc/integration.rst are typed
  from `make path-place` and `make tdo-budget` on this layout and not checked.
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
