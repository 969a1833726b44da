Reclaim-unit tracker: plan
==========================

The reclaim-unit tracker (``rut``) is one block of an enterprise NVMe FDP SSD
controller. It keeps the valid-unit count of each of the drive's 2,048 reclaim
units, sorts them into 32 bands by valid fraction, and hands garbage
collection the unit that is cheapest to reclaim. It is built in ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C), about 50,000 placed instances
around 9 SRAM macros, with full scan, memory BIST and a 1149.1 TAP. The ports
and registers are specified in ``interface.rst``; this page explains how the
block meets them, and derives its sizes, floorplan and clocking.

Data flow
---------

Decrements and inserts arrive on the west edge, pass the intake and the
crossbar, and queue at eight count banks. Each bank owns one 128x64 register
file holding 256 units (two 32-bit entries a word) and runs a read-modify-write
pipeline. When a count crosses a band boundary, or a unit is opened or closed,
the bank pushes a list event into its FIFO. The link manager drains the eight
FIFOs into the 2048x39 link macro, which holds the doubly linked band lists, and
keeps the band table (head, tail, occupancy of each band) in flops. The victim
selector on the east edge scores the heads of the lowest bands, and unlinks the
winner through its bank.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - place
   * - intake
     - ``rut_intake``
     - skid buffers of the 5 ports, same-unit merge, insert order
     - west, by the pins
   * - crossbar
     - ``rut_xbar``
     - up to 5 ops and the selector's unlink to 8 queues, credits
     - west third
   * - count bank (x8)
     - ``rut_bank``
     - queue of 8, read-modify-write with forwarding, band compare, event FIFO
     - north row, on each macro's pin edge
   * - link manager
     - ``rut_links``
     - list operations on the link macro, SEC-DED, band table, list init
     - against the link macro's pin edge, south middle
   * - victim selector
     - ``rut_victim``
     - candidate reads, ``LANES`` scoring lanes, unlink, victim port
     - east, between link macro and keep-out
   * - epoch
     - ``rut_epoch``
     - 13-bit epoch counter
     - anywhere
   * - register ring
     - ``rut_ring``, ``rut_regs``
     - ring node (``ring_clk``), register file (``clk``), split reads
     - south, by the ring pins
   * - test
     - ``rut_tap``, ``rut_mbist``
     - 1149.1 TAP (``tck``), BIST controller; collars in the macro wrappers
     - south, by the TAP pins

Decrement pipeline
------------------

A decrement that meets no contention is written to its count six cycles after
its transfer; the specification allows seven.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - register at the end of the cycle
   * - 0
     - transfer at the port
     - skid buffer
   * - 1
     - merge: six 11-bit compares across the ports
     - merge register (one a port, one for the insert)
   * - 2
     - crossbar grant against credits
     - crossbar output register
   * - 3
     - bank issue: read address to the macro
     - macro read
   * - 4
     - read data (0.22 ns after the edge), forward, subtract
     - result register
   * - 5
     - write with the half-word mask
     - macro write

The forward-and-subtract step is one cycle. Forwarding covers the op in the
write stage and the op written in the previous cycle, because a read at the
same edge as a write returns the old word. The band of the new count
(``min(31, floor(32 count / C))``) is computed by a five-step restoring
division, one step a cycle after the result register, outside the forward loop.
The old count's band needs no second divider: it is higher exactly when the
division's remainder plus 32 times the amount taken off reaches C (and the new
band is below 31). Only then is a list event pushed. An op issues only while the
ops in the band stages and the event FIFO number fewer than the FIFO's depth
plus 5, so the read-modify-write stages never stall and no event is lost.

Order
-----

Decrements to one unit commute under saturating subtraction, so they may pass
each other between ports. Inserts may not: an insert waits in the intake until
every decrement transferred in an earlier cycle has entered its bank queue,
and decrements transferred in its cycle or later wait until it has entered
its own. One insert is in the intake at a time. All operations on one unit go
through its bank in order, and the bank's list events go through one FIFO, so
the link manager sees them in that order too. The selector's unlink enters the
same bank queue, and the crossbar holds it back while an insert transferred
before the unlink was issued is in the intake, so every such insert is ahead of
it; an insert transferred later waits for the unlink, so a stream of inserts
cannot starve the victim port (review R3-9).

