ATPG interfaces
===============

Files between the three parts of the project's stuck-at ATPG: the front end
(``scripts/atpg/netlist_model.py``, ``patterns.py``, ``report.py``, ``tap_sim.py``),
the engine (``tools/atpg``, ``rut_atpg``) and the validation benches
(``scripts/atpg/validate.py``, ``crosscheck.py``, ``tap_validate.py``, ``tb/atpg``). The test protocol
and the coverage figures are in "Reclaim-unit tracker: test" (``test.rst``),
"Patterns and coverage"; the bench in ``atpg_validation.rst``.

Classes
-------

Each uncollapsed fault (stuck-at 0 and 1 on every input and output pin of every
standard-cell instance, spares included) is in exactly one class:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
   * - DT
     - detected: some pattern gives a known good value and the opposite known
       faulty value at an observe point (subclass random, det, shift, tap)
   * - PT
     - possibly detected: never DT, and some pattern gives a known good value and
       an X faulty value at an observe point; not credited
   * - UD
     - undetectable: tied (the site is constant at the fault's value from tie
       cells alone), unused (no path to any observe point, relaxed ones
       included), blocked by a tie constant, or redundant (a completed search or
       an UNSAT result in relaxed mode, never an abort)
   * - AU
     - ATPG-untestable: no test under the test constraints, a test in relaxed
       mode (subclass constrained)
   * - ND
     - not detected: aborted at the effort limit or not targeted

Test coverage = DT / (all - UD); fault coverage = DT / all; both on
uncollapsed and on collapsed faults.

Model file (front end to engine)
--------------------------------

Text, one record a line, ``#`` comments:

.. code-block:: text

   rutmodel 1
   design <name>
   node <id> <kind> [<input ids> ...]
   site <sid> <node id> <unit> <inst> <pin> <in|out> [clock]
   equiv <sid>:<v> <sid>:<v> ...          one collapsed equivalence class of size >= 2
   proc <name> <PROC node name>=<0|1> ...  PROC node values under the procedure
   obs <node id> <po|ppo|relaxed> <name>
   state <node id> <name>                  one a STATE node, in the order pattern files use
   end

Node ids are dense from 0; inputs may name any id (the engine levelizes; a
combinational loop is an error). Kinds: ``PI <port bit>`` free input;
``STATE <register>`` loaded state (IQ) of a scan register; ``CONST0``/``CONST1``
``tie|constraint <why>``; ``PROC <clk_act|ring_act|scan_en>``, set by the
procedure; ``X <macro|nonscan|stale|floating> <name>`` unknown source; gates
``BUF``, ``NOT``, ``AND``, ``OR``, ``NAND``, ``NOR`` (two or more inputs),
``XOR``, ``XNOR``.

Sites: one a cell pin; the site's node is the pin node, for an input pin a
``BUF`` of the net's driver (a fault there reaches only this cell), for an output
pin the node that drives the net. A ``clock`` site carries clock activity (1:
the registers below it are clocked in this frame); both of its faults inject 0
(no edge). A scan register's next state is built from gates: next = clkact ?
(se ? si : d) : state, observed as ``obs <next> ppo``. Output port bits are ``obs
po``; macro inputs and, of a non-scan flop clocked from the clock network, the
D, clock and asynchronous clear or preset pins are ``obs relaxed`` (observed
only in relaxed mode). A lockup latch gives Q = D in a frame whose
clock is active, else X (``X stale``). Relaxed mode, for the UD/AU split: the
``constraint`` constants, the PROC nodes and the X sources become free inputs
and the relaxed observe points count; ``tie`` constants stay.

Engine output
-------------

``rut_atpg --model M --out DIR --threads N --seed S --time-limit SEC``; exit 0
only on a complete run (a parse error, a loop, an unknown kind or the time limit
exit 1). Outputs do not depend on the thread count.

- ``faults.txt``: one line an uncollapsed fault, ``<sid> <v> <class> <subclass>
  <first pattern or -> <representative sid>:<v>``.
- ``patterns.raw``: ``npi``, ``nstate`` and ``nobs`` lines naming the orders, then
  per pattern ``pattern <i> <procedure>``, ``pi``, ``state`` (0/1 strings) and
  ``obs`` (good-machine expected values 0/1/X at every po and ppo observe point),
  and a last line ``end``.
