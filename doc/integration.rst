Integration notes
=================

``rut`` is a hard block: chip integration places its GDS and LEF, times it from
its Liberty views, and connects it by the ports of "Reclaim-unit tracker:
interface specification" (``interface.rst``). This page lists what the chip
level has to provide and what it can rely on: views, clocks and modes, port
budgets, crossings, resets, floorplan, memories, supply and bumps. Figures that
come from a layout run are generated from that run where the table "Run
figures: generated and checked" at the end says so, and typed where it says
they are; everything else follows from committed files, which each section
names.

Hand-off files
--------------

``make handoff`` collects the set in ``build/handoff/`` from the layout stage
``FINAL_STAGE`` (``9_final``, or ``10_eco`` after an ECO) with a SHA-256
manifest (``flow/backend.mk``, target ``handoff``). ``make views`` alone writes
only the abstract, the Liberty views and the per-mode SDC, into
``build/pnr/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``rut.gds``
     - layout; the nine macros are black boxes (the kit ships no macro GDS), so
       the chip merges the delivered memories' GDS
     - ``make gds`` (``flow/gds.py``)
   * - ``rut.def``
     - routed layout with supply wiring, fill and taps
     - ``flow/finish.tcl`` (``write_routed_stage``)
   * - ``rut.v``
     - routed netlist with scan, lockup latches, tree and repair cells; fill,
       decap and tap cells left out
     - ``flow/finish.tcl``
   * - ``rut.spef``
     - extracted parasitics; ASAP7 has one set of extraction rules, so one SPEF
       serves SS, TT and FF
     - ``flow/finish.tcl``
   * - ``rut_func.sdc``, ``rut_shift.sdc``, ``rut_capture.sdc``,
       ``rut_mbist.sdc``
     - each mode as sign-off reads it, test controls held, port budgets written
       against this tree's mean clock arrival (``-reference_pin`` on an internal
       register): for flat timing of ``rut.v`` with ``rut.spef``
     - ``make views`` (``flow/views.tcl``)
   * - ``rut.lef``
     - abstract: 221 pins; VDD and VSS as their 2 um M9 straps over the full
       height plus edge stubs on M8 and M9; obstruction on M1 to M9 over the
       whole outline but the keep-out (M1 to M4, implants) and the signal
       pins' access channels ("Keep-out" below)
     - ``make views`` (``flow/views.tcl``, ``flow/abstract_cut.py``)
   * - ``rut_MODE_ss.lib``, ``rut_MODE_tt.lib``, ``rut_MODE_ff.lib`` (MODE
       ``func``, ``shift``, ``capture``, ``mbist``)
     - timing models of each mode with the built tree, one corner a session
       (a fast view written beside slow libraries would carry slow delays),
       without the SDC's input drivers (the chip adds its own), reset arcs
       counted from the pin and a boundary-net hold guard; each pairs with
       ``rut_MODE_boundary.sdc`` ("Port budgets", "Timing models")
     - ``make models`` (``flow/models.tcl``, ``flow/model_postpass.py``)
   * - ``rut_MODE_boundary.sdc`` (MODE ``func``, ``shift``, ``capture``,
       ``mbist``)
     - the mode's budgets for its three models: clocks propagated on the
       ports, budgets against virtual clocks at the register insertion of the
       corner that ``RUT_BOUNDARY_CORNER`` names
     - ``make models`` (``flow/boundary_sdc.py``, ``scripts/register_insertion.tcl``)
   * - ``rut.scan_chains.txt``
     - order of the 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each
       chain's length, tree of each element, lockup latches named
     - ``flow/scan_stitch.tcl``
   * - ``rut.bump_feed.toml``
     - the M9 feed points under each bump pad, as sign-off used them
     - ``flow/pdn_grid.tcl`` (``write_feed_points``)
   * - ``rut_source.sdc``
     - the one SDC the four modes are read from (``SIGNOFF_MODE``)
     - ``flow/sdc/rut.sdc``
   * - ``MANIFEST.sha256``
     - SHA-256 of every file above
     - ``make handoff``

The text views (abstract, Liberty, per-mode SDC, chain order, bump feed points)
and the manifest are also committed under ``handoff/`` by ``make
handoff-views``; sign-off's ``rebuilt`` check shows each equal to the one built
from the checkout (``[[rebuilt]]`` in ``signoff/rut.toml``).

Each mode has its own timing model: ``shift`` times ``scan_en`` and the three
resets as data into every register, ``capture`` drives the registers' resets
from the pins; ``mbist`` reads func's SDC, so its model equals func's.

Clocks
------

Periods are those of ``signoff/rut.limits.toml`` (``[[timing.clock]]``) as
``flow/sdc/rut.sdc`` creates them, each clock on its own port.

.. list-table::
   :header-rows: 1

   * - clock
     - func, capture, mbist
     - shift
     - uncertainty setup / hold
     - drives
     - requirement on the chip
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns (100 MHz tester clock)
     - 35 ps / 10 ps
     - every register but the ring node and the TAP; the nine macros
     - capture pulses 1.25 ns apart or more (capture is timed at 1.25 ns)
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - 35 ps / 10 ps
     - ring node (``rut_ring``)
     - never slower than 58 MHz (17.2 ns): the register file's 32-cycle start
       window covers the node's two-stage sampling only down to that rate
       (``interface.rst``, "Register ring")
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns
     - 35 ps / 10 ps
     - TAP (``rut_tap``), ``tdo`` on the falling edge
     - 25 MHz at most

On-chip variation: 5% early and late on cells and wires
(``set_timing_derate`` 0.95 / 1.05), 10% on the macros' cell delays, whose
views are typical only. The block's clock insertion delay (mean arrival at its
registers) at each corner is in "Figures of the sign-off run".

Relations. The three clocks are asynchronous to each other and to the rest of
the chip; no clock groups are used: every crossing is bounded by a
``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold``
("Crossings"). In shift mode ``clk`` and ``ring_clk`` must come from the same
100 MHz tester clock with their edges aligned at the two pins: the SDC drops the
``clk``/``ring_clk`` exceptions in shift and times paths between the two as
synchronous, with equal edges at the pins, and the chains pass between the two
trees only through lockup latches.

Modes
-----

One SDC gives four modes (``SIGNOFF_MODE``). Sign-off and the hand-off SDC
read them with ``test_mode`` held by case analysis in every mode and
``scan_en`` held in every mode but ``shift``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - what is timed
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - 1.25 ns
     - mission paths, crossings bounded
   * - ``mbist``
     - 0
     - 0
     - 1.25 ns
     - as ``func``: registers, not ports, select the BIST paths, so ``func``
       already times every BIST path at 800 MHz
   * - ``capture``
     - 1
     - 0
     - 1.25 ns
     - at-speed capture; both resets bypass their synchronisers and drive every
       register straight from the pin
   * - ``shift``
     - 1 (case analysis)
     - timed as data: 4,000 ps on ``clk``
     - 10 ns
     - the 16 chains, and the ``scan_en`` tree from its port, so that it
       settles within the last shift cycle before the capture pulses; every
       port at 40% of its clock's period outside the block, the ring and TAP
       ports at their own budgets

The layout flow itself reads the SDC with both test controls free
(``FLOW_TEST_FREE=1``), so that shift paths get hold repair and ``scan_en`` a
timed buffer tree.

Crossings
---------

Every crossing of ``signoff/rut.toml`` (``[[crossing]]``), its scheme and the
bound ``flow/sdc/rut.sdc`` puts on it. The bounds hold in ``func``,
``capture`` and ``mbist``; in ``shift`` only the ``tck`` ones apply, as
``clk`` and ``ring_clk`` are then timed as synchronous and the resets as
inputs ("Port budgets"). The synchronisers are
``rut_sync`` (two flops, level in); the reset synchronisers are
``rut_rst_sync`` (two flops, asynchronous assertion, not on the scan chains,
bypassed when ``test_mode`` = 1).

.. list-table::
   :header-rows: 1

   * - from (clock)
     - to (clock)
     - scheme
     - bound
   * - ``u_ring.req_q`` (``ring_clk``)
     - ``u_regs.u_sync_req`` (``clk``)
     - synchroniser; held in reset with the ``clk`` domain while BIST runs
     - 1,250 ps, ``ring_clk`` to ``clk``
   * - ``u_ring.req_we_q``, ``req_addr_q``, ``req_wdata_q``
     - ``u_regs.cmd_we_q``, ``cmd_addr_q``, ``cmd_wdata_q``
     - qualified: held from request until acknowledge, taken on the
       synchronised request
     - 1,250 ps, ``ring_clk`` to ``clk``
   * - ``u_regs.ack_q``, ``u_regs.core_up_q`` (``clk``)
     - ``u_ring.u_sync_ack``, ``u_ring.u_sync_core_up`` (``ring_clk``)
     - synchroniser
     - 1,250 ps, ``clk`` to ``ring_clk``
   * - ``u_regs.rdata_q``
     - ``u_ring.ret_data_q``
     - qualified: held until the request falls, taken on the synchronised
       acknowledge
     - 1,250 ps, ``clk`` to ``ring_clk``
   * - ``u_tap.bist_req_q`` (``tck``)
     - ``u_mbist.u_req_sync`` (``clk``)
     - synchroniser; the rising-edge detect follows the level in reset
     - 1,250 ps, ``tck`` to ``clk``, every mode
   * - ``u_mbist.running_q``, ``u_mbist.done_q`` (``clk``)
     - ``u_tap.u_running_sync``, ``u_tap.u_done_sync`` (``tck``)
     - synchroniser
     - 1,250 ps, ``clk`` to ``tck``, every mode
   * - collars' ``addr_q``, ``fail_q``, ``sig_q`` (nine macros),
       ``u_mbist.cycles_q``
     - ``u_tap.dr_q``
     - qualified: changed only by a BIST start (``rst_n`` keeps them), so
       stable once done is set; captured only after the done synchroniser
     - 1,250 ps, ``clk`` to ``tck``, every mode
   * - ``rst_n``
     - ``u_rst_sync_core`` (``clk``)
     - reset synchroniser (``func``, ``mbist``)
     - 1,250 ps from the pin, no hold
   * - ``ring_rst_n``
     - ``u_rst_sync_ring`` (``ring_clk``)
     - reset synchroniser (``func``, ``mbist``)
     - 1,250 ps from the pin, no hold
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - every register of their domain (``capture``)
     - other: ``test_mode`` routes the resets around their synchronisers; the
       tester holds all three steady through capture
     - 1,250 ps from ``rst_n`` and ``ring_rst_n``, 20,000 ps from ``trst_n``
   * - ``trst_n``
     - TAP (``tck``)
     - other: asynchronous clear as IEEE 1149.1 has it; the controller leaves
       Test-Logic-Reset only on ``tms`` low at a ``tck`` edge after the
       release
     - 20,000 ps from the pin (half a ``tck`` period, before the falling-edge
       ``tdo``, IR and ``MBIST_CTRL`` registers), no hold

