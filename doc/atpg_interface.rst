ATPG interfaces
===============

Files between the three parts of the project's stuck-at ATPG: the front end
(``scripts/atpg/netlist_model.py``, ``patterns.py``, ``report.py``, ``tap_sim.py``),
the engine (``tools/atpg``, ``rut_atpg``) and the validation bench
(``scripts/atpg/validate.py``, ``crosscheck.py``, ``tb/atpg``). The test protocol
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
po``; macro inputs and the D and clock pins of non-scan flops are ``obs relaxed``
(observed only in relaxed mode). A lockup latch gives Q = D in a frame whose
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
       run), requested at the rising edge of ``tck`` cycle K (leaving
       Update-DR); I Run-Test/Idle cycles follow; M ``tck`` cycles are needed
       from the request to the status Capture-DR (request synchroniser, run,
       done synchroniser)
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
