Setup path, input paths and clock entry (R6-6)
==============================================

Trials on the release 1.2 layout (58a8d19's flow at 12dfc1f, build of the
release run) and on the release 1.1 flow (cce1cef) rerun on the same netlist
(``rtl/`` and ``tools/synth.tcl`` equal between the two), 4 threads. The trials
are not flow stages; each changed one thing and was judged at placement, at
global route or at the clock tree, before routing. Timing is the flow's own
(laypnr, func, SS unless named, the SDC's derates; SPEF on routed stages);
sign-off read +93.4 ps where the flow reads +86.4 to +88.3 ps on the 1.2
layout. Measurement scripts: ``scripts/path_place.tcl`` (``make path-place
PATH_STAGE=STAGE``: paths with the place of each cell, unit centroids, cone
endpoints, every port's path) and ``scripts/clock_entry.tcl`` (``make
clock-entry CLOCK_STAGE=STAGE``: insertion and spread at SS, TT and FF;
``make clock-trial CLOCK_PIN="clk X Y"``: the tree built again with the pin
moved, in ``build/clock-trial``).

The ``cap_q`` path on the 1.2 layout
------------------------------------

``u_regs.cap_q[1]`` to ``g_bank[5].u_bank.band_q[10]``, +88.3 ps (sign-off
names ``band_q[6]`` of the same adder, +93.4 ps):

.. list-table::
   :header-rows: 1

   * - point
     - cell
     - place (um)
     - step (um)
   * - ``u_regs.cap_q[1]`` QN
     - SDFHx1
     - 118.67, 96.53
     -
   * - ``rebuffer4293``
     - BUFx10 (SLVT)
     - 119.72, 96.53
     - 1.1
   * - ``rebuffer4335``
     - INVx6 (SLVT)
     - 165.62, 96.80
     - 46.2
   * - ``rebuffer212``
     - INVx11 (SLVT)
     - 183.74, 84.92
     - 30.0
   * - 18 ``FAx1`` (carry ripple), INV, 2 FA, AND2, INV, 2 AO32
     - LVT, SLVT
     - 179.4 to 181.3, 67.4 to 72.2
     - 16.9, then under 2 each
   * - ``g_bank[5].u_bank.band_q[10]`` D
     - SDFHx1
     - 182.01, 69.80
     - 0.9

Budget of the path (``report_failing_paths``): clock-to-Q 71.1 ps, logic
891.1 ps, buffers 68.7 ps, wire 41.5 ps (29.2 ps at the best wires), skew
-40.9 ps (the capture leaf 55 ps before the launch leaf, 14.1 ps of CRPR
back), uncertainty 35 ps, setup 13.3 ps; 107 um from pin to pin.

What pulls ``cap_q``: its 19 bits reach 2,043 endpoints in the band logic of
each of the eight banks, 19 in the victim selector and 19 in ``u_regs`` (read
back). The band logic of banks 0 to 3 sits west of the bank row (x 50 to 74,
y 110 to 130 um), that of banks 4 to 7 east of it (x 164 to 201, y 58 to
95 um). ``cap_q[1]`` stands between the two clusters, 80 um from bank 0's
adder and 87 um from bank 5's; the other carry-in bits also left ``u_regs``
for the middle (``cap_q[0]`` 143.5, 80.9; ``[3]`` 105.5, 83.6; ``[4]`` 121.7,
76.0 um), while the rest of ``u_regs`` (548 registers, centroid 83.9, 46.1)
follows its sources in the link manager, the resets and the BIST. So
``u_regs`` is not pulled away from the banks on this path: it is a broadcast
register between two clusters about 130 um apart. A placement region for
``u_regs`` pulls ``cap_q`` back south, and none shortens the longer leg below
about 65 um; not tried further.

Release 1.1 against 1.2, same netlist
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage (func, SS)
     - 1.1 flow (cce1cef)
     - 1.2 flow (12dfc1f)
   * - 4_place, ``cap_q`` to ``band_q``, ideal clocks
     - +36.6 ps (``cap_q[0]`` at 143.1, 86.8 um)
     - +35.1 ps (``cap_q[0]`` at 143.5, 80.9 um)
   * - 6_cts worst setup
     - +19.6 ps
     - +53.1 ps
   * - 7_grt, routed estimate before repair
     - -9.6 ps (1 endpoint)
     - +39.2 ps
   * - 7_grt after ``repair_timing -setup -setup_margin 5``
     - +125.3 ps (242 cells up-sized)
     - +75.4 ps ("No setup violations found"; 142 up, 145 down, 217 Vt)
   * - 9_final
     - +135.4 ps (sign-off +140.1)
     - +86.4 ps (sign-off +93.4)

The placement did not lose the 47 ps: the geography and the placement-stage
slack are the same. The global-route repair acts only on endpoints under its
5 ps margin; 1.1's one -9.6 ps endpoint set off its all-cells sizing pass, and
1.2's routed estimate met, so that pass sized for area.

Global-route setup margin
-------------------------

From the 1.2 ``6_cts.odb``, ``flow/grt.tcl`` with only the margin changed:

.. list-table::
   :header-rows: 1

   * - margin
     - 7_grt SS
     - cells resized (up / down / Vt)
     - buffers
     - SLVT share at 7_grt
     - 9_final SS setup / FF hold
   * - 5 ps (1.2)
     - +75.4 ps
     - 504 (142 / 145 / 217)
     - 0
     - 0.88%
     - +86.4 / +11.5 ps
   * - 50 ps
     - +117.7 ps
     - 1,680 (629 / 26 / 1,025)
     - 0
     - 2.04%
     - +124.2 / +11.5 ps
   * - 100 ps
     - +173.6 ps
     - 2,366 (910 / 96 / 1,360)
     - 0
     - 2.73%
     - +176.2 / +10.5 ps
   * - 150 ps
     - +194.8 ps
     - 4,573 (1,641 / 298 / 2,634)
     - 329
     - 3.78%
     - not routed

Taken: 100 ps (8% of the period). Eight paths stood within 86 to 97 ps on the
1.2 layout (``cap_q`` to ``band_q`` of five banks, bank 5's ``s1_unit_q`` to
``s2_entry_q``, the ``u_regs`` underflow counter, bank 0's macro read data to
``s2_entry_q``);
all move past +170 ps, and 150 ps doubles the changed cells for 21 ps more.
The repair takes 16 s longer. On the new layout the ``cap_q`` path reads
+207.5 ps (its logic 764.8 ps after up-sizing); the worst path is
``u_victim.u_score.g_lane[0].u_lane.parts_q`` to ``numerator_q`` (+176.2 ps,
logic 906.7 ps, wire 24.5 ps): logic depth, not placement. Hold at FF reads
+10.5 ps in the flow on ``u_victim.u_score.g_lane[0].u_lane.parts_q[32]`` QN
to ``parts_q[38]``/SI, a scan path whose capture leaf is 27 ps late: the
finish stage repairs hold to 10 ps beyond the uncertainty (``flow/finish.tcl``)
and left this one at 10.5.

Input paths
-----------

``ins_data[47]`` to ``u_intake.ins_epoch_q[7]`` on the 1.2 layout: pin (0.04,
73.84) -> ``input108`` BUFx2 (1.59, 73.03) -> XOR2 (1.86, 72.50) -> AND3 (2.19,
70.06) -> INVx2 (10.64, 69.80) on a 55.9 um net -> repair BUFx4 -> AO32 (4.43,
72.77) -> three hold buffers -> ``ins_epoch_q[7]`` (4.78, 73.03); 434.6 ps from
pin to D, +213.2 ps. ``ins_data[47:46]`` is the insert opcode:
``ins_take = ins_valid & ins_ready_q & (opcode is OPEN or CLOSE)`` enables the
insert holding registers (``rtl/rut_intake.sv``), so the pin decodes an
enable and its fanout before any register. After the margin change the same
bus reads 362.7 ps and +286.6 ps (to ``ins_count_q[7]``, 12 um from the pin).
Meeting "a single cell and its wire" would need these pins registered before
the decode, a cycle more at the insert and decrement ports: an RTL and
interface change, not made. doc/integration.rst ("Port budgets") now states
the block side per bus from ``scripts/path_place.tcl`` on the final layout.

Clock entry
-----------

The ``clk`` tree on the 1.2 layout (SS, late): pin (52.81, 0) -> root BUFx24
(49.4, 12.7) at 45.9 ps -> 115 um trunk -> first branch BUFx8 (101.4, 75.1) at
109.7 ps -> four more levels -> 320 ps at ``cap_q[1]``. The first branch
stands at the registers' centre. CTS trials (``flow/cts.tcl`` on the 1.2
``5_scan_stitch.odb`` with only the pin moved, placement estimate, func; mean
insertion / register arrival spread, derates included):

