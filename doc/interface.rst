Reclaim-unit tracker: interface specification
=============================================

The reclaim-unit tracker (``rut``) keeps the valid-unit count of each of the
2,048 reclaim units (RUs) of the drive, sorts the units into 32 lists by the
fraction of their capacity that is still valid, and hands garbage collection
its next victim. The FTL's four map-update engines send decrements when data
are overwritten or deallocated, and open and close units on the insert port.
Garbage collection asks for a victim on the victim port. A byte-wide
register ring on its own clock configures the block and reads its status, and
an IEEE 1149.1 TAP runs the memory BIST.

This page is what is seen at the ports and registers. It is complete enough to
verify the block from, and wherever two requests can meet on one unit or one
resource it gives the outcome, or says that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 1.25 ns (800 MHz)
     - every port but the ring and the TAP
   * - ``ring_clk``
     - 10 ns
     - ring node
   * - ``tck``
     - 40 ns
     - TAP

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released synchronously inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every ``clk`` register: ports, pipelines, lists, configuration and
       counters; a running BIST stops and reports aborted; the results of
       the last BIST run are kept (see "TAP and memory BIST")
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node only
   * - ``trst_n``
     - 1 ``tck`` cycle
     - the TAP only (Test-Logic-Reset, IR = IDCODE, ``MBIST_CTRL`` = 0; the
       same when Test-Logic-Reset is entered with ``tms`` high)

The minimum lengths cover the two-stage release of the synchronisers; no
handshake between clocks needs a longer reset, because each side of a
handshake waits for the other side's level to return low after a lone reset
(see "Register ring" and "Memory BIST").

After ``rst_n`` rises the block needs 2 cycles to release its reset and then
2,048 cycles to write every list entry free. ``dec_ready``, ``ins_ready`` and
``vic_req_ready`` stay low until then (``STATUS.init_done``). The counts held in
the count memories are not reset: a unit's count and epoch are defined from
its first open on. While ``rst_n`` is low the environment keeps every
``*_valid`` input low, as usual for valid/ready ports; every ``*_ready`` and
``*_valid`` output is low from the first ``clk`` edge of the reset on. The first
transfer after reset can take place in the first cycle in which the
corresponding ready is high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset (active low)
   * - ``dec_valid``, ``dec_ready``
     - in, out
     - 4
     - clk
     - decrement ports 0 to 3
   * - ``dec_data``
     - in
     - 64
     - clk
     - port i is ``dec_data[16i+15:16i]`` = {amount[4:0], unit[10:0]}
   * - ``ins_valid``, ``ins_ready``
     - in, out
     - 1
     - clk
     - insert port
   * - ``ins_data``
     - in
     - 48
     - clk
     - {op[1:0], unit[10:0], count[18:0], epoch[12:0], use_epoch, rsvd[1:0]}
   * - ``vic_req_valid``, ``vic_req_ready``
     - in, out
     - 1
     - clk
     - victim request, no payload
   * - ``vic_valid``, ``vic_ready``
     - out, in
     - 1
     - clk
     - victim answer
   * - ``vic_data``
     - out
     - 32
     - clk
     - {none, error, count[18:0], unit[10:0]}
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring bytes to the next node
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, out
     - 1
     - tck
     - IEEE 1149.1 TAP; ``tdo`` changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - clk (``scan_en`` in shift mode)
     - scan test; both low in mission mode; ``scan_en`` is timed as data while
       shifting (see Scan)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk
     - 16 scan chains, connected by the layout flow

All valid/ready ports follow the usual rule: a transfer takes place at a
rising ``clk`` edge at which valid and ready are both high; valid, once high,
stays high with its data unchanged until the transfer. Every output is driven
straight from a register, and every ready is a registered signal, so ready
may be low in a cycle after a transfer although the port could have taken
more.

Counts, capacity and bands
--------------------------

Each unit has a 19-bit valid count and a 13-bit epoch, the age stamp written
when the unit is opened. The capacity C (register ``CAPACITY``, 1 to 524,287,
reset 262,144, the units of a 1 GiB RU of 4 KiB) is the count of a full unit.
The band of a count is

.. code-block:: text

   band(count) = min(31, floor(32 * count / C))

