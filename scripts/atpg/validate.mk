# ATPG pattern validation in gate-level simulation and the fault-sample cross-check
# (doc/atpg_validation.rst). Included by the top Makefile after scripts/dft.mk
# (cell models DFT_CELLS, DFT_ICG, DFT_MODELS) and the front end's scripts/atpg/atpg.mk (the
# pattern file, model and engine faults of ATPG_DIR).
#
#   make atpg-validate          main run: the bench on ATPG_VALIDATE_SELECT (default every
#                               pattern; at least 64 with the first and the last) of the pattern file
#   make atpg-validate-fail     the same bench must fail on one flipped unload bit and on one
#                               injected fault the engine classes DT, each on the planted item
#   make atpg-crosscheck        DT, ND/AU and UD fault samples and every lockup latch fault, injected
#                               one at a time (CROSSCHECK PASS)
#   make atpg-crosscheck-fail   the cross-check must fail on a planted DT fault listed as ND
#   make atpg-redundancy-proof  independent proofs ($(YOSYS) SAT on cut-outs of the netlist) of a seeded,
#                               unit-stratified sample of the engine's UD redundant faults
#   make atpg-redundancy-proof-fail  the proof must fail on a DT fault presented as redundant
#   make atpg-small-validate    CI: small netlist through model, engine, pattern file and all of the above
#   make atpg-small-hand        the bench on the hand-written pattern file of the small netlist
#
# Release run on the full design, the three targets one after the other: 10.0 minutes with the
# engine's 1,494 patterns (load average 6 to 11), 18.5 minutes with 3,223 patterns and the machine
# loaded (load average 15 to 30); make -j3 builds the plain bench and the fault bench side by side
# (each build locked, so targets sharing one wait for it), which gains little: two builds at once
# take twice as long each.

.PHONY: atpg-validate atpg-validate-fail atpg-crosscheck atpg-crosscheck-fail atpg-small-validate atpg-small-hand \
  atpg-validate-total-fail \
  atpg-redundancy-proof atpg-redundancy-proof-fail

ATPG_DIR ?= build/atpg
ATPG_NETLIST ?= $(PNR_DIR)/$(FINAL_STAGE).v
ATPG_CHAINS ?= $(PNR_DIR)/scan_chains.txt
ATPG_PATTERNS ?= $(ATPG_DIR)/rut.patterns.txt
ATPG_MODEL ?= $(ATPG_DIR)/rut.model
ATPG_FAULTS ?= $(ATPG_DIR)/run/faults.txt
# relaxed patterns of the AU faults, written by the same engine run (RUT_ATPG_RELAXED_CHECK)
ATPG_RELAXED ?= $(dir $(ATPG_FAULTS))relaxed.txt

# main run: every pattern; seeds of the X sources' random start and of the fault samples
ATPG_VALIDATE_SELECT ?= all
ATPG_VALIDATE_SEED ?= 1
ATPG_CROSSCHECK_SEED ?= 1
# single-thread simulations side by side, and the bench compiler's build jobs (8: the release budget's threads)
ATPG_VALIDATE_JOBS ?= 8
ATPG_VALIDATE_DIR = $(ATPG_DIR)/validate
ATPG_FAULT_BENCH = $(ATPG_DIR)/faultbench

ATPG_SIM_MODELS = $(DFT_CELLS) $(DFT_ICG) $(DFT_MODELS)
ATPG_BENCH_SOURCES = tb/atpg/atpg_bench.cpp $(wildcard scripts/atpg/bench_gen.py scripts/atpg/simbench.py \
  scripts/atpg/validate.py scripts/atpg/crosscheck.py)

ATPG_VALIDATE = $(PYTHON) scripts/atpg/validate.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
  --patterns $(ATPG_PATTERNS) --models $(ATPG_SIM_MODELS) --verilator $(VERILATOR) \
  --threads $(ATPG_VALIDATE_JOBS) --workers $(ATPG_VALIDATE_JOBS) --seed $(ATPG_VALIDATE_SEED)
