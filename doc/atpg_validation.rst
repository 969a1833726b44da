ATPG pattern validation
=======================

The stuck-at pattern file (``rut.patterns.txt``, format and protocol in its own
header and in ``test.rst``) is applied to the routed netlist
(``build/pnr/9_final.v``, shipped as ``rut.v``) in gate-level simulation with the
kit's cell models, and the engine's fault classes are checked on fault samples
injected into the same netlist. Both are independent of the engine and the front
end: the bench reads only the netlist, the chain file, the pattern file and, for
the samples, the engine's ``faults.txt`` and the model's ``site`` lines.

Bench
-----

.. list-table::
   :header-rows: 1

   * - file
     - function
   * - ``scripts/atpg/bench_gen.py``
     - reads the flat netlist; writes the port tables of the top for the harness
       (``atpg_ports.h``), and for the fault bench a netlist copy with one
       multiplexer per sampled fault (``atpg_fsel == K`` selects fault K, -1 none)
       and the parallel load of the scan registers (below)
   * - ``tb/atpg/atpg_bench.cpp``
     - Verilator C++ harness, no ``--timing``: reads the pattern file, applies it,
       compares, reports per pattern; ``BENCH PASS`` / ``BENCH FAIL``
   * - ``scripts/atpg/simbench.py``
     - header check, bench build (cached by a digest of every input), harness runs
       and their parsing (an unparsed harness line fails the run)
   * - ``scripts/atpg/validate.py``
     - main run and the two planted runs; ``BENCH PASS`` / ``BENCH FAIL``
   * - ``scripts/atpg/crosscheck.py``
     - fault samples, fault bench, sample runs; ``CROSSCHECK PASS`` / ``FAIL``
   * - ``scripts/atpg/validate.mk``
     - make targets (below)

Cell models are those of the chain flush: the kit's SS Liberty through Yosys
(``scripts/chain_flush/cell_models.tcl``), the clock gate model written there, and
the macro models of ``models/``. The macros and the non-scan flops are X sources
for the engine; in the bench they start from Verilator's random reset
(``--x-initial unique``, rand-reset 2, seeded by ``ATPG_VALIDATE_SEED``) and run
as their models say, so a pattern whose expected value depends on them fails on
some seed. The harness is zero-delay and cycle-based. One tester cycle is: clocks
low with the next ``scan_in`` bits (one evaluation: the falling edge, lockup
latches and clock gate latches open), strobe every ``scan_out``, clocks high (one
evaluation: the rising edge). The 10 ns period and the strobe 1 ns before the
rising edge are orderings here, not delays.

Per pattern, as the protocol says: serial load of all chains (``lmax`` cycles,
``scan_en`` = 1), overlapping the unload of the pattern before; force the
pattern's inputs with the clocks low and ``scan_en`` from the procedure; compare
every non-X ``measure`` character; the procedure's pulse (``capture_clk``: ``clk``;
``capture_ring``: ``ring_clk``; ``shift``: both with ``scan_en`` = 1); unload with
``scan_en`` = 1, comparing every non-X ``unload`` character at its strobe. During
load and unload the forced inputs keep the last pattern's values; ``test_mode``,
``trst_n`` and ``tck`` keep the file's constraints throughout. Before the first
load every forced input and ``trst_n`` go high and then low once, so that each
asynchronous clear or set of the cell models, written as edge-sensitive, sees its
edge (the TAP flops are then held clear by ``trst_n`` = 0).

Checks of the pattern file before any simulation: format ``rut-patterns 1``;
constraints exactly ``test_mode 1``, ``trst_n 0``, ``tck 0``; forced inputs
exactly the netlist's inputs less the constraints and ``clk``, ``ring_clk``,
``scan_en`` (``scan_en`` may be listed, last, with the procedure's value, which
the harness checks per pattern); measured outputs exactly the netlist's outputs;
chain lines equal to the chain file (ports, lengths); ``lmax`` the longest
chain; a final ``end``. The harness refuses any unknown or malformed line, a
string of the wrong length or alphabet, and a pattern without its load, unload,
force or measure line.