so band 0 holds units with less than C/32 valid, and band 31 full units and
units above capacity. Example: with C = 262,144 a band is 8,192 units wide; a
unit opened at 262,144 is in band 31, and after decrements totalling 8,193 it
has 253,951 and is in band 30.

The epoch counter ``EPOCH_NOW`` (13 bits, wraps) advances once every 2^k
``clk`` cycles while ``CTRL.epoch_en`` is 1, with k = ``EPOCH_SHIFT`` (0 to 31,
reset 16). The age of a unit is ``(EPOCH_NOW - epoch) mod 8192``.

Decrement ports
---------------

A decrement subtracts its 5-bit amount (0 to 31) from the unit's count and
saturates at 0. The units lost to saturation are added to ``CNT_UNDERFLOW``
and set ``STATUS.underflow``. The epoch does not change. A decrement of a unit
that is reclaiming, free or closed still counts.

Decrements of one unit that stand at the heads of the ports' buffers in the
same cycle are merged into one operation before the banks (``CNT_MERGE`` counts
the operations saved): decrements transferred in different cycles merge when
they meet there, and two transferred in one cycle stay apart when one of them
waits behind an older decrement of its port.
Decrements to one unit commute, so their order among themselves is free: the
final count and the total in ``CNT_UNDERFLOW`` are the same in every order.
Every accepted decrement is counted in ``CNT_DEC``. A decrement is written to
its count at most 7 ``clk`` cycles after its transfer when nothing contends for
its port or its bank (6 in the implementation): an older decrement on the same
port that waits for a busy bank holds the port's later decrements behind it; a unit peek or a victim score issued later
sees it.

A port stalls (ready low) only when the bank queue of its own next operation is
full, or while an older insert waits (see below). ``CNT_STALL`` counts the
cycles in which some decrement port has valid high and ready low; of the list
initialisation after ``rst_n`` or BIST it counts only the last cycle, in which
``init_done`` is set and the readies are still low.

Insert port
-----------

.. list-table::
   :header-rows: 1

   * - op
     - name
     - effect
   * - 01
     - open
     - count := ``count``; epoch := ``use_epoch`` ? ``epoch`` : ``EPOCH_NOW``;
       the unit is appended to the tail of the band of its new count
   * - 10
     - close
     - count := 0; the unit leaves its list and becomes free
   * - 00, 11
     - none
     - accepted and ignored

Order. Operations on one unit take effect in the order of their transfers
wherever an insert is involved: an insert is applied after every decrement
transferred in an earlier cycle and before every decrement transferred in
the same cycle or later. (Example: port 0 transfers a decrement of 5 to unit 3
in cycle 0 while bank 3 is congested, and an open of unit 3 with count 262,144
transfers in cycle 2; the count is 262,144, not 262,139.) Only one insert is
in the block's intake at a time. ``ins_ready`` is also low after a stale victim
unlink until the victim answer is offered (see Victim port).

List behaviour. Each event reads the unit's list entry and acts on its state:

.. list-table::
   :header-rows: 1

   * - event
     - state of the unit
     - result
   * - open
     - free or reclaiming
     - appended to the tail of its band, state listed
   * - open
     - listed, other band
     - moved to the tail of the new band; ``STATUS.reopen`` set
   * - open
     - listed, same band
     - the list is unchanged (position kept); ``STATUS.reopen`` set
   * - close
     - listed
     - unlinked, state free
   * - close
     - reclaiming or free
     - state free; no list changes
   * - count crosses a band boundary
     - listed
     - moved to the tail of the new band (``CNT_MOVE``)
   * - count crosses a band boundary
     - reclaiming or free
     - no list change (the count still changes)

A unit therefore is in at most one list.

List order. A list holds its units in the order in which the events that
appended them took effect (an append goes to the tail; a reopen in the same
band keeps the place). Events take effect one at a time, each after its
operation's transfer, in an order that keeps these rules:

- Events of units of one bank (the same ``unit[2:0]``) take effect in the order
  in which the bank executes their operations. The bank executes an insert
  after every operation of its units transferred in an earlier cycle and before
  every one transferred in the same cycle or later (see Order above).
  Decrements of different units transferred between the same two inserts (an
  insert being an open or close of any unit) may be executed in either order,
  so their moves may take effect in either order.
- Events of units of different banks may take effect in either order, however
  far apart their transfers: each bank queues its own events, and the list
  manager serves the eight queues in turn.
