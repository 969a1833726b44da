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
two builds at once take twice as long each, so the gain is small. The main run is cut into contiguous parts, one process each; each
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
from the uncollapsed faults of ``faults.txt``, stratified (review R7-3): each
stratum gets its minimum (all its faults where fewer), the rest of the class's
size goes to the strata in proportion to their pool sizes, largest remainder
first; the script prints every stratum's size.

.. list-table::
   :header-rows: 1

   * - class
     - strata
     - size (option)
   * - DT
     - unit (at least 4 a unit); DT credited by the TAP sequence left out (not
       a scan pattern)
     - 200 (``--dt-sample``)
   * - ND
     - unit (at least 2 a unit)
     - 40 (``--nd-sample``)
   * - AU
     - cause, then unit within the cause (at least 1 a unit): macro shadow,
       reset, other, by ``report.py``'s AU causes ("Patterns and coverage" of
       ``test.rst``); the TAP unit's AU faults are left out, since the TAP set
       has its own cross-check in its TAP bench
     - shadow 40, reset 20, other 40 (``--au-sample``)
   * - UD
     - subclass and unit (at least 1 a stratum)
     - 100 (``--ud-sample``)

So at least 200 DT and 140 ND/AU faults. Every fault on a pin of a lockup latch
of the chain file joins the sample of its class as well: the latches are where
the fault model abstracts a sequential cell (a transparent element of the shift
path).

