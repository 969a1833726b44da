Functional mode against release 1.3; wrapper loops and cost
===========================================================

Runs on the RTL of de4c843 (macro test wrapper in ``rtl/rut_rf_wrap.sv`` and
``rtl/rut_link_ram.sv``, capacity copies ``cap_bank_q`` in ``rtl/rut_regs.sv``) with the
uncommitted changes of this worktree, on 2026-12-24, 4 threads. Release 1.3's RTL is commit
78b8356. Durations are wall time.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - command
     - time
     - FLOW-040
     - sha256 of rut.v
   * - this RTL, ``build/synth/rut.v``
     - ``make synth THREADS=4``
     - 25.3 s
     - 65,480 cells, 13,983 registers, 15,331.1 um2 (macros included)
     - 6ec16182..., equal to the netlist of the trial layout of this RTL
   * - release 1.3, ``build/release-78b8356/synth/rut.v``
     - the rule of ``make equiv-release``: ``git show 78b8356:PATH`` of the 27 files under
       ``rtl/``, ``flow/sdc/`` and ``tools/synth.tcl``, then ``tools/synth.tcl`` in that folder
     - about 25 s
     - 63,531 cells, 13,842 registers, 15,081.1 um2
     - 270342f6..., equal to release 1.3's netlist that this build's 1.3 layout was made from

Equivalence with test_mode = 0 and scan_en = 0
----------------------------------------------

``make equiv-release`` (``tools/equiv.mk``): reference this RTL (``gatesyn ref``, ``scan_out``
removed), implementation release 1.3's netlist above (``scan_out`` removed by
``tools/equiv_job.py``), job as ``make equiv`` has it (mode replace, registers free,
``golden_x: free``, ``coarse_cells: true``, clocks ``clk``, ``ring_clk``, ``tck``,
``control_rule: off``, ``constants: {scan_en: 0, test_mode: 0}``, hints from release 1.3's
synthesis stages) with ``threads: 4``.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - exit
     - result
   * - ``make equiv-release``
     - 1 min 29 s (eqcheck 63 s, 1.7 GB)
     - 0
     - EQUIVALENT: "the Lean checker accepted the certificate of mode replace, with registers
       free (not paired one to one), assuming inputs held at constants: scan_en=0,
       test_mode=0; the golden powers up in whatever state serves; control_rule: off; boxes,
       compared at their pins alone: 9". 1,306 compare points: 49 outputs and 1,221 pins
       of the nine macros (1,204 data, 17 clock); 0 differences
   * - ``make equiv-release-fail`` (bank mux select inverted in a scratch copy of the RTL,
       budget 180 s)
     - 2 min 53 s (eqcheck 173 s)
     - 2
     - not proved; "points that differ, with registers paired by name or behaviour (984)",
       the first ``u_regs.bank_entry_q``; "no trace"; the twin passes as planted

What the claim covers: every power-up of release 1.3's netlist acts as one of this RTL with
``test_mode`` and ``scan_en`` held at 0, at the 49 outputs and at every macro pin. The
reference's registers without a counterpart are the wrapper's test registers (``t_read_q``:
read by nothing but the scan path; ``t_rdata_q``: read only through the mux, which selects the
macro with ``test_mode`` = 0, and clocked by an ICG enabled by ``test_mode``) and the
capacity copies; in mode replace the reference may power up in any state, and the search found
the copies equal to ``cap_q`` (they reset to the same value and load the same data on the same
condition); the checker accepted that relation in the certificate, it was not given. The claim
is one way (1.3's behaviours are among this RTL's); with release 1.3's own sign-off
(netlist equal to its RTL) it ties this RTL in the functional mode to release 1.3's RTL.

Attempts that did not decide (kept as records, not as passes):

