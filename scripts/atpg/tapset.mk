# TAP pattern set (review item R7-1): the tester file of the TAP, its fault credit, its gate-level
# replay on the routed netlist and the seeded cross-check of the credit (doc/test.rst "TAP pattern
# set"; format in doc/atpg_interface.rst "TAP pattern file"; method in doc/atpg_validation.rst).
# Included by the top Makefile after scripts/atpg/atpg.mk (ATPG_DIR, ATPG_NETLIST, ATPG_CHAINS,
# ATPG_LIBERTY, the model and the engine run) and scripts/atpg/validate.mk (ATPG_SIM_MODELS,
# ATPG_MODEL, ATPG_FAULTS).
#
#   make atpg-tap                the tester file TAP_PATTERNS (expected tdo from the fault-free
#                                simulation of the model), its credit $(ATPG_DIR)/tap.txt and the
#                                coverage report that takes the credit from it
#   make atpg-tap-validate       replay of the file on ATPG_NETLIST, one run per seed of TAP_SEEDS
#   make atpg-tap-validate-fail  the replay must fail on one flipped expected tdo and on one injected
#                                fault the credit calls DT, each where planted
#   make atpg-tap-crosscheck     credited faults (TAP_DT_SAMPLE) each detected when injected;
#                                undetected TAP faults (TAP_UNDETECTED_SAMPLE) reported
#   make atpg-tap-crosscheck-fail  the cross-check must fail on an engine-UD fault listed as DT
#   make atpg-tap-doc            the generated block of doc/test.rst, "TAP pattern set", equals the
#                                file and the credit (atpg-tap-doc-write rewrites it)
#   make atpg-tap-doc-fail       the check must pass on a block just written and fail on it with one
#                                figure changed (the first step's cycle range gets a digit more)
#   make atpg-tap-credit-fail    the credit must refuse a file with one expected tdo the simulation
#                                does not give, and a file of another netlist
#   make atpg-tap-small          CI: all of the above on tests/cases/atpg_small.v
#
# Full design (release 1.3 netlist, 74,000 cells, 2 threads, machine shared): file 0.5 min, credit
# 4.5 min, each bench build about 8 min (plain bench and fault bench, cached by content),
# replays under 1 s each, cross-check 404 replays in 30 s; atpg-tap-small (CI) 30 s.

.PHONY: atpg-tap atpg-tap-validate atpg-tap-validate-fail atpg-tap-crosscheck atpg-tap-crosscheck-fail atpg-tap-credit-fail \
  atpg-tap-doc atpg-tap-doc-write atpg-tap-doc-fail atpg-tap-small

TAP_DIR ?= $(ATPG_DIR)/tap
TAP_PATTERNS ?= $(TAP_DIR)/rut.tap_patterns.txt
TAP_CREDIT := $(ATPG_DIR)/tap.txt
# simulation seeds of the X sources' random start; the cross-check's fault sample seed and sizes
TAP_SEEDS ?= 1,2,3
TAP_CROSSCHECK_SEEDS ?= 1,2
TAP_SAMPLE_SEED ?= 1
TAP_DT_SAMPLE ?= 100
TAP_UNDETECTED_SAMPLE ?= 100
# bench build jobs and simulations side by side (2 threads each, the run shares the machine)
TAP_THREADS ?= 2
TAP_JOBS ?= 2
# set to --no-tms for a netlist without a tms port (the front end's unit case)
TAP_NO_TMS ?=

TAP_SIM_ARGS = --model $(ATPG_DIR)/rut.model --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
  --liberty $(ATPG_LIBERTY) --macro-liberty $(MACRO_LIBS) $(TAP_NO_TMS)

# the tester file: the sequence of scripts/atpg/tap_sim.py, expected tdo from the model's simulation
$(TAP_PATTERNS): $(ATPG_DIR)/rut.model scripts/atpg/tap_sim.py
	@mkdir -p $(TAP_DIR)
	$(PYTHON) scripts/atpg/tap_sim.py write $(TAP_SIM_ARGS) --out $@

# the credit: sequential fault simulation of exactly the delivered file
$(TAP_CREDIT): $(TAP_PATTERNS) $(ATPG_DIR)/rut.model scripts/atpg/tap_sim.py
	@mkdir -p $(TAP_DIR)
	$(PYTHON) scripts/atpg/tap_sim.py credit $(TAP_SIM_ARGS) --patterns $(TAP_PATTERNS) --out $@ > $(TAP_DIR)/credit.log 2>&1 \
	  || { cat $(TAP_DIR)/credit.log; exit 1; }
	@cat $(TAP_DIR)/credit.log

