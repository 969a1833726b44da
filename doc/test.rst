Reclaim-unit tracker: test
==========================

Scan, memory BIST and TAP of ``rut`` as the test floor uses them: port values in
each mode, the 16 scan chains and their shift and capture, the registers left
off the chains, the TAP's instructions and registers, the BIST algorithm with its
run time, signatures and result bits, and the block-level runs that check scan and
BIST on the laid-out netlist. The figures come from the files named beside them:
the RTL, "Reclaim-unit tracker: interface specification" (``interface.rst``),
"Integration notes" (``integration.rst``), ``flow/sdc/rut.sdc``, the layout
flow's scan scripts and their outputs, and ``runs/*.rst``. Chain figures are
those of the present layout (``build/pnr``, hand-off copy
``build/handoff/rut.scan_chains.txt``); a new layout regenerates them, and the
tester takes the chain file delivered with the layout it tests.

Test ports and modes
--------------------

One SDC (``flow/sdc/rut.sdc``) gives the four modes through ``SIGNOFF_MODE``;
``test_mode`` and ``scan_en`` are held by case analysis in every mode but
``shift``, where ``scan_en`` is timed as data (``integration.rst``, "Modes").
Budgets are external delays counted from ``clk``'s mean arrival at the block's
registers (``integration.rst``, "Port budgets"): an input may change no earlier
than the edge and is settled the budget after it; an output is valid from one
period less the budget after the edge.

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - capture
     - mbist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1 while shifting; data on ``clk``, 4,000 ps budget
     - 0
     - 0
   * - ``clk``
     - 1.25 ns
     - 10 ns tester clock
     - launch and capture pulses 1.25 ns apart
     - 1.25 ns
   * - ``ring_clk``
     - 10 ns
     - the same 10 ns tester clock as ``clk``, edges aligned at the two pins
     - 10 ns
     - 10 ns
   * - ``scan_in[15:0]``
     - unused (the scan multiplexers select D)
     - chain data, 4,000 ps budget
     - unused
     - unused
   * - ``scan_out[15:0]``
     - last register of each chain (follows its function)
     - chain data, valid 6,000 ps after the rising edge (budget 4,000 ps)
     - last register of each chain
     - as func
   * - ``rst_n``
     - asynchronous, through ``rut_rst_sync``
     - pattern data, 4,000 ps budget; drives every ``clk`` register's
       synchronous reset directly (synchroniser bypassed)
     - held steady through capture
     - high (``rst_n`` during BIST aborts it)
   * - ``ring_rst_n``
     - asynchronous, through ``rut_rst_sync``
     - pattern data, 5,000 ps budget on ``ring_clk``; bypasses its synchroniser
     - held steady through capture
     - high
   * - ``trst_n``, ``tck``
     - free; ``trst_n`` low keeps the TAP in Test-Logic-Reset
     - ``trst_n`` low (TAP in reset, ``MBIST_CTRL`` = 0); ``tck`` held, as
       ``tb/chain_flush_tb.sv`` drives them
     - as shift; ``trst_n`` held steady
     - ``trst_n`` high, ``tck`` at most 25 MHz (40 ns)
   * - ``tms``, ``tdi``; ``tdo``
     - 20,000 ps on ``tck``; ``tdo`` from the falling edge
     - not used; ``tdo`` = 0
     - not used; ``tdo`` = 0
     - the BIST sequence below
   * - other inputs (``dec_*``, ``ins_*``, ``vic_*``, ``ring_in_*``)
     - mission traffic; 500, 500, 560 and 5,000 ps
     - pattern data; 4,000 ps (``ring_in_*`` 5,000 ps)
     - pattern data at the func budgets
     - any: every ready is low while BIST runs, so nothing transfers
       (``interface.rst``, "TAP and memory BIST")

``mbist`` is timed as ``func`` (the SDC's note R3-14: the BIST multiplexers are
selected by registers, not ports, so ``func`` already times both inputs of each).

