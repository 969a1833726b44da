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