A unit peek is ordered behind every operation of its bank held in the block
when its bank request starts (two cycles after the ``PEEK_UNIT`` write at the
earliest). In that cycle the intake marks the ops of the peek's bank it holds
(skid entries, merge slots, the held insert); marks there, because decrements
of different ports pass each other in the crossbar. Past the crossbar's grant a
bank's ops stay in order, so one 4-bit counter in the crossbar stands for them:
the count of the bank's ops, from the head of its queue, up to the last older
one. It takes the bank's occupancy (queue, enqueue registers, the op issued in
the previous cycle) in the first cycle and again whenever a marked op is
granted, and counts down per dequeue. The crossbar releases the peek from its
third cycle once the counter is 0 and the intake holds no marked op; the bank
then gives it a free slot or the next slot after 8 cycles, as a selector read,
and forwarding covers the ops issued before it. At most 23 ops are older (queue
8, crossbar 2, intake 13), so a flood of later decrements cannot starve the
peek; while no peek waits, decrement issue is unchanged. The barrier holds 22
flip-flops (intake 14, register file 1, crossbar 7). The selector's count read
is not ordered this way: it goes ahead of the queue (``interface.rst``,
Selection).

A scored candidate is marked stale when its bank reports an open or close of
it after its count was read; the bank copies that mark into the unlink's event
as the unlink passes, and the link manager then answers stale without a write.
After a stale answer the selector holds the insert port (``ins_hold`` into the
intake's ready flop) and waits until no open or close is in flight (the register
file's count from ``ins_taken`` to ``ins_done``), then selects once more; no
open or close can reach a bank before that unlink is answered, so it is not
stale.

Link manager
------------

One macro access a cycle. Every event reads the unit's entry first and acts on
its state (table in ``interface.rst``). Each operation reads every entry it will
write before its first write, so an uncorrectable error can abort it with the
lists intact. The read data feed the next address in the following cycle, with
no register at the read end: a move costs at most 8 accesses (read unit,
previous, next and destination tail; write previous, next, tail and unit), and
an unlink of a band head 4 or 5. A move taking 9 cycles would let the lists
fall behind at small capacities (review finding DR-8).

Victim selection
----------------

``LANES`` candidates enter the scoring pipeline a cycle. The plan had four
lanes (16 candidates in four cycles); the first synthesis of the whole block
gave 71,672 cells at four lanes, 64,676 at two and 83,906 at six, against the
planned 50,000. Each lane costs about 4,100 cells. ``LANES`` = 2 comes nearest,
so the block is built with two lanes, and a selection scores its 16
candidates in eight cycles; the selection takes about four cycles longer than
with four lanes, which the victim rate can afford (one selection every 41 to
45 cycles with 16 candidates two to a bank, doc/interface.rst, "Victim
port"). The score comparison is exact:
candidate A beats B when ``age_A (C - count_A) count_B > age_B (C - count_B)
count_A``, 32 x 19-bit products, pipelined over several cycles. The scoring
datapath is clock-gated between selections.

Throughput
----------

``model/throughput.py`` runs the pipeline above cycle by cycle: skid buffers,
merge, crossbar with credits, queues, one op a cycle per bank, event FIFOs
reserved for ops in flight, one list event at a time at 8 cycles a move, and
selector reads that take a free bank slot or any slot after 8 cycles. It chose
the queue sizes of ``rut_pkg``:

.. list-table:: decrements per 1,000 cycles, C = 262,144, model
   :header-rows: 1

   * - queue depth
     - enqueues a bank a cycle
     - distinct banks, victim idle
     - uniform random, victims back to back
   * - 4
     - 1
     - 4,000
     - 3,240
   * - 8
     - 1
     - 4,000
     - 3,250
   * - 4
     - 2
     - 4,000
     - 3,905
   * - 8
     - 2
     - 4,000
     - 3,942

One enqueue a bank a cycle leaves the random stream 8% above its 3,000 bar,
since in 59% of the cycles two or more of four random ops name one bank
(1 - 8 x 7 x 6 x 5 / 8^4). Two
enqueues a cycle and a queue of 8 leave 31% margin. Event FIFOs of 8 cover the
four ops a bank has in flight before their band is known.

Below some capacity, list moves limit the rate: a decrement of a mean 16 units
crosses a band boundary with probability 16 / (C / 32), and the link manager
does one move per 8 cycles. The model, started with every unit at C and
measured over 6,000 cycles after 2,000 of warm-up (the bench's conditions),
puts the floor at C = 19,200 for 4.0 a cycle on distinct banks and at
C = 7,488 for 3.0 a cycle on the random stream with victims back to back.
The bench measures both streams at C = 20,480 and C = 8,192.

Clocks, resets and crossings
----------------------------

``clk`` (1.25 ns) clocks everything but the ring node (``ring_clk``, 10 ns) and
the TAP (``tck``, 40 ns); the three are asynchronous. Every ``clk`` and
``ring_clk`` flop has a synchronous reset from a two-flop reset synchroniser,
because the kit's scan flops have no asynchronous reset; the synchronisers
assert asynchronously and are bypassed in test mode. The TAP resets
asynchronously on ``trst_n``.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bound
   * - ring node to register file: request, address, data
     - four-phase request through a synchroniser; address and data held while
       the request is high (qualified)
     - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
   * - register file to ring node: acknowledge, read data, core up
     - synchroniser for acknowledge and core up; read data held while the
       acknowledge is high (qualified)
     - one ``clk`` period (1.25 ns), far inside the two ``ring_clk`` cycles of
       the acknowledge synchroniser
   * - TAP to BIST: start level
     - synchroniser, rising edge detected by a flop that follows the level in
       reset
     - one ``clk`` period
   * - BIST to TAP: running, done, results
     - synchronisers for running and done; results change only at a BIST
       start (``rst_n`` keeps them), so they are held while done is high
     - one ``clk`` period (1.25 ns), far inside the ``tck`` cycles the TAP
       waits after its done synchroniser
   * - resets
     - reset synchronisers
     - asynchronous assertion

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold``; no clock groups are used.

Test
----

Every ``clk`` and ``ring_clk`` flop is on one of 16 scan chains, ordered by
placement, whose lengths differ by at most 2%. In shift mode ``clk`` and
``ring_clk`` are one 100 MHz tester clock on two trees, and a lockup latch sits
at every point where a chain passes from one tree to the other. The TAP's flops
and the reset synchronisers are the only non-scan flops: the TAP must keep its
state while the chains shift, and the synchronisers need an asynchronous
reset. Clock gates are the kit's ICGs with their test enable on ``scan_en``.

BIST runs March C- (10N) on all nine macros in parallel, with the data
background drawn from an LFSR, and a pseudo-random write-read pass (2N); each
macro's collar keeps a fail flag, the first failing address and a 16-bit MISR
signature of its read data. The link macro sets the length: 20,480 + 4,096
cycles.

Macro test wrapper cost
~~~~~~~~~~~~~~~~~~~~~~~

Each macro has a test wrapper selected by ``test_mode`` (``rtl/rut_rf_wrap.sv``,
``rtl/rut_link_ram.sv``, fold tables in their headers): in a count bank the
read data become the write data XOR a fold of the other write-side inputs, and
an 8-bit test register captures the read enable and address; in the link
memory a 39-bit test register loads the write data XOR a fold of enable, write
enable and address, and feeds the read data. Each test register has its own
ICG enabled by ``test_mode``. The capacity register has one copy per half of the
bank row (``rtl/rut_regs.sv``). The table below is what synthesis made of
both, counted before the layout so that the floorplan bounds can be judged
first; ``make wrapper-cost`` fails when it is stale, ``make wrapper-cost-write``
rewrites it. Cells that the fold shares with functional logic are not charged
to it (a bank whose fold taps logic before the macro pin shows fewer fold
cells and branch nets).

.. begin generated: scripts/wrapper_cost.py from build/synth/rut.v
.. Generated by scripts/wrapper_cost.py from build/synth/rut.v, build/release-78b8356/synth/rut.v, build/pnr/1_floorplan.log and
   build/release-78b8356-signoff-excerpt.rst;
   do not edit by hand. make wrapper-cost-write rewrites it; make wrapper-cost checks it.

Generated by ``scripts/wrapper_cost.py`` from the synthesized netlist ``build/synth/rut.v``
(65,411 standard cells, 9,785.1 um2 without the macros)
and the kit's SS Liberty areas. A wrapper's cells are found by connectivity: the mux is the
one cell reading each macro output bit; the fold is every cell whose outputs reach only the
muxes or the test register's data pins; the test register and ICG by name. Flop areas are
given as synthesized (``DFFHQN``) and after the scan swap (``SDFH``, ``flow/common.tcl``
``scan_twin``). Branch nets feed both the fold and a macro pin; other nets enter the fold from
logic it shares with the functional path.

.. list-table:: wrapper cells and area by macro
   :header-rows: 1

   * - wrapper
     - read-data mux
     - fold
     - test register
     - ICG
     - area, um2 (after scan swap)
   * - ``g_bank[0].u_bank.u_ram``
     - 64
     - 140 (73 branch nets, 1 other net)
     - 8
     - 1
     - 23.98 (24.57)
   * - ``g_bank[1].u_bank.u_ram``
     - 64
     - 139 (73 branch nets, 1 other net)
     - 8
     - 1
     - 23.95 (24.54)
   * - ``g_bank[2].u_bank.u_ram``
     - 64
     - 140 (74 branch nets)
     - 8
     - 1
     - 24.00 (24.58)
   * - ``g_bank[3].u_bank.u_ram``
     - 64
     - 131 (70 branch nets, 2 other nets)
     - 8
     - 1
     - 23.27 (23.85)
   * - ``g_bank[4].u_bank.u_ram``
     - 64
     - 139 (74 branch nets)
     - 8
     - 1
     - 23.97 (24.55)
   * - ``g_bank[5].u_bank.u_ram``
     - 64
     - 140 (73 branch nets, 2 other nets)
     - 8
     - 1
     - 24.03 (24.61)
   * - ``g_bank[6].u_bank.u_ram``
     - 64
     - 135 (71 branch nets, 3 other nets)
     - 8
     - 1
     - 23.66 (24.25)
   * - ``g_bank[7].u_bank.u_ram``
     - 64
     - 136 (72 branch nets, 2 other nets)
     - 8
     - 1
     - 23.82 (24.41)
   * - ``u_links.u_ram``
     - 39 + 39 inverters
     - 13 (26 branch nets)
     - 39
     - 1
     - 19.97 (22.82)

.. list-table:: wrapper cost by part
   :header-rows: 1

   * - part
     - cells
     - masters
     - area, um2
   * - read-data muxes
     - 590
     - 539 AO32x1_L, 38 INVx1_L, 4 NOR2x1_L, 4 OAI22x1_L, 2 AO32x1_SL, 1 AO22x1_L, 1 INVx1_SL, 1 OA22x2_L
     - 66.02
   * - fold
     - 1,113
     - 583 INVx1_L, 344 XOR2x2_L, 111 XNOR2x2_L, 64 FAx1_L, 7 INVx1_SL, 1 AO32x1_L, 1 BUFx2_L, 1 INVx2_SL, 1 XOR2x2_SL
     - 112.25
   * - test registers
     - 103
     - 103 DFFHQNx1_L; after scan swap 103 SDFHx1_L
     - 30.03; 37.54 after scan swap
   * - ICGs
     - 9
     - 9 ICGx1_L
     - 2.36
   * - wrapper, total
     - 1,815
     - 8 count banks, 1 link memory
     - 210.67; 218.18 after scan swap
   * - ``test_mode`` buffers serving only the wrappers
     - 3
     - 2 BUFx2_L, 1 BUFx4_L (5 more buffers also serve other logic)
     - 0.25
   * - capacity copies (``u_regs.cap_bank_q``)
     - 38 registers, 39 data-path cells
     - 22 DFFHQNx1_L, 14 DFFHQNx2_L, 2 DFFHQNx3_L; 37 AO21x1_L, 1 AOI21x1_L, 1 INVx1_L
     - 14.74; 17.51 after scan swap
   * - all of the change
     - 1,895
     - 2.31% of the netlist's standard-cell area
     - 225.65; 235.93 after scan swap
   * - the whole netlist against release 1.3's synthesis (``build/release-78b8356/synth/rut.v``)
     - +1,889
     - 63,522 to 65,411 standard cells; the parts above explain 87% of the area
     - +259.36 (9,525.78 to 9,785.15)

.. list-table:: against the architecture's estimate
   :header-rows: 1

   * - item
     - estimate
     - synthesis
   * - test (scan) flops
     - 103
     - 103
   * - muxes
     - 551
     - 551 mux cells and 39 inverters at the test register
   * - XOR2
     - 589
     - 584 XOR2 equivalents: 456 XOR2 or XNOR2 and 64 full-adder sums (a 3-input XOR each); besides them 592 inverters and buffers and 1 other cells in the fold (1,113 cells, 25.94 um2 of inverters and buffers)
   * - ICGs
     - 9
     - 9
   * - area, um2
     - about 190
     - 218.18 after scan swap (+28.18, +14.8%)

Floorplan utilisation of the new layout (``build/pnr/1_floorplan.log``): 54.99% over the
core less the keep-out, core 236.412 x 130.410 um, bounds 53 to 55% (0.01 points below the
upper bound); release 1.3: 54.09% (``build/release-78b8356-signoff-excerpt.rst``, utilisation_floorplan),
+0.90 points.

.. end generated

Floorplan
---------

The outline is frozen since RTL freeze: die 238.572 x 132.570 um and core margin
1.08 um are fixed figures in ``flow/common.tcl``, which the floorplan builds as
given. They are what 54% over the core less the keep-out at 1.8:1 gave for the
standard cells (with the scan flops' area), the taps and the nine macros of the
netlist of efb9456; a later netlist no longer moves the outline, and the
floorplan fails when its utilisation falls outside 53 to 55% (review R3-10).
The link macro (20.33 x 166.6 um) is longer than the die is tall, so it lies
along the south edge, rotated with its pins north and flush with the east core
edge; it must not share the north edge with the keep-out, which would need
202.6 um. The eight count-bank macros
stand in a row in the northern half, west of the keep-out, as four mirrored
pairs with their pins facing outward into 14 um logic channels. The keep-out is the die's
north-east corner, 30 x 24 um from (208.572, 108.570) to (238.572, 132.570) um,
so that it reaches the north and east die edges and the monitor's wiring can
leave on M1 to M4 (review R4-1); the rows stop 1.08 um short of it, and the
east bank pair stands 15.08 um west of it, where release 1.0 placed it. The intake and
crossbar sit in the west third by their pins, the link manager against the link
macro's pin edge, and the victim selector in the east by the victim pins.
Every pin stands where the committed pin map ``flow/pin_map.toml`` puts it, in
the intake's port order on the west edge and between the M5 strap pairs on the
south edge ("Integration notes", "Pins and layers"; review R5-2).

The kit's abstract of the link macro cannot be routed legally once rotated: its
pins are 24 nm M4 squares on a horizontal edge inside its own M4 obstruction,
with its M4 power straps 24 nm from them. The router's own access shorts to the
obstruction; a via outside the pin edge breaks the router's rules (a T with the
pin, touching the obstruction); an escape that continues the pin's 24 nm width
breaks the deck's 44 nm M4 width across vertical edges, as the rotated pin
itself does (R5-1, runs/link-macro-escape.rst). The layout therefore uses a
derived abstract (``flow/derive_views.py``) whose M4 straps and obstruction
start 0.3 um inside the pin edge, so that a via from M5 lands on each pin. The
memory delivered for the chip must keep that edge free; ``integration.rst``
says so.

Spare cells
~~~~~~~~~~~

Metal-only ECOs need gates already in the base layers. ``flow/spares.tcl`` puts
clusters on a 9 x 6 grid over the core (26.3 x 21.7 um pitch), before
placement, each cluster in one row:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - why
   * - 2 NAND2, 2 NOR2, 2 INV
     - ``NAND2x1``, ``NOR2x1``, ``INVx1`` (``_ASAP7_75t_L``)
     - NAND2 and NOR2 are universal, so any small function can be built from
       them; INV is the most used cell of the 1.0 layout (14,807), NOR2 1,234,
       NAND2 428
   * - BUF
     - ``BUFx2``
     - re-buffer or delay a net; BUF is the third most used cell (7,252)
   * - AO21, OA21
     - ``AO21x1``, ``OA21x2``
     - AO21 1,566 and OA21 474 in the 1.0 layout; AO32 (6,721), OA332 and OR2
       are used more, but one AO21 or OA21 with a NAND or NOR covers their
       small fixes
   * - AO22 (+ an INV)
     - ``AO22x1``
     - a MUX2: the kit has none
   * - XOR2
     - ``XOR2x2``
     - parity and compare fixes; XOR2 1,150
   * - scan flop
     - ``SDFHx1``
     - a state fix; the chains' flop (13,545 SDFH of all drives); off the
       chains ("Reclaim-unit tracker: test")
   * - tie-low, tie-high
     - ``TIELOx1``, ``TIEHIx1``
     - the TIELO holds every spare input on ``spare_KK_lo``; the TIEHI is a
       spare constant, output open

Three things hold them. Placement: all are FIRM (FIXED in the DEF), so the
placers, legalisation and fill work around them. No timing path: every input is
on the cluster's tie net and every output but the TIELO's is open, so repair and
hold repair find no path through them, and the flop's clock is tied low, so no
spare pin is on a clock net and the clock tree never sees them. The tie nets:
each is dont_touch, so repair neither buffers nor splits it. The instances are
not dont_touch: an instance marked dont_touch refuses connection, the grid
stage's supply connection among them.
``scripts/check_spares.py`` on the final DEF shows every cluster as the
floorplan placed it: masters, FIXED, tie-offs, open outputs. The grid is fixed by
the distance it must keep: 9 x 6 sites over the 236.4 x 130.4 um core put each
point of the standard-cell area within about 17 um of a site, which leaves room
for sites that move off a macro. A grid site on a macro with its halo or on the keep-out moves
to the nearest free stretch of row within 14 x 12 um or is left out: in
release 1.1, 47 of 54 sites hold a cluster (the six sites over the link macro,
whose rows above are served by the next row of clusters, and the one at the
keep-out are left out), 658 cells, 0.89% of 74,332 logic cells, and every
point of the standard-cell area is within 19.7 um of a cluster centre, against
the 25 um bound of ``scripts/check_spares.py`` (``make spares-check``). The list
is ``handoff/rut.spare_cells.txt`` (``scripts/spare_list.py``).

The power grid has M1 rails, straps on M2, M5 and M6 as the platform has them,
then an M7, M8 and M9 mesh; M8 and M9 carry only VDD and VSS. The bumps form one
array at 50 um pitch over the block, VDD and VSS in a checkerboard, and each
bump feeds the M9 straps under its 16 um pad.

.. list-table:: Power grid (``flow/pdn_grid.tcl``)
   :header-rows: 1

   * - layer
     - core: width / pitch of a VDD-VSS pair (um)
     - over the count-bank macros
     - reason
   * - M1, M2
     - 0.018 rails on the rows
     - -
     - cell rails
   * - M5
     - 0.12 / 5.4
     - 0.12 / 1.08
     - each bank macro (5.6 mW at the burst as sign-off counts it) takes its M4 pins up on eight straps a net, not one
   * - M6
     - 0.288 / 5.4
     - 0.288 / 2.7
     - spreads the macros' current to M7
   * - M7
     - 0.544 / 10.8
     - 0.544 / 2.7
     - top signal layer: dense only over the macros
   * - M8, M9
     - 2.0 / 6.0
     - as the core
     - supply only; 2 um is the deck's maximum width, 1 um its wide spacing

The first grid (M8/M9 at 1.6 um on 8 um, the banks on the core's straps)
dropped 4.66% at the burst against 2.4%; this one drops 1.49%
(``runs/pdn-trial.rst``; the final run's figures below).

Power at the burst (review R3-13). Figures of the whole sign-off on the layout
of 9ecbd7e, at TT, 0.7 V, ``+test=burst`` with each selection scoring 16
candidates:

.. list-table::
   :header-rows: 1

   * - macros counted at
     - block
     - of it macros
     - current a rail
     - static drop, worst rail
   * - sign-off: Liberty power plus the specification's ``macro_mw``
     - 65.8 mW
     - 49.9 mW (5.63 mW a count bank, 4.78 mW the link memory)
     - 93.9 mA
     - 1.49% (VSS, 10.4 mV at count bank 2; VDD 1.29%)
   * - the specification's ``macro_mw`` only (1.2 mW a bank, 2.5 mW the link memory)
     - 28.0 mW
     - 12.1 mW
     - 40.0 mA
     - not run; at most the figure above, since every current is lower

The grid is sized on sign-off's figure, the larger: at 93.9 mA a rail it drops
1.49% against 2.4% (1.87% at 1.25 times, against 3%), and the drop sits on the
count banks, whose 45.1 mW stand on 2,250 um2 along the north edge; that is why
they have their own M5 to M7 grid. At the specification's macro figures the
banks draw 9.6 mW in all and the margin is larger still.