- An event seen to have taken effect (at ``BAND_b``, ``PEEK_LINK`` or the
  victim port) before an operation transferred has taken effect before that
  operation's events.

Example: opens of units 8 (bank 0) and 1 (bank 1) into one band, transferred in
that order, may list 1 ahead of 8 while bank 0 has earlier events queued; opens
of units 8 and 16 (both bank 0) always list 8 ahead of 16. Once ``BAND_b`` shows
unit 8 in the band, every unit opened into it later is listed behind 8.

Victim port
-----------

A request (``vic_req_valid``) is answered by exactly one transfer on
``vic_valid``/``vic_data``. Requests are served one at a time and in order;
``vic_req_ready`` is low while a selection is in progress and its answer not
yet taken.

.. list-table::
   :header-rows: 1

   * - answer
     - none
     - error
     - count
     - unit
   * - victim
     - 0
     - 0
     - count read when it was scored
     - the unit, now reclaiming
   * - no unit listed
     - 1
     - 0
     - 0
     - 0
   * - list memory failed (``STATUS.fatal``)
     - 0
     - 1
     - 0
     - 0

Selection. The candidates are the heads (oldest entries) of the up to 16
lowest non-empty bands, in band order, as the band table stands when the
selection starts. Each candidate's count and epoch are read from its bank, with
every decrement that has reached the bank applied. A read waits at most 8
cycles for a free slot and then goes ahead of the bank's queue, so decrements
still waiting in the intake or in the bank queue are not included (under list
congestion, when a bank waits on a full event FIFO, that can be many cycles'
worth): the returned count is then higher than the unit's count by their
amounts. The score is

.. code-block:: text

   score = age * (C - count) / count

compared exactly (by cross-multiplication, no rounding). A count of 0 scores
above every other count; a count at or above C scores 0. Ties go to the
earlier candidate, which is in the lower band. The epoch ``EPOCH_NOW`` used for
the ages is sampled once, when the selection starts.

The winner is unlinked and marked reclaiming, and returned with the count
read when it was scored. Later decrements to it still count, and a later close
frees it without touching any list. The unlink travels through the winner's
bank queue and event FIFO, behind every insert transferred before it was issued.
If an open or close of the winner reached its bank after its count was read,
the unlink is stale; if the winner is no longer listed when the unlink arrives
(it was closed), the unlink is stale too. After a stale unlink ``ins_ready`` is
low until the answer is offered, and the selection starts again, from the band
table as it is then, once every open and close transferred before has taken
effect; its unlink is never stale. So a request is answered after at most two
selections and the wait for the opens and closes in flight at the stale unlink,
however often the winner is opened or closed. A unit closed during its selection
is never returned, and a unit closed and reopened during it is returned only
with a count read after the reopen, as the listed unit it then is. An insert
that transfers after the unlink was issued is applied after it: a close of the
returned unit then frees it, and the answer still names it. ``CNT_VICTIM``
counts the victims returned.

Selection time, with C = 262,144 and nothing else contending, in ``clk``
cycles from the request's transfer to the answer's (``vic_ready`` high). The
candidates enter the fetch two a cycle in band order; each bank reads its
candidates' counts one every 2 cycles, in band order; the lanes take ``LANES``
candidates a cycle in band order once all their counts are in. So the order of
the candidates' banks among the bands adds to the shortest time: up to 2 cycles
with two in each bank (two of one bank close in band order), up to 4 with eight
in each of two banks (the later eight in one bank; the banks alternating give
the shortest). A winner with units behind it in its band adds 2 cycles: its
unlink reads and writes the next unit. Every selection of a row takes from the
shortest to the longest time:

.. list-table::
   :header-rows: 1

   * - candidates
     - LANES = 2 (built), shortest
     - LANES = 2 (built), longest
     - LANES = 6, shortest
     - LANES = 6, longest
   * - 1
     - 34
     - 36
     - 38
     - 40
   * - 16, two in each of the eight banks
     - 41
     - 45
     - 45
     - 49
   * - 16, eight in each of two banks
     - 48
     - 54
     - 52
     - 58
   * - 16 in one bank
     - 64
     - 66
     - 68
     - 70

