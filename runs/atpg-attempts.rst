Stuck-at coverage: the three attempts at the 95% goal
=====================================================

Release 1.3 sets a goal of at least 95% stuck-at test coverage (DT / (all - UD)) for the
block. Three different attempts were made, each on the same fault list (stuck-at 0 and 1 on
every pin of every standard cell, spares included) and the same test protocol
(doc/test.rst, "Patterns and coverage"). The first two were run on the model of the release
1.2 routed netlist (648,460 faults; same RTL and placement, routing before the R6-6 repair
margin); the figure of record is the third, on the release 1.3 netlist (648,472 faults),
whose generated section in doc/test.rst the release run checks against its own run.

.. list-table::
   :header-rows: 1

   * - attempt
     - what it changes and why
     - DT
     - UD
     - AU
     - ND
     - test coverage
   * - 1. random patterns, then PODEM at 64 backtracks a fault and procedure
     - the base flow: random patterns with fault simulation and dropping, deterministic
       patterns for what is left; aborts stay ND
     - 571,698
     - 23,362
     - 38,258
     - 14,073
     - 91.46%
   * - 2. SAT on every PODEM abort, relaxed re-run for the UD/AU split
     - the aborts were the largest loss: a SAT miter (three-valued, dual rail) decides each
       abort, redundancy only from a completed search or UNSAT; 32,335 proven redundant (cells
       with two inputs on one net); 87 left ND (SAT support over 20,000 nodes)
     - 571,784
     - 37,100
     - 38,400
     - 87
     - 93.53% (release 1.3 netlist)
   * - 3. TAP credited by a fault-simulated TCK sequence
     - the TAP is off the chains and held in Test-Logic-Reset during scan; its faults are
       credited only by simulating a stated TCK sequence (IDCODE, IR capture, BYPASS, other
       instruction codes, MBIST_STATUS shift-through): 5,114 more DT
     - 576,892
     - 37,100
     - 33,286
     - 87
     - 94.36%

What limits it, from the AU faults of attempt 3 counted by cause (scripts/atpg/report.py):
the macros' shadow, 24,954 faults (3.85% of all), which scan without a macro bypass cannot
test (read data X in capture, macro inputs unobserved); the TAP's remaining 3,966; 4,313 under
the other test constraints; 53 in the reset synchronisers. With the shadow's faults detected
the test coverage would be 98.4%. No RTL change is made in this release; a macro bypass is the
fix a later release may take on the strength of this count.