.. list-table::
   :header-rows: 1

   * - job
     - time
     - exit and eqcheck's words
   * - reverse: reference release 1.3's RTL, implementation this RTL's netlist, hints from its
       synthesis, otherwise as above
     - 1 min 46 s
     - 2: "no-proof no relation between the registers was found; name the reset, which may be
       ring_rst_n=0, rst_n=0, trst_n=0: without it the candidate may start in a state that the
       golden lacks". Unpaired: 39 ``t_rdata_q`` and 38 capacity copies of the implementation
   * - the same with ``reset: {rst_n: 0, ring_rst_n: 0, trst_n: 0}``, ``reset_cycles: 4``
     - 18 min 37 s
     - 2: "budget-exhausted the search for a relation used up its share at 1113 s; no-proof no
       relation between the registers was found; the reset leaves registers unset, so it may hold
       with unset_registers: chosen_after_reset"; 25 capacity copies still without partner
   * - the same with ``unset_registers: chosen_after_reset``, 3 threads
     - 17 min 45 s
     - 2: "budget-exhausted ... at 1061 s; no-proof no relation between the registers was found"
   * - planted twin with budget 1500 s
     - 13 min 21 s (eqcheck 799 s)
     - 2: "no-proof no relation between the registers was found; name the reset ..."; 984
       differing points
   * - planted twin with the reset named, budget 900 s
     - 13 min 24 s
     - 2: "budget-exhausted ... at 801 s"; no trace

So the reverse direction (each behaviour of the new netlist one of release 1.3's) is not shown:
the search does not relate the implementation's three capacity registers to the reference's
one within 1,500 s. And eqcheck finds no run that carries the planted difference to a port; the
twin therefore shows only that the check does not pass a functional change in the wrapper, and
that eqcheck names the differing points. Exit 2 is a failure of ``make equiv-release``.

Combinational loops
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``make loop-check``: RTL (``tools/loop_check_rtl.tcl``: elaborated with the kit's ICG
       and the macros as boxes, processes and hierarchy flattened, the check pass) and
       ``build/synth/rut.v`` (``scripts/loop_check.py``)
     - 15.6 s
     - LOOP CHECK PASS: RTL 0 problems; netlist 65,480 cells, 56,327 nets driving 196,902 pass
       arcs, 0 loops
   * - ``make loop-check-test``
     - 24.5 s
     - loop-free small netlist 0 loops; planted small netlist 2 loops (``b_wd``, ``m_rd``,
       ``x_fold``; ``l1``, ``i_l``); RTL with ``tests/cases/loop_rf_wrap.patch`` 8 loops, one in
       each count bank (``fold[0]``, ``t_rdata[0]``, ``w_rdata[0]``); each fails the plain check
   * - ``scripts/loop_check.py`` on the trial layout's ``9_final.v`` (by hand)
     - 9.2 s
     - LOOP CHECK PASS: 75,832 cells, 206,602 pass arcs, 0 loops

No loop in the structure means none in func, capture or shift: held inputs only take arcs away.

Wrapper cost and DR-14
----------------------

``make wrapper-cost-write WRAPPER_COST_FLOORPLAN=build/pnr-wrap/1_floorplan.log`` wrote the
generated section "Macro test wrapper cost" of ``doc/plan.rst`` (the floorplan log copied from
the trial layout of this RTL into ``build/pnr-wrap``); ``make wrapper-cost`` with the same variable passes
(18.5 s), ``make wrapper-cost-fail`` fails the stale case as planted (20.8 s). Figures: 103 test
flops, 551 mux cells, 9 ICGs as estimated; 568 XOR2 equivalents against 589 and 578 inverters
in the fold that the estimate lacks; 214.22 um2 after the scan swap against about 190; with the
capacity copies and the ``test_mode`` buffers 232.24 um2, 89% of the synthesis growth of
249.93 um2; floorplan 54.95% against 54.09%.

``scripts/scan_scope.py`` on the trial layout (``build/pnr-wrap/9_final.v``,
``build/pnr-wrap/scan_chains.txt``, 15.7 s): 246 one-input cells between a fold branch and a
macro pin (180 named ``hold*``, 48 ``rebuffer*``, 18 from synthesis; 150 of them at the link
memory's inputs), all 246 among the 263 cells of shadow (b); 25 of 1,204 data pin bits
meet logic before a branch (21 in banks 5 and 6). Shadow (a) 0, (b) 263, against 621 and
1,589 on release 1.3's layout. ``make scan-scope`` on release 1.3's layout still passes (no
wrapper, section unchanged); ``make scan-scope-test`` passes with the DR-14 case and its
planted extra hold buffer.