# planted: the credit must refuse (1) a copy of the file whose first expected 1 reads 0 (a typed or
# stale expected value), on that cycle, and (2) the file offered for another netlist, on its digest
TAP_OTHER_NETLIST ?= tests/cases/atpg_front_small.v
atpg-tap-credit-fail: $(TAP_PATTERNS) $(ATPG_DIR)/rut.model
	@mkdir -p $(TAP_DIR)/credit-fail
	awk '$$1 == "cycle" && $$7 == "1" && !done { $$7 = "0"; done = 1 } { print }' $(TAP_PATTERNS) > $(TAP_DIR)/credit-fail/flipped.txt
	@if $(PYTHON) scripts/atpg/tap_sim.py credit $(TAP_SIM_ARGS) --patterns $(TAP_DIR)/credit-fail/flipped.txt \
	    --out $(TAP_DIR)/credit-fail/tap.txt > $(TAP_DIR)/credit-fail/flipped.log 2>&1; then \
	  cat $(TAP_DIR)/credit-fail/flipped.log; echo "atpg-tap-credit-fail: the credit took a wrong expected tdo"; exit 1; fi
	@cat $(TAP_DIR)/credit-fail/flipped.log
	@grep -q "FAIL: .*1 expected tdo values differ from the fault-free simulation (fault-free run), first at cycle $$(awk '$$1 == "cycle" && $$7 == "1" { print $$2; exit }' $(TAP_PATTERNS)) (file 0, simulation 1)" \
	  $(TAP_DIR)/credit-fail/flipped.log || (echo "atpg-tap-credit-fail: failed, but not on the planted cycle"; exit 1)
	@if $(PYTHON) scripts/atpg/tap_sim.py credit $(subst $(ATPG_NETLIST),$(TAP_OTHER_NETLIST),$(TAP_SIM_ARGS)) --patterns $(TAP_PATTERNS) \
	    --out $(TAP_DIR)/credit-fail/other.txt > $(TAP_DIR)/credit-fail/other.log 2>&1; then \
	  cat $(TAP_DIR)/credit-fail/other.log; echo "atpg-tap-credit-fail: the credit took a file of another netlist"; exit 1; fi
	@cat $(TAP_DIR)/credit-fail/other.log
	@grep -q "FAIL: .*the header's netlist digest is not that of $(TAP_OTHER_NETLIST)" $(TAP_DIR)/credit-fail/other.log \
	  || (echo "atpg-tap-credit-fail: failed, but not on the netlist digest"; exit 1)
	@echo "atpg-tap-credit-fail: PASS, the credit refused the wrong expected tdo and the file of another netlist"

atpg-tap: $(TAP_CREDIT) $(ATPG_DIR)/report.txt
	@echo "atpg-tap: PASS, $$(grep -m1 '^TAP pattern set' $(ATPG_DIR)/report.txt | sed 's/.*(subclass tap); //')"

# the generated block of doc/test.rst (no prerequisites: never starts a run)
TAP_DOC = $(PYTHON) scripts/atpg/tap_sim.py doc --patterns $(TAP_PATTERNS) --credit $(TAP_CREDIT) --source $(TAP_DIR)
atpg-tap-doc:
	$(TAP_DOC) --check --doc doc/test.rst

atpg-tap-doc-write:
	$(TAP_DOC) --write --doc doc/test.rst

atpg-tap-doc-fail: $(TAP_PATTERNS) $(TAP_CREDIT)
	@mkdir -p $(TAP_DIR)/doc-fail
	cp tests/cases/tap_doc_case.rst $(TAP_DIR)/doc-fail/written.rst
	$(TAP_DOC) --write --doc $(TAP_DIR)/doc-fail/written.rst
	$(TAP_DOC) --check --doc $(TAP_DIR)/doc-fail/written.rst
	awk '/^     - [0-9]/ && !done { $$0 = $$0 "0"; done = 1 } { print }' $(TAP_DIR)/doc-fail/written.rst > $(TAP_DIR)/doc-fail/stale.rst
	@if $(TAP_DOC) --check --doc $(TAP_DIR)/doc-fail/stale.rst > $(TAP_DIR)/doc-fail/stale.log 2>&1; then \
	  cat $(TAP_DIR)/doc-fail/stale.log; echo "atpg-tap-doc-fail: a changed figure passed"; exit 1; fi
	@cat $(TAP_DIR)/doc-fail/stale.log
	@grep -q "stale.rst:$$(awk '/^     - [0-9]/ { print NR; exit }' $(TAP_DIR)/doc-fail/stale.rst): TAP section differs from the file" $(TAP_DIR)/doc-fail/stale.log \
	  || (echo "atpg-tap-doc-fail: failed, but not on the changed line"; exit 1)
	@echo "atpg-tap-doc-fail: PASS, the written block passes and the changed figure fails"

