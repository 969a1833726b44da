Integration notes
=================

``rut`` is a hard block: chip integration places its GDS and LEF, times it from
its Liberty views, and connects it by the ports of ``interface.rst``. This page
lists what the chip level has to provide and what it can rely on.

Views
-----

``make views`` writes the hand-off set under ``build/handoff``: the GDS, a LEF
abstract, Liberty for the SS, TT and FF corners (each written in a session of
its own, so that the fast view does not carry slow delays), the scan-inserted
netlist, the SPEF of each corner, the SDC of each mode, and the scan chain order.
Those views are built from committed files and are not committed themselves.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 800 MHz; pin near the middle of the south edge
   * - ``ring_clk``
     - 100 MHz; at least 58 MHz (see the register ring)
   * - ``tck``
     - 25 MHz at most
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - asynchronous assertion, any release; minimum lengths in ``interface.rst``

The three clocks are asynchronous to each other and to the rest of the chip.
In shift mode ``clk`` and ``ring_clk`` must be driven by the same 100 MHz tester
clock: the chains cross between the two trees through lockup latches.

Port timing
-----------

The block's constraints assume these external delays, counted from the mean
clock arrival at the block's registers; the chip level must meet them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - edge
   * - ``dec_*``, ``ins_*``
     - ``clk``
     - 500 ps
     - west
   * - ``vic_*``
     - ``clk``
     - 560 ps
     - east, south of the keep-out
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - south
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns (``tdo`` from the falling edge)
     - south
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - 40% of the period
     - south

Every output comes straight from a register and every input goes into one, so
the block's side of each budget is a single cell and its wire.

Floorplan and power
-------------------

The block is a rectangle of 1.8:1 at 54% utilisation with a 30 x 24 um
keep-out at its north-east corner, free of cells and of every shape on M1 to
M4, reserved for the die's process and temperature monitor. Signals use M1 to
M7; M8 and M9 carry only VDD and VSS, and the chip's bumps land on the M9
straps at a 50 um pitch in a checkerboard of VDD and VSS.

The link macro is rotated with its pins facing north. The layout was made with
an abstract of it whose M4 power straps and obstruction start 0.3 um inside the
pin edge (``flow/derive_views.py``); the kit's placeholder abstract gives no
pin access in that orientation. The memory that the chip uses in its place must
leave that 0.3 um edge free of M4 metal other than its pins.

Register ring
-------------

The block is node 1 of the ring (``NODE_ID`` of ``rut_ring``). The ring master
must leave at least one idle cycle between frames, must retry a write or read
request answered with flag 0, and polls for read data with read-return frames.

Test
----

Scan: ``test_mode`` = 1 for the whole scan test; ``scan_en`` = 1 while shifting;
16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chain order, with each
chain's length and the inversions of its scan cells, is written by the layout
flow (``scan_chains.txt``). BIST: through the TAP only, as ``interface.rst``
describes; it erases every count and list, so the FTL must reopen all units
after it.
