Link macro pin access and LANES = 2
===================================

The first detailed route of the block stopped at once with DRT-0073: none of
the 92 pins of the link macro (``fakeram7_2048x39``) had an access point. The
floorplan turns that macro (MYR90) so that it lies along the south edge with its
pins facing north, because it is longer (166.6 um) than the die is tall.

::

    [WARNING MPL-0036] Orientation MYR90 specified for macro u_links.u_ram.u_macro is a right angle rotation. Snapping is not possible.
    [ERROR DRT-0073] No access point for u_links.u_ram.u_macro/rd_out[0] (fakeram7_2048x39). 92 pins have none

Two causes were found with ``pin_access`` on the floorplan alone. The pins were
off the M4 and M5 tracks, since placement cannot snap a turned macro; moving the
macro by under a pitch put every pin centre on both grids, but all 92 pins still
had no access. The kit's abstract runs the macro's M4 VDD and VSS straps from
48 nm off the pin edge across the macro and covers the macro with an M4
obstruction, so a pin can only be reached by an M4 wire along the edge, which is
the non-preferred direction once the macro is turned. Cutting back the
obstruction alone left 23 pins (those beside a strap end) without access;
cutting back straps and obstruction by 0.3 um left none.

.. list-table::
   :header-rows: 1

   * - abstract of the link macro
     - pins without access
   * - kit abstract, off track
     - 92
   * - kit abstract, on track
     - 92
   * - obstruction cut back 0.2 to 1.0 um
     - 23
   * - straps and obstruction cut back 0.3 um
     - 0

The layout now uses that derived abstract (``flow/derive_views.py``), which
the integration notes list as a requirement on the memory that takes the
placeholder's place.

The same run set ``LANES``: the whole block synthesized to 71,672 cells with
four lanes, 64,676 with two and 83,906 with six, against a plan of about
50,000. Two lanes come nearest. With them and the final RTL: 63,883 cells,
die 238.1 x 132.3 um, and after placement and scan stitch a worst setup slack
of +31.6 ps at SS with ideal clocks.