# the sample arguments: validate.py --inject and crosscheck.py build the same fault bench from them
ATPG_SAMPLE_ARGS = --faults $(ATPG_FAULTS) --model $(ATPG_MODEL) --inject tests/cases/atpg_validate_fault.txt
ATPG_CROSSCHECK = $(PYTHON) scripts/atpg/crosscheck.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
  --patterns $(ATPG_PATTERNS) --models $(ATPG_SIM_MODELS) --verilator $(VERILATOR) --threads $(ATPG_VALIDATE_JOBS) \
  --jobs $(ATPG_VALIDATE_JOBS) --seed $(ATPG_CROSSCHECK_SEED) --sim-seed $(ATPG_VALIDATE_SEED) \
  $(ATPG_SAMPLE_ARGS) --relaxed $(ATPG_RELAXED) --work $(ATPG_FAULT_BENCH)

ATPG_VALIDATE_INPUTS = $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_PATTERNS) $(DFT_CELLS) $(DFT_ICG) $(ATPG_BENCH_SOURCES)

atpg-validate: $(ATPG_VALIDATE_INPUTS)
	@mkdir -p $(ATPG_VALIDATE_DIR)
	$(ATPG_VALIDATE) --select $(ATPG_VALIDATE_SELECT) --work $(ATPG_VALIDATE_DIR)/pass > $(ATPG_VALIDATE_DIR)/pass.log 2>&1; \
	  rc=$$?; cat $(ATPG_VALIDATE_DIR)/pass.log; [ $$rc -eq 0 ] && grep -q "^BENCH PASS" $(ATPG_VALIDATE_DIR)/pass.log
	@$(PYTHON) scripts/atpg/validate_total.py $(ATPG_VALIDATE_DIR)/pass.log

# the total line over all parts (scripts/atpg/validate_total.py, R7-5): a main-run log of the release
# 1.3 layout passes with its 8 parts; the same log without one part's line must fail on the count
atpg-validate-total-fail:
	$(PYTHON) scripts/atpg/validate_total.py tests/cases/atpg_validate_parts.log \
	  | grep -F "total over 8 parts: 1518 of 1518 patterns (first 0, last 1517), 20529797 bits compared, 0 mismatches"
	@if $(PYTHON) scripts/atpg/validate_total.py tests/cases/atpg_validate_parts_missing.log > build/atpg-validate-total-fail.log 2>&1; then \
	  cat build/atpg-validate-total-fail.log; echo "atpg-validate-total-fail: a log without one part passed"; exit 1; fi
	@grep -q "7 part lines, the total line names 8 parts" build/atpg-validate-total-fail.log \
	  || { cat build/atpg-validate-total-fail.log; echo "atpg-validate-total-fail: failed, but not on the missing part"; exit 1; }
	@echo "atpg-validate-total-fail: PASS, the 8-part log totals 1518 patterns, the log without a part fails on the count"

# planted: one flipped expected bit (tests/cases/atpg_validate_flip.txt) and one injected DT
# fault (tests/cases/atpg_validate_fault.txt); each run must fail, and fail on the planted item
atpg-validate-fail: $(ATPG_VALIDATE_INPUTS) $(ATPG_MODEL) $(ATPG_FAULTS)
	@mkdir -p $(ATPG_VALIDATE_DIR)
	@if $(ATPG_VALIDATE) --flip tests/cases/atpg_validate_flip.txt --work $(ATPG_VALIDATE_DIR)/flip \
	    > $(ATPG_VALIDATE_DIR)/flip.log 2>&1; then \
	  cat $(ATPG_VALIDATE_DIR)/flip.log; echo "atpg-validate-fail: the bench passed a flipped expected bit"; exit 1; fi
	@cat $(ATPG_VALIDATE_DIR)/flip.log
	@grep -q "^BENCH FAIL" $(ATPG_VALIDATE_DIR)/flip.log && grep -q "^validate: planted flip .* caught" $(ATPG_VALIDATE_DIR)/flip.log \
	  || (echo "atpg-validate-fail: the flipped-bit run failed, but not on the planted bit"; exit 1)
	@if $(ATPG_VALIDATE) --inject tests/cases/atpg_validate_fault.txt $(ATPG_SAMPLE_ARGS) --fault-work $(ATPG_FAULT_BENCH) \
	    --sample-seed $(ATPG_CROSSCHECK_SEED) --work $(ATPG_VALIDATE_DIR)/inject > $(ATPG_VALIDATE_DIR)/inject.log 2>&1; then \
	  cat $(ATPG_VALIDATE_DIR)/inject.log; echo "atpg-validate-fail: the bench passed a netlist with an injected DT fault"; exit 1; fi
	@cat $(ATPG_VALIDATE_DIR)/inject.log
	@grep -q "^BENCH FAIL" $(ATPG_VALIDATE_DIR)/inject.log && grep -q "^validate: planted fault .* caught at" $(ATPG_VALIDATE_DIR)/inject.log \
	  || (echo "atpg-validate-fail: the injected-fault run failed, but not at the fault's first detecting pattern"; exit 1)
	@echo "atpg-validate-fail: PASS, the bench failed on the flipped bit and on the injected DT fault, each where planted"