TAP_VALIDATE_DIR = $(TAP_DIR)/validate
TAP_FAULT_BENCH = $(TAP_DIR)/faultbench
TAP_BENCH_SOURCES = tb/atpg/tap_bench.cpp scripts/atpg/tap_validate.py scripts/atpg/bench_gen.py scripts/atpg/simbench.py
TAP_BENCH = --netlist $(ATPG_NETLIST) --patterns $(TAP_PATTERNS) --models $(ATPG_SIM_MODELS) --verilator $(VERILATOR) \
  --threads $(TAP_THREADS)
# validate --inject and crosscheck build the same fault bench from these
TAP_SAMPLE_ARGS = --credit $(TAP_CREDIT) --model $(ATPG_MODEL) --faults $(ATPG_FAULTS) --fault-work $(TAP_FAULT_BENCH) \
  --sample-seed $(TAP_SAMPLE_SEED) --dt-sample $(TAP_DT_SAMPLE) --undetected-sample $(TAP_UNDETECTED_SAMPLE) \
  --inject tests/cases/tap_validate_fault.txt
TAP_VALIDATE = $(PYTHON) scripts/atpg/tap_validate.py validate $(TAP_BENCH) --seeds $(TAP_SEEDS)
TAP_CROSSCHECK = $(PYTHON) scripts/atpg/tap_validate.py crosscheck $(TAP_BENCH) --seeds $(TAP_CROSSCHECK_SEEDS) \
  --jobs $(TAP_JOBS) $(TAP_SAMPLE_ARGS)
TAP_VALIDATE_INPUTS = $(ATPG_NETLIST) $(TAP_PATTERNS) $(DFT_CELLS) $(DFT_ICG) $(TAP_BENCH_SOURCES)

atpg-tap-validate: $(TAP_VALIDATE_INPUTS)
	@mkdir -p $(TAP_VALIDATE_DIR)
	$(TAP_VALIDATE) --work $(TAP_VALIDATE_DIR)/pass > $(TAP_VALIDATE_DIR)/pass.log 2>&1; \
	  rc=$$?; cat $(TAP_VALIDATE_DIR)/pass.log; [ $$rc -eq 0 ] && grep -q "^BENCH PASS" $(TAP_VALIDATE_DIR)/pass.log
	@echo "atpg-tap-validate: PASS, seeds $(TAP_SEEDS): $$(grep -m1 'strobes compared' $(TAP_VALIDATE_DIR)/pass.log | sed 's/^tap_validate: //')"

# planted: one flipped expected tdo (tests/cases/tap_validate_flip.txt) and one injected fault the
# credit calls DT (tests/cases/tap_validate_fault.txt); each run must fail, and fail where planted
atpg-tap-validate-fail: $(TAP_VALIDATE_INPUTS) $(TAP_CREDIT) $(ATPG_MODEL) $(ATPG_FAULTS)
	@mkdir -p $(TAP_VALIDATE_DIR)
	@if $(TAP_VALIDATE) --flip tests/cases/tap_validate_flip.txt --work $(TAP_VALIDATE_DIR)/flip \
	    > $(TAP_VALIDATE_DIR)/flip.log 2>&1; then \
	  cat $(TAP_VALIDATE_DIR)/flip.log; echo "atpg-tap-validate-fail: the replay passed a flipped expected tdo"; exit 1; fi
	@cat $(TAP_VALIDATE_DIR)/flip.log
	@grep -q "^BENCH FAIL" $(TAP_VALIDATE_DIR)/flip.log && grep -q "^tap_validate: planted flip .* caught" $(TAP_VALIDATE_DIR)/flip.log \
	  || (echo "atpg-tap-validate-fail: the flipped-bit run failed, but not on the planted cycle alone"; exit 1)
	@if $(TAP_VALIDATE) $(TAP_SAMPLE_ARGS) --work $(TAP_VALIDATE_DIR)/inject > $(TAP_VALIDATE_DIR)/inject.log 2>&1; then \
	  cat $(TAP_VALIDATE_DIR)/inject.log; echo "atpg-tap-validate-fail: the replay passed a netlist with an injected DT fault"; exit 1; fi
	@cat $(TAP_VALIDATE_DIR)/inject.log
	@grep -q "^BENCH FAIL" $(TAP_VALIDATE_DIR)/inject.log && grep -q "^tap_validate: planted fault .* caught at" $(TAP_VALIDATE_DIR)/inject.log \
	  || (echo "atpg-tap-validate-fail: the injected-fault run failed, but not at the fault's first detecting cycle"; exit 1)
	@echo "atpg-tap-validate-fail: PASS, the replay failed on the flipped tdo and on the injected DT fault, each where planted"