Speed on the full design (74,000 cells, 3,246 patterns of the engine's first
run), machine otherwise lightly loaded: the build takes about 4 minutes
(Verilator 2 minutes single-threaded, C++ at ``-O1`` with 8 jobs 2 minutes); the
serial protocol takes 0.27 s a pattern on one thread (two evaluations of about
135 us per shift cycle), so the main run over every pattern takes about 14
minutes of CPU, 87 s on 7 workers. The plain bench and the fault bench are two
builds; ``make -j3 atpg-validate atpg-validate-fail atpg-crosscheck`` makes them
side by side (each build is locked, so the targets sharing one wait for it), but
two builds at once take twice as long each, so the gain is small (results below). The main run is cut into contiguous parts, one process each; each
part is a run of its own (its first load and its last unload overlap no other
part's).

Parallel load (fault bench only)
--------------------------------

The fault bench adds to each scan register of the chain file a load path that
acts only while the new input ``atpg_pl`` is 1: ``CLK`` follows ``atpg_pl_clk``,
``SE`` is 1, ``SI`` is ``atpg_pl_d[n]``; the new output ``atpg_pl_q[n]`` taps the
register's ``QN`` ahead of any fault on that pin. One ``atpg_pl_clk`` pulse loads
every register as the serial load would, whatever fault is active, and the
unload reads every register as the engine's observe points do: the engine's own
view (ideal load and unload, the fault acting in the frame from force to
capture). ``atpg_pl_clk`` is left high when ``atpg_pl`` drops, so a clock stuck at
1 gets no extra rising edge. The state map is the polarity rule of the pattern
format: register k holds load character ``lmax - k + 1`` inverted k - 1 times;
strobe j shows register ``L - j + 1``'s ``QN`` inverted j - 1 times and by the
chain's buffers (chain line ``invert`` against L). The harness checks that rule
after every serial load in the fault bench: each register must hold what the
parallel load would have put there (``polarity rule checked after N serial
loads, 0 differ``). A parallel-load pattern costs 1.5 ms.

Fault injection
---------------

A fault K on an input pin ``.P(net)`` becomes ``.P((atpg_fsel == K) ? V : net)``; on
an output pin the cell drives an internal net and ``assign net = (atpg_fsel == K) ?
V : internal``. A clock-pin fault is the same multiplexer: stuck at 0 or 1, the
register below sees no edge, as the engine's model has it. A pin left open in the
netlist cannot be injected; such faults are left out of the samples and counted.
One build holds every sampled fault and the planted one; the selection is a
top-level input, set per job, so one process runs many faults in sequence.

Cross-check of the fault simulator
----------------------------------

Samples drawn with ``random.Random(seed)`` (``ATPG_CROSSCHECK_SEED``, reported)
from the uncollapsed faults of ``faults.txt``: 200 of the DT faults, 100 of the ND
and AU faults (half of each where both have 50 or more, so the few aborted faults
are not swamped by the constrained ones) and 100 of the UD faults (every one if
fewer). Every fault on a pin of a lockup latch of the chain file joins the sample
of its class as well: the latches are where the fault model abstracts a
sequential cell (a transparent element of the shift path). Runs, side by side on
8 single-thread processes:

.. list-table::
   :header-rows: 1

   * - run
     - patterns
     - passes when
   * - fault-free (``atpg_fsel`` = -1), serial
     - ``--nd-serial`` set (default 8 spread over the file, first and last among them)
     - no mismatch; polarity rule holds after every load
   * - fault-free, parallel load
     - every pattern
     - no mismatch
   * - each DT fault, serial and parallel load
     - its first detecting pattern
     - a mismatch in both
   * - each ND, AU or UD fault, parallel load
     - every pattern (stops at a mismatch)
     - no mismatch
   * - each ND, AU or UD fault, serial
     - the ``--nd-serial`` set
     - no mismatch

Every disagreement is listed with the site, instance, pin, class, subclass and
patterns; the table of every sampled fault goes to
``$(ATPG_DIR)/faultbench/crosscheck.txt``. A serial detection of an ND or AU fault
that the parallel load does not see is a fault that corrupts the shift itself,
which the engine does not model (it credits no detection through a corrupted
load or unload); it is still listed as a disagreement. UD goes beyond the issue's
two samples: a UD fault that a pattern detects is a wrong class, and the count of
redundant faults is the engine's least checked figure.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - passes when
   * - ``atpg-validate``
     - the bench on ``ATPG_VALIDATE_SELECT`` (default every pattern; at least 64
       with the first and the last are required)
     - ``BENCH PASS``
   * - ``atpg-validate-fail``
     - the bench on a copy of the pattern file with one non-X unload bit flipped
       (``tests/cases/atpg_validate_flip.txt``: the last pattern, chain 1, its
       first non-X strobe; run on the first, that and the last pattern), and on
       the fault bench with one fault the engine classes DT (subclass ``det``,
       drawn by ``tests/cases/atpg_validate_fault.txt``) active, run on the first,
       its first detecting and the last pattern
     - both runs end in ``BENCH FAIL``: the first with exactly one mismatch, at the
       planted pattern, chain and strobe; the second with a mismatch at the
       fault's first detecting pattern
   * - ``atpg-crosscheck``
     - the samples above
     - ``CROSSCHECK PASS``
   * - ``atpg-crosscheck-fail``
     - the planted DT fault listed as ND, alone
     - ``CROSSCHECK FAIL`` with that fault as the one disagreement
   * - ``atpg-small-validate``
     - CI: ``tests/cases/atpg_small.v`` through the front end and the engine
       (``make atpg`` with ``ATPG_DIR=build/atpg-small``), then the four targets
       above and ``atpg-small-hand`` on it
     - all pass
   * - ``atpg-small-hand``
     - the bench on ``tests/cases/atpg_small_hand.patterns.txt``, written by hand
       with its expected values derived from the netlist, and on its copy with the
       planted flip
     - ``BENCH PASS``, then ``BENCH FAIL`` on the planted bit

Small netlist
-------------

``tests/cases/atpg_small.v`` (chain file ``tests/cases/atpg_small_chains.txt``), 32
kit cells in the layout flow's form: two chains of four ``SDFHx1``; chain 0 on
``clk``, with its last two registers behind the clock gate ``ICGx1`` (enable from
``dec_valid`` or a register, ``SE`` from ``scan_en``); chain 1 with two registers
on ``clk``, the lockup latch ``DLLx1`` clocked by ``clk`` and two registers on
``ring_clk`` (one taking data from the ``clk`` tree); a non-scan TAP flop
(``DFFASRHQNx1`` on ``tck``, cleared by ``trst_n``) feeding ``tdo``; a non-scan
synchroniser (``DFFHQNx1`` on ``clk``) that makes one register's capture X; a gate
on ``test_mode`` (constrained faults); a ``TIELO`` and a ``TIEHI`` (tied faults).
The chain flush's trace accepts it (2 chains of 4, one lockup latch, no inverting
chain).