.. list-table::
   :header-rows: 1

   * - ``clk`` pin
     - SS
     - TT
     - FF
   * - south, x 52.812 um (pin map)
     - 299.8 / 64.8 ps
     - 222.5 / 47.9 ps
     - 178.2 / 40.1 ps
   * - south, x 68.460 um (east end of the south stretch)
     - 296.3 / 64.4 ps
     - 219.6 / 47.2 ps
     - 175.7 / 39.3 ps
   * - west, y 76.044 um (north of the insert group)
     - 314.1 / 64.7 ps
     - 234.4 / 48.0 ps
     - 188.7 / 42.0 ps

No legal pin site is within 100 um of the first branch (the south stretch
ends 1 um west of the link macro; the north edge is the bank row and the
keep-out and no pin edge). The best site saves 3.5 ps of insertion at SS and
none of the spread, which the levels below the first branch make: not worth
a pin the chip must follow. ``clk`` stays where ``flow/pin_map.toml`` puts
it. The review's figures: 296 ps is ``ring_clk``'s mean insertion (``clk``:
289 ps at SS), and 41.7 ps is the worst clock slew; the sign-off skew figure
is 45.7 ps.

Result on the layout with the 100 ps margin
-------------------------------------------

The layout of this change (placement and tree of release 1.2, 7_grt onward
rebuilt), ``signoff run signoff/rut.toml --only slack,electrical`` (slack 87
of 87, electrical 25 of 25) and ``make checks-final`` (12 of 12):

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS / TT / FF
     - hold SS / TT / FF
     - SLVT share
   * - release 1.2
     - +93.4 / +352.2 / +450.2 ps
     - +31.5 / +18.7 / +11.0 ps
     - 0.90%
   * - 100 ps margin
     - +181.5 / +398.9 / +471.0 ps
     - +26.1 / +18.8 / +10.3 ps
     - 2.8% (2,075 of 74,111)

``signoff run signoff/rut.toml --only power,ir`` on the same layout: power 5 of
5 and IR 2 of 2 pass; burst power 65.70 mW against 65.67 mW of the release 1.2
run (leakage 1.301 against 1.275 mW), IR drop 1.48% as before.

Worst setup at SS: ``u_victim.u_score.g_lane[0].u_lane.parts_q[32]`` to
``numerator_q[31]``, logic depth. Hold at FF, 0.7 ps under release 1.2, on
``u_victim.u_score.g_lane[0].u_lane.parts_q[32]`` QN to ``parts_q[38]``/SI, a
direct scan connection: it reads 10.4 ps before the finish stage's hold repair,
above that repair's 10 ps target, so it gets no buffer; on release 1.2 the same
connection read 9.9 ps, took a BUFx2 and ended at +22.6 ps, and the worst was
``u_mbist.u_lk_seq.wdata_q[16]`` to ``[17]``/SI at +11.0 ps (+12.0 ps now).

Not run on this layout: the whole sign-off (rebuilt views and the other
checks), the chain flush with its polarity cross-check and the model
comparison.
