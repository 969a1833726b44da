Runs
====

One line per layout run that decided something. Slacks are the worst setup and hold slack at
SS with ideal clocks (before the clock tree), 35 ps uncertainty and 5% OCV, 10% on the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - synthesized cells
     - outline (um)
     - WNS func (ps)
     - TNS (ps)
     - hold func (ps)
     - overflow
     - DRC
     - area (um2)
   * - `trial placement <trial-placement.rst>`_
     - scan stitch (placed)
     - 71,672
     - 247.9 x 137.7
     - +45.5
     - 0
     - +9.4
     - not routed
     - not routed
     - 16,331 synthesized, 18,006 placed
   * - `link macro access, LANES = 2 <link-macro-access.rst>`_
     - scan stitch (placed)
     - 63,883
     - 238.1 x 132.3
     - +31.6
     - 0
     - +6.4
     - not routed
     - not routed
     - 15,099 synthesized
   * - `first whole sign-off <first-signoff.rst>`_
     - GDS, whole sign-off
     - 63,422
     - 238.1 x 132.3
     - +95.9 (sign-off, SS)
     - 0
     - +7.0 (FF)
     - 26 gcells on M6 at global route
     - 0
     - 11,285 cells placed, 5,634 macros
   * - `power grid trial <pdn-trial.rst>`_
     - grid rebuilt on the routed layout, ir only
     - 63,765
     - 238.6 x 132.6
     - as below
     - 0
     - as below
     - n/a
     - n/a
     - drop 4.66% to 1.48% (VSS)
   * - second whole sign-off, layout of 80a3de6
     - GDS, whole sign-off
     - 63,765
     - 238.6 x 132.6
     - +137.0 (sign-off, SS)
     - 0
     - +5.5 (FF)
     - 131 tracks over the adjusted capacity on 130 gcell edges (M6, M4, M2), all with free tracks
     - 0
     - FAIL only on stale pending rows (ir, record), removed
   * - third whole sign-off, layout of 23f21dd
     - GDS, whole sign-off
     - 63,765
     - 238.6 x 132.6
     - +137.0 (sign-off, SS)
     - 0
     - +5.5 (FF)
     - 131 tracks over the adjusted capacity on 130 gcell edges (M6, M4, M2), all with free tracks
     - 0
     - SIGNOFF PASS; 72,136 placed cells, 11,336 um2; the chain flush after it ran on
       the next layout (the finish stage had been edited during the run), the second
       run's flush on this layout passed
   * - `fourth whole sign-off <signoff-excerpt.rst>`_, layout of e9fc149
     - GDS, whole sign-off, chain flush
     - 63,765
     - 238.6 x 132.6
     - +137.1 (sign-off, SS)
     - 0
     - +10.2 (FF)
     - as above
     - 0
     - SIGNOFF PASS; hold repaired to 10 ps at finish, 1,616 hold buffers, 73,704 placed cells, 11,452 um2
   * - whole sign-off from a clean clone of 2c1a9ad, empty HOME
     - synthesis to GDS, whole sign-off, chain flush
     - 63,765
     - 238.6 x 132.6
     - +137.1 (sign-off, SS)
     - 0
     - +10.2 (FF)
     - as above
     - 0
     - SIGNOFF PASS (lock N/A outside the project's tree); DEF and every figure equal to the fourth run's
   * - `fifth whole sign-off <fifth-signoff.rst>`_, layout of 4cf8c33 (review R3 fixes)
     - GDS, whole sign-off, stopped after 22 min
     - 63,531
     - 238.6 x 132.6 (frozen)
     - +144.0 (flow, SS)
     - 0
     - +12.0 (flow, FF)
     - not read
     - 0
     - FAIL power and ir: the new burst read its lists on a 2.7 ns ring after its window, and
       sign-off signs ring_clk off at 10 ns; the 21 checks that had ended passed. The bench
       keeps 10 ns since 9ecbd7e
   * - `sixth whole sign-off <signoff-excerpt.rst>`_, layout of 9ecbd7e
     - GDS, whole sign-off with --record, chain flush, checks-final
     - 63,522
     - 238.6 x 132.6 (frozen)
     - +152.7 (sign-off, SS)
     - 0
     - +11.5 (FF)
     - 19 tracks over the adjusted capacity on 19 gcell edges (18 on M6, 1 on M4) after the
       extra iterations, all with free tracks; 17 after repair (7_grt.log)
     - 0
     - SIGNOFF PASS (30 checks; rebuilt 10 of 10, faults 13 of 13); 73,232 placed cells,
       65.8 mW, drop 1.49%; chain flush and checks-final pass
   * - `seventh whole sign-off <signoff-excerpt.rst>`_, layout of 3325473 (release 1.1: keep-out at the die corner, spare cells)
     - GDS, whole sign-off with --record, chain flush, checks-final, handoff with gds-compare
     - 63,522
     - 238.6 x 132.6 (frozen)
     - +140.1 (sign-off, SS)
     - 0
     - +11.5 (FF)
     - 10 tracks over the adjusted capacity on 10 gcell edges (all on M6) after the extra
       iterations, all with free tracks; 8 after repair (7_grt.log)
     - 0
     - SIGNOFF PASS (30 checks; rebuilt 15 of 15, faults 17 of 17); 74,332 placed cells with
       658 spares, 65.8 mW, drop 1.49%; chain flush and checks-final (11 checks) pass. Setup
       fell 12.6 ps from the sixth run (worst path now the link macro's read to write data at
       SS); the trial of the same flow (build/pnr-r4 of eaa85ea) gave the identical DEF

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