AU relaxed testability, before any injection: "0 of N detected" can only mean
something for an AU fault that a test exists for once the constraints are
lifted. The engine's run with ``RUT_ATPG_RELAXED_CHECK`` (``make atpg``) writes
``relaxed.txt``, the relaxed pattern of every AU representative (its detecting
relaxed random word and bit, or its PODEM/SAT cube). For every sampled AU fault
the pattern of its representative is replayed in
``scripts/atpg/model_sim.py``, the model-level reference simulator written apart
from the engine, in relaxed mode: constraints, PROC nodes and X sources free and
set by the pattern, tie cells fixed, the free inputs a cube leaves unassigned at
X, po, ppo and relaxed observe points counted, the fault on the sampled fault's
own site (not its representative's). A fault the replay does not detect is
reclassified UD in the table and counted as a disagreement. This is a check in
the model, not in the gate-level bench: the bench cannot free the X sources
(macro read data, non-scan flops) that relaxed mode frees.

Runs, side by side on single-thread processes (``ATPG_VALIDATE_JOBS``); the
equality subset is 16 patterns spread over the file, the first and the last
among them (``--equal``):

.. list-table::
   :header-rows: 1

   * - run
     - patterns
     - passes when
   * - fault-free, parallel load
     - every pattern
     - no mismatch
   * - fault-free, serial and parallel load
     - the equality subset
     - no mismatch; polarity rule holds after every serial load; the two
       runs' observed bits equal (below)
   * - each DT fault, serial and parallel load
     - its first detecting pattern
     - a mismatch in both
   * - each ND, AU or UD fault, parallel load
     - every pattern (stops at a mismatch)
     - no mismatch
   * - each ND, AU or UD fault, serial and parallel load
     - the equality subset
     - no mismatch; the two runs' observed bits equal (below)

Parallel load against the serial protocol: jobs run with the harness option
``dump`` print per pattern the count and FNV-1a digest of the observed bits
(every measured output, every unload strobe within its chain's length) whose
expected value is 0 or 1, and the same for the bits expected X, in one order for
both modes. For the fault-free bench and every ND, AU and UD fault the serial
run and the parallel-load run of the equality subset must give equal digests of
the bits expected 0/1, pattern by pattern: bit for bit, the parallel load
observes what the serial protocol observes on those patterns, so its verdict
over every pattern stands for the serial protocol's. The bits expected X are
compared and counted, not judged: the serial shift clocks the macros and the
non-scan flops, the parallel load does not, so the X sources hold other values.
For DT faults, and for any fault the bench detects (a disagreement of its
own), the comparison is shown in the table and counted, not judged: a fault on
the scan path (a scan register's ``QN``, ``SI``, ``SE`` or ``CLK``, a clock or
hold buffer, a lockup latch) corrupts the serial load or unload, which the
parallel load bypasses by design. For an undetected fault, equal bits expected
0/1 follow from no mismatch in either run; what the comparison adds there is
the check of the two runs' observation order and count, and the count of the X
bits that differ.

Every disagreement is listed with the site, instance, pin, class, subclass and
patterns; the table of every sampled fault (class, unit, AU cause, bench result,
relaxed replay) goes to ``$(ATPG_DIR)/faultbench/crosscheck.txt``. A serial
detection of an ND or AU fault that the parallel load does not see is a fault
that corrupts the shift itself, which the engine does not model (it credits no
detection through a corrupted load or unload); it is still listed as a
disagreement. UD goes beyond the DT and ND/AU samples: a UD fault that a pattern
detects is a wrong class.

Relaxed check of the engine
---------------------------

Every relaxed-phase "no test" of the engine (the UD redundant and blocked
decisions) is re-decided by the engine's SAT at 100,000 conflicts with no
support limit, and every relaxed PODEM/SAT test is re-simulated from its cube
(``RUT_ATPG_RELAXED_CHECK``, ``tools/atpg/README.rst``); a disagreement or an
undecided call fails the engine run. ``make atpg`` runs the engine with it, so
the release run carries it; ``make atpg-relaxed-check`` repeats it on a model
and shows the outputs equal to a run without it, ``make atpg-relaxed-check-fail``
shows planted build 7 (a relaxed PODEM test taken as a completed search)
caught. This re-decides on the engine's own model and solver; the independent
check is the next section.

Redundancy proofs
-----------------

``scripts/atpg/redundancy_proof.py`` (``make atpg-redundancy-proof``, review
R7-2) proves a seeded sample of the engine's UD redundant faults redundant with
Yosys, on the routed netlist and the kit's cell functions, reading neither the
engine's model nor its results beyond the fault list. Sample: per unit 10
faults whose pin shares its net with another input pin of the cell and 4 of any
other cause (all where fewer; ``ATPG_REDUNDANCY_PER_UNIT``,
``ATPG_REDUNDANCY_PER_UNIT_OTHER``, seed ``ATPG_REDUNDANCY_SEED``), at least 200
in all or the script fails. Clock sites (the engine injects no edge for either
value) and unconnected pins are left out and counted.

Per fault the script cuts out of the netlist the fault's fan-out cone up to the
observed signals and the fan-in of every kept cell, copies those instances as
they stand into a good and a faulty module (input pin fault: that pin of that
instance tied to the value, the other pins on the net unchanged; output pin
fault: the net driven by the value), and runs ``miter -equiv``, ``sat -verify
-prove trigger 0`` over the cell models Yosys read from the kit's Liberty
(``scripts/chain_flush/cell_models.tcl``); a ``select -assert-none`` on state
elements makes sure no sequential cell entered the cut-out. One frame, only the
tie cells fixed:

.. list-table::
   :header-rows: 1

   * - element
     - in the cut-out
   * - top inputs (``test_mode``, ``scan_en``, ``trst_n``, ``tck``, clocks,
       data)
     - free
   * - combinational cells, tie cells
     - kept with their Liberty function
   * - scan flip-flops (``SDFH*``)
     - output free; observed by the next state ``activity ? (SE ? SI : D) :
       state`` with a free state
   * - clock activity
     - one free variable per clock port; buffers and inverters pass it; a clock
       gate ANDs it with ``ENA | SE`` (latched while ``CLK`` is low); a tied
       clock has none
   * - flip-flops with an asynchronous clear or preset (``DFFASRHQNx1``)
     - the clear/preset part kept from the Liberty ``ff`` group (output = clear
       or preset value while one is active, else a free state); ``D`` and the
       clock activity observed
   * - non-scan flip-flops, lockup latches, macros
     - outputs free; ``D`` and macro inputs observed, clock activity observed
   * - top outputs
     - observed

Each freedom is at least the engine's relaxed mode's (constraints, PROC nodes
and X sources free), and every observe point of the engine (po, ppo as the next
state, relaxed points) is observed here or is a function of what is, so UNSAT
here implies that the engine's relaxed mode has no test: a proof of the UD
claim that does not rest on the engine. A counterexample (SAT) is listed with
its input values in the fault's Yosys log; a time-out (``sat -timeout``, 120 s)
or any other Yosys end is a failure. ``make atpg-redundancy-proof-fail``
presents a DT fault (``tests/cases/atpg_redundancy_plant.txt``, seed 7) as UD
redundant; its proof must fail on a counterexample.

The first version of the cut-out observed every input pin of a cut cell and
cut the asynchronous part of the flip-flops; 7 of 232 faults then had
counterexamples the engine's model rightly excludes: 3 in the BIST unit, whose
data is observed only through a register whose clock gate is off whenever the
fault is active (the gate's enable and the faulted pin share a term), and 1 in
the ring unit and 3 on TAP flip-flops' ``RESETN`` pins, where a flip-flop's
asynchronous clear decides the value (the engine does not observe ``RESETN``
itself). The next-state observation and the kept clear/preset
part above follow the silicon in both, and the 7 are proven.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - passes when
   * - ``atpg-validate``
     - the bench on ``ATPG_VALIDATE_SELECT`` (default every pattern; at least 64
       with the first and the last are required), in parts side by side; then
       ``scripts/atpg/validate_total.py`` on its log
     - ``BENCH PASS``, and the total line ``atpg-validate: PASS, total over P
       parts: N of T patterns (first A, last B), K bits compared, M mismatches,
       F failing patterns``: the parts' lines sum to validate.py's total, in order
       without overlap, every selected pattern ran, nothing mismatched. The
       release record takes this line (review R7-5; before it, the rule printed
       the first part's line alone)
   * - ``atpg-validate-total-fail``
     - CI: ``validate_total.py`` on ``tests/cases/atpg_validate_parts.log`` (a
       main-run log of the release 1.3 layout, 8 parts) and on its copy without
       one part's line
     - the first totals 1,518 patterns and 20,529,797 bits; the second fails on
       the part count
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
     - the planted DT fault listed as ND, alone; then a UD redundant fault
       presented as AU with another sampled AU fault's relaxed pattern
       (``tests/cases/atpg_crosscheck_au_plant.txt``), the relaxed replay alone
     - ``CROSSCHECK FAIL`` with that fault as the one disagreement, each time
   * - ``atpg-redundancy-proof``
     - the redundancy proofs above
     - ``REDUNDANCY PROOF PASS``
   * - ``atpg-redundancy-proof-fail``
     - the planted DT fault presented as redundant, alone
     - ``REDUNDANCY PROOF FAIL`` on a counterexample to it
   * - ``atpg-small-validate``
     - CI: ``tests/cases/atpg_small.v`` through the front end and the engine
       (``make atpg`` with ``ATPG_DIR=build/atpg-small``, relaxed check
       included), then ``atpg-validate``, ``atpg-validate-fail``,
       ``atpg-crosscheck``, ``atpg-crosscheck-fail``, the redundancy proofs
       (``ATPG_REDUNDANCY_MIN=1``: the small netlist has 2 UD redundant faults)
       and ``atpg-small-hand`` on it (10 s with the benches built)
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

TAP pattern set
---------------

The TAP pattern file (``rut.tap_patterns.txt``; format in ``atpg_interface.rst``, "TAP pattern
file"; sequence and credit in ``test.rst``, "TAP pattern set") is replayed on the routed netlist
by a bench of its own, and its fault credit is cross-checked on seeded samples injected into the
same netlist (review item R7-1).

.. list-table::
   :header-rows: 1

   * - file
     - function
   * - ``tb/atpg/tap_bench.cpp``
     - Verilator C++ harness, no ``--timing``, on the same build as above
       (``bench_gen.py`` port tables, the kit's cells from Liberty, ``models/``):
       reads the TAP file; power-up with every input at 1, then at its hold
       level (so that each modelled asynchronous clear sees its edge); the
       file's ``clk`` setup pulses; per line ``tms``, ``tdi``, ``trst_n`` with
       ``tck`` low, then ``tck`` high and low unless the line has ``tck`` = 0,
       then ``tdo`` against every expected 0 or 1. Fails on zero strobes
       compared, on any strobe left uncompared, on an input of the netlist
       without a hold level and on the watchdog; ``BENCH PASS`` / ``BENCH
       FAIL``. With ``--jobs`` one full replay per fault selection, with the
       result at a watched cycle
   * - ``scripts/atpg/tap_validate.py``
     - ``validate``: header check (the file must name this netlist's digest),
       build, one replay per seed of ``TAP_SEEDS`` (X sources start random by
       seed), the planted runs; ``crosscheck``: the samples below
   * - ``scripts/atpg/tapset.mk``
     - the targets below

Cross-check (``make atpg-tap-crosscheck``): with ``TAP_SAMPLE_SEED``, ``TAP_DT_SAMPLE`` faults
(default 100) drawn from those the credit counts (detected by ``tap_sim.py credit`` and classed AU,
ND or PT by the engine) and ``TAP_UNDETECTED_SAMPLE`` (default 100) TAP-unit faults it leaves
undetected, each injected alone (``atpg_fsel``) and replayed over the whole file under each seed
of ``TAP_CROSSCHECK_SEEDS`` (default 1 and 2). A credited fault must show a mismatch under every
seed, and at the credit's first detecting cycle when the credit comes from one three-valued
run (a clock-pin fault of a ``tck`` flop is credited over its two power-up variants and only needs
a mismatch); the fault-free replay of the fault bench must pass. An undetected fault that the bench
detects is listed, not failed: the three-valued credit is conservative (X where the power-up
state is unknown). Table in ``$(ATPG_DIR)/tap/faultbench/crosscheck.txt``.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - passes when
   * - ``atpg-tap``
     - the TAP file, its credit and the coverage report that takes the credit
     - each step ends without error
   * - ``atpg-tap-validate``
     - the replay, seeds 1, 2 and 3
     - ``BENCH PASS`` in each, every strobe compared
   * - ``atpg-tap-validate-fail``
     - the replay of a copy with the first expected 1 flipped
       (``tests/cases/tap_validate_flip.txt``); the fault bench with one
       credited fault on a non-clock site active (drawn by
       ``tests/cases/tap_validate_fault.txt``)
     - both end in ``BENCH FAIL``: the first with exactly one mismatch, at the
       planted cycle; the second with a mismatch at the fault's first
       detecting cycle
   * - ``atpg-tap-crosscheck``
     - the samples above
     - ``CROSSCHECK PASS``
   * - ``atpg-tap-crosscheck-fail``
     - one fault the engine classes UD (``unused`` where there is one) listed as
       DT, alone
     - ``CROSSCHECK FAIL`` with that fault as the one disagreement
   * - ``atpg-tap-credit-fail``
     - the credit on a copy with the first expected 1 read as 0, and on the
       file offered for another netlist
     - both refused, on the planted cycle and on the netlist digest
   * - ``atpg-tap-doc``, ``atpg-tap-doc-fail``
     - the generated block of ``test.rst``, "TAP pattern set", against the file
       and the credit; a block just written, then with one figure changed
     - equal; then pass and fail on the changed line
   * - ``atpg-tap-small``
     - CI: all of the above on ``tests/cases/atpg_small.v`` (its one TAP flop,
       ``tdo`` = NAND of its QN and ``tms``); it exercises the file, the credit
       and the benches, not the rut TAP's sequence, which only the routed
       netlist carries
     - all pass

Development run on the release 1.3 netlist (``build/pnr/9_final.v``, sha256
``fe0106bef651d86d``; engine run and model of the release), 2 threads, machine shared: the file
1,898 tck cycles, 1,898 strobes, no X, written in 30 s; credit 42,572 faults simulated, 7,686
detected, 7,664 credited, 4 min. Replay: 1,898 strobes compared, 0 mismatches under each of seeds
1, 2 and 3 (bench build 8.5 min, replay under 1 s). Planted: the flipped ``tdo`` (cycle 9, IDCODE
bit 0) fails with that one mismatch; the injected credited fault (seed 7: ``_081923_/A``
stuck-at-1, engine AU, first detecting cycle 1242) fails at cycle 1242 (fault bench build 8 min).
Cross-check, sample seed 1: 101 credited faults (100 drawn and the planted one; 12 on clock
sites: ten ``dr_q`` and one ``ir_q`` clock pin, credited over their power-up variants, and the
root buffer of the ``tck`` tree) each detected under seeds 1 and 2, at the credit's cycle where watched;
100 TAP faults left undetected: 1 detected by the bench (``hold9256/A`` stuck-at-1, a buffer of
``trst_n``, PT in the credit: with ``trst_n`` stuck high the TAP is never cleared and its state
stays X in three values; the bench, from random power-up states, sees 21 mismatches from cycle
1777 under both seeds), so the credit is conservative there.
Planted UD fault (``_079036_/CON`` stuck-at-1, UD unused) listed as DT: the one disagreement.

Results
-------

The figures of record are those of the release run (``runs/release-1.3.rst``, lines of the
``atpg`` step: main run, planted runs, cross-check with its seed and samples) and of the
generated section "Patterns and coverage" of ``test.rst``, which the release run checks
against its own ATPG run (``make atpg-doc``). Earlier development runs, on earlier engine
versions and pattern sets, are not repeated here.

Runs on release 1.3's netlist before integration (``build/pnr/9_final.v``,
``build/atpg/run``, the engine rerun with the relaxed check giving the same
``faults.txt``; 4 jobs on a shared machine), to be repeated by the release run:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``atpg-crosscheck``
     - CROSSCHECK PASS: 224 of 224 DT detected serially and with the parallel
       load; 0 of 140 ND/AU (40 ND; AU: shadow 40, reset 20, other 40) and 0 of
       100 UD detected over 1,518 patterns; 100 of 100 AU shown testable by
       their relaxed pattern (78 relaxed random, 22 cubes); parallel load equal
       to serial on 52,104,682 bits expected 0/1 (241 run pairs, 3,856
       patterns), X bits differ in 3,848 patterns; DT bits equal for 155 of 224
     - 8 min 19 s (fault bench build 6 min before it, once)
   * - ``atpg-crosscheck-fail``
     - both planted runs CROSSCHECK FAIL on the planted fault alone
       (``_088496_/B2`` listed as ND, detected at 1221; ``_086171_/A3``
       stuck-at 1, UD redundant, presented as AU, not detected by the relaxed
       pattern it was given)
     - 49 s
   * - ``atpg-redundancy-proof``
     - REDUNDANCY PROOF PASS, 232 of 232 proven (170 doubled-net, 62 other;
       14 in each of 15 units, 11 in each of epoch and ring);
       cut-outs of 71 cells median, 1,459 largest
     - 67 s
   * - ``atpg-redundancy-proof-fail``
     - REDUNDANCY PROOF FAIL, counterexample to ``_088496_/B2`` stuck-at 1
     - 15 s

Disagreements and open points:

- Lockup latch clocks. The first cross-checks found the six lockup latches' ``CLK``
  stuck-at-1 faults classed UD (``unused``) while the bench detected them: a ``DLLx1`` is
  transparent while ``CLK`` is low; ``CLK`` stuck at 1 closes it for good, so ``Q`` keeps a
  stale value, which breaks the ``shift`` procedure's next register and every serial load
  downstream. The model was fixed at its cause: a lockup latch passes ``D`` only in a frame
  whose clock pulses; with no activity on its clock (a stuck-at on its ``CLK`` pin or on a
  buffer that feeds only it, either level) ``Q`` is X. Those faults are now PT (not
  credited, not sampled). ``CLK`` stuck at 0 (always transparent) is not detected in
  zero-delay simulation; on silicon it is a hold race between the two trees.
- The bench is zero-delay: it checks logic values, not the shift timing, the
  lockup latches' hold margin or the launch-off-capture timing.
- The macros and non-scan flops take random values by seed; one seed per run.
  A pattern whose expected value wrongly depends on an X source passes with a
  probability of one half per such bit and seed.
- The parallel load is the engine's view; the serial runs of ND/AU/UD faults
  cover the 16 patterns of the equality subset, not the set; on those the
  parallel load is shown equal to the serial protocol bit for bit on every
  bit expected 0/1, not on the bits expected X.
- The AU relaxed testability is shown in the model (``model_sim.py``), not in
  the gate-level bench.
- The redundancy proofs cover a sample (232 of 32,335 on release 1.3), and
  their cut-out reads the clock structure as buffers, inverters and clock
  gates only (any other cell on a clock path stops the script).

Transition set
--------------

The launch-off-capture set (``rut.tdf_patterns.txt``, ``format rut-tdf-patterns 1``;
``test.rst``, "Transition patterns") runs on the same bench with ``--fault-model transition``
(``make atpg-tdf-validate atpg-tdf-validate-fail atpg-tdf-crosscheck atpg-tdf-crosscheck-fail``,
``scripts/atpg/tdf.mk``). Differences from the stuck-at runs:

- Header check: format ``rut-tdf-patterns 1``; the harness accepts only the procedures
  ``launch_capture_clk`` and ``launch_capture_ring`` in such a file.
- Per pattern after the force: one evaluation with the clocks low (the settle), a rising and a
  falling edge of the procedure's clock (launch), a second rising and falling edge (capture),
  the other clock held low, ``scan_en`` = 0 throughout; then the unload. The ``measure`` line is
  all X, so only unload bits are compared.
- Injected transition faults (``bench_gen.py --transition``, fault list field 7 ``data`` or
  ``clock``), selected by ``atpg_fsel`` as for stuck-at. A data-pin fault samples the pin's good
  value when the harness raises ``atpg_tf_l`` (after the settle, before the launch edge); while
  ``atpg_tf_l`` is 1 the pin shows good AND sample (slow-to-rise) or good OR sample
  (slow-to-fall): the pin keeps its frame-1 value over the pair on its slow edge, and takes its
  new value after the capture. A clock-pin fault samples the pin's level when the harness raises
  ``atpg_tf_c`` (clocks low, between the two pulses) and holds it while ``atpg_tf_c`` is 1: the
  capture pulse does not reach the pin. Both windows close with the clocks low, so a held clock
  pin sees no late edge.
- Cross-check samples as for stuck-at (seeded, stratified by unit and by AU cause): DT faults at
  their first detecting pattern, serially and with the parallel load, must be detected; ND/AU and
  UD faults over every pattern with the parallel load and over the 16 patterns of the equality
  subset serially must not be. The AU relaxed replay (``model_sim.py``) is not run in transition
  mode: the engine's relaxed patterns name nodes of its two-frame model, which ``model_sim.py``
  does not build; the engine's own relaxed check (``RUT_ATPG_RELAXED_CHECK``, every relaxed-phase
  no-test re-decided by SAT) runs in the transition engine run as in the stuck-at one.

What this does not check: delays (zero-delay bench), launch-to-capture timing (signed off in the
``capture`` mode), a transition whose slow edge lasts less than the pair (the model is the gross
delay fault).
