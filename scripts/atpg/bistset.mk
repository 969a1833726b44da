# Memory BIST pattern set (design review DR-13): the tester file, its gate-level replay after the
# stuck-at set and the planted cases (doc/test.rst, "Memory BIST pattern set"; format in
# doc/atpg_interface.rst, "BIST pattern file"). Included by the top Makefile after scripts/dft.mk
# (DFT_MODELS, DFT_ICG) and scripts/atpg/validate.mk (ATPG_DIR, ATPG_NETLIST, ATPG_CHAINS,
# ATPG_PATTERNS, ATPG_SIM_MODELS).
#
#   make atpg-bist                 the BIST pattern file $(BIST_PATTERNS): expected tdo from a
#                                  four-state RTL simulation from all X, checked against the
#                                  algorithm model of doc/interface.rst
#   make atpg-bist-validate        the file on $(ATPG_NETLIST), after the load, capture and unload
#                                  of the stuck-at file's last pattern, one run a fill of the unload
#   make atpg-bist-validate-fail   planted, each must fail on the planted item: a flipped expected
#                                  tdo bit, stuck cells in bank 5 and the list memory, the DR-13
#                                  protocols without the reset phase, and a file with every
#                                  expected tdo X (zero compared strobes)
#   make atpg-bist-gen-fail        planted: the generator's check on a reference run with the stuck
#                                  cells must refuse it (CI, with atpg-bist: RTL only)
#
# Run times are in doc/test.rst, "Memory BIST pattern set". The stuck-at file $(ATPG_PATTERNS) is a
# prerequisite with its own rule (scripts/atpg/atpg.mk); where that rule would run the ATPG again
# (front end scripts newer than the run), replay against the file as it is with
# 'make -o $(ATPG_PATTERNS) atpg-bist-validate'.

.PHONY: atpg-bist atpg-bist-validate atpg-bist-validate-fail atpg-bist-gen-fail

BIST_DIR ?= $(ATPG_DIR)/bist
BIST_PATTERNS ?= $(BIST_DIR)/rut.bist_patterns.txt
# two threads: the reference run and the bench build run beside layout and other jobs
BIST_THREADS ?= 2
BIST_SEED ?= 1
# scan_in during the stuck-at set's last unload, which the stuck-at file leaves open: 0 (the
# stuck-at bench's padding), 1, and the last pattern's load again
BIST_FILLS ?= 0 1 repeat
# the fill of the planted protocol runs: all ones leaves u_mbist.running_q = 1 (DR-13)
BIST_PROTOCOL_FILL ?= 1
BIST_CASE_FLIP ?= tests/cases/atpg_bist_flip.txt
BIST_CASE_FAULT ?= tests/cases/atpg_bist_fault.txt

# four-state reference simulation; the generator appends the file list and its plusargs
BIST_REF_SIM = $(POPPY) sim --threads $(BIST_THREADS) --timescale 1ps/1ps --top bist_ref_tb --seed $(BIST_SEED) -f
BIST_GEN = $(PYTHON) scripts/atpg/bist_set.py --rtl $(RTL) --models $(DFT_MODELS) $(DFT_ICG) \
  --simulator "$(BIST_REF_SIM)"
BIST_GEN_INPUTS = $(call hashed,$(RTL) $(DFT_MODELS) tb/atpg/bist_ref_tb.sv scripts/atpg/bist_set.py doc/interface.rst) \
  $(DFT_ICG)

BIST_VALIDATE = $(PYTHON) scripts/atpg/bist_validate.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
  --patterns $(ATPG_PATTERNS) --bist $(BIST_PATTERNS) --models $(ATPG_SIM_MODELS) --verilator $(VERILATOR) \
  --threads $(BIST_THREADS) --seed $(BIST_SEED) --bench-dir $(BIST_DIR)/bench
BIST_VALIDATE_INPUTS = $(BIST_PATTERNS) $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_PATTERNS) $(DFT_CELLS) $(DFT_ICG) \
  $(call hashed,tb/atpg/bist_bench.cpp tb/atpg/bist_fault_hook.sv scripts/atpg/bist_validate.py scripts/atpg/bist_set.py \
  scripts/atpg/bench_gen.py scripts/atpg/simbench.py $(DFT_MODELS))

$(BIST_PATTERNS): $(BIST_GEN_INPUTS)
	@mkdir -p $(BIST_DIR)
	@$(BIST_GEN) --work $(BIST_DIR)/reference --out $@ > $(BIST_DIR)/generate.log 2>&1; \
	  rc=$$?; cat $(BIST_DIR)/generate.log; [ $$rc -eq 0 ] && grep -q "^BIST SET PASS" $(BIST_DIR)/generate.log