- ``summary.json``: counts by class and subclass (uncollapsed and collapsed),
  pattern counts by phase and procedure, effort limits, seed, threads, checks;
  ``timing.json``: run times (kept apart so that reruns are byte-identical).

Pattern file (front end to tester and bench)
--------------------------------------------

``rut.patterns.txt``, written by ``scripts/atpg/patterns.py`` and shipped by
``make handoff``; its header states the netlist's and the chain file's digests,
the protocol and the format, ``format rut-patterns 1``: ``lmax``, one ``chain``
line a chain (ports, length, inversion scan_in to scan_out), ``inputs`` and
``outputs`` (port bit names), ``constraint`` lines, and per pattern ``pattern <k>
<procedure>``, one ``load <i>`` line a chain (character j applied at
``scan_in[i]`` before shift edge j; a chain of length L uses the last L
characters), ``force``, ``measure`` (0/1/X), one ``unload <i>`` line a chain
(character j the expected ``scan_out[i]`` at strobe j, X beyond the chain's
length), ``end``. Register k of a chain holds load character lmax - k + 1
inverted k - 1 times; strobe j shows register L - j + 1 inverted j times
(``test.rst``, "Polarity rule").

BIST pattern file (generator to tester and bench)
-------------------------------------------------

``rut.bist_patterns.txt`` (``build/atpg/bist/``), written by
``scripts/atpg/bist_set.py`` (``make atpg-bist``), format ``format rut-bist 1``:
the memory BIST set of design review DR-13 as one tester file. The protocol and
its figures are in ``test.rst``, "Memory BIST pattern set". Text, one record a
line, ``#`` comments; the header comments name the generator, the reference
simulation and the SHA-256 of the RTL, models and reference bench it ran.

Time base: picoseconds (``timescale ps``), one time zero for both streams. ``clk``
falls at 1,250 n and rises at 1,250 n + 625; ``tck`` cycle k spans
[start + 40,000 k, start + 40,000 (k + 1)): ``tck`` falls at its start, where
``trst_n``, ``tms`` and ``tdi`` take the cycle's values, ``tdo`` is strobed at
+19,000 and ``tck`` rises at +20,000. ``start``, the ``tck`` period and its rise
are multiples of the ``clk`` period, so every ``tck`` edge falls on a ``clk``
falling edge, 625 ps from the nearest ``clk`` rising edge; no order between a
``tck`` edge and a ``clk`` rising edge is needed or defined, and the bench refuses
a file that would need one. ``rst_n`` changes at ``clk`` falling edges. At time 0
every level and the first ``rst_n`` run apply, ``clk`` and ``tck`` are low and
``trst_n``, ``tms``, ``tdi`` hold their ``before_tck`` values until the ``tck``
stream starts.

Records, one a line:

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``clock clk period P fall 0 rise R``
     - the ``clk`` stream: period and rising edge in the period (ps)
   * - ``clock tck period P start S fall 0 rise R strobe T``
     - the ``tck`` stream: period, start of cycle 0, rising edge and ``tdo``
       strobe in the cycle (ps)
   * - ``level <port> <width> <bits>``
     - an input held for the whole set, bits most significant first; every
       input of the block but ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms`` and
       ``tdi`` has one
   * - ``before_tck trst_n V tms V tdi V``
     - the ``tck`` stream's pins from time 0 to its start (``tck`` low)
   * - ``rst_n <first clk cycle> <count> <0|1>``
     - ``rst_n`` over consecutive ``clk`` cycles from cycle 0; the runs cover
       ``clk_cycles``
   * - ``clk_cycles N``, ``tck_cycles N``
     - lengths of the two streams; the ``clk`` stream ends no earlier than the
       ``tck`` stream
   * - ``bist_run C request_tck K idle_tck I needed_tck M``
     - the BIST run, C ``clk`` cycles (the status field cycles of the reference
       run), requested at the falling ``tck`` edge that starts cycle K, in
       Update-DR, where ``MBIST_CTRL`` loads; I Run-Test/Idle cycles follow; M
       ``tck`` cycles are needed from the request to the status Capture-DR
       (request synchroniser, run, done synchroniser), and the file gives at
       least M whole cycles between the start of cycle K and the cycle whose
       rising edge is that Capture-DR
   * - ``op <first> <count> <name>  # <text>``
     - a TAP operation over ``tck`` cycles first to first + count - 1
   * - ``tck <first> <count> <trst_n> <tms> <tdi> <tdo>``
     - count equal ``tck`` cycles from cycle first (cycles follow on without a
       gap); ``tdo`` is the expected strobe, 0, 1 or X (not compared)
   * - ``read <name> <ir|dr> <ir code> <first> <bits> <expected>``
     - one register read: the ``tdo`` strobes of ``tck`` cycles first to first +
       bits - 1, bit 0 (shifted out first) leftmost; equal to the ``tdo``
       column of those cycles (reader and bench check it). IR reads show the
       capture value 0101; ``MBIST_STATUS`` reads (IR 0011, 272 bits) decode as
       in ``interface.rst``, "TAP and memory BIST"
   * - ``end``
     - last line

