Runs
====

One line per layout run that decided something, with its figures in the row. The slack cells
name their source, since the rows mix two:

- ``flow, SS, ideal clocks``: a placed trial, timed by the flow's report at SS before the clock
  tree: ideal clocks, func mode, the committed SDC (35 ps setup and 10 ps hold uncertainty, 5%
  derates early and late, 10% on the macros).
- ``sign-off``: a whole ``signoff`` run on the routed layout, parasitics extracted afresh, clocks
  propagated, the same SDC: the worst slack over the four modes (func, capture, shift, mbist) and
  the three corners. In every sign-off row the worst setup is at SS and the worst hold at FF, as
  the cell says.
- ``flow``: the finish stage's own report, where the sign-off run did not reach its timing.

Power is sign-off's figure at TT on the burst workload (``+test=burst``), drop the worse rail's
static drop at the burst, cell area the placed standard cells without the nine macros
(5,634 um2) unless the cell says otherwise. runs/signoff-excerpt.rst holds only the latest whole
sign-off; the excerpt of an earlier run is in git at the commit named in its row
(``git show COMMIT:runs/signoff-excerpt.rst``). "not recorded": no record, excerpt or commit of
the run gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - synthesized cells
     - placed cells
     - outline (um)
     - worst setup (ps)
     - setup TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - power (mW)
     - drop (%)
     - cell area (um2)
     - verdict and notes
   * - `trial placement <trial-placement.rst>`_, LANES = 4
     - scan stitch (placed)
     - 71,672
     - 79,758 instances (taps, port buffers, scan_en tree, lockup latches included)
     - 247.9 x 137.7
     - +45.5 (flow, SS, ideal clocks)
     - 0
     - +9.4 (flow, SS, ideal clocks; shift -12.4 before hold repair)
     - not routed
     - not routed
     - not run
     - not run
     - 16,331 synthesized with the macros, 18,006 placed
     - trial; clock tree, routing and hold repair not run
   * - `link macro access, LANES = 2 <link-macro-access.rst>`_
     - scan stitch (placed)
     - 63,883
     - not recorded
     - 238.1 x 132.3
     - +31.6 (flow, SS, ideal clocks)
     - 0
     - +6.4 (flow, SS, ideal clocks)
     - not routed
     - not routed
     - not run
     - not run
     - 15,099 synthesized
     - derived link-macro abstract (0 of 92 pins without access); LANES = 2 taken
   * - `first whole sign-off <first-signoff.rst>`_, RTL and flow of 6c9911f
     - GDS, whole sign-off
     - 63,422
     - 71,879
     - 238.1 x 132.3
     - +95.9 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 26 gcells on M6 at global route
     - 0
     - 66.1
     - 3.99 (VDD; FAIL, read feed points of the previous outline)
     - 11,285, macros 5,634
     - SIGNOFF FAIL: mutants, structure, ir, record; 25 checks passed
   * - `power grid trial <pdn-trial.rst>`_
     - grid rebuilt on the routed layout, ir only
     - 63,765
     - not recorded
     - 238.6 x 132.6
     - not timed (grid and feed points only)
     - not timed
     - not timed
     - n/a
     - n/a
     - not run
     - 4.66 to 1.48 (VSS, signoff --only ir)
     - not recorded
     - grid T1 taken
   * - second whole sign-off, layout of 80a3de6
     - GDS, whole sign-off
     - 63,765
     - 72,136 (the third run's; 23f21dd changes no flow input)
     - 238.6 x 132.6
     - +137.0 (sign-off, SS)
     - 0
     - +5.5 (sign-off, FF)
     - 131 tracks over the adjusted capacity on 130 gcell edges (M6, M4, M2), all with free tracks
     - 0
     - 66.21 (runs/signoff.csv of 23f21dd)
     - 1.48 (23f21dd)
     - 11,336 (runs/signoff.csv of 23f21dd)
     - FAIL only on stale pending rows (ir, record), removed
   * - third whole sign-off, layout of 23f21dd
     - GDS, whole sign-off
     - 63,765
     - 72,136
     - 238.6 x 132.6
     - +137.0 (sign-off, SS)
     - 0
     - +5.5 (sign-off, FF)
     - as the second run
     - 0
     - 66.21
     - 1.48 (VSS)
     - 11,336
     - SIGNOFF PASS; excerpt at 75c0177. The chain flush after it ran on the next layout (the finish
       stage had been edited during the run); the second run's flush on this layout passed
   * - fourth whole sign-off, layout of e9fc149
     - GDS, whole sign-off, chain flush
     - 63,765
     - 73,704
     - 238.6 x 132.6
     - +137.1 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - as the second run
     - 0
     - 66.22
     - 1.48 (VSS)
     - 11,452
     - SIGNOFF PASS; excerpt at 2c1a9ad; hold repaired to 10 ps at finish, 1,616 hold buffers
   * - whole sign-off from a clean clone of 2c1a9ad, empty HOME
     - synthesis to GDS, whole sign-off, chain flush
     - 63,765
     - 73,704
     - 238.6 x 132.6
     - +137.1 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - as the second run
     - 0
     - 66.22
     - 1.48 (VSS)
     - 11,452
     - SIGNOFF PASS (lock N/A outside the project's tree); DEF and every figure equal to the fourth
       run's, so the figures here are the fourth run's
   * - `fifth whole sign-off <fifth-signoff.rst>`_, layout of 4cf8c33 (review R3 fixes)
     - GDS, whole sign-off, stopped after 22 min
     - 63,531
     - not recorded
     - 238.6 x 132.6 (frozen)
     - +144.0 (flow, SS)
     - 0
     - +12.0 (flow, FF)
     - not read
     - 0
     - FAIL, not judged (workload ring_clk at 2.7 ns)
     - FAIL, not judged (same cause)
     - not recorded
     - FAIL power and ir: the new burst read its lists on a 2.7 ns ring after its window, and sign-
       off signs ring_clk off at 10 ns; the 21 checks that had ended passed. The bench keeps 10 ns
       since 9ecbd7e
   * - sixth whole sign-off, layout of 9ecbd7e (release 1.0)
     - GDS, whole sign-off with --record, chain flush, checks-final
     - 63,522
     - 73,232
     - 238.6 x 132.6 (frozen)
     - +152.7 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 19 tracks over the adjusted capacity on 19 gcell edges (18 on M6, 1 on M4) after the extra
       iterations, all with free tracks; 17 after repair (7_grt.log)
     - 0
     - 65.76
     - 1.49 (VSS)
     - 11,396
     - SIGNOFF PASS (30 checks; rebuilt 10 of 10, faults 13 of 13); excerpt at 0ba2e74; chain flush
       and checks-final pass
   * - seventh whole sign-off, layout of 3325473 (release 1.1: keep-out at the die corner, spare
       cells)
     - GDS, whole sign-off with --record, chain flush, checks-final, handoff with gds-compare
     - 63,522
     - 74,332 with 658 spares
     - 238.6 x 132.6 (frozen)
     - +140.1 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 10 tracks over the adjusted capacity on 10 gcell edges (all on M6) after the extra
       iterations, all with free tracks; 8 after repair (7_grt.log)
     - 0
     - 65.79
     - 1.49 (VSS)
     - 11,529
     - SIGNOFF PASS (30 checks; rebuilt 15 of 15, faults 17 of 17); excerpt at cce1cef (the present
       runs/signoff-excerpt.rst); chain flush and checks-final (11 checks) pass. Setup fell 12.6 ps
       from the sixth run (worst path now the link macro's read to write data at SS); the trial of
       the same flow (build/pnr-r4 of eaa85ea) gave the identical DEF
   * - eighth whole sign-off, layout of 58a8d19 (release 1.2: pin map, abstract pin channels, models
       per mode)
     - GDS, whole sign-off with --record, chain flush with polarity cross-check, checks-final,
       model comparison, handoff with gds-compare
     - 63,522
     - 74,108 with 658 spares
     - 238.6 x 132.6 (frozen)
     - +93.4 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - 9 tracks over the adjusted capacity on 9 gcell edges after the extra iterations, all with
       free tracks; 8 after repair (7_grt.log)
     - 0
     - 65.67
     - 1.48 (VSS)
     - 11,474
     - SIGNOFF PASS (30 checks; rebuilt 24 of 24, faults 17 of 17); excerpt at the commit that
       records this run (runs/signoff-excerpt.rst); chain flush, polarity cross-check, checks-final
       (12 checks) and model-compare (12 of 12) pass. Setup fell 46.7 ps from the seventh run: the
       worst path is now u_regs.cap_q to bank 5's band_q, the same logic placed anew with the pins of
       flow/pin_map.toml
   * - release 1.2 run, clean clone of ca142b8 (runs/release-1.2.rst)
     - make signoff, signoff --release, make handoff, model-compare-fail
     - 63,522
     - 74,108 with 658 spares
     - 238.6 x 132.6 (frozen)
     - +93.4 (sign-off, SS)
     - 0
     - +11.0 (sign-off, FF)
     - as the eighth run (same DEF)
     - 0
     - 65.67
     - 1.48 (VSS)
     - 11,474
     - SIGNOFF PASS twice (31 checks; --release faults 18 of 18); DEF equal to the eighth run's,
       manifest equal to the committed one, GDS included
   * - release 1.3 run, clean clone of 3a61099 (runs/release-1.3.rst; layout of aff4a54: global-route
       setup margin 100 ps, R6-6)
     - make signoff (--record), signoff --release, make handoff (with the ATPG), ATPG validation
       and the generated-section checks, one after the other
     - 63,522
     - 74,111 with 658 spares
     - 238.6 x 132.6 (frozen)
     - +181.5 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - not recorded
     - 0
     - 65.70
     - 1.48 (VSS)
     - 11,502
     - SIGNOFF PASS (30 checks; rebuilt 24 of 24, faults 17 of 17); chain flush, polarity,
       checks-final, link-macro miss listed, model-compare 12 of 12 (worst model - flat +0.29 ps);
       ATPG 94.36% stuck-at test coverage, 1,518 patterns, validated in gate-level simulation.
       Setup rose 88.1 ps from release 1.2 with the repair margin; hold at FF fell 0.7 ps (a direct
       scan connection left unbuffered at 10.4 ps before repair)
   * - main-tree whole sign-off of 026630b, layout of de4c843 (release 1.4 RTL: macro test
       wrapper, cap_q copies; flow unchanged)
     - make signoff, then signoff run --only design,bench,size,placement,routing,power,slack,
       exceptions,constrained,record --record (renews runs/signoff.csv)
     - 65,471
     - 75,823 with 658 spares
     - 238.6 x 132.6 (frozen)
     - +146.9 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - not recorded
     - 0
     - 67.01
     - 1.48 (VSS)
     - 11,816
     - SIGNOFF FAIL on record alone (reference figures of release 1.3; 30 checks passed: rebuilt 24
       of 24, faults 18 of 18, mutants 27 of 30); chain flush, polarity, checks-final 12 of 12,
       link-macro miss listed (235 shapes), model-compare 12 of 12 (worst +0.27 ps); the --record
       run: 9 groups pass, figures written. Setup fell 34.6 ps from 1.3 on the link memory's read
       path (test-mode mux and four hold buffers for the capture-mode hold of the link test
       register's path); 96 min for make signoff, 35 min for the --record run
   * - `first layout after release 1.4 <utilisation-frozen-outline.rst>`_ (dc1aba5: TAP update
       edge, BIST results over rst_n, victim retry, peek barrier with marks)
     - make gds views
     - 66,387
     - not placed
     - 238.6 x 132.6 (frozen)
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not run
     - not run
     - 15,425.4 synthesized with the macros
     - failed in the floorplan stage: utilisation 55.30% outside 53 to 55% on the frozen outline
   * - trial of the same RTL, floorplan bound 56% in a scratch worktree (not committed)
     - make gds
     - 66,387
     - not recorded
     - 238.6 x 132.6 (frozen)
     - +153.1 (flow, SS)
     - 0
     - +11.9 (flow, FF)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - timing of the mended RTL judged before the area decision: the flow's finish stage met
       setup and hold in every scene; the layout took 6 min to GDS
   * - main-tree whole sign-off of f6c1be1, layout of 0aad5df (RTL with the counter
       barrier; synthesis best of 8 draws)
     - make signoff SIGNOFF_ARGS=--record
     - 65,411
     - 76,471 with 658 spares
     - 238.6 x 132.6 (frozen)
     - +140.0 (sign-off, SS)
     - 0
     - +10.9 (sign-off, FF)
     - not recorded
     - 0
     - 66.64
     - 1.49 (VSS)
     - 11,840
     - SIGNOFF PASS (30 checks, lock among them; rebuilt 24 of 24, faults 18 of 18, mutants 27 of
       30, control 19 of 20; record written); chain flush, polarity, checks-final 12 of 12
       (floorplan utilisation 54.99%), link-macro miss listed (218 shapes, margin +156 nm),
       MODELCOMPARE. Setup fell 6.9 ps from release 1.4 on the same link-memory path; hold at FF a
       direct scan connection at 10.9 ps

Runs of the layout of 0aad5df
-----------------------------

Main tree, a machine of 15 cores shared by the runs listed side by side; each row's figures are in
README ("Targets and results", the coverage table) and doc/test.rst.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - wall time
   * - layout to GDS
     - ``make gds``, then ``make -j4 views`` (the first ``make gds views`` stopped by hand in the
       views and restarted with 4 jobs)
     - 9_final: setup +137.1 ps (flow, SS), hold +11.7 ps (flow, FF), 0 router violations; views
       of 12 modes and corners
     - about 10 min to GDS; views 6.0 min at 4 jobs
   * - stuck-at, first try
     - ``make atpg``
     - stopped in report.py: the TAP set detects u_tap.ir_q[1] RESETN stuck-at-1, which the model
       called UD redundant; model mended in ac9f6f5
     - 16 min
   * - stuck-at
     - ``make atpg`` after ac9f6f5
     - 99.11% with the TAP credit (97.87% without), 1,796 patterns; UD 38,036 (6 faults from UD
       to AU against the first try), patterns unchanged
     - about 16 min
   * - transition
     - ``make atpg-tdf`` (12 threads)
     - 84.80% over the goal units, 9,045 patterns, relaxed check passed, evaluator 0 mismatches
     - 25.0 min (engine 19.1 min)
   * - hand-off
     - ``make handoff``
     - 35 files, gds-compare PASS; manifest committed
     - 2.3 min
   * - stuck-at validation
     - ``make atpg-validate atpg-validate-fail atpg-crosscheck atpg-crosscheck-fail
       atpg-redundancy-proof``
     - 1,796 of 1,796 patterns, 24,739,900 bits, 0 mismatches; planted runs caught; cross-check
       216 of 216 DT, 0 of 108 ND/AU, 0 of 100 UD, 100 of 100 AU relaxed; redundancy proofs 234 of
       235, one time-out at 120 s (FAIL)
     - 16.0 min
   * - redundancy proofs at 600 s
     - ``make atpg-redundancy-proof`` after f97abfe
     - 235 of 235 proven redundant
     - 5.6 min
   * - TAP and BIST sets
     - ``make atpg-redundancy-proof-fail atpg-tap atpg-tap-validate atpg-tap-validate-fail
       atpg-tap-crosscheck atpg-tap-crosscheck-fail atpg-tap-credit-fail atpg-bist-validate
       atpg-bist-validate-fail``
     - redundancy plant caught; TAP: 84.10% tap unit, replay 0 mismatches (seeds 1 to 3),
       planted flip and credited fault caught, cross-check PASS, credit refusals PASS; BIST:
       replay PASS at fills 0, 1, repeat; atpg-bist-validate-fail FAILED on the no-reset
       protocol (0 mismatches at fill 1; also fills 0 and repeat by hand), scan-levels (99
       mismatches) and all-X caught by hand
     - about 25 min
   * - transition validation
     - ``make atpg-tdf-validate atpg-tdf-validate-fail atpg-tdf-crosscheck
       atpg-tdf-crosscheck-fail``
     - 9,045 of 9,045 patterns, 124,006,950 bits, 0 mismatches; planted runs caught; cross-check
       200 of 200 DT, 0 of 164 ND/AU, 0 of 100 UD; planted twin caught
     - 26.0 min
   * - mutant rerun after the bench checks of the survivors
     - ``signoff run signoff/rut.toml --only design,bench,coverage,mutants --out
       build/signoff/rut.mut``
     - PASS 4 checks (SIGNOFF PARTIAL, the other checks not run): mutants 28 of 30, control 20 of 20; the two left are equivalent (README)
     - 11.4 min
   * - bench, coverage and mutants after the reset-bench mends (10b55ef: reset edges counted
       from rst_n as the design has it; first-request probe until 16 judged)
     - ``signoff run signoff/rut.toml --only design,bench,coverage,mutants --out
       build/signoff/rut.mut``
     - PASS 4 checks (SIGNOFF PARTIAL, the other checks not run): bench 17 of 17, lines 99.70%,
       branches 97.93%, mutants 28 of 30, control 20 of 20, the same two equivalent survivors;
       ``make bench-seeds`` with ``+test=reset`` added: 60 of 60 (lists, random, reset at seeds
       1 to 20)
     - 8.6 min (design 23 s, bench 65 s, coverage 72 s, mutants 354 s)

Content stamps (R3-12)
----------------------

Each committed input of a stage stands in as ``build/.hash/PATH.sha`` (tools/stamp.mk),
rewritten only when its content changes. Shown on the layout of 4cf8c33 in a fresh
``git clone`` whose ``build`` links to a copy (``cp -a``) of ``build/{synth,pnr,kit,.hash}``:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - stages run
     - wall time
   * - fresh clone over the restored build/
     - ``make gds``
     - none (no tool started)
     - 0.4 s
   * - comment appended to flow/finish.tcl
     - ``make gds``
     - finish, gds
     - 33 s; DEF equal to the original (headers aside)
   * - comment appended to flow/grt.tcl
     - ``make gds``
     - grt, route, finish, gds
     - 66 s; DEF equal to the original

Make's dates alone had redone synthesis and every stage in the first step.

Pattern-set runs of release 1.4 (layout of de4c843)
---------------------------------------------------

Runs after the transition set was merged (commit 2575d29 on), each on the routed netlist of the
layout of de4c843 in the main tree unless named; a machine of 15 cores shared by the runs listed
side by side.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - wall time
   * - stuck-at after the merge
     - ``make atpg`` (engine at 3, then at the default 8 threads)
     - ``faults.txt`` and ``patterns.raw`` byte-identical to the run before the merge; the
       "Patterns and coverage" section regenerated at 8 threads (it named 4, which a release run,
       at the default, would have failed in ``atpg-doc``)
     - 9.4 min each
   * - transition, attempt 1 (the delivered set)
     - ``make atpg-tdf`` (12 threads; first at 10)
     - 84.76% over the goal units, 9,466 patterns, relaxed check passed, evaluator 0 mismatches;
       both runs equal but for the thread count
     - engine 17.6 min
   * - transition, attempt 2
     - ``make atpg-tdf ATPG_TDF_DIR=build/atpg/tdf-a2 ATPG_TDF_EFFORT=256
       ATPG_TDF_SAT_CONFLICTS=20000`` (6 threads, engine target only)
     - 84.81%, ND 654 to 143 (runs/tdf-attempts.rst)
     - 2 h 5 min
   * - transition, attempt 3
     - ``make atpg-tdf ATPG_TDF_DIR=build/atpg/tdf-a3 ATPG_TDF_EXTRA=--tdf-po-strobe``
       (6 threads, engine target only)
     - 84.83%, not adopted (runs/tdf-attempts.rst)
     - 25 min
   * - transition validation
     - ``make atpg-tdf-validate atpg-tdf-validate-fail`` (4 workers)
     - 9,466 of 9,466 patterns, 129,551,676 bits, 0 mismatches; flip and injected fault caught
     - 21.4 min
   * - transition cross-check
     - ``make atpg-tdf-crosscheck atpg-tdf-crosscheck-fail``
     - at 4 workers, with the attempts and a clone's run beside it: CROSSCHECK FAIL on the bench's
       1,800 s wall-clock limit (no disagreement); at 8 workers (the new default): PASS, 200 of
       200 DT, 0 of 164 ND/AU, 0 of 100 UD, planted twin caught
     - 30.3 min (failed), 14.3 min
   * - model comparison
     - ``make port-slack-flat model-compare model-compare-fail``
     - 12 of 12, worst model - flat +0.27 ps; the main build's comparison files and
       doc/integration.rst's section had been of an older layout
     - 9.4 min
   * - link memory report
     - ``make link-macro-miss link-macro-doc-write``
     - 235 faulty shapes, margin +12 nm; doc/integration.rst's section had been of an older DEF
     - under 1 min
   * - rehearsal of the release run's steps after sign-off
     - a clone of e41fa27 (later pulled to ab4dd13 and 3829c38) over a copy of the main build
       without its ATPG, sign-off and hand-off folders, HOME empty: ``make handoff``, then the
       ``atpg``, ``bench`` and ``tdf`` steps' commands of scripts/release_run.sh
     - handoff exit 0 (gds-compare PASS, 35 files; the transition report's run-time lines made
       its digest differ from the main tree's: fixed in ab4dd13); atpg exit 2 at
       ``model-compare-fail`` on the copied comparison files of an older layout (every target
       before it passed: stuck-at, TAP and BIST validations, cross-checks, redundancy proofs);
       after 3829c38 the rest of the atpg targets exit 0, bench exit 0, tdf exit 0 (84.76%; 9,466
       patterns in 8 parts, 0 mismatches; cross-check PASS; planted twins caught; section equal)
     - handoff 43.3 min, atpg 40.3 min to the failure, the rest 50 s, bench 38 s, tdf
       28 min

Not a release run: the clone started over a copied build/ (layout, views and comparison files
not rebuilt) and the atpg step ran in two parts. The release run of 1.4 starts from an empty one.