Inserts do not starve the victim port. The unlink waits in the crossbar only for
an insert transferred before it was issued; every later insert to its bank waits
for the unlink. With inserts offered in every cycle and the list manager the
bottleneck, an answer then takes at most the selection, one older insert's
wait for a bank credit (one list move of its bank) and the events already ahead
of the unlink in its bank (queue 8, band stages 5, event FIFO 8: 21 moves). The
selection takes at most the table's longest time, 66 cycles at ``LANES`` = 2,
and each count read up to 8 cycles more for a bank slot: 66 + 16 x 8 = 194
cycles. The
list manager serves the eight banks' event FIFOs in turn, one move of 8 cycles
each, so with every bank's FIFO full each of those 22 moves can wait a whole
turn of 64 cycles: 194 + 64 + 21 x 64 = 1,602 cycles. With only the winner's
bank moving lists a move takes 8 cycles: 194 + 8 + 21 x 8 = 370 cycles; the
bench holds its load of review R3-9 (every insert a list move of one bank) to
300. A stale unlink adds the drain of the opens and closes then in
flight (at most 24 list events of a bank: 24 turns, 1,536 cycles) and a second
selection and unlink, bounded as the first.

Throughput
----------

The rates hold in steady state, measured at the ports with every unit opened at
capacity C and amounts uniform from 1 to 31, after 2,000 cycles of warm-up over a
window of 6,000 cycles.

.. list-table::
   :header-rows: 1

   * - stream
     - C
     - decrements per 1,000 cycles
   * - distinct banks (each port on its own bank), victim port idle
     - 262,144
     - 4,000
   * - distinct banks, victim requests back to back
     - 262,144
     - reported, no bound
   * - uniform random units, victim requests back to back
     - 262,144
     - at least 3,000
   * - distinct banks, victim port idle
     - 20,480
     - 4,000
   * - uniform random units, victim requests back to back
     - 8,192
     - at least 3,000

Below those capacities list moves limit the rates: a decrement of 16 units on
average crosses a band boundary with probability 512/C, and the list manager
completes one move in 8 cycles, so the event FIFOs fill and the banks stall.
Nothing is dropped: the stall reaches the ports as ready low.

List memory errors
------------------

Each list entry carries a Hsiao (39,32) SEC-DED code. A single-bit error is
corrected and the corrected entry written back (``CNT_ECC_CORR``). A
double-bit error aborts the list operation before any write, sets
``STATUS.fatal`` (until ``rst_n``) and counts ``CNT_ECC_UNCORR``; from then on
list events are counted in ``STATUS.ev_dropped`` and dropped, counts still
change, and every victim request is answered with error = 1.

Register ring
-------------

The ring is a daisy chain of nodes, one ``ring_clk`` cycle each; this node
passes every byte on one cycle later and changes only frames addressed to it.
A frame is 6 bytes on consecutive cycles with ``ring_in_valid`` high, and
frames are separated by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - cmd = {type[1:0], flag, node[4:0]}
   * - 1
     - register address
   * - 2 to 5
     - data[31:24], data[23:16], data[15:8], data[7:0]

This block is node 1. The master sends flag = 0, and the node sets it:

.. list-table::
   :header-rows: 1

   * - type
     - frame
     - flag = 1
     - flag = 0
   * - 01
     - write
     - accepted: the write will take effect
     - refused and dropped: an access is still in progress, or the core is in
       reset or running BIST as the node sees it (up to 3 ``ring_clk`` cycles
       late, see "Registers"); the master retries
   * - 10
     - read request
     - accepted: the address is posted and the read started
     - refused, as for a write
   * - 11
     - read return
     - the node filled byte 1 with the posted address and bytes 2 to 5 with
       the data of its last accepted read
     - busy: the data are not back yet; bytes pass unchanged
   * - 00
     - none
     - passes unchanged
     -

One access (write or read) is in progress at a time. A read's data are
returned once; the next read return after that answers busy until another read
is accepted. A low ``ring_in_valid`` restarts the byte count, and after
``ring_rst_n`` the node forwards bytes unchanged and acts on no frame until it
has seen ``ring_in_valid`` low once, so a reset released in mid-frame never
takes a data byte for a command. Bytes that arrive while ``ring_rst_n`` is low
are not passed on. A write whose last byte reached the node less than 4
``ring_clk`` cycles before a lone ``ring_rst_n`` may or may not take effect; a
write cut short by the reset has none.

