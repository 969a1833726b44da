Floorplan utilisation of the frozen outline after the RTL changes of ad8ecfc to 4ad2840
=======================================================================================

Decision: the peek barrier is one position counter in the crossbar (commit 4ad2840) in place of
marks in every bank queue, and synthesis keeps the best of 8 draws (``tools/synth.tcl``,
``-tries 8``). Together they bring the frozen outline's floorplan utilisation back within its
53 to 55% bounds (``flow/common.tcl``; the architecture's bounds for the outline fixed at RTL
freeze).

Failure
-------

The first layout of the mended RTL (commit dc1aba5: TAP update edge, BIST results over
``rst_n``, victim retry after the drain, peek barrier with marks in the intake, the crossbar's
enqueue registers and every bank queue) stopped in the floorplan stage::

  Error: floorplan.tcl, 300 floorplan: utilisation 55.30% outside 53 to 55% on the frozen outline

Synthesis had given 66,387 cells, 14,104 registers and 15,425.4 um2, against 65,480 cells,
13,983 registers and 15,331.1 um2 for release 1.4 (commit 2de8a2f, 54.95% at the floorplan).
Release 1.4 left 0.05% of utilisation (13.5 um2) below the bound.

Diagnosis
---------

Each mend was synthesized alone on the release 1.4 RTL (``gatesyn``, the flow's script, one draw
at effort high) and read by FLOW-040:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
     - change
   * - release 1.4 (2de8a2f)
     - 65,480
     - 13,983
     - 15,331.1
     -
   * - + peek barrier with marks (fd2bcfc)
     - 66,316
     - 14,102
     - 15,421.8
     - +90.7
   * - + victim retry after the drain (6e4d1af)
     - 65,314
     - 13,985
     - 15,324.4
     - -6.7
   * - + TAP update edge and BIST results (3d3fd06)
     - 66,249
     - 13,983
     - 15,382.9
     - +51.8, with no register added
   * - all (dc1aba5)
     - 66,387
     - 14,104
     - 15,425.4
     - +94.3

The TAP and BIST mends add no register and remove reset gates, yet read +51.8 um2: the draw
maps the whole netlist anew on any change of the text (``gatesyn help synthesize``, ``-seed``: by
some 2% either way), and single draws of the same RTL spread over 59 um2 (below). The true cost
of the mends is the peek barrier's 119 registers (35.4 um2 of flops, 8.7 um2 of scan growth)
and its mark logic; the rest of the excess is the draw.

Attempts
--------

Utilisation is the floorplan's formula (cells, scan growth, taps, spares and macros over the
core less the keep-out, 29,857 um2) applied to each synthesis; the rows marked measured are
floorplan runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesis
     - area (um2)
     - registers
     - utilisation
   * - release 1.4
     - one draw
     - 15,331.1
     - 13,983
     - 54.95% (measured)
   * - release 1.4
     - best of 4
     - 15,310.7
     - 13,983
     - 54.89%
   * - mark barrier (dc1aba5)
     - one draw
     - 15,425.4
     - 14,104
     - 55.30% (measured)
   * - mark barrier
     - seeds 1, 2, 3
     - 15,450.4, 15,396.0, 15,452.6
     - 14,104
     - 55.38%, 55.20%, 55.39%
   * - mark barrier
     - goal area
     - 15,455.1
     - 14,104
     - 55.40%
   * - mark barrier
     - best of 4
     - 15,396.0
     - 14,104
     - 55.20%
   * - mark barrier
     - effort max
     - 15,424.8
     - 14,104
     - 55.30%
   * - counter barrier (4ad2840)
     - one draw; effort max the same
     - 15,418.8
     - 14,007
     - 55.25%
   * - counter barrier
     - best of 4
     - 15,355.7
     - 14,007
     - 55.04%
   * - counter barrier
     - best of 8 (adopted)
     - 15,340.5
     - 14,007
     - see "Result"

1. Counter barrier: the barrier's semantics stay (intake marks, release when no older op of the
   peek's bank is left before the queue head, then a free slot or the next after 8 cycles), but
   the per-entry queue marks (64 registers), the crossbar's enqueue marks (16) and each bank's
   release state (24) become one 4-bit position counter and 3 release registers in the crossbar:
   22 barrier registers in place of 119. One draw still read 55.25%.
2. Synthesis effort: ``-goal area`` and effort max gave nothing (effort max keeps the high build).
3. Best of N draws (``-tries``, rated by FLOW-047's estimate of period and area): best of 4 gave
   55.04%, best of 8 the figure below; the estimate's clock miss fell from 53 to 4 ps with it.
   Adopted for the flow: the spread of one draw is larger than the mends' cost.

Result
------

Layout of commit 0aad5df (counter barrier, best of 8 draws): synthesis 15,340.5 um2, 65,420
cells by FLOW-040, 14,007 registers; the floorplan stage printed ``floorplan: cells 10784.6 um2 with 999.5 of scan growth, macros 5634.1 um2`` and
``utilisation 54.99% over the core less the keep-out (target 54%, bounds 53 to 55%)``;
checks-final's utilisation_floorplan read 54.99% of ``build/pnr/2_scan_swap.def`` (PASS). The
whole ``make signoff SIGNOFF_ARGS=--record`` of that layout passed (runs/runs.rst).

The bound keeps a margin of about 0.01%: the next RTL change may cross it again.