atpg-crosscheck: $(ATPG_VALIDATE_INPUTS) $(ATPG_MODEL) $(ATPG_FAULTS)
	@mkdir -p $(ATPG_FAULT_BENCH)
	$(ATPG_CROSSCHECK) > $(ATPG_FAULT_BENCH)/pass.log 2>&1; \
	  rc=$$?; cat $(ATPG_FAULT_BENCH)/pass.log; [ $$rc -eq 0 ] && grep -q "^CROSSCHECK PASS" $(ATPG_FAULT_BENCH)/pass.log
	@echo "atpg-crosscheck: PASS, $$(grep -m1 '^CROSSCHECK PASS' $(ATPG_FAULT_BENCH)/pass.log)"

# planted: the DT fault of tests/cases/atpg_validate_fault.txt listed as ND must be the one disagreement;
# a UD redundant fault presented as AU (tests/cases/atpg_crosscheck_au_plant.txt) must be the one fault
# the relaxed testability check does not show testable
atpg-crosscheck-fail: $(ATPG_VALIDATE_INPUTS) $(ATPG_MODEL) $(ATPG_FAULTS) tests/cases/atpg_crosscheck_au_plant.txt
	@mkdir -p $(ATPG_FAULT_BENCH)
	@if $(ATPG_CROSSCHECK) --plant-planted-as-nd > $(ATPG_FAULT_BENCH)/fail.log 2>&1; then \
	  cat $(ATPG_FAULT_BENCH)/fail.log; echo "atpg-crosscheck-fail: the cross-check passed a detectable fault listed as ND"; exit 1; fi
	@cat $(ATPG_FAULT_BENCH)/fail.log
	@grep -q "^CROSSCHECK FAIL" $(ATPG_FAULT_BENCH)/fail.log && grep -q "^crosscheck: disagreement: planted ND fault .* detected" $(ATPG_FAULT_BENCH)/fail.log \
	  && [ "$$(grep -c '^crosscheck: disagreement:' $(ATPG_FAULT_BENCH)/fail.log)" = 1 ] \
	  || (echo "atpg-crosscheck-fail: the cross-check failed, but not on the planted fault alone"; exit 1)
	@echo "atpg-crosscheck-fail: the cross-check caught the detectable fault listed as ND"
	@if $(ATPG_CROSSCHECK) --plant-au tests/cases/atpg_crosscheck_au_plant.txt --plant-au-only > $(ATPG_FAULT_BENCH)/fail_au.log 2>&1; then \
	  cat $(ATPG_FAULT_BENCH)/fail_au.log; echo "atpg-crosscheck-fail: the cross-check passed a UD fault presented as AU"; exit 1; fi
	@cat $(ATPG_FAULT_BENCH)/fail_au.log
	@grep -q "^CROSSCHECK FAIL" $(ATPG_FAULT_BENCH)/fail_au.log \
	  && grep -q "^crosscheck: disagreement: planted AU fault .* not shown testable in relaxed mode" $(ATPG_FAULT_BENCH)/fail_au.log \
	  && [ "$$(grep -c '^crosscheck: disagreement:' $(ATPG_FAULT_BENCH)/fail_au.log)" = 1 ] \
	  || (echo "atpg-crosscheck-fail: the AU plant failed, but not on the planted fault alone"; exit 1)
	@echo "atpg-crosscheck-fail: the relaxed testability check caught the UD fault presented as AU"

