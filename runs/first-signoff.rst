First whole sign-off
====================

The block went from RTL to GDS in 2.5 minutes of layout (8 threads) and through a
whole ``signoff run`` in 40 minutes (``-j 4``), on the RTL and flow of commit
6c9911f with LANES = 2.

Layout. The clock tree hangs the macro clock pins on the register tree after it
is built; the ring tree gets a delay chain to the core tree's mean arrival, so
that shift-mode crossings need no mass of hold buffers. Global route left 26
gcell overflows on M6, which detailed routing cleared: 0 router violations.

::

    9_final: ss_func setup WNS 67.6 ps TNS 0.0 ps, hold WNS 24.8 ps TNS 0.0 ps
    9_final: ff_func setup WNS 378.8 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps
    9_final: 0 router violations

Sign-off (report in ``build/signoff/rut``; excerpt)::

    PASS  slack        87 of 87 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9896 % (at most 2.4), 27.9 mV at g_bank[6].u_bank.u_ram.u_macro (180.49, 114.168)
            fail drop/VSS: 3.4297 % (at most 2.4), 24 mV at g_bank[3].u_bank.u_ram.u_macro (127.398, 114.552)
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    SIGNOFF FAIL rut (not signed off): 25 passed; failed: mutants, structure, ir, record

Figures: setup slack +95.9 ps, hold +7.0 ps, 71,879 placed cells, power 66.1 mW
on the burst workload, clock skew 44 ps, clock latency 293 ps, port skew 16 ps.

Causes and what followed. ``structure`` named the two reserved insert bits as
unread inputs; they are now listed under ``[[allow]]``. The IR run read feed
points of the previous outline, 9.8 um wider, so some fell off the present straps;
the sources were pasted again from the flow's bump map and ir is run again.
Mutants need sharper bench checks (README lists the survivors). The chain flush
on the routed netlist passed: 16 chains, every bit back after exactly the chain's
length.