Registers
~~~~~~~~~

Unmapped addresses read 0 and ignore writes. Bits outside a register's listed
fields read 0. RO registers ignore writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - fields (reset)
   * - 0x00
     - ID
     - RO
     - 0x5255_5401
   * - 0x01
     - CTRL
     - RW
     - [0] epoch_en (1)
   * - 0x02
     - CAPACITY
     - RW
     - [18:0] C (262,144); a write is refused while any unit is listed or
       any open or close is in flight, or when C (bits [18:0]) is 0, and sets
       ``STATUS.cap_refused`` (see below)
   * - 0x03
     - EPOCH_SHIFT
     - RW
     - [4:0] k (16)
   * - 0x04
     - EPOCH_NOW
     - RO
     - [12:0] epoch
   * - 0x05
     - STATUS
     - RO, W1C
     - [0] init_done, [1] fatal (RO); [2] cap_refused, [3] reopen,
       [4] underflow, [5] ev_dropped (sticky, write 1 to clear)
   * - 0x08
     - CNT_DEC
     - RO
     - decrements transferred
   * - 0x09
     - CNT_MERGE
     - RO
     - operations saved by merging
   * - 0x0A
     - CNT_MOVE
     - RO
     - band moves done
   * - 0x0B
     - CNT_VICTIM
     - RO
     - victims returned
   * - 0x0C
     - CNT_STALL
     - RO
     - cycles with a decrement port stalled
   * - 0x0D
     - CNT_ECC_CORR
     - RO
     - corrected list-memory errors
   * - 0x0E
     - CNT_ECC_UNCORR
     - RO
     - uncorrectable list-memory errors
   * - 0x0F
     - CNT_UNDERFLOW
     - RO
     - units lost to saturation
   * - 0x10
     - PEEK_UNIT
     - RW
     - [10:0] unit; a write starts a peek of that unit
   * - 0x11
     - PEEK_COUNT
     - RO
     - [31] done, [18:0] count
   * - 0x12
     - PEEK_EPOCH
     - RO
     - [31] done, [12:0] epoch
   * - 0x13
     - PEEK_LINK
     - RO
     - [31] done, [30:29] ecc (00 clean, 01 corrected, 10 uncorrectable),
       [28:18] prev, [17:7] next, [6:2] band, [1:0] state (0 free,
       1 listed, 2 reclaiming)
   * - 0x20 + b
     - BAND_b
     - RO
     - [11:0] occupancy, [22:12] head (no meaning while [31] is 0),
       [31] non-empty (b = 0 to 31)

Counters are 32 bits wide and wrap. In a list entry the head's prev and the
tail's next name the unit itself. A peek reads the count entry with every
decrement, open and close transferred before the ``clk`` cycle in which the
register file carries out the ``PEEK_UNIT`` write applied (later ones may be
applied too), and the list entry as the list manager holds it; while list
events wait in the block, the list entry can lag the count by those events.
The count read waits until those operations have reached the count, so while
the unit's bank waits on list moves the answer waits with it.

CAPACITY. Every band (its divider and every list position) depends on C, so
C changes only while the lists are empty and still. A write of a non-zero C
takes effect when, in the ``clk`` cycle in which the register file carries it
out, no unit is listed (every ``BAND_b`` non-empty bit 0) and every open and
close transferred in an earlier cycle has finished: its bank has applied it
and the list manager has entered its list event in the band table (or, with
``STATUS.fatal``, dropped it). An open or close transferred in that cycle or
later is applied under the new C. Otherwise the write is refused: C keeps its
value and ``STATUS.cap_refused`` is set. The node's frame flag does not show
this refusal: it is decided at byte 0, before the address arrives, so the frame
of a refused CAPACITY write shows flag 1, and the master reads
``STATUS.cap_refused`` (or ``CAPACITY``) to learn the outcome.

Configuration changes take effect a few ``clk`` cycles after the write is
accepted; a read that follows returns the new value. Counters and sticky
status bits follow their events by 2 to 3 ``clk`` cycles, and a status event in
the same cycle as a write of 1 to its bit wins over the clear. A write to
``PEEK_UNIT`` while a peek is in progress waits for the earlier answers, drops
them, and starts the new peek.