atpg-tap-crosscheck: $(TAP_VALIDATE_INPUTS) $(TAP_CREDIT) $(ATPG_MODEL) $(ATPG_FAULTS)
	@mkdir -p $(TAP_FAULT_BENCH)
	$(TAP_CROSSCHECK) > $(TAP_FAULT_BENCH)/pass.log 2>&1; \
	  rc=$$?; cat $(TAP_FAULT_BENCH)/pass.log; [ $$rc -eq 0 ] && grep -q "^CROSSCHECK PASS" $(TAP_FAULT_BENCH)/pass.log
	@echo "atpg-tap-crosscheck: PASS, $$(grep -m1 'DT sample' $(TAP_FAULT_BENCH)/pass.log | sed 's/^tap_crosscheck: //'); \
	  $$(grep -m1 'undetected sample' $(TAP_FAULT_BENCH)/pass.log | sed 's/^tap_crosscheck: //')"

# planted: a fault the engine classes UD unused (no path to any observe point) listed as DT must be
# the one disagreement
atpg-tap-crosscheck-fail: $(TAP_VALIDATE_INPUTS) $(TAP_CREDIT) $(ATPG_MODEL) $(ATPG_FAULTS)
	@mkdir -p $(TAP_FAULT_BENCH)
	@if $(TAP_CROSSCHECK) --plant-ud-as-dt > $(TAP_FAULT_BENCH)/fail.log 2>&1; then \
	  cat $(TAP_FAULT_BENCH)/fail.log; echo "atpg-tap-crosscheck-fail: the cross-check passed an undetectable fault listed as DT"; exit 1; fi
	@cat $(TAP_FAULT_BENCH)/fail.log
	@grep -q "^CROSSCHECK FAIL" $(TAP_FAULT_BENCH)/fail.log && grep -q "^tap_crosscheck: disagreement: planted DT fault" $(TAP_FAULT_BENCH)/fail.log \
	  && [ "$$(grep -c '^tap_crosscheck: disagreement:' $(TAP_FAULT_BENCH)/fail.log)" = 1 ] \
	  || (echo "atpg-tap-crosscheck-fail: the cross-check failed, but not on the planted fault alone"; exit 1)
	@echo "atpg-tap-crosscheck-fail: the cross-check caught the undetectable fault listed as DT"

# CI: the small scan netlist (tests/cases/atpg_small.v: one TAP flop on tck, cleared by trst_n, tdo
# = NAND of its QN and tms) through the front end, the engine, the TAP file and its credit, then
# every bench check on it. It exercises the file, the credit and the benches, not the rut TAP's
# sequence, which only the full netlist carries.
TAP_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
TAP_SMALL = ATPG_NETLIST=tests/cases/atpg_small.v ATPG_CHAINS=tests/cases/atpg_small_chains.txt ATPG_DIR=build/atpg-small \
  TAP_DT_SAMPLE=100 TAP_UNDETECTED_SAMPLE=100
atpg-tap-small: $(DFT_CELLS) $(DFT_ICG)
	$(MAKE) -f $(TAP_TOP_MAKEFILE) atpg-tap $(TAP_SMALL)
	$(MAKE) -f $(TAP_TOP_MAKEFILE) atpg-tap-credit-fail atpg-tap-doc-fail atpg-tap-validate atpg-tap-validate-fail atpg-tap-crosscheck \
	  atpg-tap-crosscheck-fail $(TAP_SMALL)

# the hand-off set ships the pattern file (flow/backend.mk)
handoff: $(TAP_PATTERNS)
