Power grid trial
================

Question: what brings the static drop at the burst (limit 2.4% per rail, 16.8 mV
at 0.7 V) under its bar on the first whole sign-off's layout?

Method: ``make pdn-trial`` reads the routed database (9_final of the first
whole sign-off, RTL efb9456), removes the supply wires and pins, builds the grid
again from ``flow/pdn_grid.tcl`` with the trial's strap sets, and writes a DEF
and its bump feed points. ``signoff run --only ir`` on a scratch configuration
that names that DEF and those points judged each trial; cells, netlist and
activity are the layout's own, so only the grid and the feed points differ.

Cause read from the first run's ``ir/VSS.voltage.csv``: the drop is highest at
the eight count-bank macros on the north edge, 4.4 mW each at the burst (Liberty
plus the specification's 1.2 mW), 35 mW on 2,250 um2. Each macro hung on one
0.12 um M5 strap a net (5.4 um pitch over an 8.36 um wide macro), with one M7
strap; cells beside the banks already sat 20 mV down, so the M8/M9 spread
(1.6 um straps, 20% of the area a net) added to it.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - feed points
     - VDD
     - VSS
   * - first whole sign-off, present outline
     - M8/M9 1.6 um at 8 um; banks on the core straps
     - one 1.6 um point a strap under each pad
     - 3.44% (24.1 mV, bank 5)
     - 4.66% (32.6 mV, bank 2)
   * - E1, same layout
     - as above
     - the strap tiled over the pad's 16 um
     - 3.05%
     - 3.61%
   * - T0, grid rebuilt unchanged
     - as above (repeats E1: the trial method holds)
     - tiled
     - 3.03%
     - 3.60%
   * - T1 (taken)
     - M8/M9 2.0 um (deck maximum) at 6 um; banks: M5 at 1.08 um, M6 and M7 at 2.7 um
     - tiled
     - 1.27% (8.9 mV, bank 5)
     - 1.48% (10.3 mV, bank 2)
   * - T2
     - T1 with the core's M7 at 5.4 um
     - tiled
     - 1.23%
     - 1.40%

Decision: T1. T2 gains 0.08 points for twice the M7 straps on the top signal
layer, which the routing needs more. The feed points follow the architecture's
bump model (each bump fed as the M9 strap points under its 16 um pad): the
points now tile each strap's length under the pad instead of standing at its
centre alone. The layout is rebuilt from the grid stage with T1; its drop is
judged again by the whole sign-off run.