Expected values come from a four-state RTL simulation from an all-X start
(``tb/atpg/bist_ref_tb.sv``), not from typed values; the generator refuses the
run when a read holds X or Z or when the decoded reads differ from its model
(IDCODE of ``rtl/rut_tap.sv``; status before the run all 0; after it done 1,
running 0, aborted 0, pass 1, each memory's fail, first failing address and
signature from the algorithm of ``interface.rst``, computed from that page's
table). The file names no netlist; the replay bench (``tb/atpg/bist_bench.cpp``,
``test.rst``, "Memory BIST pattern set") applies it to the netlist it is given
after the stuck-at file of that netlist.

TAP pattern file (front end to tester and bench)
------------------------------------------------

``rut.tap_patterns.txt`` (review item R7-1), written by ``scripts/atpg/tap_sim.py write``
(``make atpg-tap``, into ``build/atpg/tap/``): the TAP pattern set of ``test.rst``, "TAP
pattern set", one line per ``tck`` cycle with the expected ``tdo``. Every expected value comes
from the fault-free three-valued simulation of the ATPG model of the netlist; none is typed. The
header comment names the netlist and the model with their SHA-256 digests and states the protocol;
the credit (``tap_sim.py credit``) and the bench (``tap_validate.py``) refuse a file whose netlist
digest is not that of the netlist they are given, and the credit also one of another model.

Protocol:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - ``tck`` period
     - 40 ns (25 MHz, ``interface.rst``, "Clocks and resets")
     - the TAP's clock
   * - in each cycle
     - ``tms``, ``tdi``, ``trst_n`` change at 0 ns with ``tck`` low; ``tck``
       rises at 10 ns, falls at 30 ns; ``tdo`` strobed at 38 ns
     - the TAP samples ``tms`` and ``tdi`` on the rising edge and changes
       ``tdo`` (and, in the Update states and Test-Logic-Reset, the IR and
       ``MBIST_CTRL``) on the falling edge; the strobe reads what that falling
       edge launched
   * - ``tck`` = 0 in a line
     - no pulse in that cycle (inputs applied, ``tdo`` strobed)
     - ``trst_n`` alone acting, without an edge (the clear of the ``tdo`` flop
       and the preset of the state register)
   * - every other input port
     - held at its ``hold`` level for the whole set: ``rst_n`` = 0,
       ``ring_rst_n`` = 0, ``test_mode`` = 0, ``scan_en`` = 0, ``ring_clk`` = 0,
       data and scan inputs 0
     - core and ring in reset, functional mode: the BIST status the TAP reads
       is the reset one
   * - ``clk``
     - ``setup clk N`` pulses (10 ns period) before cycle 0, with ``trst_n`` =
       0 and ``tck`` = 0; then 0
     - the core's synchronous resets act (BIST running and done 0); with
       ``clk`` stopped, writing ``MBIST_CTRL`` = 1 starts no BIST
   * - X in the ``tdo`` column
     - do not compare
     - the simulation leaves ``tdo`` unknown there (a register not yet set by
       the sequence, or core state the setup does not reset); the present set
       has none
   * - outputs other than ``tdo``
     - not strobed
     - the set tests the TAP

Records, one a line, ``#`` comments:

.. code-block:: text

   format rut-tap 1
   tck_period_ns 40
   timing_ns 0 10 30 38                   inputs, rising edge, falling edge, strobe
   hold <input port bit> <0|1>            one per input but tck, tms, tdi, trst_n
   setup clk <N>                          clk pulses before cycle 0
   step <first cycle> <cycles> <name> <what it checks ...>   contiguous, covering every cycle
   cycles <count>
   strobes <count of cycles expecting 0 or 1>
   cycle <k> <tck 0|1> <tms> <tdi> <trst_n> <expected tdo 0|1|X>   k = 0, 1, ... in order
   end