Results
-------

Runs on the routed netlist of ``/var/cache/rut-build`` (``9_final.v`` sha256
``a1fde540...``, chain file ``bc534e66...``), model v1 of the front end, before the
engine, the front end and this bench were integrated: each pattern file was made
with ``scripts/atpg/patterns.py`` from the engine's ``patterns.raw`` with its final
``end`` line removed (the pattern writer did not accept it then). Simulation seed
1, sample seed 1.

.. list-table::
   :header-rows: 1

   * - input
     - run
     - result
   * - engine run 1: 3,246 patterns (3,165 ``capture_clk``, 67 ``capture_ring``, 14
       ``shift``)
     - main run, every pattern, 7 parts
     - ``BENCH PASS``: 43,890,940 bits compared, 0 mismatches; 87 s
   * - engine run 1
     - planted flip (pattern 3245, chain 1, strobe 1)
     - ``BENCH FAIL``, one mismatch, at the planted bit
   * - engine run 1
     - planted fault ``_094317_/B3`` stuck-at-0 (DT ``det``, first pattern 1049)
     - ``BENCH FAIL`` at pattern 1049 only
   * - engine run 1
     - cross-check: 200 DT, 100 ND/AU (27 ND, 73 AU)
     - ``CROSSCHECK PASS``: 200 of 200 DT detected at their first pattern (serial
       and parallel load), 0 of 100 ND/AU detected over 3,246 patterns; 116 s of
       simulation on 8 processes
   * - engine run 1
     - planted: the fault above listed as ND
     - ``CROSSCHECK FAIL``, that fault the one disagreement (parallel load detects
       it at patterns 1049, 2800, 2861)
   * - engine run 2: 3,223 patterns
     - main run, every pattern, 8 parts
     - ``BENCH PASS``: 43,581,213 bits compared, 0 mismatches; 81 s
   * - engine run 2
     - cross-check before UD and lockup faults were added: 200 DT, 100 ND/AU (2
       ND, 98 AU)
     - ``CROSSCHECK PASS``: 200 of 200, 0 of 100; 106 s
   * - engine run 2
     - the make targets one after the other (``atpg-validate``,
       ``atpg-validate-fail``, ``atpg-crosscheck``), machine loaded by other jobs
       (load average 15 to 30 on 15 cores)
     - main run ``BENCH PASS`` (154 s; build 363 s); flip caught at pattern 3222,
       chain 1, strobe 1; fault ``_094334_/B`` stuck-at-1 (DT ``det``) caught at its
       first pattern 1931 only (fault bench build 325 s); cross-check with 224 DT
       (200 drawn, 24 on lockup latches), 100 ND/AU (50 ND, 50 AU), 112 UD (100
       drawn, 12 on lockup latches): 224 of 224 DT detected, 0 of 100 ND/AU, 6 of
       112 UD detected, the six lockup latch ``CLK`` stuck-at-1 faults (below):
       ``CROSSCHECK FAIL``; 239 s of simulation; 18.5 minutes in all
   * - engine run 2
     - ``make -j3 atpg-validate atpg-validate-fail atpg-crosscheck``, then
       ``atpg-crosscheck-fail``, every file as delivered but the generator's
       comment (load average 7 to 16)
     - the same results (main run 98 s on 8 workers; the two builds side by side
       747 s and 837 s); planted ND fault the one disagreement of
       ``atpg-crosscheck-fail``; 16.6 minutes, then 14 s
   * - engine run 7 (final engine defaults): 1,494 patterns (1,427 ``capture_clk``,
       53 ``capture_ring``, 14 ``shift``); pattern file from ``patterns.py`` as it
       is now (the ``end`` line accepted)
     - ``make atpg-validate atpg-validate-fail atpg-crosscheck``, one after the
       other, every file as delivered (load average 6 to 11)
     - main run ``BENCH PASS``: 20,206,800 bits compared, 0 mismatches, 32 s on 8
       workers (build 202 s); flip caught at pattern 1493, chain 1, strobe 1;
       fault ``_088505_/Y`` stuck-at-1 (DT ``det``) caught at its first pattern 1186
       only (fault bench build 240 s); cross-check, seed 1: 224 of 224 DT detected
       (serial and parallel load), 0 of 100 ND/AU (50 ND, 50 AU), 6 of 112 UD
       detected, the six lockup latch ``CLK`` stuck-at-1 faults: ``CROSSCHECK
       FAIL``; 106 s of simulation; 10.0 minutes in all
   * - small netlist, 14 patterns of the engine
     - main run, planted flip, planted fault, cross-check with every fault
       (179 DT, 21 AU, 8 UD, and the 6 lockup latch faults among them)
     - ``BENCH PASS``; both planted runs fail where planted; ``CROSSCHECK FAIL`` on
       one disagreement (below)
   * - hand-written patterns of the small netlist (4)
     - ``atpg-small-hand``
     - ``BENCH PASS``: 51 bits compared; the flip fails on its bit; the copy with
       another netlist's digest is refused