The register file serves no request while the core is in reset or running
BIST and for the first 32 ``clk`` cycles (40 ns) after ``rst_n`` rises; the
ring answers busy or refused until then. The node learns of a BIST start or of
``rst_n`` through a two-flop synchroniser, so a write or read request whose
byte 0 reaches it up to 3 ``ring_clk`` cycles after the start or after
``rst_n`` falls can still be accepted (flag 1); that access is then carried out
once the register file serves again. The 32 cycles cover the ring node's
two-stage sampling of its acknowledge for any ``ring_clk`` of 58 MHz or more,
so the ring clock must not run slower. A frame for this node cut short (fewer
than 6 bytes) has no effect, although a write or read request cut after byte 0
shows flag 1; a read return cut short does not count as the return of the
data, which the next whole read return brings.

TAP and memory BIST
-------------------

The TAP is a standard IEEE 1149.1 controller with a 4-bit instruction
register (capture value 0101). The block has no pads, so there is no boundary
register.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
   * - 0001
     - IDCODE (after Test-Logic-Reset)
     - 32 bits, 0x1525_4001 (version 1, part 0x5254; the manufacturer field is
       filled in at chip integration)
   * - 0010
     - MBIST_CTRL
     - 1 bit: start level
   * - 0011
     - MBIST_STATUS
     - 272 bits, read only
   * - 1111 and all others
     - BYPASS
     - 1 bit

BIST starts on a rising edge of the ``MBIST_CTRL`` bit (written at the falling
``tck`` edge in Update-DR, as IEEE 1149.1 has it; the instruction register
likewise at the falling edge in Update-IR)
and runs March C- on all nine memories in parallel, with a pseudo-random data
background and a pseudo-random write-read pass, and a 16-bit MISR signature
for each memory. While it runs, the ``clk`` domain is held in reset: every
ready output is low, ``vic_valid`` is low but for the one answer described
below, and the ring answers busy. When it ends, the lists are initialised
again: all counts and lists are lost, and every unit must be opened again. The
test finishes in under 40,000 ``clk`` cycles.

Transfers at a BIST start. The start is the ``clk`` cycle in which the block
takes in the request (within 3 ``clk`` cycles of the falling ``tck`` edge in
Update-DR, before the rising edge that leaves it); the clk-domain reset is
asserted from the next cycle on. ``dec_ready``, ``ins_ready`` and
``vic_req_ready`` are low from the cycle after the start, so the last transfer
on those ports takes place at the edge that ends the start cycle, and no
transfer takes place while the reset is asserted.

.. list-table::
   :header-rows: 1

   * - transfer
     - outcome
   * - decrement or insert, at or before the edge that ends the start cycle
     - completes at the port, then is lost with all counts and lists
   * - victim request whose answer is offered (``vic_valid`` high) at the
       start
     - the answer stays offered, unchanged, until it is taken, also while
       BIST runs
   * - victim request taken at or before the edge that ends the start cycle,
       answer not yet offered (waiting or in selection)
     - answered none = 1 (BIST empties every list), offered from the second
       cycle after the start until it is taken
   * - any, offered after the start
     - not taken (ready low) until the lists are initialised again after BIST

So every victim request taken is answered exactly once. After BIST,
``vic_req_ready`` stays low until an answer still offered has been taken.
``done`` stays 1 until ``MBIST_CTRL`` goes to 0: written 0, or set to 0 by
Test-Logic-Reset however it is entered (``trst_n``, or ``tms`` high for five
``tck`` edges). A lone ``trst_n`` or a lone ``rst_n`` never starts BIST.
``rst_n`` during BIST stops it, and the status then shows aborted; the TAP
judges aborted from the synchronised running level, so an ``rst_n`` within
about one ``tck`` cycle of the start can read as a swallowed request (done,
running and aborted 0), and the tester does the same in both cases. ``rst_n`` clears done but keeps the results of the last
run (cycles, and each memory's fail flag, first failing address and
signature); only a BIST start clears them. So a status read that shows done
shows that run's results, also when ``rst_n`` falls while the TAP's done
synchroniser still shows done. A request that rises while ``rst_n`` is low (the bit is
taken into the ``clk`` domain through two flops, a few ns after the falling
``tck`` edge in Update-DR) is
swallowed: no BIST runs and no abort is shown, and the tester writes 0 and 1
again. A request that rises after the reset starts BIST as usual.
Test-Logic-Reset during BIST (``trst_n`` or ``tms`` high) lets it finish, but
drops the request, so done is not shown.