A reader fails on an unknown or malformed record, cycles out of order, counts that differ from the
cycle lines, steps that do not tile the cycles, a missing ``setup`` or ``end``, and (bench) an
input port of the netlist with no ``hold`` level or a ``hold`` on a port the netlist lacks.

TAP credit file (``tap_sim.py credit`` to ``report.py``)
---------------------------------------------------------

``$(ATPG_DIR)/tap.txt``: header comments name the TAP pattern file and the model with their
digests and give the cycle, strobe, flop, register, node and fault counts; then one line per
simulated fault, ``<sid> <v> <first detecting cycle>`` or ``<sid> <v> -`` (not detected).
``report.py --tap`` counts the detected faults that the engine classed AU, ND or PT as DT
(subclass ``tap``), fails on a detected fault the engine classed UD, on a model digest that is not
its ``--model``'s, and on any unparsed line.

Transition set (launch off capture)
-----------------------------------

The same three parts make the transition pattern set (``make atpg-tdf``, ``scripts/atpg/tdf.mk``;
test description in ``test.rst``, "Transition patterns").

Engine: ``rut_atpg ... --fault-model transition`` on the same model file. The engine unrolls the
model to two frames (``tools/atpg/tdf.cpp``): frame 1 is the launch, frame 2 the capture; each scan
register's frame-2 state is its frame-1 next state (the ``obs <next> ppo`` node of its name, so
clock activity and clock gates act as in the single frame); every ``PI``, ``PROC`` and
``constraint`` constant keeps its frame-1 value in frame 2 (relaxed mode frees it); ``tie``
constants stay; ``X`` sources are unknown again in frame 2. Procedures: those with ``scan_en`` = 0
(``capture_clk``, ``capture_ring``); ``shift`` is left out. Observed: the frame-2 ``ppo`` points;
``po`` and ``relaxed`` points count in relaxed mode only (outputs are not strobed at speed).
Faults: the stuck-at sites, value 0 slow-to-rise, 1 slow-to-fall; detected when the site holds
the value in frame 1 and its frame-2 stuck-at effect reaches a ``ppo`` point (frame-2 fault value =
frame-1 AND frame-2 value for a rise, OR for a fall); a ``clock`` site loses its frame-2 activity
(both values: the capture pulse misses the pin). No collapsing (the ``equiv`` lines are ignored:
rule (1) equivalences do not hold for transition faults). Classes and precedence as for stuck-at.

- ``faults.txt``: as above; each fault is its own representative; the header names the fault
  model.
- ``patterns.raw``: ``nobs`` names the ``ppo`` points only; ``obs`` are their frame-2 (captured)
  good values.
- ``summary.json``: as above, with ``"fault_model": "transition"``; model counts are those of the
  unrolled model.

Pattern file ``rut.tdf_patterns.txt`` (``scripts/atpg/patterns.py --fault-model transition``),
``format rut-tdf-patterns 1``: the lines of ``rut-patterns 1`` with these differences. Procedures
``launch_capture_clk`` (two ``clk`` pulses, rising edges 1.25 ns apart, ``ring_clk`` held low) and
``launch_capture_ring`` (two ``ring_clk`` pulses 10 ns apart, ``clk`` held low), ``scan_en`` = 0
in both (the ``force`` line's last character); the forced inputs are held from the force to the
unload; every ``measure`` character is X (outputs not strobed at speed); ``unload`` holds the
values captured at the second pulse, X where unknown. The header states the netlist's and chain
file's digests, the model's and ``patterns.raw``'s, and the protocol.

Coverage report ``report.txt`` (``scripts/atpg/tdf_report.py``): classes and subclasses, test
and fault coverage of the goal units (all but ``tap``, ``reset``, ``clock``, ``spares``), of the
four left-out units and of all, per unit with the goal verdict (85%), AU by cause, patterns per
procedure and test time, engine settings, run time and peak memory.

Fault bench (``bench_gen.py --transition``; ``atpg_validation.rst``): fault list lines take a
7th field ``data`` or ``clock``; a data-pin fault keeps its frame-1 value over the pair on its slow
edge, a clock-pin fault holds its level over the capture pulse.