Disagreements and open points:

- Lockup latch ``CLK`` stuck-at-1 is classed UD (``unused``) by the front end's
  model, but the bench detects it. A ``DLLx1`` is transparent while ``CLK`` is low;
  ``CLK`` stuck at 1 closes it for good, so ``Q`` keeps a stale value: the next
  register's ``SI`` in the ``shift`` procedure (small netlist: detected at patterns
  7, 8 and 13 with the parallel load) and every serial load downstream. The
  specification's clock-site rule (both values inject "no edge") does not fit a
  latch clock. All six latches of ``rut`` have their ``CLK`` faults classed UD;
  until the model treats ``CLK`` stuck-at-1 of a lockup latch as a held ``Q``, the
  cross-check fails on it. ``CLK`` stuck-at-0 (always transparent) is not
  detected in zero-delay simulation and stays UD; on silicon it is a hold race
  between the two trees.
- The bench is zero-delay: it checks logic values, not the shift timing, the
  lockup latches' hold margin or the launch-off-capture timing.
- The macros and non-scan flops take random values by seed; one seed per run.
  A pattern whose expected value wrongly depends on an X source passes with a
  probability of one half per such bit and seed.
- The parallel load is the engine's view; the serial runs of ND/AU/UD faults
  cover 8 patterns each, not the set.
