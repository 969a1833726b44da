Fifth whole sign-off (failed)
=============================

Layout of 4cf8c33 (RTL with the review's R3 fixes), ``make signoff``, stopped after 22 minutes.

What failed
-----------

- ``power`` and ``ir``: sign-off runs the power workload (``+test=burst``, signoff/rut.limits.toml
  ``[power]``) and judges its activity with ring_clk at the signed-off 10 ns. The burst test of that
  commit moved the register ring to a 2.7 ns period once its measuring window had closed, to read
  its lists back faster, so the workload ran ring_clk 3.7 times faster than sign-off's clock and the
  two checks refused the run.
- The 21 checks that had ended by then passed; the run was stopped there, since both failures had
  one cause in the bench and the layout was not in question.

The report's own lines were not kept: build/signoff/rut was emptied by the next run, so the cause
above is taken from the bench of 4cf8c33 and the fix, not from a quoted report.

Fix and result
--------------

- 9ecbd7e: the burst keeps the 10 ns ring after its window (tb/, ``+test=burst``); the figures of
  the window are unchanged, since the window itself always ran at 10 ns.
- Sixth whole sign-off, layout of 9ecbd7e: SIGNOFF PASS, power 65.8 mW at the burst, drop 1.49%
  (runs/runs.rst).