Scan chains
-----------

The layout flow turns every flop of the ``clk`` and ``ring_clk`` trees into its
scan twin after the floorplan (``flow/scan_swap.tcl``: ``DFFHQNx*`` to
``SDFHx*``, SE on ``scan_en``) and stitches 16 chains by location after
placement (``flow/scan_stitch.tcl``, on ``4_place``).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
     - ``flow/scan_stitch.tcl`` (``chain_count``)
   * - scan flops
     - 13,533: 13,442 on ``clk``, 91 on ``ring_clk``; cells ``SDFHx1`` 13,504,
       ``SDFHx2`` 20, ``SDFHx3`` 9
     - ``build/pnr/2_scan_swap.log``, ``scan_chains.txt``, ``9_final.v``
   * - chain lengths
     - 845 (chains 0, 5, 10) and 846 (the other 13): 0.12% apart, limit 2%
       (``--spread`` of the chain flush, "Reclaim-unit tracker: plan", "Test")
     - ``build/pnr/scan_chains.txt``
   * - ``ring_clk`` flops
     - chain 0: 26, chain 1: 62, chain 2: 3, grouped in the middle of each
       chain
     - ``build/pnr/scan_chains.txt``
   * - lockup latches
     - 6 (``DLLx1_ASAP7_75t_L``, transparent while its clock is low, on the
       clock of the element before it): one into and one out of the
       ``ring_clk`` group of chains 0, 1 and 2
     - ``build/pnr/5_scan_stitch.log``, ``scan_chains.txt``
   * - registers that take data from another tree or from a non-scan register
       within three gates (``cross_tree_data``)
     - 407; none ends a chain
     - ``build/pnr/5_scan_stitch.log``
   * - ``scan_en`` buffer tree
     - 605 buffers at stitch (checked: the stitch fails below 2)
     - ``build/pnr/5_scan_stitch.log``
   * - clock gates
     - 3 ``ICGx1_ASAP7_75t_L`` (``u_mbist.u_icg``, ``u_victim.u_icg_select``,
       ``u_victim.u_icg_snapshot``), test enable SE on ``scan_en``: open while
       shifting, on their functional enable in capture
     - ``rtl/rut_icg.sv``, ``rtl/rut_mbist.sv``, ``rtl/rut_victim.sv``

Polarity. ``SDFH`` has only a QN output, and each element's SI takes the QN of
the one before, so data invert at every register; lockup latches and port
buffers do not invert. Register k of a chain (k = 1 next to ``scan_in``) holds
the bit shifted in k - 1 cycles before it, inverted k - 1 times, and
``scan_out[i]`` gives the bit shifted in L cycles earlier, inverted when L is
odd: chains 0, 5 and 10 invert, the others do not (``CHAIN_INVERT`` in
``chain_flush_chains.svh``, written by ``scripts/chain_flush/chain_flush.py``
from the traced netlist). A lockup latch adds no shift cycle.

Chain file (``build/pnr/scan_chains.txt``, written by ``flow/scan_stitch.tcl``;
``rut.scan_chains.txt`` in the hand-off):

.. code-block:: text

   # ...                                    two comment lines
   chain N scan_in[N] scan_out[N] L         one line a chain: index, ports, L registers
     NAME TREE [cross_tree_data]            one line a register, in shift order from scan_in;
                                            NAME as in the netlist (escaped), TREE clk or ring_clk
     NAME lockup TREE                       a lockup latch, TREE the clock it is on

Example: ``chain 0 scan_in[0] scan_out[0] 845``, then
``g_bank\[3\].u_bank.ev_fifo_q\[6\]\[16\]$_DFFE_PP_ clk`` as its first
register and ``scan_lockup_0_0 lockup clk`` before its first ``ring_clk``
register.

Shift
~~~~~

