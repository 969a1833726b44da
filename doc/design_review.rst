Design review
=============

The plan was reviewed against the requirements before the RTL was written; each
finding below came with a failing case worked through the plan. The first ten
(DR-1 to DR-10) came from the first review of the architecture, the second group
(R2-1 to R2-5) from a second reading of the plan, and the plan was fixed before
the RTL. L-1 was found in the layout and changed the floorplan's assumptions, so
it is listed with them. The third group (R3-1 to R3-14) came from a read-only
review of what had landed after the first whole sign-off (specification, RTL,
bench, constraints, flow and run records); each needed a directed test,
assertion or run on the design as it stood, and a fix at its cause where that
failed. The fourth group (R4-1 to R4-10) came from a read-only review of the
release 1.0 hand-off (README, run records, handoff/, test and integration
notes, sign-off configuration, constraints, pictures) for what an integrator
and a test engineer could not use as delivered; each needed a check, test or
run that shows it on release 1.0 and passes after the fix. The fifth group
(R5-1 to R5-6) came from a read-only review of the release 1.1 hand-off for what
a chip team could not integrate as delivered (link memory, pin map, timing
models), with the same rule. The sixth group (R6-1 to R6-6) came from a
read-only review of the release 1.2 hand-off (models, release record,
integration notes, sign-off row, setup loss), with the same rule. The seventh group
came with release 1.4: DR-11 to DR-16 from the review of the architecture's
production-test section (macro test wrapper and pattern sets) before its RTL,
and R7-1 to R7-7 from a read-only review of the release 1.3 hand-off (coverage
credit, redundancy, cross-check, records, tool names, layout), with the same
rule. A finding is closed when the named test or run
passes on the current design; the state column says where it stands and which
run showed it.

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
     - floorplan of the frozen outline (R3-10); own macros check on the final
       layout (``make checks-final``)
     - closed: the link macro stands on the south edge of the 238.57 um die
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
   * - R3-1
     - A BIST start leaves ``dec_ready``, ``ins_ready`` and ``vic_req_ready``
       high in the start cycle, so a transfer at the next edge lands in logic
       that this edge resets; a victim request taken then or in selection is
       never answered, and an offered answer is withdrawn.
     - high
     - The start cycle takes every ready low before the functional reset; the
       answer register is on the core reset only, so an offered answer stays
       until taken and a request in selection is answered none = 1, offered
       from the second cycle after the start. Assertions ``a_ready_in_hold``, ``a_answer_kept``,
       ``a_flush_free``. Rule: doc/interface.rst, "Transfers at a BIST start".
     - bench ``+test=reset`` (``review_bist_start``: 12 starts with every valid
       high, Update-DR swept over eight phases of clk)
     - closed: failed on the frozen RTL (12 of 12 requests lost); passes
   * - R3-2
     - The list-order check was cleared by any stall for 1,000 cycles or by
       appends from different banks within 64 cycles; ``+test=lists +seed=3``
       failed on events of different banks applied more than 64 cycles out of
       transfer order, which the specification did not rule on.
     - medium
     - doc/interface.rst, "List order": per-bank order, inserts as barriers,
       banks free against each other, an effect seen at the ports comes first.
       The model keeps pending entries with per-bank keys and checks that one
       event order explains every walked band; no time window.
     - ``make bench-seeds`` (lists and random among its runs, seeds 1 to 20);
       tests/faults/bench_list_order.patch ([[fault]] list_event_reordered)
     - closed: 40 of 40 seeds pass, seed 3 included; the planted reorder fails
   * - R3-3
     - Every unit was opened at C = 262,144, so only band 31 was non-empty: each
       selection scored one candidate and read one count, and the figures with
       victims and the power workload left the scoring lanes idle.
     - medium
     - ``+test=burst``, ``+test=distinct`` and ``+test=random`` open units over
       all 32 bands; bands 0 to 15 hold units the load leaves alone, so every
       selection scores 16 candidates; figures ``*_candidates_per_selection``.
     - bench figures; sign-off power and ir on the new burst
     - closed: 16 candidates at every selection; random 3,942 and distinct
       3,859 a kcycle with victims (was 3,977 at one candidate); power 65.8 mW
       and drop 1.49% on the new burst (whole sign-off on the layout of 9ecbd7e)
   * - R3-4
     - Three bench checks could not fail: CNT_MERGE <= CNT_DEC in the load runs,
       ``stall_tol = 1<<30`` after BIST in mid-burst, and victim answers under
       load checked for feasibility only.
     - medium
     - CNT_STALL exact; CNT_MERGE exact without stalls and bounded by the
       intake-buffer pairs under stalls; every answer under load compared with
       the victim predicted over the 16 candidates from the specification's
       snapshot.
     - tests/faults/bench_merge_count.patch, bench_stall_count.patch,
       bench_fetch_14.patch, each failing the bench
     - closed; CNT_MERGE under stalls is a bound, not exact (weakness in README)
   * - R3-5
     - Decrement to updated count (at most 7 cycles without contention) was
       checked on the bank alone (3 cycles), so a stage added in the intake or
       the crossbar passed every bench.
     - low
     - No RTL change. ``tb/unit/rut_decpath_tb.sv``: intake, crossbar and eight
       banks with their macro models; the cycles from the transfer at the port
       to the count bank's write of each decrement, contention classified from
       ports and macro pins; every write checked against a count model.
     - ``make unit-benches`` (``rut_decpath_tb``, seeds 1 to 20);
       tests/faults/decpath_extra_stage.patch (7 cycles, over the plan's 6) and
       decpath_two_stages.patch (8, over the specification's 7)
     - closed: 1,099,769 uncontended decrements, all at 6 cycles; both planted
       stages fail. The bench found that a decrement waits behind an older one
       of its own port bound for a busy bank; the specification now says "its
       port or its bank"
   * - R3-6
     - ``scan_en`` was held by case analysis in every mode, so its tree to
       13,545 scan-enable pins was never timed.
     - medium
     - Shift mode holds only ``test_mode``; ``scan_en`` is data from the port
       at 40% of the 10 ns shift period. Capture protocol (launch off capture,
       ``scan_en`` settled within one shift cycle before the capture pulses):
       doc/interface.rst, "Scan".
     - sign-off timing in shift mode at SS, TT and FF
     - closed: whole sign-off on the layout of 9ecbd7e, shift setup +938.6 ps,
       hold +11.5 ps (FF)
   * - R3-7
     - A CAPACITY write could land while an open was in the intake, a bank or an
       event FIFO; ``cap_ok`` saw only ``band_nonempty``, and the open was
       listed under the old C or a mixed one (band 12 or 15 for 24).
     - high
     - A write takes effect only with every band empty and no open or close in
       flight, counted from the intake's transfer to the link manager's table
       update; otherwise ``STATUS.cap_refused``. Assertion ``a_flight_range``.
     - bench ``+test=ring`` (``review_capacity_inflight``: open swept 0 to 60
       cycles around the write)
     - closed: failed on the frozen RTL (offsets 4 to 10); passes
   * - R3-8
     - The count banks rely on the macro returning the old word on a read and a
       write of one word at the same edge, including the half-word not
       written; stated nowhere and checked nowhere.
     - medium
     - Requirement in doc/integration.rst, "Count-bank memory: read/write
       collision"; models/fakeregfile_128x64.sv implements it (read before the
       non-blocking write); ``tb/rut_tb_collision.sv`` checks all 64 bits at
       every collision.
     - ``rut_bank_tb`` (4,781 to 6,510 collisions a seed); the top bench with
       ``tb/rut_tb_collision_bind.sv`` (``make bench-collision``: burst 200,
       distinct 684 collisions); collision_new_word.patch fails 10 of 12 runs
     - closed; the top-bench check runs outside sign-off's bench, whose
       design check refuses a bind inside the design
   * - R3-9
     - The crossbar held the unlink while any insert was in the intake, so a
       continuous insert stream under list congestion took every returning
       credit and a victim answer waited 2,696 cycles.
     - medium
     - The unlink waits only for an insert transferred before it was issued;
       later inserts follow it by its priority in the bank.
     - bench ``+test=victim`` (``review_unlink_inserts``: inserts every cycle,
       victim requests back to back, bound 300 cycles); ``rut_intake_tb``
     - closed: failed on the frozen RTL (2,696 cycles); passes at 210 cycles
       with list moves in one bank, bound 300 in the bench. The derivation of
       doc/interface.rst ("Victim port") bounds an answer at 370 cycles with
       list moves in one bank and 1,602 with every bank's event FIFO full (each
       list move waits a turn of the eight banks), which the bench does not
       load
   * - R3-10
     - The floorplan derived the outline from the synthesized area, so a later
       netlist moved it.
     - medium
     - Die 238.572 x 132.570 um and core 236.412 x 130.410 um are fixed figures
       (flow/common.tcl); the floorplan reports the utilisation over the core
       less the keep-out and fails outside 53 to 55%.
     - floorplan stage; seen to fail at 58.69% on a 220 um die
     - closed: the frozen outline gives the DEF of the derived one for the
       netlist of e9fc149 (53.99%)
   * - R3-11
     - The own checks ran on the placed DEF only, and their DEF reader took a
       wire as its centre line and a via as a point: an M4 wire entering the
       keep-out by 6 nm passed.
     - medium
     - ``make checks-final`` runs every own check on the final routed DEF and
       chain file inside ``make signoff``; the reader sizes wires and vias from
       the LEF and fails on any token it does not read; figures go to
       build/checks/final.json and the excerpt.
     - ``make check-fail`` (11 new bad inputs); [[fault]] keepout_cell,
       keepout_m3_wire, port_off_edge, slvt_heavy, scan_unbalanced,
       scan_no_lockup
     - closed: checks-final in the whole sign-off on the layout of 9ecbd7e
       passes (3,242,557 shapes read, 0 in the keep-out)
   * - R3-12
     - Make rebuilt a stage when an input's date changed, so a fresh checkout
       over a restored build/ redid the whole layout.
     - low
     - tools/stamp.mk: each committed input stands in as build/.hash/PATH.sha,
       rewritten only when its content changes.
     - fresh clone over a restored build/; an edited stage script
     - closed: runs/runs.rst, "Content stamps"
   * - R3-13
     - The sign-off burst figure (66.2 mW) counts each macro at Liberty's power
       plus the specification's figure (49.9 mW of macros against the
       specification's 12.1 mW), and the documents gave only that figure.
     - low
     - README and doc/plan.rst ("Power at the burst") give both figures from
       one run and the grid's sizing in those terms; doc/integration.rst gives
       them per rail (scripts/integration_figures.py).
     - whole sign-off on the layout of 9ecbd7e
     - closed: 65.8 mW as sign-off counts it, 28.0 mW at the specification's
       macro figures; drop 1.49% at the larger
   * - R3-14
     - The mbist mode's constraints equal func's, without a statement of why.
     - low
     - The BIST configuration is chosen by registers, not ports, so func times
       both inputs of every BIST mux and every BIST path at 800 MHz; mbist is
       that superset (flow/sdc/rut.sdc; doc/interface.rst, "Scan").
     - sign-off timing in mbist mode
     - closed: stated; the whole sign-off on the layout of 9ecbd7e times the mode (setup +152.7 ps)
   * - R4-1
     - The keep-out was anchored at the core's north-east corner (207.492 to
       237.492 x 107.490 to 131.490 um); the hand-off abstract kept the 1.08 um
       strips to the north and east die edges obstructed on M1 to M4 and the
       implant layers, so a monitor placed in the hole had no way out on any
       layer, and the own keep-out check took its box from the rows.
     - high
     - flow/floorplan.tcl: the keep-out is the die's north-east corner (208.572
       to 238.572 x 108.570 to 132.570 um), placement blockage and M1 to V4
       obstructions over it; rows stop 1.08 um short as before, banks unmoved.
       flow/views.tcl cuts the abstract's M1 to M4 and implant obstructions to
       the outline less that box, so the hole reaches both die edges.
       scripts/layout_model.py ``keepout_box`` takes the die's corner for every
       own check; scripts/check_abstract.py checks the abstract's hole.
     - ``make checks-final`` (keep-out and abstract on the final DEF and LEF);
       check-fail: tests/cases/keepout_strip.def (an M3 wire in the strip
       between the rows and the die edge, which the 1.0 box passed) fails;
       ``make abstract-check-fail``: the release 1.0 abstract
       (tests/cases/abstract_1.0.lef) fails, the hole to the die corner passes;
       on the 1.0 layout the new keep-out check fails (blockages do not cover
       the box)
     - closed: the whole sign-off on the layout of 3325473 (SIGNOFF PASS, checks-final 11 of 11): 3,238,402 M1-M4/V1-V4 shapes read, 0 in the box; the
       abstract's hole is the box on M1 to M4 and the four implant layers, 0 um
       from the north and east die edges; the keep-out fault of sign-off caught
   * - R4-2
     - doc/test.rst described an older layout: 845/846 flops with chains 0,
       5 and 10 inverting, 6 lockup latches, ``ring_clk`` flops in chains 0 to
       2, 13,533 scan flops, where handoff/rut.scan_chains.txt has 7 chains of
       846 and 9 of 847, 4 lockup latches, ``ring_clk`` flops in chains 0 and 1
       and 13,545 flops; by the document's own rule (odd length inverts) chains
       1, 3, 5, 7, 8, 10, 12, 14 and 15 invert, so a tester following it
       compared 9 of 16 chains with the wrong polarity. Its results cited
       e9fc149, and it gave the IDCODE manufacturer field without saying how
       it can change.
     - high
     - scripts/test_doc.py generates the chain section of doc/test.rst from the
       delivered chain file between marked lines: per chain length, ports,
       polarity at scan-out, clock segments, lockup latches (after which
       register, between which trees), flop counts, shift cycles. The polarity
       rule (SDFH has only QN, DLLx1 does not invert: odd length inverts) is
       stated and checked against the chain flush's traced CHAIN_INVERT
       (``--flush-svh``). The results column names the release 1.1 run
       (runs/release-1.1.rst). doc/test.rst, "IDCODE": 0x1525_4001, fields,
       manufacturer 0x000 a placeholder; a ``localparam``, so only an RTL edit
       or a metal ECO changes it.
     - ``make test-doc`` (chain section against handoff/rut.scan_chains.txt);
       ``make test-doc-fail`` (tests/cases/test_doc_1.0.rst, the release-1.0
       text, and tests/cases/test_doc_stale.rst, 1.0 figures in a generated
       section: both must fail); ``scripts/test_doc.py --flush-svh`` on the
       routed netlist's chain flush
     - closed: on the 1.1 chain file test-doc passes (16 chains, 13,545 flops,
       9 inverting), test-doc-fail fails both stale texts; CI runs both
   * - R4-3
     - README said "full scan" and doc/test.rst did not say what scan leaves
       out: 297 registers off the chains (293 TAP flops with the 272-bit
       status register, 4 reset-synchroniser flops), nine macros without
       bypass (logic fed only by macro outputs sees unknowns in capture, logic
       feeding only macro inputs is not observed), and no statement of what
       ``ring_clk`` and ``tck`` do during the capture pulses.
     - medium
     - scripts/scan_scope.py counts, on the routed netlist and the chain file,
       the registers off the chains by hierarchy and the macros' shadow, and
       writes doc/test.rst, "Scan scope" (release-1.0 netlist: 297 off the
       chains, 293 ``u_tap`` and 4 ``u_rst_sync_*``; 627 cells unknown in
       capture and 1,529 unobserved, 2,156 = 2.94% of 73,232 logic cells; 0
       ``spare_*``). doc/test.rst, "Capture" gives the protocol: ``clk`` pair
       1.25 ns apart, ``ring_clk`` held low, ``tck`` held low with ``trst_n``
       low, resets held, from the capture mode of flow/sdc/rut.sdc. README
       qualifies "full scan" in the same counts. No macro bypass in this
       release: listed as open with ATPG coverage unknown.
     - ``make scan-scope`` (section against the routed netlist, by hand);
       ``make scan-scope-test`` (known counts on
       tests/cases/scan_scope_small.v; the planted one-bit bypass
       tests/cases/scan_scope_small_bypass.v must fail)
     - stated on the 1.1 netlist (297 off the chains, 620 + 1,516 = 2,136
       shadow cells, 2.90%; 47 tied spare flops apart), scan-scope passes;
       the macro bypass and ATPG stay open (README)
   * - R4-4
     - ``set_output_delay -clock_fall -max 20000 tdo`` times the falling-edge
       TDO against the next falling edge: required at the next rising edge,
       so the block gets the whole half period and nothing is left outside
       for the wire and the next device's setup; the integration rules did
       not say what is left.
     - low
     - Constraint kept as specified (20 ns, locked). doc/integration.rst,
       "Port budgets", "TAP budget": how the 20 ns apply to TDI/TMS and TDO,
       the clock-to-TDO at SS, TT and FF, and what remains (20 ns less
       clock-to-TDO less the chip's insertion to ``tck``).
     - ``make tdo-budget`` (scripts/tdo_budget.tcl, one corner a session,
       SPEF read, every loaded net annotated); seen to fail:
       ``make tdo-budget-fail`` (100 nets taken out of the SPEF)
     - closed: stated; on the 1.1 layout clock-to-TDO 309.3 / 226.8 / 180.1 ps
       max at SS / TT / FF, 19.69 ns left at SS less the chip's insertion
   * - R4-5
     - The committed per-mode SDCs carry ``-reference_pin`` on register pins
       of this netlist, so they read only in flat timing of ``rut.v``; the
       source SDC shipped by ``make handoff`` sources a file of the sign-off
       installation by an absolute path. An integrator with the Liberty
       models has no constraints that read.
     - medium
     - flow/boundary_sdc.py writes per mode ``rut_MODE_boundary.sdc``: the
       source SDC evaluated with ``SIGNOFF_MODE`` in a session that holds
       the Liberty view only, its write_sdc filtered command by command
       (unknown or internal commands refused, left-out ones named in the
       header). Clocks ideal, so budgets count from the block's register
       clock as in the flat set. ``rut_source.sdc`` no longer shipped; each
       set's use in handoff/README.rst; [[rebuilt]] covers both sets.
     - ``make boundary-check`` (scripts/boundary_check.tcl: 4 modes x 3
       corners, each corner's model alone, no timer warning, every port
       constrained, check_setup clean); seen to fail:
       ``make boundary-check-fail`` (unknown command, internal pin, unknown
       port, a port without delay, a propagated clock; and the generator
       refusing an internal pin and an unknown command)
     - closed: the whole sign-off on the layout of 3325473 (SIGNOFF PASS, checks-final 11 of 11) (rebuilt 15 of 15, boundary SDCs among them);
       boundary-check 12 of 12 sessions pass on the 1.1 views, 6 planted cases
       fail; CI runs both
   * - R4-6
     - The release run's rut.gds digest (eee65ac6...) differed from the
       committed manifest's (54f2a978...) and no layout compare was run. Two
       causes in flow/gds.py: KLayout wrote the local time of the run into
       BGNLIB and every BGNSTR (185 records, 1,110 bytes between two runs on
       one DEF), and the derived link-macro LEF was given by a relative path,
       which KLayout resolves against the DEF's folder and skips with only a
       "Macro not found" warning. With its size unknown, the FE-oriented link
       macro's black box was placed at (-95.768, -19.228; 70.832, 1.102) um,
       outside the die, instead of (70.832, 1.102; 237.432, 21.432) um; the
       output also depended on the working folder. Polygons were not affected.
     - high
     - flow/gds.py writes dates as zero, library name = top cell, no
       properties or context cell, and checks and takes every input by its
       absolute path. scripts/gds_xor.py: flat XOR of the top cell on every
       layer/datatype of either file (deep mode, 4 threads), plus labels and
       the placements of empty (black-box) cells. ``make handoff`` runs
       ``gds-compare`` (flow/gds_check.mk): rebuild from the routed DEF, equal
       SHA-256 with the GDS sign-off judged, XOR 0 on every layer.
     - ``make gds-repeat`` (two builds, 2 s apart, other folder, absolute
       paths, other time zone: equal digests); ``make gds-repeat-fail`` (the
       1.0 writer gives two digests); ``make gds-xor-fail`` (1 x 1 um box on
       M3: 1 polygon, 1.000000 um2, exit 1); ``make gds-compare``
     - closed: make handoff on the 1.1 layout printed gds-compare PASS (sha256
       96dc6e3d... equal, 0 differences on 44 layers); manifest regenerated;
       the release run repeats it from a clean clone (runs/release-1.1.rst)
   * - R4-7
     - Three planted faults did not plant the defect their entry named: the
       forward-and-subtract off-by-one was planted in the band divider
       (``band_divide_off_by_one``), the BIST signature fault changed the
       bench's expected seed (``mbist_signature``), and ``scan_no_lockup``
       edited the chain file, so no fault showed that a design LFSR tap, or a
       lockup latch missing from the routed netlist, is caught (a zero-delay
       chain flush shifts through a missing latch).
     - medium
     - ``bank_forward_off_by_one``: the S1 forward from S2 in
       ``rtl/rut_bank.sv`` returns the result plus one for a decrement
       following a decrement of the same unit one cycle earlier.
       ``mbist_lfsr_tap``: ``RF_POLY`` in ``rtl/rut_mbist.sv`` taps bit 59
       instead of 60. ``scan_netlist_no_lockup``: ``tests/faults/plant.py
       netlist_no_lockup`` removes the first lockup latch from the routed
       netlist and joins its D net to its Q net's loads; the new check
       ``scripts/check_scan_netlist.py`` traces each chain in the netlist
       (scan_in port, buffers and inverters, SI, QN, lockup D to Q, scan_out
       port) and compares the order with the chain file; spare cells
       (``spare_*``) may not be on a chain. The keep-out of plant.py follows
       R4-1 (30 x 24 um at the DIEAREA's north-east corner).
     - ``[[fault]]`` entries run in a copy: ``+test=order``,
       ``+test=mbist``, ``check_scan_netlist.py`` on ``9_final.v``;
       ``make check-fail`` (``tests/cases/scan_netlist_*``)
     - closed: the whole sign-off on the layout of 3325473 (SIGNOFF PASS, checks-final 11 of 11), faults 17 of 17 (the three new faults among them)
   * - R4-8
     - The link macro is routed against a derived abstract (M4 straps and
       obstruction 0.300 um off the pin edge) while the kit's abstract keeps
       them 0.048 um from that edge, and sign-off's DRC takes the macros as
       black boxes with their pins: nothing measured the routed shapes
       against the memory as the kit delivers it.
     - medium
     - ``scripts/check_link_macro.py`` places the kit abstract's obstruction,
       pins and straps by the macro's placement and measures every routed
       shape on M1 to M4 against them (technology LEF spacing, Euclidean);
       doc/integration.rst and README state the count and the edge the
       chip's memory must keep.
     - ``make link-macro-check`` on the release-1.0 layout (228 faulty M4
       shapes); ``make link-macro-check-fail`` (planted VIA45 on a strap
       fails, legal case passes)
     - open by design: on the 1.1 layout 212 faulty M4 shapes against the kit
       abstract (1 short), deepest reach 0.072 um (0.144 um with spacing); the
       layout is legal only with a link memory that keeps M4 metal other than
       its pins 0.300 um off the pin edge (README, doc/integration.rst)
   * - R4-9
     - runs/placement.png was the first placed trial (247.9 x 137.7 um outline)
       and had no caption naming its run; runs/release-1.0.rst and
       scripts/release_record.py named a checkout path and the record spoke of
       a session; runs/runs.rst gave the fifth whole run only as a table row and
       the sixth run's global-route overflow as "not read".
     - low
     - runs/placement.png drawn from the release 1.1 layout with the spare
       clusters highlighted, its caption in README naming the commit; the
       record generator names the commit, not the clone's path, and the 1.0
       record's wording is corrected; runs/fifth-signoff.rst records the failed
       fifth run (cause, fix, what was not kept); the sixth run's row gives its
       overflow from 7_grt.log (19 tracks on 19 gcell edges after the extra
       iterations, 17 after repair, all with free tracks).
     - ``git grep`` for machine paths in committed files; README caption
     - closed: pictures and records of 3325473; no machine path in committed files
   * - R4-10
     - The block carries no spare cells, so any fix after tapeout needs new
       base layers instead of a metal-only ECO.
     - medium
     - flow/spares.tcl, sourced by the floorplan stage: clusters spare_KK on a
       grid over the core, each 14 FIXED cells (2 NAND2x1, 2 NOR2x1, 2 INVx1,
       BUFx2, AO21x1, OA21x2, AO22x1 with an INV as MUX2, XOR2x2, SDFHx1,
       TIELOx1, TIEHIx1), every input on the cluster's net spare_KK_lo driven
       by its TIELO, outputs open, off macro halos and the keep-out;
       scripts/check_spares.py counts clusters, cells and tie-offs and bounds
       the distance from any point of the standard-cell area to a cluster
       (25 um); scripts/spare_list.py writes handoff/rut.spare_cells.txt.
     - ``make spares-check-fail`` (8 bad cases of tests/cases/spares_cases.py,
       each failing for its planted reason; spares_good.def passes);
       [[fault]] spare_untied_input; [[rebuilt]] handoff/rut.spare_cells.txt
     - closed: the whole sign-off on the layout of 3325473 (SIGNOFF PASS, checks-final 11 of 11): 47 clusters, 658 cells (0.89% of 74,332 logic cells),
       1,269 of 1,269 inputs tied, largest distance 19.68 um; spare fault caught;
       every sign-off check passes with them
   * - R5-1
     - The layout is routed against a derived link-macro abstract (M4 straps
       and obstruction 0.300 um inside the pin edge); against the kit's own
       ``fakeram7_2048x39`` abstract ``make link-macro-check`` counts 212
       faulty M4 shapes on release 1.1 (38 overlaps, 1 short to a strap, 157
       own-net overhangs), which only the chip's merge with the memory would
       show.
     - high
     - Three escapes tried against the kit abstract as delivered
       (runs/link-macro-escape.rst): the router's own access (196 router
       violations, 92 shorts); a VIA45 12 nm outside the pin edge, its M4
       enclosure abutting the pin (0 faults in the kit check, but 276 Short
       and 276 Rect Only in the router's rules and ``M4.AUX.3`` in sign-off's
       drc, pin and enclosure forming a T); a via whose 24 nm M4 continues
       the pin (kit check and router's rules clean, ``M4.W.5`` in the deck:
       M4 at least 44 nm across). No M4 shape that meets the pin can be both
       44 nm across and a rectangle clear of the obstruction beside the pin,
       so the release keeps the 1.1 access and its requirement on the memory.
       ``scripts/check_link_macro.py`` counts apart, with the rule stated, a
       pin's own shape that is no closer to a strap than the kit's pin.
     - ``make link-macro-check`` on the release layout; ``make
       link-macro-check-fail`` (planted strap via and the 1.1 pin via fail,
       the three escapes pass); the trials' signoff, router-rule and deck runs
     - open: best figure the third escape (0 faults against the kit abstract,
       router's rules clean but RightWayOnGridOnly, ``M4.W.5`` on each of 92
       escapes, as on the rotated pin itself); limited by the deck's wrong-way
       M4 width; requirement on the chip's link memory unchanged from 1.1
       (no M4 but the pins within 0.300 um of the pin edge). Lifted by a
       memory whose rotated pins are 44 nm across or on M5, or a die tall
       enough for the macro unrotated. Release layout: 210 faulty shapes against the kit abstract (35 overlap, 5 short, 161 overhang), 78 counted apart, deepest reach 0.216 um, within the 0.300 um strip
   * - R5-2
     - ``place_pins`` set every dec_* and ins_* pin by wire length: port bits
       interleaved (dec_data[61,59,60,62,63] beside port 0 and 1 controls),
       ins_data spread over 0.77 to 86.6 um, and every re-layout moved them,
       while the map engines' wiring needs each port contiguous, in bit order
       and fixed.
     - medium
     - ``flow/pin_map.toml``, written by hand: 16 groups, 219 pins; west M4
       decrement ports 0 to 3 then insert, south to north in the intake's slot
       order; east M4 victim request then answer between the link macro and
       the keep-out; south M5 scan in, scan out, test controls with clk and
       rst_n, TAP, ring, each group between two M5 strap pairs; every second
       track (0.096 um), bits ascending with the coordinate. The floorplan
       places every pin from it, FIXED, and stops on a port mismatch; the pin
       table of doc/integration.rst is generated from it and checked.
     - ``scripts/check_pin_map.py`` in ``make checks`` and checks-final (DEF
       and abstract against the map to 1 dbu); ``make pin-map-check-fail`` (9
       planted cases: swapped pair, pin on the wrong layer, release 1.1 pins,
       ...), ``make pin-map-floorplan-fail``, ``make pin-map-doc``
     - closed: the eighth whole sign-off on the layout of 58a8d19 (SIGNOFF PASS, 30 checks): pin-map-check 219 of 219 pins in DEF and abstract, checks-final 12 of 12; setup +93.4 ps at SS against +140.1 ps in 1.1, the loss on the internal path u_regs.cap_q to bank 5's band_q (same logic, placed anew with the pins; every port group keeps at least +183.8 ps at SS), hold +11.0 ps at FF against +11.5
   * - R5-3
     - The boundary SDCs were paired with func-mode models: in shift
       ``scan_en`` had no arc (its 4,000 ps budget to 13,545 SE pins checked
       by nothing), ``rst_n`` kept func's arc to the synchroniser, and nothing
       compared the pair's port slacks with sign-off's flat timing.
     - medium
     - One model a mode and corner, ``rut_MODE_CORNER.lib`` from
       ``flow/models.tcl`` (one corner a session, SDC without
       ``set_driving_cell``), paired by name with ``rut_MODE_boundary.sdc``;
       shift adds the ``scan_en`` arcs and reset arcs to every register,
       capture its reset arcs, mbist equals func. Convention: budgets count
       from the block's register clock, carried in the models'
       ``min/max_clock_tree_path`` with ideal clocks in the boundary SDC
       (sta 3.1.0 counts them so; propagated on the model, the check counts
       from the pin, which the boundary check refuses).
       ``scripts/boundary_check.tcl`` fails on a port the SDC times that the
       model gives no arc, and compares every port's setup and hold slack with
       flat timing of the routed netlist with SPEF
       (``scripts/port_slack_flat.tcl``) within the reference pin's late-early
       spread plus 5 ps.
     - ``make boundary-check`` (12 pairs), ``make boundary-check-fail`` (func
       model with the shift SDC fails on ``scan_en``), ``make port-slack-flat
       model-compare`` in ``make signoff``, ``make model-compare-fail`` (a
       model shifted by 50 ps, a missing port, an unparsed line, a missing
       file); [[rebuilt]] over the 12 models
     - closed: the eighth whole sign-off on the layout of 58a8d19 (SIGNOFF PASS, 30 checks): [[rebuilt]] 24 of 24 with the 12 models, boundary-check 12 of 12, model-compare 12 of 12 in make signoff (least margin 1.26 ps at FF, scan_in[11] hold; runs/model-compare.rst); the pair reads input hold up to the spread more optimistic than flat timing, as doc/integration.rst states
   * - R5-4
     - doc/test.rst and R4-2 say the chain polarity rule is checked against
       the chain flush's traced inversion with ``scripts/test_doc.py
       --flush-svh``, but no target, CI step or sign-off entry ran it.
     - low
     - ``make chain-polarity`` runs the cross-check on the layout's chain file
       against the flush's parameters, which now name their netlist; it
       refuses parameters of another or an edited netlist, or older than it,
       and fails on any chain whose polarity or length differs. ``make
       signoff`` runs it after the chain flush.
     - ``make chain-polarity-fail`` (in CI): chain 3's traced inversion
       flipped fails, parameters without a named netlist fail
     - closed: the eighth whole sign-off on the layout of 58a8d19 (SIGNOFF PASS, 30 checks): CHAIN POLARITY PASS, 16 chains, 9 inverting, after CHAIN FLUSH PASS
   * - R5-5
     - handoff/rut.lef's M4 and M5 obstructions covered all 219 signal pin
       shapes; chip routers differ on whether such a pin is accessible.
     - low
     - ``flow/abstract_cut.py`` cuts each signal pin's access channel out of
       the obstruction on its layer: the pin grown by 0.072 um (the M4/M5
       spacing to a wide obstruction) on its three inner sides, 0.156 um deep
       from the die edge, 0.168 um wide; the block's metal inside a channel
       off the pin's track stays obstruction at its drawn size; the keep-out
       hole of R4-1 is kept. ``scripts/check_abstract.py`` fails on an
       obstruction over a pin or its channel, and with the routed DEF on
       block metal the abstract shows free.
     - ``make abstract-check``, in checks-final; ``make abstract-check-fail``
       (the 1.1 abstract fails with 219 channel faults, an abstract with two
       obstructions in channels fails with 2, a wire hidden in a channel
       fails)
     - closed: the eighth whole sign-off on the layout of 58a8d19 (SIGNOFF PASS, 30 checks): abstract-check in checks-final passes (0 signal pins under obstruction, 0 block shapes hidden in free space)
   * - R5-6
     - flow/spares.tcl called the spare cells dont_touch (only their tie nets
       are); runs/release-1.1.rst named ``klayout -v`` (0.30.8) as the GDS
       writer, which is the Python module (0.30.12); runs/runs.rst called its
       slacks pre-CTS ideal-clock figures and three rows linked to an excerpt
       that holds only the latest run; doc/plan.rst said the outline is
       computed from the synthesized area, though it is frozen.
     - low
     - Comment and plan: spares held by FIRM placement, no timing path and
       dont_touch tie nets; scripts/release_record.py takes the writer's
       version from gds.py's log and fails if the two GDS logs disagree, and
       the 1.1 record is corrected with its reason; runs.rst's header names
       each slack source and every row carries its own figures (or "not
       recorded"); plan states the frozen outline.
     - ``make gds-compare`` on the 1.1 DEF (KLayout 0.30.12, digest equal to
       the 1.1 manifest, XOR 0 on 44 layers); ``git grep`` for the four
       statements
     - closed: text corrected; first record by the new generator is
       runs/release-1.2.rst

   * - R6-1
     - The timing models read more slack than the routed block:
       boundary_check.tcl accepted abs(model - flat) <= S + 5 ps, so
       ``scan_in[11]`` hold read +44.7 ps over flat at SS and the reset setup
       arcs up to 308.5 ps over flat. Causes found in the paths: the reset arcs
       took the register insertion as credit although the SDC bounds the
       resets from the pin (``-ignore_clock_latency``); the flat worst reset
       path ended on a dead-end pin (the bypass AO21's input held by
       ``test_mode``); the input hold arcs were characterised from an ideal
       ramp, 7.7 ps slower into the first stage than a BUFx2 into the real
       RC net.
     - high
     - ``flow/model_postpass.py``: reset setup tables carry the model's own
       clock-tree path, so they count from the pin as the SDC does; each
       input's hold tables carry the measured BUFx2-into-RC difference
       (up to 4.14 ps); ``scripts/port_slack_flat.tcl`` leaves out path ends
       without a setup check and counts them; the comparison is one-sided:
       model slack <= flat slack + 1 ps for every port, check, mode and
       corner, pessimism (flat less model) reported per pin-map group.
     - ``make model-compare`` (in ``make signoff``); ``make
       model-compare-fail`` (a model 5 ps optimistic on the least-pessimistic
       port fails, with the shifted, missing, unparsed and absent-file
       cases); ``runs/model-compare.rst``
     - closed on the release 1.3 layout (model-compare 12 of 12, worst model
       - flat +0.29 ps at FF, ``scan_in[3]`` setup); release run in
       runs/release-1.3.rst
   * - R6-2
     - The model and boundary SDC were right only with ideal clocks and a
       timer that adds the models' clock-tree-path arcs: with propagated
       clocks the pair read ``dec_data[63]`` hold -114.4 ps, and a timer that
       ignores those arcs under ideal clocks reads input setup optimistic by
       the whole insertion.
     - medium
     - The boundary SDC propagates the real clocks on the model's pins (arcs
       from the pin) and times every budget against a virtual clock
       (``CLK_reg`` etc.) whose ``set_clock_latency -source -early/-late`` is
       the early and late register arrival of this layout and corner,
       measured on the routed netlist (``scripts/register_insertion.tcl``);
       the ideal-clock variant is dropped and boundary-check refuses it;
       the SDC needs ``RUT_BOUNDARY_CORNER``. doc/integration.rst's timing
       section opens with the convention and the check that holds it; its
       model figures are generated from the comparison files.
     - ``make boundary-check boundary-check-fail`` (CI: ideal clocks, a
       budget against a port clock, a virtual clock without source latency,
       an unknown corner fail); ``make model-compare`` under propagated
       clocks; ``make model-doc-check`` and ``model-doc-fail`` (stale section
       and a one-figure edit fail)
     - closed on the release 1.3 layout; the release run checks the committed
       section against its own comparison (``model-doc-check``)
   * - R6-3
     - runs/release-1.2.rst was edited by hand after generation:
       ``signoff run --release`` started while the tail of ``make signoff``
       still ran in the same tree, whose exit status was never captured; the
       tip carried a Makefile commit made after the run's commit.
     - medium
     - ``scripts/release_run.sh`` runs the release steps one after the other
       in a clean clone (``make signoff``, ``signoff run --release``, ``make
       handoff``, then the ATPG, its validation and the generated-section
       checks; from release 1.4 the atpg step adds the TAP and BIST sets, the
       redundancy proofs and the planted twins, step ``bench`` the wrapper
       bench, step ``tdf`` the transition set), each exit status and time to
       ``release-status.txt``; the run
       stops at the first failure. ``scripts/release_record.py`` writes the
       record whole from it, fails on a status other than 0, a missing,
       reordered or overlapping step, and seals the record with its digest
       (``--verify``); ``--check-commits`` fails when a commit after the run's
       commit changes anything but records (runs/, README.md, generated doc
       sections).
     - ``make release-record-fail`` (CI: a step that exited 1, overlapping
       steps, steps out of order, a missing step, a record with a line added
       after sealing, each fail as planted; from release 1.4 also the atpg
       step with release 1.3's targets, and on a scratch clone of a whole run
       a step log without one verdict line and one with a failing verdict
       line, and the driver's status file against the record's step list);
       ``make release-record-check``
     - closed: runs/release-1.3.rst is the first record of the new driver
   * - R6-4
     - doc/integration.rst's link-memory table gave the release 1.1 layout
       (212 faulty shapes, one short, reach 0.072 um, "keep 0.144 um off")
       while the 1.2 layout had 210 (5 shorts) with reach 0.216 um; its model
       section gave 1.1's spread and margins; the run-figure blocks had no
       check.
     - medium
     - ``scripts/check_link_macro.py --derived-lef`` measures the derived
       abstract's keep-off, the layout's need (reach + M4 spacing) and the
       margin, fails on a negative margin, and records the DEF's digest;
       ``scripts/link_macro_doc.py`` generates the section and checks README's
       row and R5-1 item against it; the model section is generated by
       ``scripts/model_excerpt.py``; ``scripts/integration_figures.py
       --check``; doc/integration.rst lists which run figures are generated
       and checked and which are typed.
     - ``make link-macro-doc`` (release 1.1's section, a report of another
       layout and release 1.2's README row fail: ``make
       link-macro-doc-fail``; CI: ``link-macro-doc-case``); ``make
       model-doc-check``; ``make integration-figures-doc`` (1.1's setup slack
       fails: ``integration-figures-doc-fail``)
     - closed on the release 1.3 layout: 224 faulty shapes, 11 shorts, reach
       0.168 um, need 0.240 um of the 0.300 um requirement, margin +60 nm;
       the release run checks the committed sections (``link-macro-doc``,
       ``model-doc-check``)
   * - R6-5
     - README's "DRC, LVS, routing" row said 0 DRC without naming the derived
       link-macro abstract it is judged against; the excerpt did not show the
       kit-abstract result.
     - low
     - The row names ``build/kit/fakeram7_2048x39.lef`` (0.300 um strip) and
       the kit-abstract figure; ``make signoff`` runs ``make link-macro-miss``
       (exit 1 is the listed miss; an incomplete report or one of another
       layout fails); ``scripts/report_excerpt.py`` lists it under "Listed
       misses" and fails on a missing report or a DEF digest unlike
       sign-off's and checks-final's.
     - ``make signoff-excerpt-check``; ``make signoff-excerpt-fail`` (1.2's
       excerpt without the miss fails on its link_macro row); ``make
       link-macro-doc`` checks README's row
     - closed: the release 1.3 excerpt lists the miss
   * - R6-6
     - Setup at SS fell from +140.1 ps (1.1) to +93.4 ps on ``u_regs.cap_q``
       to bank 5's ``band_q`` without an explanation; the integration notes
       said an input path is "a single cell and its wire" while
       ``ins_data[47]`` had about 460 ps of block-side delay; the clock entry
       was not judged.
     - low
     - Placement is not the cause: ``cap_q`` is a broadcast register between
       the banks' two band-logic clusters, 80 and 87 um from each, and the
       placement of 1.1 and 1.2 gave the same path slack (+36.6 / +35.1 ps);
       the global-route setup repair acted only below its 5 ps margin, and
       1.2's routed estimate had no endpoint there, so nothing was upsized.
       Margin 100 ps in ``flow/grt.tcl`` (trials 50, 100, 150 ps at global
       route). The input-path statement is corrected to the decode logic the
       layout has (per-bus table); registering the opcode and valid pins
       before the decode is an RTL and interface change this release does
       not make. The clock entry stays: the best legal site saves 3.5 ps of
       about 300 ps insertion and none of the spread.
     - ``make path-place``, ``make clock-entry``, ``make clock-trial``;
       runs/setup-and-clock-entry.rst; ``signoff run --only slack`` on the
       layout: setup +181.5 ps at SS
     - closed on the release 1.3 layout (setup +181.5 ps SS); hold at FF
       +10.3 ps against 1.2's +11.0 ps, explained by its path (a direct scan
       connection, 10.4 ps before repair, above the finish stage's 10 ps
       target, so unbuffered)
   * - DR-11
     - A test register on every read-data bit breaks the frozen outline's
       55% bound: core 236.412 x 130.410 um less 662.8 um2 of keep-out is
       30,167.7 um2; release 1.3's floorplan stood at 54.09% with 274.5 um2
       of room, and 551 scan flops, 551 AO22, 653 XOR2 and 9 ICGs (361 um2)
       would give 55.29%.
     - high
     - Banks take read data in test mode from ``m_wdata`` XOR a fold of
       ``m_wen``, ``m_waddr`` and ``m_wmask`` (all from S2 or sequencer
       flops, no loop) and keep an 8-bit test register for ``m_ren`` and
       ``m_raddr``; only the link memory keeps a 39-bit register
       (rtl/rut_rf_wrap.sv, rtl/rut_link_ram.sv). Cost stated from
       synthesis before the layout (doc/plan.rst, "Macro test wrapper
       cost").
     - floorplan stage of the layout of de4c843 (``flow/floorplan.tcl``
       stops outside 53 to 55%)
     - closed: floorplan utilisation 54.95% (cells 10,773.4 um2 with
       997.7 um2 of scan growth; release 1.3: 54.09%), outline and pin map
       unchanged; synthesis 65,480 cells, 13,983 registers (103 test
       flops, 38 capacity copies)
   * - DR-12
     - Nothing exercised the wrapper, and the mutant bar had no slack: the
       bench held ``test_mode`` = 0 in all twelve runs; a mutant that drops
       ``m_waddr[2]`` from the fold survives; release 1.3 caught 26 of 30,
       exactly the bar.
     - medium
     - ``+test=wrapper`` (tb/rut_tb_wrapper.svh): ``test_mode`` = 1,
       ``scan_en`` = 0, traffic and BIST through the TAP in test mode, port
       checks of each memory's test-mode BIST flags and signature against a
       model of the collars reading the wrapper; in the sign-off bench list,
       which keeps to the tool's twelve runs by running ``+test=order`` and
       ``+test=ecc`` as one run from two resets (``+test=order+ecc``). The
       probe (tb/rut_tb_wrapper_probe.sv, bound only by ``make
       wrapper-bench``, since a sign-off bench may not reach inside the
       design) checks every read-data mux and collar input against the fold
       of the macro's own pins and every test-register capture each cycle,
       and forces each of the 1,204 macro input bits alone: exactly one
       observed bit flips, at the table's position (doc/test.rst, "Macro
       test wrapper"). ``+test=reset`` gains the epoch check that catches the
       surviving mutant ``rut_epoch.sv:22``.
     - ``make wrapper-bench`` (1,074,949 checks, 0 errors, seeds 1 to 6);
       ``make wrapper-bench-fail`` (five planted RTL defects, each caught;
       CI); sign-off bench and mutants; ``[[fault]]``
       ``epoch_prescaler_bit18``
     - closed: see the mutants row of README (sign-off run of the layout of
       de4c843)
   * - DR-13
     - The memory BIST set fails good dies when it follows scan: the last
       unload can leave a request edge in the BIST request synchroniser or
       ``running_q`` = 1 with the sequencers in undefined phases; the core
       reset is synchronous and ``rst_n`` held high, so the MBIST_CTRL edge
       is lost and MBIST_STATUS shows a stray run; with ``test_mode`` = 1
       the collars read the wrapper.
     - high
     - The set (``scripts/atpg/bist_set.py``, ``rut.bist_patterns.txt``)
       runs with ``test_mode`` = 0, ``scan_en`` = 0: ``rst_n`` low for the
       specified 4 clk cycles with clk running, a ``trst_n`` pulse, IDCODE,
       MBIST_STATUS before the run, MBIST_CTRL = 1, 800 TCK cycles in
       Run-Test/Idle (772 needed for the 24,579-cycle run), MBIST_STATUS
       with every pass flag, address and signature, MBIST_CTRL = 0; expected
       values from a four-state RTL run.
     - ``make atpg-bist`` (CI), ``make atpg-bist-validate`` (gate-level,
       from the stuck-at set's last unload with three fills),
       ``make atpg-bist-validate-fail`` (flipped pass bit, stuck cells in
       bank 5 and the link memory, the set without its reset phase, an all-X
       file: each fails)
     - closed: see the BIST row of README's coverage table
   * - DR-14
     - Hold buffers that the flow puts between a fold branch and a macro pin
       are outside the fold.
     - low
     - ``scripts/scan_scope.py`` traces each macro data pin back to its fold
       branch and counts the single-input cells between; they are listed
       with the shadow (doc/test.rst, "Scan scope").
     - ``make scan-scope``; ``make scan-scope-test`` with a planted extra
       hold buffer (CI)
     - closed on the layout of de4c843: 246 cells (180 hold buffers, 48
       repair buffers, 18 from synthesis; 150 at the link memory), all
       among the 263 cells out of scan's reach
   * - DR-15
     - Launch off capture screens the banks' forward loop with more slack
       than in func: in test mode the loop starts at a flop (about 70 ps
       clock-to-Q) instead of the macro (about 240 ps derated).
     - low
     - Stated in doc/test.rst, "Macro test wrapper": the transition set
       screens the loop from a flop; the macro side is screened by BIST at
       800 MHz only.
     - none (statement)
     - closed (statement in doc/test.rst)
   * - DR-16
     - The transition goal's denominator was unclear: the TAP (9,382
       faults) and the held reset networks cannot be launched.
     - low
     - tap, reset, clock and spares are left out of the transition goal
       and reported apart, as for the stuck-at goal.
     - coverage report of the transition set
     - closed on the layout of de4c843 (main tree): the transition report
       (``scripts/atpg/tdf_report.py``, doc/test.rst "Transition patterns")
       counts the goal over the other units and reports the four apart;
       ``runs/tdf-attempts.rst`` counts its attempts the same way. The goal
       itself (85%) is missed after three attempts (README, open items)
   * - R7-1
     - TAP credit from a sequence that is not delivered: 5,114 faults
       credited from a TCK sequence built in Python, never shipped, never
       simulated at gate level, run on the front end's own model, left out
       of the cross-check; MBIST_CTRL never loaded, 3,966 TAP faults AU
       (tap unit 56.19%).
     - high
     - The TAP set is a delivered tester file (``scripts/atpg/tap_sim.py
       write``, ``rut.tap_patterns.txt``, 1,898 TCK cycles: IDCODE, IR
       capture, BYPASS, all other IR codes, MBIST_CTRL written 1 and 0 and
       read back, MBIST_STATUS shift-through, ``tms`` reset, ``trst_n``
       mid-scan); the credit simulates exactly that file and refuses one
       that its fault-free simulation does not reproduce or that names
       another netlist; ``report.py`` credits only from it.
     - ``make atpg-tap`` (credit), ``atpg-tap-validate`` (gate-level replay,
       three random starts), ``atpg-tap-validate-fail`` (flipped ``tdo``,
       injected credited fault), ``atpg-tap-crosscheck`` (credited faults
       injected one at a time), ``atpg-tap-credit-fail``,
       ``atpg-tap-small`` (CI)
     - closed: see the TAP row of README's coverage table
   * - R7-2
     - Redundant faults checked by nothing independent: the 32,335 UD
       redundant faults are decided in the relaxed phase, where no SAT
       cross-check runs; ``atpg-engine-check`` is not in the release run;
       the cause given by one example.
     - medium
     - Every relaxed-phase "no test" is re-decided by SAT (100,000
       conflicts, no support limit) and every relaxed test re-simulated
       inside the ``make atpg`` engine run (``RUT_ATPG_RELAXED_CHECK``), exit
       1 on a disagreement or an undecided case; a seeded sample of UD
       redundant faults stratified by unit and cause is proven redundant by
       a SAT miter on cut-outs of the routed netlist with only tie cells
       fixed (``scripts/atpg/redundancy_proof.py``, not the engine); UD
       counted by cause and the doubled-net cells set against the kit cell
       that realises their function directly (``scripts/atpg/tied_inputs.py``,
       doc/test.rst). The new unit case found a PODEM fault in the first
       fault of each thread (effect lost at injection), fixed; 1.3's outputs
       are byte-identical with the fix.
     - ``make atpg`` (check in the run), ``atpg-relaxed-check`` /
       ``-fail`` (planted build 7), ``atpg-redundancy-proof`` / ``-fail``
       (a DT fault presented as redundant), ``atpg-engine-test(-fail)`` (CI)
     - closed: see "Patterns and coverage" in doc/test.rst and the ATPG rows
       of README (layout of de4c843); tied-input mapping is synthesis's area
       choice (no doubled-net cell larger than the direct cell)
   * - R7-3
     - The ND/AU cross-check could not fail for most AU: 50 AU drawn from a
       pool that is 65% macro shadow, judged with the parallel load.
     - medium
     - Samples stratified by class, unit and AU cause (shadow, reset, other;
       TAP faults in the TAP set's own cross-check); each sampled AU fault's
       relaxed pattern replayed in the model simulator must detect it, else
       it fails as UD; on 16 patterns, first and last among them, the
       parallel load gives the same 0/1 unload bits as the serial protocol.
     - ``make atpg-crosscheck``; ``make atpg-crosscheck-fail`` (a DT fault
       listed as ND and a UD fault presented as AU each fail)
     - closed: see the cross-check figures in doc/atpg_validation.rst;
       X bits and scan-path DT faults are counted, not judged
   * - R7-4
     - The attempts record was assembled from two runs (attempt 2 summed to
       648,478 faults, neither netlist's count), attempt 3's gain misstated,
       the gain in UD not separated from the gain in DT, and the twelve
       units under 95% not listed.
     - medium
     - Attempts 1 to 3 re-run on release 1.3's netlist (attempt 1 as near as
       the engine's options allow, stated; attempt 2 byte-identical to the
       release run); ``scripts/atpg/attempts.py`` writes the table from each
       run's own summary kept in runs/atpg-attempts/, with the gain in DT and
       in the denominator apart and the units under 95% with their limiting
       class.
     - ``make atpg-attempts-doc``; ``make atpg-attempts-fail`` (a mixed row,
       a credit on another run, a typed figure; CI)
     - closed on 1.3 (91.70 / 93.52 / 94.36%; +56 DT and -12,089 in the
       denominator, then +5,114 DT); release 1.4 needed one attempt
   * - R7-5
     - Records-only rule not enforced: ``--check-commits`` exempted all of
       runs/ and README.md; 78b8356 filled README placeholders and runs rows
       by hand; the record's validation line was the first of eight parts.
     - medium
     - README's release figures, the release run's state and its open-items
       bullet in generated blocks from the newest sealed record
       (``scripts/readme_figures.py``; ``RELEASE_RECORD`` defaults to the
       newest runs/release-N.rst); ``--check-commits`` exempts only the
       record, runs/signoff.csv, runs/signoff-excerpt.rst and the bodies of
       generated blocks; ``validate.mk`` prints a checked total line over
       all parts, which the record takes.
     - ``make release-record-fail`` (hand edits outside the blocks and an
       older record fail; README's state bullet says passed for the complete
       record and names the failing step for the two failing ones),
       ``readme-figures-check``, ``readme-figures-fail``,
       ``atpg-validate-total-fail`` (CI)
     - closed for the next release; ``release-record-check`` on the 1.3
       records commit now fails on the hand edits found; on release 1.4 it
       fails on the record script mended after the run (0d390ab: the
       transition ``EVAL`` verdict sought in the wrong step's log; README,
       open items), so the rule holds from the next release run
   * - R7-6
     - Tool names outside tools/: scripts gave the place-and-route tool's
       name and command line, the record writer called version commands,
       the views carried the tool's stamp.
     - low
     - Commands and version queries in tools/commands.mk and
       tools/toolcmd.py; the record cites tools/README.rst and records
       ``make tool-versions``; ``flow/view_header.py`` names the flow stage
       in each view's first line.
     - ``make tool-names-check`` (0 hits in 113 files), ``-fail``,
       ``tool-versions``, ``-fail``, ``view-header-test`` (CI)
     - closed in scripts and views; open: tb/ comments, the SPEF header and
       the sealed records of 1.0 to 1.3
   * - R7-7
     - The global-route repair margin of 100 ps raised SLVT from 669 to
       2,075 cells; ``cap_q`` is one broadcast register serving two
       band-logic clusters about 130 um apart; the placement picture shows
       the channels between the count-bank pairs filled while the
       north-west and south-west corners stay empty; hold at FF +10.3 ps on
       a direct scan connection.
     - low
     - Judged at placement and global route of the new layout (layout of
       de4c843), paths read with the stage scenes:
       ``cap_q`` copy per half of the bank row adopted (RTL, reason
       runs/setup-and-clock-entry.rst): the routed estimate before repair
       went from +39.2 to +64.3 ps, and the copy's path to bank 0's
       ``band_q`` is now 54 ps from QN to the adder, the rest its 20-stage
       carry chain (+164.0 ps after finish). Margin kept at 100 ps: the
       worst endpoint before repair is at +64.3 ps, so a margin below that
       leaves the pass with no endpoint and it sizes for area (the 1.2
       case); SLVT is 1,693 cells (2.2%, release 1.3: 2,075). Channels not
       changed: global route's tightest area is in the die's middle
       (110.6, 75.2 um, 106%, 0.1% of the die over 100%), not in the
       channels, detailed route has 0 violations, and the bank pipelines
       belong on their macros' pin edges (architecture, floorplan); the
       empty corners are the placer's spare density at 55%. Hold target
       kept at the finish stage's 10 ps: the worst hold at FF is a direct
       scan connection between two test-register flops, +11.9 ps in the
       flow, above the target, so unbuffered.
     - ``laypnr`` stage reports of the layout of de4c843 (``7_grt_routed``,
       ``9_final``), the placement picture, the sign-off run of the layout
     - closed; setup loss against 1.3 explained by its path (see the
       release 1.4 setup row)