# Redundancy proofs (review R7-2): per unit ATPG_REDUNDANCY_PER_UNIT faults whose pin shares its net
# with another input pin of the cell and ATPG_REDUNDANCY_PER_UNIT_OTHER of any other cause, seeded;
# at least 200 in all (scripts/atpg/redundancy_proof.py fails below). $(YOSYS), 4 jobs: 232 proofs in
# about 1 minute on rut 1.3.
ATPG_REDUNDANCY_SEED ?= 1
ATPG_REDUNDANCY_PER_UNIT ?= 10
ATPG_REDUNDANCY_PER_UNIT_OTHER ?= 4
ATPG_REDUNDANCY_JOBS ?= 4
# SAT time-out per proof (s): on the netlist of the layout of 0aad5df the largest cut-out (17,572 cells, an intake
# pin in the peek barrier's cone) ran out of 120 s and proved redundant in 4 min 16 s alone; a
# time-out still fails the check
ATPG_REDUNDANCY_TIMEOUT ?= 600
# least sample size (review R7-2: 200); the small netlist of CI has fewer UD redundant faults
ATPG_REDUNDANCY_MIN ?= 200
ATPG_REDUNDANCY_DIR = $(ATPG_DIR)/redundancy
ATPG_REDUNDANCY = $(PYTHON) scripts/atpg/redundancy_proof.py --netlist $(ATPG_NETLIST) --models $(DFT_CELLS) $(DFT_ICG) \
  --liberty $(LIBS_SS_LVT) --macro-liberty $(MACRO_LIBS) --model $(ATPG_MODEL) --faults $(ATPG_FAULTS) --yosys $(YOSYS) \
  --seed $(ATPG_REDUNDANCY_SEED) --per-unit $(ATPG_REDUNDANCY_PER_UNIT) --per-unit-other $(ATPG_REDUNDANCY_PER_UNIT_OTHER) \
  --jobs $(ATPG_REDUNDANCY_JOBS) --min-total $(ATPG_REDUNDANCY_MIN) --timeout $(ATPG_REDUNDANCY_TIMEOUT)
ATPG_REDUNDANCY_INPUTS = $(ATPG_NETLIST) $(ATPG_MODEL) $(ATPG_FAULTS) $(DFT_CELLS) $(DFT_ICG) scripts/atpg/redundancy_proof.py

atpg-redundancy-proof: $(ATPG_REDUNDANCY_INPUTS)
	@rm -rf $(ATPG_REDUNDANCY_DIR)/pass; mkdir -p $(ATPG_REDUNDANCY_DIR)
	$(ATPG_REDUNDANCY) --work $(ATPG_REDUNDANCY_DIR)/pass > $(ATPG_REDUNDANCY_DIR)/pass.log 2>&1; \
	  rc=$$?; cat $(ATPG_REDUNDANCY_DIR)/pass.log; [ $$rc -eq 0 ] && grep -q "^REDUNDANCY PROOF PASS" $(ATPG_REDUNDANCY_DIR)/pass.log
	@echo "atpg-redundancy-proof: PASS, $$(grep -m1 'proven redundant' $(ATPG_REDUNDANCY_DIR)/pass.log | sed 's/^redundancy_proof: //; s/; table.*//')"

# planted: a DT fault (tests/cases/atpg_redundancy_plant.txt) presented as UD redundant must be the one
# fault not proven, on a counterexample
atpg-redundancy-proof-fail: $(ATPG_REDUNDANCY_INPUTS) tests/cases/atpg_redundancy_plant.txt
	@rm -rf $(ATPG_REDUNDANCY_DIR)/plant; mkdir -p $(ATPG_REDUNDANCY_DIR)
	@if $(ATPG_REDUNDANCY) --plant tests/cases/atpg_redundancy_plant.txt --plant-only --work $(ATPG_REDUNDANCY_DIR)/plant \
	    > $(ATPG_REDUNDANCY_DIR)/plant.log 2>&1; then \
	  cat $(ATPG_REDUNDANCY_DIR)/plant.log; echo "atpg-redundancy-proof-fail: a DT fault passed as redundant"; exit 1; fi
	@cat $(ATPG_REDUNDANCY_DIR)/plant.log
	@grep -q "^REDUNDANCY PROOF FAIL" $(ATPG_REDUNDANCY_DIR)/plant.log \
	  && grep -q "^redundancy_proof: not proven: planted fault .*SAT: counterexample" $(ATPG_REDUNDANCY_DIR)/plant.log \
	  && [ "$$(grep -c '^redundancy_proof: not proven:' $(ATPG_REDUNDANCY_DIR)/plant.log)" = 1 ] \
	  || (echo "atpg-redundancy-proof-fail: failed, but not on a counterexample to the planted fault"; exit 1)
	@echo "atpg-redundancy-proof-fail: PASS, the DT fault presented as redundant has a counterexample"

