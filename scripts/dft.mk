# Own scan and X checks: chain flush of the laid-out netlist and X check of the top from reset.
# Included by the top Makefile after its own rules; uses its PNR_DIR, SYNTH_DIR and RTL.

include tools/dft_tools.mk

.PHONY: chain-flush chain-flush-fail xcheck xcheck-fail

ifeq ($(LANES),4)
DFT_DIR ?= build/dft
else
DFT_DIR ?= build/dft-lanes$(LANES)
endif

# kit cell models from the SS Liberty and the clock gate model, for both checks
DFT_CELLS := $(DFT_DIR)/cells/asap7_ss.v
DFT_ICG := $(DFT_DIR)/cells/icg.sv
DFT_MODELS := models/rut_fault_pkg.sv $(filter-out models/rut_fault_pkg.sv,$(wildcard models/*.sv))

$(DFT_CELLS) $(DFT_ICG) &: $(call hashed,scripts/chain_flush/cell_models.tcl tools/tools.mk)
	@mkdir -p $(DFT_DIR)/cells
	DFT_CELL_MODELS=$(DFT_CELLS) DFT_ICG_MODEL=$(DFT_ICG) $(YOSYS) -q -c scripts/chain_flush/cell_models.tcl > $(DFT_DIR)/cells/cells.log 2>&1 || (tail -20 $(DFT_DIR)/cells/cells.log; exit 1)

# chain flush: the scan-stitched stage for now; CHAIN_FLUSH_STAGE=$(FINAL_STAGE) once routed
CHAIN_FLUSH_STAGE ?= 5_scan_stitch
CHAIN_FLUSH_CHAINS ?= $(PNR_DIR)/scan_chains.txt
# the simulator by its make variable (tools/dft_tools.mk): VERILATOR, or IVERILOG with VVP
CHAIN_FLUSH_SIMULATOR ?= VERILATOR
CHAIN_FLUSH_SEED ?= 1
CHAIN_FLUSH_DIR := $(DFT_DIR)/chain_flush
CHAIN_FLUSH_NETLIST := $(CHAIN_FLUSH_DIR)/$(CHAIN_FLUSH_STAGE).v
CHAIN_FLUSH = $(PYTHON) scripts/chain_flush/chain_flush.py --netlist $(CHAIN_FLUSH_NETLIST) --chains $(CHAIN_FLUSH_CHAINS) \
  --liberty $(LIBS_SS_LVT) $(LIBS_SS_SLVT) $(MACRO_LIBS) --models $(DFT_CELLS) $(DFT_ICG) $(DFT_MODELS) \
  --simulator $(CHAIN_FLUSH_SIMULATOR) --verilator $(VERILATOR) --iverilog $(IVERILOG) --vvp $(VVP) \
  --threads $(DFT_THREADS) --seed $(CHAIN_FLUSH_SEED)

$(CHAIN_FLUSH_NETLIST): $(PNR_DIR)/$(CHAIN_FLUSH_STAGE).odb $(call hashed,flow/netlist.tcl)
	@mkdir -p $(CHAIN_FLUSH_DIR)
	NETLIST_STAGE=$(CHAIN_FLUSH_STAGE) NETLIST_OUT=$@ $(DFT_NETLIST_CMD) flow/netlist.tcl > $(CHAIN_FLUSH_DIR)/netlist.log 2>&1 || (tail -20 $(CHAIN_FLUSH_DIR)/netlist.log; exit 1)

chain-flush: $(CHAIN_FLUSH_NETLIST) $(DFT_CELLS) $(DFT_ICG) tb/chain_flush_tb.sv
	$(CHAIN_FLUSH) --work $(CHAIN_FLUSH_DIR)/pass

# the broken netlist must fail in the simulation (short chain) and in the trace (lockup latch)
chain-flush-fail: $(CHAIN_FLUSH_NETLIST) $(DFT_CELLS) $(DFT_ICG) tb/chain_flush_tb.sv
	@mkdir -p $(CHAIN_FLUSH_DIR)
	@if $(CHAIN_FLUSH) --work $(CHAIN_FLUSH_DIR)/fail --edit tests/cases/chain_flush_broken.txt > $(CHAIN_FLUSH_DIR)/fail.log 2>&1; then \
	  cat $(CHAIN_FLUSH_DIR)/fail.log; echo "chain-flush-fail: the chain flush passed a broken netlist"; exit 1; fi
	@cat $(CHAIN_FLUSH_DIR)/fail.log
	@grep -q "^BENCH FAIL" $(CHAIN_FLUSH_DIR)/fail.log && grep -q "without a lockup latch" $(CHAIN_FLUSH_DIR)/fail.log \
	  && grep -q "^CHAIN FLUSH FAIL" $(CHAIN_FLUSH_DIR)/fail.log || (echo "chain-flush-fail: failed, but not on the planted faults"; exit 1)
	@echo "chain-flush-fail: the simulation caught the short chain and the trace the bypassed lockup latch"

# X check: the RTL top and the synthesized netlist, four states from an all-X start
XCHECK_NETLIST ?= $(SYNTH_DIR)/rut.v
XCHECK_DIR := $(DFT_DIR)/xcheck
XCHECK = $(PYTHON) scripts/xcheck/xcheck.py --simulator "$(XCHECK_SIM_CMD)" --rtl $(RTL) --models $(DFT_MODELS) $(DFT_ICG)

xcheck: $(RTL) $(XCHECK_NETLIST) $(DFT_CELLS) $(DFT_ICG) tb/xcheck_tb.sv
	$(XCHECK) --netlist $(XCHECK_NETLIST) --cells $(DFT_CELLS) --work $(XCHECK_DIR)/pass

# the intake with an unreset insert flag must fail on ins_ready
xcheck-fail: $(RTL) $(DFT_ICG) tb/xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@if $(XCHECK) --patch tests/cases/xcheck_unreset_flop.patch --work $(XCHECK_DIR)/fail > $(XCHECK_DIR)/fail.log 2>&1; then \
	  cat $(XCHECK_DIR)/fail.log; echo "xcheck-fail: the X check passed an unreset control flop"; exit 1; fi
	@cat $(XCHECK_DIR)/fail.log
	@grep -q "ins_ready = x" $(XCHECK_DIR)/fail.log && grep -q "^XCHECK FAIL" $(XCHECK_DIR)/fail.log \
	  || (echo "xcheck-fail: failed, but not on the unreset flag"; exit 1)
	@echo "xcheck-fail: the X check caught the unreset insert flag"