atpg-bist: $(BIST_PATTERNS)

atpg-bist-validate: $(BIST_VALIDATE_INPUTS)
	@mkdir -p $(BIST_DIR)
	@$(BIST_VALIDATE) --fills $(BIST_FILLS) --work $(BIST_DIR)/pass > $(BIST_DIR)/pass.log 2>&1; \
	  rc=$$?; cat $(BIST_DIR)/pass.log; [ $$rc -eq 0 ] && grep -q "^BENCH PASS" $(BIST_DIR)/pass.log
	@echo "atpg-bist-validate: PASS, fills $(BIST_FILLS)"

# each planted run exits 0 only when it failed on the planted item ('... caught')
atpg-bist-validate-fail: $(BIST_VALIDATE_INPUTS) $(BIST_CASE_FLIP) $(BIST_CASE_FAULT)
	@mkdir -p $(BIST_DIR)
	@$(BIST_VALIDATE) --fills 0 --flip $(BIST_CASE_FLIP) --work $(BIST_DIR)/flip > $(BIST_DIR)/flip.log 2>&1; \
	  rc=$$?; cat $(BIST_DIR)/flip.log; [ $$rc -eq 0 ] && grep -q "^bist_validate: planted flip .* caught" $(BIST_DIR)/flip.log \
	  || { echo "atpg-bist-validate-fail: the flipped tdo bit was not caught where planted"; exit 1; }
	@$(BIST_VALIDATE) --fills 0 --fault $(BIST_CASE_FAULT) --work $(BIST_DIR)/fault > $(BIST_DIR)/fault.log 2>&1; \
	  rc=$$?; cat $(BIST_DIR)/fault.log; [ $$rc -eq 0 ] && grep -q "^bist_validate: planted stuck cells caught" $(BIST_DIR)/fault.log \
	  || { echo "atpg-bist-validate-fail: the stuck memory cells were not caught as the model gives them"; exit 1; }
	@for protocol in no-reset scan-levels; do \
	  $(BIST_VALIDATE) --fills $(BIST_PROTOCOL_FILL) --protocol $$protocol --work $(BIST_DIR)/$$protocol \
	    > $(BIST_DIR)/$$protocol.log 2>&1; \
	  rc=$$?; cat $(BIST_DIR)/$$protocol.log; [ $$rc -eq 0 ] && grep -q "^bist_validate: planted protocol .* caught" $(BIST_DIR)/$$protocol.log \
	    || { echo "atpg-bist-validate-fail: the DR-13 protocol $$protocol did not fail in a status read"; exit 1; }; \
	done
	@$(BIST_VALIDATE) --fills 0 --all-x --work $(BIST_DIR)/all-x > $(BIST_DIR)/all-x.log 2>&1; \
	  rc=$$?; cat $(BIST_DIR)/all-x.log; [ $$rc -eq 0 ] && grep -q "^bist_validate: planted all-X file caught" $(BIST_DIR)/all-x.log \
	  || { echo "atpg-bist-validate-fail: the bench did not refuse a file with no strobe to compare"; exit 1; }
	@echo "atpg-bist-validate-fail: PASS, the flipped bit, the stuck cells, the protocols no-reset and scan-levels and the all-X file each failed where planted"

# the generator's check on a reference run with the stuck cells of $(BIST_CASE_FAULT): it must
# refuse the run on the two stuck memories (CI: RTL only, no layout needed)
atpg-bist-gen-fail: $(BIST_GEN_INPUTS) $(BIST_CASE_FAULT)
	@mkdir -p $(BIST_DIR)
	@if $(BIST_GEN) --work $(BIST_DIR)/reference-stuck --stuck $(BIST_CASE_FAULT) > $(BIST_DIR)/generate-stuck.log 2>&1; then \
	  cat $(BIST_DIR)/generate-stuck.log; echo "atpg-bist-gen-fail: the generator accepted a reference run with stuck cells"; exit 1; fi
	@cat $(BIST_DIR)/generate-stuck.log
	@grep -q "^BIST SET FAIL" $(BIST_DIR)/generate-stuck.log \
	  && [ "$$(grep -c '^bist_set: reference run disagrees with the model: read status_after: memory [58] fail 1' $(BIST_DIR)/generate-stuck.log)" = 2 ] \
	  || { echo "atpg-bist-gen-fail: the generator failed, but not on the two stuck memories"; exit 1; }
	@echo "atpg-bist-gen-fail: PASS, the generator refused the reference run with stuck cells in memories 5 and 8"


# the hand-off set ships the pattern file (flow/backend.mk)
handoff: $(BIST_PATTERNS)