# CI: the small netlist through the front end and engine (the front end's atpg target), then every
# bench check on it
ATPG_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
ATPG_SMALL = ATPG_NETLIST=tests/cases/atpg_small.v ATPG_CHAINS=tests/cases/atpg_small_chains.txt ATPG_DIR=build/atpg-small
atpg-small-validate: $(DFT_CELLS) $(DFT_ICG)
	$(MAKE) -f $(ATPG_TOP_MAKEFILE) atpg $(ATPG_SMALL)
	$(MAKE) -f $(ATPG_TOP_MAKEFILE) atpg-validate atpg-validate-fail atpg-crosscheck atpg-crosscheck-fail $(ATPG_SMALL)
	$(MAKE) -f $(ATPG_TOP_MAKEFILE) atpg-redundancy-proof atpg-redundancy-proof-fail $(ATPG_SMALL) ATPG_REDUNDANCY_MIN=1
	$(MAKE) -f $(ATPG_TOP_MAKEFILE) atpg-small-hand

# the hand-written pattern file of the small netlist (expected values derived by hand) passes,
# fails on the planted flipped bit, and its copy with another netlist's digest is refused
ATPG_SMALL_HAND = $(PYTHON) scripts/atpg/validate.py --netlist tests/cases/atpg_small.v \
  --chains tests/cases/atpg_small_chains.txt --patterns tests/cases/atpg_small_hand.patterns.txt \
  --models $(ATPG_SIM_MODELS) --verilator $(VERILATOR) --threads $(ATPG_VALIDATE_JOBS) --seed $(ATPG_VALIDATE_SEED)
atpg-small-hand: $(DFT_CELLS) $(DFT_ICG) $(ATPG_BENCH_SOURCES) tests/cases/atpg_small_hand.patterns.txt \
  tests/cases/atpg_small_stale.patterns.txt
	@mkdir -p build/atpg-small-hand
	$(ATPG_SMALL_HAND) --work build/atpg-small-hand/pass
	@if $(ATPG_SMALL_HAND) --flip tests/cases/atpg_validate_flip.txt --work build/atpg-small-hand/flip \
	    > build/atpg-small-hand/flip.log 2>&1; then \
	  cat build/atpg-small-hand/flip.log; echo "atpg-small-hand: the bench passed a flipped expected bit"; exit 1; fi
	@cat build/atpg-small-hand/flip.log
	@grep -q "^BENCH FAIL" build/atpg-small-hand/flip.log && grep -q "^validate: planted flip .* caught" build/atpg-small-hand/flip.log \
	  || (echo "atpg-small-hand: failed, but not on the planted bit"; exit 1)
	@if $(ATPG_SMALL_HAND:atpg_small_hand.patterns.txt=atpg_small_stale.patterns.txt) --work build/atpg-small-hand/stale \
	    > build/atpg-small-hand/stale.log 2>&1; then \
	  cat build/atpg-small-hand/stale.log; echo "atpg-small-hand: the bench took a pattern file of another netlist"; exit 1; fi
	@cat build/atpg-small-hand/stale.log
	@grep -q "^BENCH FAIL" build/atpg-small-hand/stale.log && grep -q "^validate: pattern file: the header's netlist digest" build/atpg-small-hand/stale.log \
	  || (echo "atpg-small-hand: the stale pattern file failed, but not on its netlist digest"; exit 1)
	@echo "atpg-small-hand: hand-written patterns pass, the flipped bit fails where planted, a pattern file of another netlist is refused"
