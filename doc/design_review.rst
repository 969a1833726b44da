Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it; each finding below came with a failing case worked through the plan. The
first ten (DR-1 to DR-10) came from the first review of the architecture, the
second group (R2-1 to R2-5) from a second reading of the plan. The plan was
fixed before the RTL was written. L-1 was found in the layout and changed the
floorplan's assumptions, so it is listed with them. A finding is closed when the named test or
run passes on the current design; the state column says where it stands and
which run showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 18 12

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - A close waits on a full bank queue with an open of X behind it; a later
       decrement of X on another port reaches its bank first and saturates, so
       X ends at 1,000 instead of 995 with a false underflow.
     - high
     - Inserts and decrements take effect in transfer order; an insert blocks
       younger decrements until it is enqueued.
     - bench ``+test=order``
     - closed: ``+test=order`` passes
   * - DR-2
     - After a boot BIST, a lone ``trst_n`` or ``rst_n`` makes the clk side see
       a change of the start toggle and start BIST under traffic.
     - high
     - Start is a level with a four-phase handshake, acting on a synchronised
       rising edge whose detect flop follows the level during reset.
     - bench ``+test=reset`` (each reset alone at each handshake phase)
     - closed: ``+test=reset`` passes
   * - DR-3
     - BIST in mid-burst leaves ready and valid high for 25,000 cycles and the
       band table pointing into March data.
     - high
     - BIST holds the functional reset; the lists are initialised again after
       it, and the specification says that counts are lost.
     - bench ``+test=reset`` (BIST in mid-burst)
     - closed: ``+test=reset`` passes
   * - DR-4
     - Victim X, then victim Y, then close of X unlinks X a second time and
       corrupts band 2; Y wins every selection, answers stale, livelock.
     - high
     - Every list event reads the entry and acts on its state; a close of a
       reclaiming or free unit only writes state free.
     - bench ``+test=victim``, ``+test=lists``
     - closed: ``+test=victim`` and ``+test=lists`` pass
   * - DR-5
     - A double-bit error in a head entry hangs the selector or, in a tail
       entry, leaves a unit in no list after a half-written move.
     - high
     - Each op reads every entry before its first write; an uncorrectable error
       aborts with no write, sets fatal, stops list updates and answers the
       selector with error.
     - bench ``+test=ecc``
     - closed: ``+test=ecc`` passes
   * - DR-6
     - A ring read returns stale bytes, since the clk-domain round trip is
       longer than the frame allows.
     - medium
     - Split reads: a read request posts the address; a later read-return frame
       carries the data with a ready/busy flag.
     - bench ``+test=ring``
     - closed: ``+test=ring`` passes
   * - DR-7
     - Selector reads take bank slots from pinned ports, so the distinct-bank
       rate falls to 3.73 per cycle with victims back to back.
     - low
     - The 4.0 figure is stated with the victim port idle; the rate with
       victims is reported beside it.
     - bench ``+test=distinct`` (both figures)
     - closed: 4,000 idle, 3,977 with victims
   * - DR-8
     - With a register at each end of the link macro a move takes 9 cycles, and
       at small capacities the lists fall behind.
     - medium
     - Read data feed the next address in one cycle (move 8 cycles); rates are
       stated at C = 262,144 with the capacity floor given.
     - bench ``+test=floor``; model/throughput.py
     - closed: 4,000 at C = 20,480 and 3,236 at C = 8,192
   * - DR-9
     - Link macro plus keep-out (202.6 um) do not fit the north edge of a die
       190 to 206 um wide.
     - high
     - The link macro lies along the south edge, flush east, pins north.
     - floorplan check on the LANES = 2 and LANES = 6 outlines
     - closed: ``make check-lanes`` passes
   * - DR-10
     - One grid per rail, offset by 25 um, doubles the bump density and halves
       the reported drop.
     - medium
     - One 50 um bump array, VDD and VSS in a checkerboard, sources there only.
     - sign-off ir on ``+test=burst``
     - closed: whole sign-off on the layout of 23f21dd, 1.27% VDD and 1.48% VSS
       with the checkerboard's pad points (runs/pdn-trial.rst)
   * - R2-1
     - U heads a band and is closed; the close waits in an event FIFO while a
       victim request scores U at count 0 and unlinks it, so GC reclaims a unit
       that the FTL may reopen. A unit closed and reopened between scoring and
       unlink is returned with its old count.
     - high
     - The unlink travels through the unit's bank queue and event FIFO behind
       earlier inserts; it is stale if an open or close of the unit passed the
       bank after its count was read.
     - bench ``+test=victim``
     - closed: ``+test=victim`` passes
   * - R2-2
     - An older decrement of unit 3 waits in a skid buffer behind a full bank
       queue; a later open of unit 3 takes the free queue place first, so the
       count ends 5 low.
     - high
     - An insert waits until every decrement transferred in an earlier cycle is
       enqueued; insert-first applies only within one cycle.
     - bench ``+test=order``
     - closed: ``+test=order`` passes
   * - R2-3
     - Reopening a listed unit in its own band reads its neighbour twice and
       writes it from stale copies, corrupting band 31.
     - high
     - An open of a listed unit into its own band changes no list and sets the
       reopen flag.
     - bench ``+test=lists``
     - closed: ``+test=lists`` passes
   * - R2-4
     - A lone ring reset released in mid-frame, with frames back to back, makes
       the node take a data byte as a command and stay misaligned.
     - medium
     - Frames are separated by at least one idle cycle; a low valid restarts the
       byte count, and after reset the node acts on no frame before an idle
       cycle.
     - bench ``+test=reset``, ``+test=ring``
     - closed: ``+test=reset`` passes
   * - R2-5
     - A configuration write while the register handshake is busy (BIST, or a
       peek in progress) is lost without any sign.
     - medium
     - Write frames carry an accepted/refused flag set by the node; a refused
       write is dropped and retried by the master.
     - bench ``+test=ring``
     - closed: ``+test=ring`` passes
   * - L-1
     - DR-9's fix turns the link macro; the kit's abstract then leaves none of
       its 92 M4 pins reachable (DRT-0073), because its M4 straps and
       obstruction run to 24 nm from the pin squares and admit only an M4 wire
       along the edge.
     - high
     - The layout uses a derived abstract whose M4 straps and obstruction start
       0.3 um inside the pin edge; the memory delivered for the chip must keep
       that edge free (integration notes).
     - pin access on the placed design (0 of 92 pins without access, was 92);
       detailed route with 0 violations
     - closed for the layout; the memory's abstract is an integration item
