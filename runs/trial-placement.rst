Trial placement
===============

The first full pass of the flow on the RTL as it stood: synthesis at SS, floorplan, scan swap,
power grid, timing-driven placement and scan stitch, at 1.25 ns with LANES = 4. The clock tree,
routing and hold repair are not part of this run.

Synthesis gave 71,672 cells (14,965 registers) and 16,331 um2 with the nine macros
(5,634 um2). The floorplan sized the core at 54.0% for the cells with their scan twins, the taps
and the macros over the core less the keep-out, which gave a die of 247.9 x 137.7 um, well above
the first cut of 206 x 114 um because the netlist is over 40% above the planned 50,000 instances.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack (ps)
     - setup TNS (ps)
     - worst hold slack (ps)
   * - func
     - +45.5
     - 0
     - +9.4
   * - capture
     - +45.5
     - 0
     - +9.4
   * - shift (10 ns)
     - +888.5
     - 0
     - -12.4
   * - mbist
     - +45.5
     - 0
     - +9.4

The setup goal of -62 ps is met with 107 ps to spare. The worst path runs from the capacity
register ``u_regs.cap_q`` through a ripple of 18 full adders into a bank's band register
(``g_bank[4].u_bank.band_q``); synthesis chose the ripple since the path met its estimate.
Shift hold misses by 12 ps before the tree; hold repair follows clock tree synthesis.

The placed design holds 79,758 instances, taps, port buffers, 634 buffers of the scan_en tree and
two lockup latches included. Placed cells fill 55.3% of the core less the keep-out, 1.3 points
over the floorplan's 54.0% from port buffers and design repair. SLVT cells are 0.7% of the
cells. The 16 chains hold 916 or 917 registers each.

Not run: clock tree, routing, extraction, signoff timing, hold repair.