``test_mode`` = 1 and ``scan_en`` = 1; ``clk`` and ``ring_clk`` are one 100 MHz
tester clock (10 ns) with edges aligned at the pins, since the SDC times the
paths between the two trees as synchronous in ``shift`` and the chains cross
them only through the lockup latches (``integration.rst``, "Clocks"). Each
``scan_in`` may change from a rising edge and must be settled 4,000 ps after it;
each ``scan_out`` is valid from 6,000 ps after the rising edge until the next
one (budgets of ``flow/sdc/rut.sdc``, 40% of the period outside the block). The
chain flush bench changes ``scan_in`` at the falling edge and strobes
``scan_out`` 1 ns before the rising edge (``tb/chain_flush_tb.sv``). Loading all
chains takes 846 shift cycles, 8.46 us, with the unload of the previous pattern
in the same cycles.

Capture
~~~~~~~

Launch off capture at 800 MHz. After the last shift edge the tester takes
``scan_en`` to 0; then two ``clk`` pulses 1.25 ns apart launch and capture;
then ``scan_en`` returns to 1 for the unload. ``scan_en`` is timed in ``shift``
as data on the 10 ns clock, from the port (4,000 ps budget) through its buffer
tree to every SE pin and clock-gate test pin (``flow/sdc/rut.sdc``, note R3-6),
so it is settled everywhere within one shift cycle: at least one full 10 ns
cycle from the ``scan_en`` change to the launch pulse, and likewise from the
change back to 1 to the first unload edge. The capture pair is timed in mode
``capture`` at 1.25 ns with ``scan_en`` = 0 and ``test_mode`` = 1.

In ``capture`` both resets drive every register of their tree straight from the
pin (``rut_rst_sync`` passes ``arst_n`` when ``test_mode`` = 1), so the tester
holds ``rst_n``, ``ring_rst_n`` and ``trst_n`` steady from the last shift edge
until after the capture pulse (``integration.rst``, "Crossings"). Paths between
``clk`` and ``ring_clk`` are not timed as synchronous in ``capture``: the SDC
bounds them with ``set_max_delay`` 1,250 ps and sets their hold false. The nine
macros have no scan collar and no bypass (``rtl/rut_rf_wrap.sv``,
``rtl/rut_link_ram.sv``: only the BIST multiplexers): their read data feed the
banks' and the list manager's logic as unknowns to a pattern generator without a
macro model, and the macros themselves are tested by BIST.

Registers not on a chain
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - count, cell
     - why
   * - ``u_rst_sync_core.meta_q``, ``sync_q``; ``u_rst_sync_ring.meta_q``,
       ``sync_q``
     - 4, ``DFFASRHQNx1_ASAP7_75t_L``
     - they need an asynchronous reset and the kit's scan flops have none
       (``rtl/rut_rst_sync.sv``); in test mode their outputs are bypassed.
       ``flow/scan_swap.tcl`` lists them as the only registers of the ``clk``
       and ``ring_clk`` trees left unswapped (``build/pnr/2_scan_swap.log``)
   * - the TAP, ``u_tap``
     - 293: 280 ``DFFHQNx1``, 13 ``DFFASRHQNx1`` (``build/pnr/9_final.v``)
     - on ``tck``, which the swap does not take (``scan_candidates`` in
       ``flow/common.tcl`` walks ``clk`` and ``ring_clk`` only): the TAP keeps
       its state while the chains shift ("Reclaim-unit tracker: plan",
       "Test") and is tested through its own protocol (IDCODE, BYPASS, BIST)

Every other register is on a chain: 13,533 of 13,830.

TAP
---