Algorithm. Each memory is tested on whole raw words (the list memory without
its SEC-DED code), with N words of n bits:

.. list-table::
   :header-rows: 1

   * - memory
     - N x n
     - backgrounds
     - LFSR polynomial constant P
     - seed S
   * - count banks 0 to 7
     - 128 x 64
     - 16
     - 0xB000_0000_0000_0001
     - 0x9E37_79B9_7F4A_7C15
   * - list memory
     - 2,048 x 39
     - 1
     - 0x00_0000_0011
     - 0x4B_3C96_A5E1

The LFSR is a Galois register of n bits: one step shifts the word one bit up
(bit 0 becomes 0), and when the bit shifted out of bit n-1 was 1 it XORs P
into the result. The data backgrounds are D0 = S and Dk+1 = step(Dk). For each
background D in turn the memory runs March C-, where up is address 0 to N-1
and down is N-1 to 0, and ~D is the bitwise inverse of D:

.. code-block:: text

   up (w D); up (r D, w ~D); up (r ~D, w D); down (r D, w ~D); down (r ~D, w D); up (r D)

A pseudo-random pass follows: words 0 to N-1 are written in turn with R0 = S,
Ra+1 = step(Ra), then read back in the same order. Every read is compared
with the word the algorithm wrote there; the first read that differs gives
the first failing address. Every read word, good or not, also enters the
memory's 16-bit MISR (x^16 + x^12 + x^3 + x + 1), in the order of the reads
above. The MISR starts at 0 at the start of the run; for each read word w:

.. code-block:: text

   fold = XOR of the 16-bit slices of w, zero-extended to 64 bits (w[15:0] ^ w[31:16] ^ ...)
   sig  = {sig[14:0], 0} ^ (sig[15] ? 0x100B : 0) ^ fold

A count bank enters 16 x 5 x 128 + 128 = 10,368 words and the list memory
5 x 2,048 + 2,048 = 12,288. Fault-free memories give the signatures 0x86DC
(each count bank) and 0x2F10 (list memory). The banks take 20,754 cycles and
the list memory 24,578, one operation a cycle; all nine run in parallel and the
run takes 24,579 cycles.

MBIST_STATUS, shifted out least significant bit first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done
   * - 1
     - running
   * - 2
     - aborted
   * - 3
     - pass (done and no memory failed)
   * - 19:4
     - cycles of the last run
   * - 4 + 16 + 28m + 27 : 4 + 16 + 28m
     - memory m (0 to 7 count banks, 8 list memory): {signature[15:0],
       first failing address[10:0], fail}

The per-memory fields and cycles read 0 unless done is 1.

Scan
----

Modes are set at the ports; the tester holds ``test_mode`` steady within each.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func (mission)
     - 0
     - 0
     - ``clk`` 800 MHz, ``ring_clk`` 100 MHz, ``tck`` 25 MHz
   * - mbist
     - 0
     - 0
     - as func; the BIST runs on ``clk`` while the functional logic is held in reset
   * - shift
     - 1
     - 1 while shifting
     - ``clk`` and ``ring_clk`` 100 MHz from the tester
   * - capture
     - 1
     - 0
     - ``clk`` 800 MHz (launch and capture pulses)

Capture is launch off capture. The tester shifts a pattern in at 100 MHz with
``scan_en`` high, takes ``scan_en`` low and gives it one whole shift cycle
(10 ns) to settle at every scan-enable pin, then gives two ``clk`` pulses 1.25 ns
apart (launch, capture) and takes ``scan_en`` high again one shift cycle before
the next shift edge. ``scan_en`` is therefore timed as data in shift mode, from
the port at 40% of the 10 ns shift period to every scan-enable pin, setup and
hold (review R3-6); in the other modes it is held at 0.

The mbist mode is timed with func's constraints. The BIST configuration is
chosen by registers (the TAP's instruction, the BIST's running flag), not by
ports, so func already times both inputs of every BIST multiplexer and every
BIST path at 800 MHz; mbist mode is that superset under its own name (review
R3-14). The test description for the test floor is doc/test.rst.