No data crosses without one of these schemes: sign-off's crossing check fails
on any crossing in ``func``, ``capture`` or ``mbist`` that has no entry.

Resets
------

All three resets are active low and asserted asynchronously. ``rst_n`` and
``ring_rst_n`` release through a reset synchroniser, two edges of their clock
after the pin rises; every ``clk`` and ``ring_clk`` flop then has a
synchronous reset, since the kit's scan flops have none. ``trst_n`` clears
and releases the TAP asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - clears
     - does not clear
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles, ``clk`` running
     - every ``clk`` register: ports, intake, crossbar, bank pipelines and
       queues, link manager and band table, victim selector, epoch,
       configuration and counters; the BIST controller's running and done flags,
       sequencers and bus enables (a running BIST stops and reports aborted)
     - count-bank memory contents (a unit's count and epoch are defined from
       its first open); the link memory (rewritten by the list initialisation
       after the release); BIST's request synchroniser (follows the level, so a
       reset leaves no edge behind); the BIST results, the collars' fail flags,
       first failing addresses and signatures and the cycle count (cleared at
       a BIST start); ring node; TAP
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles, ``ring_clk`` running
     - the ring node, with its acknowledge and core-up synchronisers; bytes
       arriving while it is low are not passed on
     - everything on ``clk`` and ``tck``
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` cycle
     - the TAP: Test-Logic-Reset, IR = IDCODE, ``MBIST_CTRL`` = 0 (a running
       BIST finishes, but its request is dropped, so done is not shown)
     - the TAP's running and done synchronisers; everything on ``clk`` and
       ``ring_clk``

While BIST runs, the block holds its own ``clk`` functional logic in reset
(``func_rst_n`` = core reset and not BIST hold in ``rtl/rut.sv``): every ready
and valid output is low and the ring answers busy.

Reset order. No reset has to precede another: each side of a clock-crossing
handshake waits for the other side's level to return low after a lone reset
(``interface.rst``, "Clocks and resets"). What the chip must keep:

#. At power-up hold all three low for their minimum times with ``clk`` and
   ``ring_clk`` running; a synchroniser releases only on its clock's edges.
#. After ``rst_n`` rises the block takes 2 ``clk`` cycles to release and
   2,048 to write every list entry free; ``dec_ready``, ``ins_ready`` and
   ``vic_req_ready`` stay low until then (``STATUS.init_done``). Keep every
   ``*_valid`` input low while ``rst_n`` is low.
#. The register file serves no request for 32 ``clk`` cycles (40 ns) after
   ``rst_n`` rises; the ring answers busy or refused and the master retries. A
   request the node accepted up to 3 ``ring_clk`` cycles after ``rst_n`` fell
   or BIST started is carried out then (``interface.rst``, "Registers").
   After ``ring_rst_n`` the node acts on no frame before it has seen
   ``ring_in_valid`` low once.
#. Start BIST (TAP, ``MBIST_CTRL`` 0 to 1) only with ``rst_n`` high: a request
   that rises while ``rst_n`` is low is swallowed, and ``rst_n`` during BIST
   aborts it. BIST erases every count and list, so the FTL reopens every unit
   after it.
#. In mission mode ``test_mode`` = 0 and ``scan_en`` = 0, static; ``trst_n``
   may stay low, which keeps the TAP in Test-Logic-Reset.

Port budgets
------------

Convention of the timing views (R6-1, R6-2): a budget counts from the block's
register clock, the reference register of the flat SDC (``-reference_pin``);
the boundary SDC gives it as virtual clocks whose early and late source latency
are that register's arrivals at each corner, with the real clocks propagated on
the models, whose arcs count from the pins; the resets under ``set_max_delay
-ignore_clock_latency`` count from the pin in the SDC and in the models. The
check that holds it: ``make model-compare`` (one-sided: no port, check, mode or
corner may read more than 1 ps more slack in the model than in flat timing of
the routed netlist), run in ``make signoff``; its figures are under "Timing
models".

A budget is the time the chip takes outside the block, as the external delay
of ``flow/sdc/rut.sdc`` (``set_input_delay`` / ``set_output_delay`` ``-max``;
``-min`` is 0 on every port). It counts from the named clock's edge at the
block's registers, the mean arrival over them (``at_mean_arrival`` of the
sign-off's SDC helper), not from the clock pin: the chip aligns its own
registers to the block's insertion delay ("Figures of the sign-off run").
An input of budget B may change no earlier than that edge and is settled B
after it; an output is valid at the pin one period less B after the edge, and
the chip captures it with no hold requirement beyond 0 ps. Limits:
``signoff/rut.limits.toml`` (``[[timing.port]]``: external delay at least the
budget, minimum 0). Every input is driven by ``BUFx2_ASAP7_75t_L`` and every
output sees 10 fF: the chip's drivers must be at least that strong and its loads
at most that heavy, or the block be timed again with its own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock (edge)
     - func, capture, mbist
     - shift
     - edge
     - layer
   * - ``clk``
     - in
     - 1
     - clock
     - 1.25 ns period
     - 10 ns period
     - south, middle of the south pins
     - M5
   * - ``rst_n``
     - in
     - 1
     - ``clk``, asynchronous
     - none outside; 1,250 ps pin to synchroniser (in capture to every ``clk``
       register)
     - 4,000 ps
     - south
     - M5
   * - ``dec_valid``, ``dec_data``
     - in
     - 4, 64
     - ``clk``
     - 500 ps
     - 4,000 ps
     - west
     - M4
   * - ``dec_ready``
     - out
     - 4
     - ``clk``
     - 500 ps
     - 4,000 ps
     - west
     - M4
   * - ``ins_valid``, ``ins_data``
     - in
     - 1, 48
     - ``clk``
     - 500 ps
     - 4,000 ps
     - west (``ins_data[1:0]`` reserved, unread)
     - M4
   * - ``ins_ready``
     - out
     - 1
     - ``clk``
     - 500 ps
     - 4,000 ps
     - west
     - M4
   * - ``vic_req_valid``, ``vic_ready``
     - in
     - 1, 1
     - ``clk``
     - 560 ps
     - 4,000 ps
     - east, south of the keep-out
     - M4
   * - ``vic_req_ready``, ``vic_valid``, ``vic_data``
     - out
     - 1, 1, 32
     - ``clk``
     - 560 ps
     - 4,000 ps
     - east, south of the keep-out
     - M4
   * - ``ring_clk``
     - in
     - 1
     - clock
     - 10 ns period
     - 10 ns period
     - south
     - M5
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``, asynchronous
     - none outside; 1,250 ps pin to synchroniser
     - 5,000 ps
     - south
     - M5
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - south
     - M5
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - south
     - M5
   * - ``tck``
     - in
     - 1
     - clock
     - 40 ns period
     - 40 ns period
     - south
     - M5
   * - ``trst_n``
     - in
     - 1
     - ``tck``, asynchronous
     - none outside; 20,000 ps pin to TAP
     - 16,000 ps
     - south
     - M5
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck`` (rising)
     - 20,000 ps
     - 20,000 ps
     - south
     - M5
   * - ``tdo``
     - out
     - 1
     - ``tck`` (falling)
     - 20,000 ps from the falling edge
     - 20,000 ps from the falling edge
     - south
     - M5
   * - ``test_mode``
     - in
     - 1
     - static
     - held: 0 in func and mbist, 1 in capture
     - held at 1
     - south
     - M5
   * - ``scan_en``
     - in
     - 1
     - static; ``clk`` in shift
     - held at 0
     - 4,000 ps (timed as data)
     - south
     - M5
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - 500 ps (40% of 1.25 ns)
     - 4,000 ps
     - south
     - M5
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - 500 ps (40% of 1.25 ns)
     - 4,000 ps
     - south
     - M5

Block side of each budget (review R6-6). Every data output leaves a register
through the inverter after its ``QN`` (the scan flops have no ``Q``), the
repeaters its distance asks for and the port buffer. The inputs are not all a
single cell and its wire: a data bit goes into its register through the
register's load-enable multiplexer (``dec_data``: also the head/tail source
multiplexer, 3 cells), but the handshake and opcode inputs decode load enables
of whole register groups before any register: ``ins_data[47:46]`` (the insert
opcode) and ``ins_valid`` form ``ins_take``, the enable of the insert holding
registers (``ins_kind_q``, ``ins_unit_q``, ``ins_count_q``, ``ins_epoch_q``,
``ins_use_epoch_q``) on a net of about 56 um; ``dec_valid[i]`` forms
``dec_push``, the enable of port i's tail and head registers; ``vic_req_valid``
and ``ring_in_*`` pass 4 to 6 cells into the selector's and the ring node's
state. Registering these pins before the decode would add a cycle at the
insert and decrement ports, an RTL and interface change this release does not
make. The worst input register, ``u_intake.ins_count_q[7]``, stands 12 um from
``ins_data[47]`` and its path runs 22.5 um: the delay is the decode, its fanout
and the hold buffers that the 0 ps input hold budget puts before the register
(3 of them, 84 ps at SS on that path), not the distance. The resets
(synchroniser, and the test-mode bypass multiplexer), ``test_mode`` (those
multiplexers) and ``scan_en`` (the scan multiplexer of every flop and the
clock gates' test enable, through a buffer tree) are as before.

Worst setup path of each bus on the final layout: cells of logic between the
pin and the register (an output's ``QN`` inverter counted), port, hold and
repeater buffers counted apart, and the block-side delay at SS (input: pin to
the register's D; output: the register's clock pin to the pin, clock-to-Q
included), as ``scripts/path_place.tcl`` reads the routed database with its
SPEF in func mode (``make path-place`` writes
``build/pnr/reports/port_paths_9_final.rst``; the table below is that file,
pasted, and no make target checks it against the run). Ports held by case analysis
in func (``test_mode``, ``scan_en``) and the unread ``ins_data[1:0]`` have no
path.

.. BEGIN path_place port_paths

.. generated by scripts/path_place.tcl (PATH_STAGE=9_final, func, SS, SPEF)

.. list-table::
   :header-rows: 1

   * - bus
     - dir
     - worst port
     - cells of logic
     - buffers
     - block side (ps)
     - slack (ps)
     - register
   * - ``dec_data``
     - in
     - ``dec_data[12]``
     - 2
     - 4
     - 211.8
     - +440.0
     - ``u_intake.head_amount_q[1]``
   * - ``dec_ready``
     - out
     - ``dec_ready[2]``
     - 1
     - 1
     - 150.1
     - +536.8
     - ``u_intake.dec_ready_q[2]``
   * - ``dec_valid``
     - in
     - ``dec_valid[2]``
     - 4
     - 5
     - 362.9
     - +288.5
     - ``u_intake.tail_amount_q[13]``
   * - ``ins_data``
     - in
     - ``ins_data[46]``
     - 4
     - 11
     - 449.1
     - +202.9
     - ``u_intake.ins_count_q[4]``
   * - ``ins_ready``
     - out
     - ``ins_ready``
     - 1
     - 1
     - 211.6
     - +476.5
     - ``u_intake.ins_ready_q``
   * - ``ins_valid``
     - in
     - ``ins_valid``
     - 3
     - 9
     - 358.8
     - +293.7
     - ``u_intake.ins_count_q[4]``
   * - ``ring_in_data``
     - in
     - ``ring_in_data[2]``
     - 6
     - 4
     - 296.1
     - +4613.2
     - ``u_ring.req_we_q``
   * - ``ring_in_valid``
     - in
     - ``ring_in_valid``
     - 7
     - 3
     - 346.5
     - +4562.6
     - ``u_ring.ret_valid_q``
   * - ``ring_out_data``
     - out
     - ``ring_out_data[2]``
     - 1
     - 1
     - 140.1
     - +4820.1
     - ``u_ring.out_data_q[2]``
   * - ``ring_out_valid``
     - out
     - ``ring_out_valid``
     - 1
     - 1
     - 136.5
     - +4824.1
     - ``u_ring.out_valid_q``
   * - ``ring_rst_n``
     - in
     - ``ring_rst_n``
     - 1
     - 6
     - 127.2
     - +1142.6
     - ``u_rst_sync_ring.meta_q``
   * - ``rst_n``
     - in
     - ``rst_n``
     - 1
     - 7
     - 174.8
     - +1096.9
     - ``u_rst_sync_core.sync_q``
   * - ``scan_in``
     - in
     - ``scan_in[9]``
     - 0
     - 3
     - 177.0
     - +446.0
     - ``u_victim.u_score.u_merge.parts_q[87]``
   * - ``scan_out``
     - out
     - ``scan_out[15]``
     - 1
     - 3
     - 326.6
     - +378.8
     - ``u_mbist.u_rf_seq.exp_q[21]``
   * - ``tdi``
     - in
     - ``tdi``
     - 3
     - 2
     - 175.1
     - +19762.1
     - ``u_tap.dr_q[0]``
   * - ``tdo``
     - out
     - ``tdo``
     - 1
     - 1
     - 259.5
     - +19699.1
     - ``u_tap.tdo_q``
   * - ``tms``
     - in
     - ``tms``
     - 5
     - 2
     - 286.8
     - +19650.0
     - ``u_tap.state_q[0]``
   * - ``trst_n``
     - in
     - ``trst_n``
     - 1
     - 3
     - 127.1
     - +19869.7
     - ``u_tap.ir_q[0]``
   * - ``vic_data``
     - out
     - ``vic_data[31]``
     - 1
     - 1
     - 198.0
     - +432.6
     - ``u_victim.vic_data_q[31]``
   * - ``vic_ready``
     - in
     - ``vic_ready``
     - 2
     - 3
     - 229.5
     - +346.1
     - ``u_victim.vic_req_ready_q``
   * - ``vic_req_ready``
     - out
     - ``vic_req_ready``
     - 0
     - 2
     - 229.3
     - +402.8
     - ``u_victim.vic_req_ready_q``
   * - ``vic_req_valid``
     - in
     - ``vic_req_valid``
     - 4
     - 2
     - 257.2
     - +321.5
     - ``u_victim.vic_req_ready_q``
   * - ``vic_valid``
     - out
     - ``vic_valid``
     - 0
     - 2
     - 281.7
     - +350.0
     - ``u_victim.vic_valid_q``

.. END path_place port_paths

Timing models
~~~~~~~~~~~~~

Pair each boundary SDC with the models of its mode: ``rut_MODE_boundary.sdc``
with ``rut_MODE_ss.lib``, ``rut_MODE_tt.lib``, ``rut_MODE_ff.lib``, and set
``RUT_BOUNDARY_CORNER`` (Tcl or environment variable: ``ss``, ``tt`` or
``ff``) to the corner of the model before reading the SDC; without it, or with
another value, the SDC stops with an error.

The models are ``write_timing_model`` of the routed netlist with SPEF, the
mode as sign-off reads it after the tree (test controls held, clocks
propagated), one corner a session, without ``set_driving_cell``
(``flow/models.tcl``), then post-passed by ``flow/model_postpass.py``. Their
arcs count from the clock pin and hold the clock insertion. The post-pass
changes two kinds of arc, each from the block's own timing:

- reset pins: in ``func``, ``capture`` and ``mbist`` the flat SDC bounds
  ``rst_n``, ``ring_rst_n`` and ``trst_n`` by ``set_max_delay
  -ignore_clock_latency`` from the pin. ``write_timing_model`` writes their
  setup arcs against the clock pin, less the registers' insertion, so a timer
  that ignores the clock latency read them about one insertion optimistic
  (release 1.2, SS: ``rst_n`` 1,367.9 ps in the model against 1,069.1 ps
  flat). The post-pass adds the model's own ``max_clock_tree_path`` to those
  setup tables: a reset arc then counts from the pin to the register, as the
  SDC does, never less than the flat path. Use them only under
  ``set_max_delay -ignore_clock_latency``; timed against a clock they are
  pessimistic by the insertion.
- hold arcs of the data inputs: ``write_timing_model`` characterises from an
  ideal ramp at the pin, while a driver with output resistance reaches the
  first stage behind the pin's RC net sooner (release 1.2, SS: 7.7 ps on
  ``scan_in[11]``, 11.6 fF). Per input, ``flow/models.tcl`` measures the
  first stage's delay with ramps and with ``BUFx2_ASAP7_75t_L`` on the routed
  net; the post-pass adds the difference to what a timer reads from the model
  (the driver into the lumped pin capacitance plus the ramp delay) to the
  pin's hold tables. A stronger driver is nearer the ramp, so the guard holds
  for every driver the block allows.

Convention (R6-2). The boundary SDC propagates the clocks on the model's
pins, so no ``min/max_clock_tree_path`` arc is taken and a timer's treatment
of those arcs under ideal clocks does not matter. Every port budget counts from
a virtual clock ``CLOCK_reg`` (``clk_reg``, ``ring_clk_reg``, ``tck_reg``) of
the real clock's waveform whose ``set_clock_latency -source -early/-late``,
per edge and corner, are the early and late arrival at the register that the
flat SDC's ``-reference_pin`` names (``scripts/register_insertion.tcl``, the
routed netlist in OpenSTA with the flat SDC's ``BUFx2_ASAP7_75t_L`` on the
clock pins). OpenSTA takes the late latency for a setup launch and a hold
capture and the early one for a hold launch and a setup capture, so inputs
time as the flat SDC times them; outputs are pessimistic by the spread S, as
the flat SDC counts an output's capture from the reference register's late
arrival for setup and its early one for hold. The exceptions of the flat SDC
name the virtual clocks beside the real ones. The release 1.2 pair (ideal
clocks, budgets on the real clocks, the register clock carried by the
clock-tree-path arcs) is dropped: ``make boundary-check`` refuses an ideal
clock, a budget against a clock on a port and a virtual clock without source
latency (planted cases in ``tests/cases/boundary_*.sdc``).

Checks, on the models of this build or the committed ones
(``scripts/boundary_check.tcl``):

- ``make boundary-check``: each mode's SDC with its model at each corner
  alone; fails on a port the SDC times (external delay or ``set_max_delay``,
  not held by case analysis) that has no arc in the model, on any negative
  port slack, on the convention above, and on the SDC faults listed in the
  script. The release 1.1 pair (func model with ``rut_shift_boundary.sdc``)
  fails: ``input scan_en`` has no arc. ``ins_data[0]``, ``ins_data[1]``
  (unread, sign-off's ``[[allow]] unread_input``) have a budget and no arc.
- ``make port-slack-flat`` then ``make model-compare``: each port's worst
  setup and hold slack (paths from an input, to an output), model with the
  boundary SDC against flat timing of the routed netlist with SPEF and the
  flat SDC, per mode and corner, with the flat SDC's ``BUFx2_ASAP7_75t_L`` on
  every input, the clocks too, on both sides. One-sided (R6-1): it fails where
  the model reads more than 1 ps (table interpolation) more slack than the
  flat, and on a port, a check or a file missing on either side. A flat path
  that ends at a pin with no check (the resets' test-mode bypass multiplexers
  with ``test_mode`` held at 0) is left out and counted in the flat file.
  ``make model-compare-fail`` plants a model 5 ps optimistic on one input
  (the check of least pessimism), a model clocked 25 ps early, a flat file
  with a port missing, an unparsed line and no file; each must fail.

Figures of this release's comparison (generated by ``scripts/model_excerpt.py
--doc doc/integration.rst --write`` from the comparison files; ``make
model-doc-check`` fails when this section differs from them, and ``make
model-doc-fail`` shows it failing on a stale copy, ``tests/cases/model_doc_stale.rst``).
Pessimism is flat less model slack.

.. BEGIN model_compare

.. generated by scripts/model_excerpt.py from the model comparison (make model-compare) and the flat
   port slacks (make port-slack-flat); do not edit.

.. list-table:: Worst port slack (ps, port) per mode and corner: model with its boundary SDC against flat timing of the routed netlist; pessimism = flat - model (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, model
     - setup, flat
     - hold, model
     - hold, flat
     - largest model - flat (allowed +1.0)
     - least pessimism
     - most pessimism
   * - func
     - SS
     - 204.4 ``ins_data[46]``
     - 204.4 ``ins_data[46]``
     - 34.4 ``scan_in[13]``
     - 35.5 ``tdi``
     - +0.47 ``scan_in[2]`` setup
     - -0.47 ``scan_in[2]`` setup
     - 43.3 ``scan_out[8]`` setup
   * - func
     - TT
     - 357.3 ``ins_data[46]``
     - 357.1 ``ins_data[46]``
     - 25.5 ``tdi``
     - 26.1 ``tdi``
     - +0.56 ``scan_in[2]`` setup
     - -0.56 ``scan_in[2]`` setup
     - 31.7 ``scan_out[15]`` setup
   * - func
     - FF
     - 439.0 ``ins_data[46]``
     - 438.8 ``ins_data[46]``
     - 16.4 ``ring_in_valid``
     - 18.8 ``ring_in_valid``
     - +0.51 ``scan_in[4]`` setup
     - -0.51 ``scan_in[4]`` setup
     - 26.9 ``rst_n`` setup
   * - shift
     - SS
     - 3813.1 ``trst_n``
     - 3813.2 ``trst_n``
     - 34.4 ``scan_in[13]``
     - 35.5 ``tdi``
     - +0.47 ``scan_en`` setup
     - -0.47 ``scan_en`` setup
     - 43.3 ``scan_out[8]`` setup
   * - shift
     - TT
     - 3851.4 ``trst_n``
     - 3851.3 ``trst_n``
     - 22.4 ``ring_rst_n``
     - 23.0 ``ring_rst_n``
     - +0.60 ``scan_en`` setup
     - -0.60 ``scan_en`` setup
     - 31.7 ``scan_out[15]`` setup
   * - shift
     - FF
     - 3872.8 ``trst_n``
     - 3872.7 ``trst_n``
     - 14.2 ``ring_rst_n``
     - 14.5 ``ring_rst_n``
     - +0.51 ``scan_in[4]`` setup
     - -0.51 ``scan_in[4]`` setup
     - 25.6 ``scan_out[12]`` setup
   * - capture
     - SS
     - 204.4 ``ins_data[46]``
     - 204.4 ``ins_data[46]``
     - 34.4 ``scan_in[13]``
     - 35.5 ``tdi``
     - +0.47 ``scan_in[2]`` setup
     - -0.47 ``scan_in[2]`` setup
     - 43.3 ``scan_out[8]`` setup
   * - capture
     - TT
     - 357.3 ``ins_data[46]``
     - 357.1 ``ins_data[46]``
     - 25.5 ``tdi``
     - 26.1 ``tdi``
     - +0.56 ``scan_in[2]`` setup
     - -0.56 ``scan_in[2]`` setup
     - 31.7 ``scan_out[15]`` setup
   * - capture
     - FF
     - 439.0 ``ins_data[46]``
     - 438.8 ``ins_data[46]``
     - 16.4 ``ring_in_valid``
     - 18.8 ``ring_in_valid``
     - +0.51 ``scan_in[4]`` setup
     - -0.51 ``scan_in[4]`` setup
     - 27.1 ``rst_n`` setup
   * - mbist
     - SS
     - 204.4 ``ins_data[46]``
     - 204.4 ``ins_data[46]``
     - 34.4 ``scan_in[13]``
     - 35.5 ``tdi``
     - +0.47 ``scan_in[2]`` setup
     - -0.47 ``scan_in[2]`` setup
     - 43.3 ``scan_out[8]`` setup
   * - mbist
     - TT
     - 357.3 ``ins_data[46]``
     - 357.1 ``ins_data[46]``
     - 25.5 ``tdi``
     - 26.1 ``tdi``
     - +0.56 ``scan_in[2]`` setup
     - -0.56 ``scan_in[2]`` setup
     - 31.7 ``scan_out[15]`` setup
   * - mbist
     - FF
     - 439.0 ``ins_data[46]``
     - 438.8 ``ins_data[46]``
     - 16.4 ``ring_in_valid``
     - 18.8 ``ring_in_valid``
     - +0.51 ``scan_in[4]`` setup
     - -0.51 ``scan_in[4]`` setup
     - 26.9 ``rst_n`` setup

.. list-table:: Pessimism of the models (flat - model, ps) per port group of flow/pin_map.toml, over every mode and check: least / most, with port, check and mode
   :header-rows: 1

   * - group
     - SS least
     - TT least
     - FF least
     - SS most
     - TT most
     - FF most
   * - dec0
     - -0.4 ``dec_data[14]`` setup capture
     - -0.5 ``dec_data[14]`` setup capture
     - -0.4 ``dec_data[13]`` setup capture
     - 43.1 ``dec_ready[0]`` setup shift
     - 31.5 ``dec_ready[0]`` setup mbist
     - 25.4 ``dec_ready[0]`` setup mbist
   * - dec1
     - -0.3 ``dec_data[29]`` setup capture
     - -0.4 ``dec_data[29]`` setup shift
     - -0.3 ``dec_data[27]`` setup capture
     - 43.1 ``dec_ready[1]`` setup shift
     - 31.5 ``dec_ready[1]`` setup shift
     - 25.4 ``dec_ready[1]`` setup shift
   * - dec2
     - -0.3 ``dec_data[43]`` setup capture
     - -0.4 ``dec_data[43]`` setup capture
     - -0.4 ``dec_data[45]`` setup capture
     - 43.1 ``dec_ready[2]`` setup shift
     - 31.5 ``dec_ready[2]`` setup shift
     - 25.4 ``dec_ready[2]`` setup shift
   * - dec3
     - -0.4 ``dec_data[63]`` setup capture
     - -0.5 ``dec_data[50]`` setup capture
     - -0.5 ``dec_data[50]`` setup capture
     - 43.1 ``dec_ready[3]`` setup shift
     - 31.5 ``dec_ready[3]`` setup shift
     - 25.4 ``dec_ready[3]`` setup shift
   * - ins
     - -0.4 ``ins_data[7]`` setup capture
     - -0.5 ``ins_data[17]`` setup capture
     - -0.5 ``ins_data[42]`` setup capture
     - 43.1 ``ins_ready`` setup shift
     - 31.3 ``ins_ready`` setup shift
     - 25.4 ``ins_ready`` setup shift
   * - vic_req
     - -0.2 ``vic_req_valid`` setup capture
     - -0.3 ``vic_req_valid`` setup capture
     - -0.3 ``vic_req_valid`` setup shift
     - 43.0 ``vic_req_ready`` setup shift
     - 31.3 ``vic_req_ready`` setup mbist
     - 25.5 ``vic_req_ready`` setup shift
   * - vic
     - -0.1 ``vic_ready`` setup capture
     - -0.3 ``vic_ready`` setup capture
     - -0.2 ``vic_ready`` setup capture
     - 43.1 ``vic_data[22]`` setup shift
     - 31.6 ``vic_data[6]`` setup shift
     - 25.6 ``vic_data[5]`` setup shift
   * - scan_in
     - -0.5 ``scan_in[2]`` setup capture
     - -0.6 ``scan_in[2]`` setup capture
     - -0.5 ``scan_in[4]`` setup capture
     - 2.4 ``scan_in[9]`` hold shift
     - 1.8 ``scan_in[9]`` hold shift
     - 1.5 ``scan_in[9]`` hold shift
   * - scan_out
     - 41.7 ``scan_out[0]`` hold capture
     - 29.9 ``scan_out[12]`` hold capture
     - 24.1 ``scan_out[4]`` hold capture
     - 43.3 ``scan_out[8]`` setup shift
     - 31.7 ``scan_out[15]`` setup shift
     - 25.6 ``scan_out[12]`` setup shift
   * - test
     - -0.5 ``scan_en`` setup shift
     - -0.6 ``scan_en`` setup shift
     - -0.4 ``scan_en`` setup shift
     - 1.3 ``scan_en`` hold shift
     - 0.8 ``scan_en`` hold shift
     - 1.2 ``scan_en`` hold shift
   * - reset
     - -0.4 ``rst_n`` setup shift
     - -0.5 ``rst_n`` setup shift
     - 1.0 ``rst_n`` hold shift
     - 41.1 ``rst_n`` setup capture
     - 30.9 ``rst_n`` setup capture
     - 27.1 ``rst_n`` setup capture
   * - tap
     - 0.1 ``trst_n`` setup shift
     - -0.1 ``trst_n`` setup shift
     - -0.1 ``trst_n`` setup shift
     - 27.4 ``tdo`` setup shift
     - 21.2 ``trst_n`` setup mbist
     - 19.0 ``trst_n`` setup mbist
   * - ring
     - 0.0 ``ring_in_data[5]`` setup capture
     - 0.0 ``ring_in_data[5]`` setup capture
     - 0.1 ``ring_in_data[5]`` setup capture
     - 36.6 ``ring_out_data[3]`` setup shift
     - 26.5 ``ring_out_data[0]`` setup shift
     - 20.5 ``ring_out_data[7]`` setup shift

.. list-table:: Register clock of the budgets per corner (flat timing, the reference register of the flat SDC): mean insertion, early and late arrival (the virtual clocks' source latency), spread S = late - early (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean / early / late / S
     - ``ring_clk`` mean / early / late / S
     - ``tck`` mean / early / late / S
   * - SS
     - 274.6 / 253.5 / 295.6 / 42.1
     - 286.9 / 268.5 / 304.5 / 36.0
     - 171.5 / 158.5 / 184.3 / 25.8
   * - TT
     - 208.2 / 193.0 / 223.5 / 30.5
     - 212.1 / 199.0 / 225.3 / 26.3
     - 133.5 / 123.5 / 143.3 / 19.8
   * - FF
     - 170.6 / 158.4 / 182.9 / 24.5
     - 167.8 / 157.7 / 178.0 / 20.3
     - 111.3 / 103.7 / 118.9 / 15.2

Example, func at SS, the check of least pessimism: ``scan_in[2]`` setup, model 530.17 ps against flat 529.70 ps (pessimism -0.47 ps; the comparison fails above model - flat = +1.0 ps).

.. END model_compare

TAP budget
~~~~~~~~~~

IEEE 1149.1 has TDI and TMS sampled on the rising TCK edge and TDO changed on
the falling one, so each direction owns half of the 40 ns ``tck`` period. The
SDC (``flow/sdc/rut.sdc``) applies the TAP's 20 ns as follows.

.. list-table::
   :header-rows: 1

   * - port
     - constraint
     - what it means
   * - ``tdi``, ``tms``
     - ``set_input_delay -clock tck -max 20000``, ``-min 0``
     - settled 20 ns after the rising edge, that is at the falling edge; the
       block takes the falling-to-rising half for its pin-to-register path
       and setup. The upstream device launches on that falling edge, so its
       clock-to-output and the wire come out of the block's half: the block
       needs 0.35 ns of it at SS (flat timing of the layout of 0aad5df,
       ``make port-slack-flat``: ``tck`` setup slack 19,653.2 ps on ``tms``),
       which leaves 19.6 ns for them
   * - ``tdo``
     - ``set_output_delay -clock tck -clock_fall -max 20000``, ``-min 0``
     - launched on the falling edge (t = 20 ns) and, against the falling
       edge, captured at the next falling edge (60 ns): required at the pin
       60 - 20 = 40 ns, the next rising edge. The block is allowed the whole
       half period; the 20 ns outside lie in the rising-to-falling half,
       after the next device has sampled, so the constraint keeps nothing for
       the wire and the next device's setup. ``-min 0``: TDO holds until
       clock-to-TDO after the following falling edge, 20 ns past the
       sampling edge

The constraint stays as specified (20 ns, ``signoff/rut.limits.toml``
``[[timing.port]]``); what the chip has is set by the measured clock-to-TDO.
Clock-to-TDO at the port counts from the falling ``tck`` edge at the ``tck``
pin to ``tdo``: the block's clock insertion to ``u_tap.tdo_q``, its
clock-to-output and the output buffer, 10 fF on ``tdo``, ``BUFx2_ASAP7_75t_L``
on ``tck``, 5% derate, parasitics of ``rut.spef``, one corner a session
(``make tdo-budget``, ``scripts/tdo_budget.tcl``; layout of commit
0aad5df; release 1.3 layout: 336.2 ps at SS; 1.1: 309.3 ps, the TDO pin since moved
by the pin map).

.. list-table::
   :header-rows: 1

   * - corner
     - clock-to-TDO max
     - min
     - of it, insertion to the TDO register (max)
     - left of the 20 ns half period
   * - SS
     - 447.2 ps
     - 390.3 ps
     - 187.7 ps
     - 19,552.8 ps
   * - TT
     - 323.6 ps
     - 282.0 ps
     - 144.9 ps
     - 19,676.4 ps
   * - FF
     - 251.3 ps
     - 219.7 ps
     - 120.5 ps
     - 19,748.7 ps

What remains for the chip: 20 ns less the clock-to-TDO less the chip's own
clock insertion from its TCK source to the block's ``tck`` pin, for the wire
from ``tdo`` to the next device and that device's setup. At SS that is
19.55 ns less the chip's insertion. The flat ``rut_MODE.sdc`` counts the TDO
budget from the mean ``tck`` arrival at the block's registers
(``-reference_pin``), so sign-off's required time lies that much (the mean ``tck``
insertion at the registers, about 0.2 ns at SS) after the rising edge at the pin, less 35 ps uncertainty; the figures above
count from the pin.

Floorplan
---------

Outline, frozen at RTL freeze (``flow/common.tcl``, ``flow/floorplan.tcl``;
"Reclaim-unit tracker: plan", "Floorplan"): die 238.572 x 132.570 um
(31,627 um2), 1.8:1; core 236.412 x 130.410 um, 1.08 um inside the die edge.
54% utilisation over the core less the keep-out gave it for the netlist of the
freeze; the floorplan fails a later netlist outside 53 to 55%. Coordinates
below are the block's, origin at the die's south-west corner. The link macro lies along the south edge, flush with the
core's east edge, at (70.832, 1.102) to (237.432, 21.432) um with its pins
north; the eight count banks stand in the north row west of the keep-out, which
is the die's north-east corner (review R4-1). Spare-cell clusters for metal-only
ECOs lie on a grid over the core (``handoff/rut.spare_cells.txt``; "Reclaim-unit
tracker: plan", "Spare cells").

Keep-out
~~~~~~~~

Reserved for the die's process and temperature monitor (review R4-1).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - box
     - (208.572, 108.570) to (238.572, 132.570) um: 30 x 24 um at the die's
       north-east corner, reaching the north and east die edges
   * - cells
     - none in the box
   * - M1 to M4, V1 to V4
     - no shape in the box (``scripts/check_keepout.py`` fails on any shape
       there)
   * - M5 to M9, V5 to V8
     - used: the block's wiring and supply straps on M5 and above pass over
       the box, as specified
   * - way out
     - the box lies on the north and east die edges, so the monitor's wiring
       leaves the block on M1 to M4 through those edges
   * - abstract
     - ``rut.lef`` obstructs M1 to M4 and the implant layers (LVTN, LVTP,
       SLVTN, SLVTP) everywhere but the box and the pin-access channels, and
       M5 to M9 over the whole outline but the channels; its hole on M1 to M4
       and the implants covers the box and reaches both die edges

``scripts/check_abstract.py`` (``make abstract-check``, on
``$(PNR_DIR)/views/rut.lef``) fails when an OBS or PIN rectangle on M1 to M4,
V1 to V4 or a non-routing layer of the OBS enters the box, i.e. the hole is
smaller than the box or stops short of the north or east die edge, and when
M1 to M4 or an implant layer has no obstruction outside the box; it prints
the hole found per layer. On the release-1.0 abstract
(``tests/cases/abstract_1.0.lef``, trimmed copy) it fails with 16 faults: the
hole on M1 to M4 and the four implant layers is (207.492, 107.490) to
(237.492, 131.490) um, 1.080 um short of the north and of the east die edge
(``make abstract-check-fail``).

Pin-access channels (review R5-5). No signal pin lies under an
obstruction: on its own layer each pin has a channel free of obstruction, from
the die edge along the layer's routing direction, so that the chip reaches it
with a right-way wire on that layer (M4 from the west and east, M5 from the
south) and keeps its spacing to the obstruction. The channel is the pin grown
by 0.072 um on its three inner sides: 0.156 um deep from the die edge (pin
length 0.084 um plus 0.072 um) and 0.168 um wide at a 24 nm pin. 0.072 um is
the M4 and M5 SPACINGTABLE value for a shape wider than 0.025 um, which an
obstruction is at its drawn width (USEMINSPACING OBS OFF in the technology
LEF); the end-of-line (0.024 um), end-of-line keep-out (0.048 um) and corner
(0.040 um) rules are smaller. Channels of pins at 0.096 um pitch merge into
one opening. Where the block's own metal lies inside a channel off the pin's
track (release 1.1 layout: four nets, dec_data[5], [52], [63] and ins_data[15],
whose M4 wire starts 0.037 um from the west edge beside two pins), the
abstract keeps that metal as an obstruction at its drawn size (24 nm wide,
0.024 um from the pins beside it, the spacing the rule asks for that width).
Access on another layer (a via onto the pin) is not offered: M3 and M5 stay
obstructed over the west and east pins, M4 and M6 over the south pins. The
VDD and VSS pins (M9 straps, M8 and M9 edge stubs) lie under the M8 and M9
obstruction; the chip reaches them through its bumps and grid, not by
routing.

``scripts/check_abstract.py`` also fails when an OBS rectangle on a signal
pin's layer comes closer to the pin, or to its approach from the die edge,
than the technology LEF's spacing for the two widths (0.072 um from an
obstruction wider than 0.025 um, 0.024 um from a minimum-width one), when a
pin has no right-way approach from an edge within 1 um, and when two OBS
rectangles of a layer overlap; with the routed DEF (``make abstract-check``,
``make checks-final``) it fails on any routed shape of a pin layer in the
abstract's free space other than a pin or a pin's own wire on its track. It
does not judge the supply pins and prints how many lie under an obstruction
(86 on M8, 237 on M9). On the release-1.1 abstract
(``tests/cases/abstract_1.1.lef``) it fails with 219 faults, one for each
signal pin under the M4 or M5 obstruction (``make abstract-check-fail``).

Pins and layers
~~~~~~~~~~~~~~~

Signals route on M1 to M7; M8 and M9 carry only VDD and VSS
(``signoff/rut.limits.toml`` ``[routing]``). Every signal pin stands where the
committed pin map ``flow/pin_map.toml`` puts it (review R5-2): a design
decision written by hand, not a placement result. The floorplan places each
pin from it, fixed, with no free pin placement, and fails when the netlist
and the map differ by a port, so a re-layout of the block does not move a
pin. The map gives, per group, its edge, layer, first position, pitch and
order; pin i of a group stands at first + i x pitch along the edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - layers
     - M4 on the west and east edges, M5 on the south edge; the north edge
       has none
     - M4 is horizontal and M5 vertical in the kit: each pin is reached
       right-way on its own track
   * - shape
     - 24 x 84 nm at the die edge: 0.024 um (minimum width) along the edge,
       0.084 um deep
     - the layer's least width; 0.024 x 0.084 um2 meets the 0.002 um2 least
       area
   * - track grid
     - pin centres on the floorplan's tracks: M4 y = 0.012 + 0.048 k, M5 x =
       0.012 + 0.048 k um (the platform's ``make_tracks.tcl``; the technology
       LEF's OFFSET of 0.003 and 0 um is not what the flow routes on)
     - the chip's tracks meet the pins when it places the block at a multiple
       of 0.048 um with the same 0.012 um track offset
   * - pitch in a group
     - 2 tracks, 0.096 um
     - the free track between two pins takes the via enclosures along the
       track (VIA45 0.046 um, VIA34 0.040 um) and line ends beside a
       neighbour's wire, on the chip's side and the block's
   * - between groups
     - at least 20 tracks, 0.96 um
     - each bus turns into its own group without crossing another; each clock
       pin (``clk``, ``tck``, ``ring_clk``) is a group of its own, 0.96 um
       from any other pin, so the chip can shield or double-space it
   * - bit order
     - ascending with the coordinate: from the south end on the west and east
       edges, from the west end on the south edge
     - one rule for every bus
   * - west order
     - decrement ports 0, 1, 2, 3, then the insert port, south to north,
       centred on the die's mid-height
     - the intake's slot order; the intake sits against them, the link
       manager south of them, the bank row north
   * - east
     - victim request, then victim answer, centred on the stretch between the
       link macro and the keep-out
     - the selector sits by them, between the band table and the bank row
   * - south
     - scan in, scan out, test controls with ``clk`` and ``rst_n``, TAP, ring,
       west to east; each group inside one gap between two of the core's M5
       VDD/VSS strap pairs (5.4 um pitch)
     - every south pin leaves north on its own M5 track with no strap on it;
       the ring at the east end by the ring node; ``clk`` at the middle of the
       south pins

Allowed stretches (``flow/pin_map.toml`` ``[edge]``, kept by the floorplan):
west, the whole edge facing the rows (y = 1.08 to 131.49 um); east, y =
23.432 to 106.570 um, 2 um clear of the link macro's top and of the keep-out;
south, x = 37.832 to 69.832 um, the 32 um ending 1 um west of the link macro.
``scripts/check_pin_map.py`` (``make pin-map-check``, and in ``make
checks-final``) compares every signal pin of the final DEF and of the
abstract with the map to the database unit (1 nm): edge, layer, rectangle,
the DEF's pins FIXED and its track grid the map's; it fails on a missing or
an extra pin, a swapped pair, a pin on another layer, any statement it does
not read, and VDD/VSS metal on a pin's layer within the tech LEF spacing of
its track (within 1.08 um of the west and east edges, over the whole height
on the south edge). ``make pin-map-check-fail`` shows it fail on a DEF with a
swapped pair of pins and an abstract with a pin on the wrong layer.
``scripts/check_ports.py`` still checks edges and stretches by name.

.. begin generated: scripts/pin_map.py from flow/pin_map.toml
.. Generated by scripts/pin_map.py from flow/pin_map.toml; do not edit by hand. Rerun
.. make pin-map-doc-write after a change of the map; make pin-map-doc checks this table.

.. list-table:: pin map (um, block coordinates; position = first + i x pitch along the edge)
   :header-rows: 1

   * - group
     - interface
     - edge
     - layer
     - pins
     - first
     - last
     - pitch
     - order
   * - ``dec0``
     - decrement port 0
     - west
     - M4
     - 18
     - y = 58.764
     - y = 60.396
     - 0.096
     - from the south: ``dec_valid[0]``, ``dec_ready[0]``, ``dec_data[0:15]``
   * - ``dec1``
     - decrement port 1
     - west
     - M4
     - 18
     - y = 61.356
     - y = 62.988
     - 0.096
     - from the south: ``dec_valid[1]``, ``dec_ready[1]``, ``dec_data[16:31]``
   * - ``dec2``
     - decrement port 2
     - west
     - M4
     - 18
     - y = 63.948
     - y = 65.580
     - 0.096
     - from the south: ``dec_valid[2]``, ``dec_ready[2]``, ``dec_data[32:47]``
   * - ``dec3``
     - decrement port 3
     - west
     - M4
     - 18
     - y = 66.540
     - y = 68.172
     - 0.096
     - from the south: ``dec_valid[3]``, ``dec_ready[3]``, ``dec_data[48:63]``
   * - ``ins``
     - insert port
     - west
     - M4
     - 50
     - y = 69.132
     - y = 73.836
     - 0.096
     - from the south: ``ins_valid``, ``ins_ready``, ``ins_data[0:47]``
   * - ``vic_req``
     - victim request
     - east
     - M4
     - 2
     - y = 62.892
     - y = 62.988
     - 0.096
     - from the south: ``vic_req_valid``, ``vic_req_ready``
   * - ``vic``
     - victim answer
     - east
     - M4
     - 34
     - y = 63.948
     - y = 67.116
     - 0.096
     - from the south: ``vic_valid``, ``vic_ready``, ``vic_data[0:31]``
   * - ``scan_in``
     - scan chain inputs 0 to 15
     - south
     - M5
     - 16
     - x = 41.292
     - x = 42.732
     - 0.096
     - from the west: ``scan_in[0:15]``
   * - ``scan_out``
     - scan chain outputs 0 to 15
     - south
     - M5
     - 16
     - x = 46.668
     - x = 48.108
     - 0.096
     - from the west: ``scan_out[0:15]``
   * - ``test``
     - test controls
     - south
     - M5
     - 2
     - x = 51.756
     - x = 51.852
     - 0.096
     - from the west: ``test_mode``, ``scan_en``
   * - ``clk``
     - core clock
     - south
     - M5
     - 1
     - x = 52.812
     - x = 52.812
     - 0.096
     - from the west: ``clk``
   * - ``reset``
     - core reset
     - south
     - M5
     - 1
     - x = 53.772
     - x = 53.772
     - 0.096
     - from the west: ``rst_n``
   * - ``tck``
     - TAP clock
     - south
     - M5
     - 1
     - x = 57.564
     - x = 57.564
     - 0.096
     - from the west: ``tck``
   * - ``tap``
     - IEEE 1149.1 TAP
     - south
     - M5
     - 4
     - x = 58.524
     - x = 58.812
     - 0.096
     - from the west: ``trst_n``, ``tms``, ``tdi``, ``tdo``
   * - ``ring_clk``
     - ring clock
     - south
     - M5
     - 1
     - x = 62.268
     - x = 62.268
     - 0.096
     - from the west: ``ring_clk``
   * - ``ring``
     - register ring
     - south
     - M5
     - 19
     - x = 63.228
     - x = 64.956
     - 0.096
     - from the west: ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_out_valid``, ``ring_out_data[0:7]``
.. end generated

Memories
--------

Both macros are the kit's placeholder memories (``fakeregfile_128x64`` x 8,
``fakeram7_2048x39`` x 1). Their views are typical only, timed with 10% cell
derate, and their power is Liberty's plus the specification's figure
(``[power] macro_mw``), so the memories delivered for the chip must meet the
timing and power the block was signed off with, and the placement and pin
access below.

Link memory: abstract
~~~~~~~~~~~~~~~~~~~~~

The link macro is placed rotated (orientation ``FE``) with its pins facing
north. The kit's abstract runs the macro's M4 VDD/VSS straps and its M4
obstruction to 0.048 um from the pin edge, which leaves only an M4 approach
along the edge, the non-preferred direction after the rotation: the router
found no access point on any of the 92 pins. The layout therefore used a
derived abstract (``flow/derive_views.py``, ``build/kit/fakeram7_2048x39.lef``)
whose 434 M4 straps and M4 obstruction start 0.300 um inside the pin edge, so
that a via from M5 lands on each 24 nm M4 pin square.

.. list-table::
   :header-rows: 1

   * - requirement on the delivered link memory
     - reason
   * - no M4 metal other than the pins within 0.300 um of the pin edge
     - the block's wires reach each pin by a V4 from M5 in that strip
   * - pins where the kit's abstract has them, on M4
     - the routed wires end on those squares
   * - VDD and VSS as M4 straps across the macro
     - the block's grid ties the rotated macro's M4 straps to its M6 straps
       (``add_pdn_connect -grid link -layers {M4 M6}``)

Link memory: against the kit's abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC takes the macros as black boxes with their pins, so it does not
see the memory's metal near its pins. ``scripts/check_link_macro.py``
(``make link-macro-check``) places the kit's abstract
(``$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef``: M1 to M4
obstruction over the whole macro, 92 signal pins and 434 VDD/VSS straps on
M4) by the macro's placement in the routed DEF and measures every routed shape
on M1 to M4 (signal wires at their widths, patches, via cut and enclosure
shapes, special-net wires and vias) against it. Spacing is the technology
LEF's, Euclidean: M1 to M3 ``SPACING`` 0.018 um; M4 ``SPACINGTABLE
PARALLELRUNLENGTH``, row of the wider of the two widths, 0.072 um against the
0.096 um straps and the obstruction (at its drawn width under ``USEMINSPACING
OBS OFF``). A shape of net N on the macro's pin of net N is legal on the pin;
the part of it outside the pin that overlaps the obstruction counts
(overhang).

The table and the requirement below are generated from the report of ``make
link-macro-check`` on the final DEF (``build/checks/link_macro.json``) by
``scripts/link_macro_doc.py`` (``make link-macro-doc-write``); ``make
link-macro-doc`` fails when a line differs from that report, when the report
is of another layout than ``build/pnr/9_final.def`` (SHA-256 of the DEF in the
report), or when README's DRC, LVS, routing row and open item R5-1 do not carry
its figures. The keep-off the layout was routed against is measured from the
derived abstract itself (``build/kit/fakeram7_2048x39.lef``, nearest M4 strap
or obstruction to the pin edge), the layout's from its deepest M4 past the pin
edge plus the M4 spacing.

.. begin generated: scripts/link_macro_doc.py from build/checks/link_macro.json
.. Generated by scripts/link_macro_doc.py from build/checks/link_macro.json (make link-macro-check on build/pnr/9_final.def,
.. sha256 1d40c1e56df3); do not edit by hand. After a layout change rerun make link-macro-check and
.. make link-macro-doc-write; make link-macro-doc checks this section against the report and the DEF.

.. list-table:: link macro against the kit's abstract (``make link-macro-check`` on the layout of sha256 1d40c1e56df3)
   :header-rows: 1

   * - figure
     - value
   * - placement
     - ``u_links.u_ram.u_macro``, orientation ``FE``, outline (70.832, 1.102, 237.432, 21.432) um, pins on the north edge
   * - spacing rule used
     - M1 0.018 um (M1 SPACING); M2 0.018 um (M2 SPACING); M3 0.018 um (M3 SPACING); M4 0.072 um (M4 SPACINGTABLE PARALLELRUNLENGTH 0, row WIDTH 0.025 (wider width 20.330))
   * - routed shapes examined within 0.092 um of the macro
     - 2,104 (M2 16, M3 72, M4 2,016)
   * - faulty shapes
     - **218**, on M4 (M1, M2, M3: 0); a shape may fall in more than one kind below
   * - overlap the kit's obstruction (not on an own pin)
     - 28
   * - short to a kit pin or VDD/VSS strap of another net
     - 2
   * - overhang their own pin into the obstruction (pin 0.024 um deep)
     - 163
   * - closer than the spacing rule to the obstruction, a strap or a pin
     - 110
   * - counted apart: on their own pin, no closer to a strap or pin than the kit's own pin
     - 73, nearest 0.024 um against 0.072 um
   * - signal pins reached by their net
     - 92 of 92 (placement transform verified)
   * - deepest reach of routed M4 past the pin edge
     - 0.072 um
   * - M4 keep-off the layout needs from the memory: reach + M4 spacing
     - 0.072 + 0.072 = 0.144 um
   * - M4 keep-off of the derived abstract the layout was routed against (``build/kit/fakeram7_2048x39.lef``)
     - 0.300 um; signal pins equal to the kit's: 92 of 92
   * - M4 keep-off of the kit's abstract: obstruction, straps
     - 0.000 um, 0.048 um
   * - margin: derived keep-off less the keep-off the layout needs
     - +0.156 um (+156 nm)

With the memory as the kit's abstract draws it (obstruction over the whole
outline, straps 0.048 um from the pin edge) the layout has 218 faulty shapes,
of which 2 short to the memory's pins or supply straps.

Requirement on the delivered link memory: on M4, no metal other than the 92
signal pins within 0.300 um of the pin edge, as the derived abstract has it.
The layout's M4 reaches 0.072 um past the pin edge; with the 0.072 um M4
spacing the memory's M4 must keep 0.144 um off the pin edge, 156 nm inside the
0.300 um requirement. The block's M4 of a pin's net lying beside that pin in
the outermost 0.024 um of the outline connects to the pin alone.
``make link-macro-check`` exits non-zero on this layout by the open item R5-1;
sign-off's excerpt lists it as a miss (runs/signoff-excerpt.rst).
.. end generated

Earlier layouts, same check (history, not regenerated): release 1.0, 228
faulty M4 shapes (7 shorts), deepest reach 0.168 um; release 1.1, 212 faulty
M4 shapes (one short), deepest reach 0.072 um.

``make link-macro-check-fail`` shows the check failing on a planted VIA45 on
the first VSS strap 0.132 um inside the pin edge
(``tests/cases/link_macro_via.def``), on the release 1.1 via centred on its pin
(``tests/cases/link_macro_overhang.def``), on a derived abstract whose M4
keep-off (0.200 um) is less than that case needs, and on a derived abstract
with one signal pin moved, and passing on a case with only legal shapes
(``tests/cases/link_macro_legal.def``) and on the escapes of R5-1's trials.
``make link-macro-doc-fail`` shows the section check failing on release 1.1's
section (``tests/cases/link_macro_doc_stale.rst``), on the current section
against a report of another layout, and on release 1.2's README row, which
named no view (``tests/cases/link_macro_readme_stale.md``).

Link memory: the kit's abstract as delivered (R5-1, open)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No connection to the rotated macro's pins is legal against the kit's abstract
as delivered; three escapes were tried on the global route of the layout of
fa4a1f0, pins as release 1.1 (record: runs/link-macro-escape.rst):

.. list-table::
   :header-rows: 1

   * - escape
     - against the kit abstract (``make link-macro-check``)
     - router's rules (``drt::check_drc``, the kit abstract)
     - kit deck (``asap7.lydrc``)
   * - router's own pin access
     - own-net M4 inside the obstruction on every pin
     - 196 violations, 92 shorts with the obstruction
     - not run
   * - VIA45 centred 12 nm outside the pin edge, M4 enclosure abutting the pin
     - 0 faults, 59 counted apart (kit-pin spacing)
     - 636 markers: 276 Short (enclosure touches the obstruction beside the
       pin), 276 Rect Only (pin and enclosure form a T), 59 Metal Spacing
       (pin and strap), 24 Lef58Enclosure, 1 Lef58EolKeepOut
     - sign-off's drc, which takes the pins as metal: ``M4.AUX.3`` (M4 may
       not bend) at the T
   * - via whose M4 (24 x 84 nm) continues the pin outward, cut 1 nm inside
       the pin edge
     - 0 faults (trial case and 7 pins of the layout)
     - clean but RightWayOnGridOnly on the wrong-way M4
     - M4.W.5 (M4 at least 44 nm across vertical edges) on every escape

The third is the best figure: it puts no metal but the pin on the memory's M4
and keeps the router's rules, and what limits it is the deck's wrong-way M4
width, which the rotated memory's own pin (24 nm across) breaks as well. A
connection passing all three needs a memory whose pins, once the macro is
rotated, are M4 at least 44 nm across or lie on M5, or a die tall enough to
place the macro unrotated (166.6 um against 132.57 um). The release keeps the
access and the requirement stated above ("Link memory: against the kit's
abstract").

Count-bank memory: read/write collision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each count bank has one 128 x 64 register file (``rut_rf_wrap``: one read port,
one write port with a bit write mask, ``rclk`` and ``wclk`` both on ``clk``).
A word holds two entries {count[18:0], epoch[12:0]}: bits 31:0 the unit with
``unit[3]`` = 0, bits 63:32 the unit with ``unit[3]`` = 1, word address
``unit[10:4]``, bank ``unit[2:0]``. The bank reads at issue (S0) and writes
two edges later (S2), one op a cycle, so a read of a word meets the write of the
same word at one edge whenever an op on a word issues two cycles after another
op on it (a selector or peek read counts as an op here).

Requirement on the delivered memory: a read and a write of the same word at the
same ``clk`` edge return the old word, all 64 bits, on ``rdata`` after that
edge: the old value of the half-word being written and the stored value of the
half-word not written. The write takes effect for reads at later edges.

.. list-table::
   :header-rows: 1

   * - write
     - ``wmask``
     - ``wdata``
     - effect on the word
   * - count update, ``unit[3]`` = 0
     - ``0x0000_0000_FFFF_FFFF``
     - the new entry in both halves
     - bits 31:0 written, bits 63:32 kept
   * - count update, ``unit[3]`` = 1
     - ``0xFFFF_FFFF_0000_0000``
     - the new entry in both halves
     - bits 63:32 written, bits 31:0 kept
   * - BIST (``bist.en`` = 1)
     - all ones
     - the test word
     - all 64 bits written

The mask is per bit: bit i takes ``wdata[i]`` where ``wmask[i]`` = 1 and keeps
its value where ``wmask[i]`` = 0. The block drives only the three masks above,
so a memory with 32-bit (half-word) or byte write enables serves; one with only
whole-word writes does not. BIST makes one access a cycle (``rut_mbist``: both
ports take the one operation's address, a read or a write), so it never reads
and writes at one edge.

What depends on it (``rtl/rut_bank.sv``, S1 forward): at a collision the bank
takes the written entry itself from its forward register (``s3_entry_q``,
match on ``unit[10:3]``), and the other entry of the word from the memory's
read data. A memory that returns X, or the unmasked write data, on the
half-word not written at a collision corrupts the count and epoch of the other
unit of the word; the forward hides what the written half returns, so a memory
that returns the new word passes the functional runs and only the collision
check below sees it. The old word on all 64 bits is the rule the block was
verified with ("Reclaim-unit tracker: plan", "Decrement pipeline": forwarding
covers the op written in the previous cycle because a read at the same edge
as a write returns the old word).

Model and check. ``models/fakeregfile_128x64.sv`` implements the rule: the
write is a non-blocking update at ``wclk``, the read takes the word at
``rclk`` before it, all 64 bits; that holds while both clocks rise at one
simulation time, as they do from ``clk`` in RTL and zero-delay netlist runs.
The kit's own Verilog of this macro
(``$FLOW_HOME/platforms/asap7/verilog/fakeregfile_128x64.v``) has another pin
set (one address, ``ce_in``) and states no collision behaviour, so the rule is
the block's requirement, not a kit property. ``tb/rut_tb_collision.sv`` is bound
to the macro of ``tb/unit/rut_bank_tb.sv`` and, in a separate build of the top
bench (``tb/rut_tb_collision_bind.sv``; not in ``design.json``: sign-off's
design check fails a bench that reaches inside the design), to all eight. It
keeps its own copy of each word from the write pins and, at each same-word read
and write, compares all 64 bits read with the old word (bits never written
excepted). A mismatch fails the run; the unit bench fails with no collision on
a fully written word, the top bench's runs ``burst`` and ``random`` likewise.
In the top bench its count is the run's ``CHECKED`` line "count-bank read at a
write of its word returns the old word".

Supply grid and bumps
---------------------

The grid (``flow/pdn_grid.tcl``; "Reclaim-unit tracker: plan", "Floorplan",
power grid table) has M1 and M2 rails on the rows, core straps on M5, M6 and
M7, a denser M5 to M7 grid over the count banks, and M8 and M9 straps of 2 um
at 6 um pitch a VDD-VSS pair over the whole die, supply only. The abstract
gives every M9 strap as a pin of its net.

Bumps: one array at 50 um pitch centred on the die, 16 um pads, VDD and VSS in
a checkerboard (VDD where row + column is even, row 0 south, column 0 west).
Each bump feeds every M9 strap of its net whose centre lies under its pad, with
one feed point per strap width (2 um) along the strap over the pad's 16 um, so
8 points a strap. Sign-off's static drop analysis takes these points as ideal
supplies (``signoff/rut.toml`` ``[power] sources``, the same points as
``rut.bump_feed.toml``): the chip's pad via, bump and package resistance comes
on top of the block's drop. Table generated by
``scripts/integration_figures.py bumps``:

.. BEGIN integration_figures bumps

.. generated by scripts/integration_figures.py from signoff/rut.toml, flow/pdn_grid.tcl and the die of build/pnr/9_final.def

.. list-table:: Bumps: 5 x 3 at 50 um, 16 um pads, die 238.572 x 132.570 um (row r0 is the south row, column c0 the west column)
   :header-rows: 1

   * - bump
     - centre x, y (um)
     - net
     - M9 straps under the pad (x, um)
     - feed points
   * - r2 c0
     - 19.286, 116.285
     - VDD
     - 15.080, 21.080, 27.080
     - 24
   * - r2 c1
     - 69.286, 116.285
     - VSS
     - 66.080, 72.080
     - 16
   * - r2 c2
     - 119.286, 116.285
     - VDD
     - 117.080, 123.080
     - 16
   * - r2 c3
     - 169.286, 116.285
     - VSS
     - 162.080, 168.080, 174.080
     - 24
   * - r2 c4
     - 219.286, 116.285
     - VDD
     - 213.080, 219.080, 225.080
     - 24
   * - r1 c0
     - 19.286, 66.285
     - VSS
     - 12.080, 18.080, 24.080
     - 24
   * - r1 c1
     - 69.286, 66.285
     - VDD
     - 63.080, 69.080, 75.080
     - 24
   * - r1 c2
     - 119.286, 66.285
     - VSS
     - 114.080, 120.080, 126.080
     - 24
   * - r1 c3
     - 169.286, 66.285
     - VDD
     - 165.080, 171.080, 177.080
     - 24
   * - r1 c4
     - 219.286, 66.285
     - VSS
     - 216.080, 222.080
     - 16
   * - r0 c0
     - 19.286, 16.285
     - VDD
     - 15.080, 21.080, 27.080
     - 24
   * - r0 c1
     - 69.286, 16.285
     - VSS
     - 66.080, 72.080
     - 16
   * - r0 c2
     - 119.286, 16.285
     - VDD
     - 117.080, 123.080
     - 16
   * - r0 c3
     - 169.286, 16.285
     - VSS
     - 162.080, 168.080, 174.080
     - 24
   * - r0 c4
     - 219.286, 16.285
     - VDD
     - 213.080, 219.080, 225.080
     - 24
   * - VDD, all
     - 8 bumps
     - VDD
     - 22 straps
     - 176
   * - VSS, all
     - 7 bumps
     - VSS
     - 18 straps
     - 144

.. END integration_figures bumps

Power at the burst
------------------

The burst (``[power] workload`` = ``+test=burst``: all four decrement ports
saturated, victim requests back to back) at TT, 0.7 V, with the switching
activity of that bench run (without cell delays, so glitch power is left out)
annotated on the routed layout. Two figures are given in "Figures of the
sign-off run":

(a) as sign-off counts it: every instance at its Liberty power, the macros'
Liberty power included, plus the specification's ``macro_mw`` on each macro
(1.2 mW a count bank, 2.5 mW the link memory: 12.1 mW in all);

(b) with the macros at the specification's figures only: (a) less the macros'
sign-off share plus 12.1 mW.

The analysis is static, so the same current enters on VDD and leaves on VSS:
P / 0.7 V on each rail. Sign-off's drop was computed at (a); at (b) it is no
higher at any node, since a static drop is a sum of the load currents with
non-negative weights and (b) lowers only the macros' currents. The limit is 2.4% per rail at the burst, which is 3% at 1.25 times
the burst power (``signoff/rut.limits.toml`` ``[limits]``).

Register ring
-------------

The block is node 1 of the ring (``NODE_ID`` of ``rut_ring``). The ring master
must leave at least one idle cycle between frames, must retry a write or read
request answered with flag 0, and polls for read data with read-return frames.

Test
----

Scan: ``test_mode`` = 1 for the whole scan test; ``scan_en`` = 1 while shifting
and 0 for capture, driven as data on the shift clock (4,000 ps budget);
16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with
``clk`` and ``ring_clk`` from one tester clock, captured at 1.25 ns. Every
``clk`` and ``ring_clk`` flop is on a chain; the TAP's flops and the two reset
synchronisers are not. The chain order, each chain's length, the tree of each
element and the lockup latches are in ``rut.scan_chains.txt``, written by the
layout flow. BIST: through the TAP only, as ``interface.rst``, "TAP and memory
BIST", describes (instructions, the 272-bit status, the algorithm and the
fault-free signatures); it erases every count and list, so the FTL must reopen
all units after it.

Figures of the sign-off run
---------------------------

Every figure on this page that comes from a run, with the file of the run's
folder (``build/signoff/rut/``) it is read from. Generated by
``scripts/integration_figures.py figures --run NAME``, which fails when the run
is not a whole one, when it failed a check that ``--allow-failed`` does not name,
or when its power total, macro share, power groups and drop reports disagree;
the table's title gives the run's verdict. Regenerate after each whole sign-off
with ``make integration-figures-doc-write INTEGRATION_RUN="NAME"``; ``make
integration-figures-doc`` fails when a line of either block (figures, bumps)
differs from the run, and ``make integration-figures-doc-fail`` shows it failing
on the blocks with release 1.1's setup slack
(``tests/cases/integration_figures_stale.rst``).

Run figures: generated and checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure on this page that a layout run gives, with what makes it and what
checks it. The generated checks need a whole run's reports, so they run in the
release run, after ``make signoff``; CI runs the generators on planted cases
only (``link-macro-doc-case``).

.. list-table::
   :header-rows: 1

   * - figures (section)
     - from
     - made by
     - checked by
   * - clock insertion, slack, power, current, drop ("Figures of the sign-off
       run")
     - ``build/signoff/rut`` of a whole sign-off
     - ``scripts/integration_figures.py figures``
     - ``make integration-figures-doc``; planted: ``integration-figures-doc-fail``
   * - bump map ("Supply grid and bumps")
     - ``signoff/rut.toml`` feed points, ``flow/pdn_grid.tcl``, die of the final
       DEF
     - ``scripts/integration_figures.py bumps``
     - ``make integration-figures-doc``
   * - link macro against the kit's abstract, requirement on the link memory
       and its margin ("Link memory: against the kit's abstract"); README's
       DRC, LVS, routing row and open item R5-1
     - ``build/checks/link_macro.json`` of ``make link-macro-check`` or
       ``make link-macro-miss`` on the final DEF (SHA-256 of the DEF in the
       report)
     - ``scripts/link_macro_doc.py``
     - ``make link-macro-doc``; planted: ``link-macro-doc-fail``; CI:
       ``link-macro-doc-case``
   * - pin table ("Pins and layers")
     - ``flow/pin_map.toml`` (a committed map, not a run)
     - ``scripts/pin_map.py``
     - ``make pin-map-doc`` (CI); the layout against the map: ``pin-map-check``
       in checks-final
   * - clock-to-TDO per corner, ``tms`` setup slack ("TAP budget")
     - ``make tdo-budget`` on the routed netlist and SPEF of the layout of
       0aad5df
     - typed
     - not checked: the logs of ``make tdo-budget`` do not name the netlist
       and SPEF digests, so a check could not tie them to the layout; to be
       retyped after each layout change
   * - model against flat, pessimism per pin-map group, register insertion
       ("Timing models")
     - ``build/model-compare`` of ``make port-slack-flat model-compare``
     - ``scripts/model_excerpt.py`` (``make model-doc``)
     - ``make model-doc-check`` (in the release run); planted:
       ``model-doc-fail``
   * - input paths per bus: logic cells, buffers, block-side delay ("Port
       budgets", R6-6)
     - ``make path-place`` on the routed netlist and SPEF of the layout of
       0aad5df
     - pasted from ``build/pnr/reports/port_paths_9_final.rst``
     - not checked: to be pasted again after each layout change
   * - escape trials against the kit's abstract ("Link memory: the kit's
       abstract as delivered")
     - runs/link-macro-escape.rst: trial routes on the layout of fa4a1f0 (pins
       as release 1.1)
     - typed, a record of those trials
     - not regenerated: the trial layouts are not the release layout
   * - release 1.0 and 1.1 link-macro figures ("Link memory: against the
       kit's abstract")
     - the check on those releases' layouts
     - typed, history
     - not regenerated

.. BEGIN integration_figures figures

.. generated by scripts/integration_figures.py from build/signoff/rut: main-tree make signoff SIGNOFF_ARGS=--record of commit f6c1be1, layout of 0aad5df; SIGNOFF PASS;
   signoff 1.6d; inputs (sha256): build/pnr/9_final.def 1d40c1e56df3, build/pnr/views/rut_capture.sdc dbd429dd4530, build/pnr/views/rut_capture_boundary.sdc 2bc0f0150118, build/pnr/views/rut_func.sdc d88e9680eb35, build/pnr/views/rut_func_boundary.sdc 342ec3813d4f, build/pnr/views/rut_mbist.sdc 4f6234972ac0, build/pnr/views/rut_mbist_boundary.sdc 60dfb973df08, build/pnr/views/rut_shift.sdc b3b2908a9121, build/pnr/views/rut_shift_boundary.sdc 6c4b24e3f893, flow/sdc/rut.sdc 10d2cd555964, handoff/rut_capture.sdc dbd429dd4530, handoff/rut_capture_boundary.sdc 2bc0f0150118, handoff/rut_func.sdc d88e9680eb35, handoff/rut_func_boundary.sdc 342ec3813d4f, handoff/rut_mbist.sdc 4f6234972ac0, handoff/rut_mbist_boundary.sdc 60dfb973df08, handoff/rut_shift.sdc b3b2908a9121, handoff/rut_shift_boundary.sdc 6c4b24e3f893

.. list-table:: Figures of the main-tree make signoff SIGNOFF_ARGS=--record of commit f6c1be1, layout of 0aad5df (SIGNOFF PASS)
   :header-rows: 1

   * - quantity
     - value
     - from
   * - ``clk`` mean insertion delay to the registers, SS / TT / FF
     - 275 / 209 / 172 ps
     - report.json ``clock_arrival_clk_func_*_ns``
   * - ``ring_clk`` mean insertion delay to the registers, SS / TT / FF
     - 286 / 211 / 167 ps
     - report.json ``clock_arrival_ring_clk_func_*_ns``
   * - ``tck`` mean insertion delay to the registers, SS / TT / FF
     - 173 / 135 / 113 ps
     - report.json ``clock_arrival_tck_func_*_ns``
   * - clock skew, worst clock slew
     - 44.4 ps, 38.9 ps
     - report.json ``clock_skew_ns``, ``clock_slew_ps``
   * - worst setup slack at SS: func, capture, mbist / shift
     - +140.0 / +157.5 / +140.0 / +1009.9 ps
     - report.json ``setup_slack_*_SS_ns``
   * - worst hold slack at SS / TT / FF, every mode
     - +29.6 / +18.2 / +10.9 ps
     - report.json ``hold_slack_*_ns``
   * - burst power (a), as sign-off counts it (TT, ``+test=burst``)
     - 66.6 mW
     - report.json ``power_mw``; power/instances.tsv
   * - of it: clock / sequential / combinational / macros
     - 5.17 mW / 11.0 mW / 0.66 mW / 49.9 mW
     - report.json ``*_power_mw``
   * - ``fakeram7_2048x39`` x 1: Liberty + specification
     - 2.28 mW + 1 x 2.5 mW = 4.78 mW
     - power/instances.tsv; ``[power] macro_mw``
   * - ``fakeregfile_128x64`` x 8: Liberty + specification
     - 35.5 mW + 8 x 1.2 mW = 45.1 mW (5.63 mW each)
     - power/instances.tsv; ``[power] macro_mw``
   * - burst power (b), macros at the specification's figures only
     - 66.6 mW - 49.9 mW + 12.1 mW = 28.9 mW
     - derived from (a)
   * - burst current (a), the same on VDD and on VSS
     - 95.2 mA at 0.70 V
     - burst power (a) / supply voltage of ir/VDD.log
   * - burst current (b), the same on VDD and on VSS
     - 41.3 mA at 0.70 V
     - burst power (b) / supply voltage of ir/VDD.log
   * - VDD static drop at (a): worst, where; average
     - 1.28% (8.97 mV) at ``g_bank[5].u_bank.u_ram.u_macro`` (158.6, 114.4) um; 2.07 mV (limit 2.4%)
     - report.json check ``ir`` item ``drop/VDD``; ir/VDD.log
   * - VDD drop at 1.25 x (a), linear in current
     - 1.60% (limit 3.0%)
     - derived from the drop
   * - VDD largest grid-segment current at (a)
     - 3.97 mA
     - ir/VDD.log
   * - VSS static drop at (a): worst, where; average
     - 1.49% (10.4 mV) at ``g_bank[2].u_bank.u_ram.u_macro`` (119.5, 114.8) um; 2 mV (limit 2.4%)
     - report.json check ``ir`` item ``drop/VSS``; ir/VSS.log
   * - VSS drop at 1.25 x (a), linear in current
     - 1.86% (limit 3.0%)
     - derived from the drop
   * - VSS largest grid-segment current at (a)
     - 4.77 mA
     - ir/VSS.log

.. END integration_figures figures