IEEE 1149.1 controller (``rtl/rut_tap.sv``; ``interface.rst``, "TAP and memory
BIST"): 16 states, 4-bit instruction register captured as 0101, no boundary
register (the block has no pads). Registers change on the rising edge of
``tck``; ``tdo`` changes on the falling edge and is 0 outside Shift-DR and
Shift-IR. ``trst_n`` low, or five ``tck`` cycles with ``tms`` = 1, gives
Test-Logic-Reset: IR = IDCODE, ``MBIST_CTRL`` = 0.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
     - Capture-DR loads
     - Update-DR
   * - 0001
     - IDCODE (after Test-Logic-Reset)
     - 32 bits
     - 0x1525_4001: version 1, part 0x5254, manufacturer 0x000 (filled in at
       chip integration), bit 0 = 1
     - nothing
   * - 0010
     - MBIST_CTRL
     - 1 bit
     - the present request level
     - request level := the bit shifted in; 0 to 1 starts BIST
   * - 0011
     - MBIST_STATUS
     - 272 bits, read only
     - the status word below
     - nothing
   * - 1111 and every other code
     - BYPASS
     - 1 bit
     - 0
     - nothing

TAP operations from Run-Test/Idle, in ``tck`` cycles: an IR scan takes 10
(``tms`` 1, 1, 0, 0, four shifts with ``tms`` = 1 on the last, then 1, 0); a DR
scan of n bits takes n + 5 (``tms`` 1, 0, 0, n shifts, then 1, 0): 6 for
``MBIST_CTRL``, 37 for IDCODE, 277 for ``MBIST_STATUS``. Bits shift in and out
least significant first.

Memory BIST
-----------

``rtl/rut_mbist.sv`` and ``rtl/rut_mbist_seq.sv`` run all nine macros in
parallel at ``clk`` (800 MHz), one operation a cycle: one sequencer drives the
eight count-bank register files in lockstep, one the list memory. Each macro's
collar (``rtl/rut_bist_collar.sv``) compares every read with the expected word
and keeps a sticky fail flag, the first failing address and a 16-bit MISR
signature. While BIST runs the ``clk`` functional logic is held in reset; after
it the lists are initialised again (2,048 cycles), so every count and list is
lost and the FTL reopens all units (``interface.rst``, "TAP and memory BIST").

Algorithm (``interface.rst``, "TAP and memory BIST", where the LFSR, the MISR
and the order of reads are written out): for each data background D, March C-

.. code-block:: text

   up (w D); up (r D, w ~D); up (r ~D, w D); down (r D, w ~D); down (r ~D, w D); up (r D)

then a pseudo-random pass that writes words 0 to N-1 from the LFSR and reads
them back in the same order.

.. list-table::
   :header-rows: 1

   * - memory
     - index m
     - N x n
     - backgrounds
     - reads into the MISR
     - cycles
     - fault-free signature
   * - count bank b (units with ``unit[2:0]`` = b)
     - 0 to 7
     - 128 x 64
     - 16
     - 10,368
     - 20,754
     - 0x86DC
   * - list memory
     - 8
     - 2,048 x 39 (raw words: the SEC-DED encoder is bypassed and all 39 bits
       tested)
     - 1
     - 12,288
     - 24,578
     - 0x2F10

Source: ``interface.rst``, "TAP and memory BIST"; the bench computes the
signatures from that algorithm and checks them (``tb/rut_tb_env_pkg.sv``,
``bist_expected``; run ``+test=mbist`` prints
``BIST: signatures 86dc 86dc 86dc 86dc 86dc 86dc 86dc 86dc, list memory 2f10``).
Sixteen backgrounds set every one of the 2,016 bit pairs of a count-bank word
both equal and opposite (``rtl/rut_mbist.sv``, header of ``RF_BACKGROUNDS``).

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - run, start to done
     - 24,579 ``clk`` cycles = 30.72 us at 1.25 ns
     - ``interface.rst``; status field cycles; FIGURE ``mbist_cycles`` of
       ``+test=mbist`` and ``+test=mbist_fault``
   * - limit
     - under 40,000 cycles
     - ``interface.rst``; ``signoff/rut.limits.toml`` (``bench_mbist_cycles``)
   * - the same in ``tck`` cycles at 40 ns
     - 768.1, so 769
     - 30,723.75 ns / 40 ns
   * - request into ``clk``
     - two-flop synchroniser and edge detect: up to 3 ``clk`` cycles (3.75 ns)
       after Update-DR
     - ``rtl/rut_mbist.sv``
   * - done into ``tck``
     - two-flop synchroniser: up to 3 ``tck`` cycles before Capture-DR sees it
     - ``rtl/rut_tap.sv``
   * - Update-DR (``MBIST_CTRL`` = 1) to the Capture-DR that shows done
     - at least 772 ``tck`` cycles (769 + 3)
     - the three rows above
   * - whole session below at 25 MHz
     - 6 + 10 + 6 + 800 + 10 + 277 + 10 + 6 = 1,125 ``tck`` cycles, 45.0 us
     - the sequence below

Sequence and results
~~~~~~~~~~~~~~~~~~~~

With ``clk`` at 1.25 ns, ``rst_n`` high, ``test_mode`` = 0 and ``scan_en`` = 0:

#. Test-Logic-Reset (``trst_n`` pulse, or ``tms`` = 1 for 5 cycles), then
   ``tms`` = 0 into Run-Test/Idle.
#. IR scan 0010 (``MBIST_CTRL``), DR scan of 1 bit = 1. The Update-DR edge
   starts BIST; ``dec_ready``, ``ins_ready`` and ``vic_req_ready`` go low.
#. Stay 800 cycles in Run-Test/Idle: with the IR scan that follows, 813
   cycles from the Update-DR edge to the status Capture-DR, against the 772
   needed.
#. IR scan 0011 (``MBIST_STATUS``), DR scan of 272 bits. If done (bit 0) is 0,
   repeat the DR scan; running (bit 1) is 1 until done.
#. Judge: pass when done = 1, aborted = 0, pass = 1 and each memory's
   signature equals its fault-free value. The signature check also catches a
   collar whose compare is broken: with every read correct the MISR input is
   the fault-free sequence.
#. IR scan 0010, DR scan of 1 bit = 0: done clears. The lists were
   initialised again when the run ended (2,048 cycles) and the readies are
   back; every unit must be opened again.

``MBIST_STATUS``, bit 0 shifted out first; the per-memory fields and the cycle
count read 0 until done is 1 (``rtl/rut_tap.sv``; ``interface.rst``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done: the last run finished and ``MBIST_CTRL`` is still 1
   * - 1
     - running
   * - 2
     - aborted: ``rst_n`` stopped the run while requested
   * - 3
     - pass: done and no memory failed
   * - 19:4
     - cycles of the last run (24,579)
   * - 20 + 28m
     - memory m fail
   * - 31 + 28m : 21 + 28m
     - memory m first failing address[10:0]
   * - 47 + 28m : 32 + 28m
     - memory m signature[15:0]

.. list-table:: the fields by memory
   :header-rows: 1

   * - m
     - memory
     - fail
     - first failing address
     - signature
   * - 0
     - count bank 0
     - 20
     - 31:21 (word in 27:21)
     - 47:32
   * - 1
     - count bank 1
     - 48
     - 59:49 (word in 55:49)
     - 75:60
   * - 2
     - count bank 2
     - 76
     - 87:77 (word in 83:77)
     - 103:88
   * - 3
     - count bank 3
     - 104
     - 115:105 (word in 111:105)
     - 131:116
   * - 4
     - count bank 4
     - 132
     - 143:133 (word in 139:133)
     - 159:144
   * - 5
     - count bank 5
     - 160
     - 171:161 (word in 167:161)
     - 187:172
   * - 6
     - count bank 6
     - 188
     - 199:189 (word in 195:189)
     - 215:200
   * - 7
     - count bank 7
     - 216
     - 227:217 (word in 223:217)
     - 243:228
   * - 8
     - list memory
     - 244
     - 255:245
     - 271:256

First failing address. The collar keeps the address of the first read that
differs and nothing after it; the fail flag stays set. A count bank's field
holds its 7-bit word address w (bits 10:7 read 0); word w of bank b holds the
units w x 16 + b (bits 31:0) and w x 16 + 8 + b (bits 63:32). The list memory's
11-bit address is the unit number. The bit that failed is not reported. In
``+test=mbist_fault`` a cell of bank 5, word 77, bit 9 stuck at 1 and one of the
list memory, word 1,500, bit 30 stuck at 0 read back as fail = 1 with first
failing addresses 77 and 1,500, pass = 0, every other memory passing, and
signatures 0xF608 (bank 5) and 0x2356 (list memory) against 0x86DC and 0x2F10
(``tb/rut_tb_env_pkg.sv``, ``test_mbist_fault``, and the run's NOTE line).

Checks of the test logic and how to repeat them
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
     - command
     - last result
   * - chain flush
     - the laid-out netlist's chains traced from each ``scan_out`` back to
       ``scan_in`` through the kit's Liberty functions and compared with the
       chain file (order, lengths within 2%, scan enables, a lockup latch at
       each change of tree); then a gate-level simulation shifts 0011 pairs and
       a pseudo-random sequence through all 16 chains at once at 100 MHz,
       3 x 846 = 2,538 cycles, and checks each ``scan_out`` against its
       ``scan_in`` after exactly L cycles, inverted as traced
     - ``make chain-flush CHAIN_FLUSH_STAGE=9_final`` (the default stage is
       ``5_scan_stitch``); ``make signoff`` runs it on the final stage after
       sign-off. Logs in ``build/dft-lanes2/chain_flush/pass`` (``LANES`` = 2)
     - 16 chains, 0 mismatches, 1,692 or 1,693 bits checked a chain
       (``simulation.log`` there); README, "Targets and results": passed on
       the routed netlist of the sign-off layout of e9fc149
   * - chain flush on a broken netlist
     - ``tests/cases/chain_flush_broken.txt`` takes register 300 of chain 5 off
       the shift path and bypasses the first lockup latch; the simulation must
       fail on the short chain and the trace on the missing latch
     - ``make chain-flush-fail``
     - must end in CHAIN FLUSH FAIL on both faults
   * - BIST on the final netlist
     - every bench run, ``+test=mbist`` (fault-free: pass, signatures, cycles)
       and ``+test=mbist_fault`` (stuck cells: fail flags, first failing
       addresses, signatures) among them, on the synthesised and the routed
       netlist, from three random starts and from all ones; cells from
       Liberty, macros from ``models/``
     - ``signoff run signoff/rut.toml --only gatesim --out build/signoff/NAME``;
       each run's command is the ``.cmd`` file beside its log, e.g.
       ``build/signoff/NAME/gatesim/final/run.test=mbist.seed1.log.cmd``
     - gatesim 24 of 24 items passed (``runs/signoff-excerpt.rst``, whole
       sign-off of e9fc149)
   * - BIST in RTL
     - the same two runs on the RTL; ``tb/unit/rut_mbist_tb.sv`` drives the TAP
       at its pins against a reference model of every BIST operation
     - ``make bench BENCH_RUNS="test=mbist test=mbist_fault"``
     - pass; FIGURE ``mbist_cycles`` 24579
   * - timing of the test modes
     - ``shift`` (10 ns) and ``capture`` (1.25 ns) at SS, TT and FF
     - ``signoff run signoff/rut.toml --only slack --out build/signoff/NAME``
     - record of e9fc149 (``runs/signoff-excerpt.rst``): capture setup
       +0.137 ns at SS, shift setup +0.955 ns at SS, hold +0.010 ns at FF;
       that run predates ``scan_en`` timed as data in ``shift`` (R3-6), so the
       next whole sign-off gives the figure with it

Open
----

- No pattern set: the repository has no ATPG run, so the pattern count, test
  time and stuck-at and transition coverage are not known.
- The chain figures above are those of the present layout; the hand-off chain
  file of the delivered layout governs.
