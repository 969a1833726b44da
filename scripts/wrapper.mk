# Macro test wrapper checks (rtl/rut_rf_wrap.sv, rtl/rut_link_ram.sv): its cost from the synthesized
# netlist, generated into doc/plan.rst ("Macro test wrapper cost"), and the combinational loop check
# of the synthesized netlist and of the RTL. Included by the top Makefile after scripts/dft.mk
# (YOSYS) and tools/equiv.mk (RELEASE_NETLIST, release 1.3's synthesis). No prerequisite on layout
# files: the floorplan log is read where it lies, and a missing one fails in the script.

.PHONY: wrapper-cost wrapper-cost-write wrapper-cost-fail loop-check loop-check-test

WRAPPER_COST_DIR ?= build/wrapper-cost
WRAPPER_COST_NETLIST ?= $(SYNTH_DIR)/rut.v
# the floorplan stage's log of the layout of this RTL
WRAPPER_COST_FLOORPLAN ?= $(PNR_DIR)/1_floorplan.log
# release 1.3's floorplan utilisation: the utilisation_floorplan row of its sign-off excerpt, taken
# from RELEASE_COMMIT by git show (runs/signoff-excerpt.rst now holds the later runs' excerpt)
WRAPPER_COST_BASE ?= build/release-$(RELEASE_COMMIT)-signoff-excerpt.rst

$(WRAPPER_COST_BASE): $(call hashed,scripts/wrapper.mk)
	@mkdir -p $(dir $@)
	git show $(RELEASE_COMMIT):runs/signoff-excerpt.rst > $@.tmp && mv $@.tmp $@
# the architecture's estimate of the wrapper: each count bank 8 test flops (ren, raddr), 64 muxes,
# 72 XOR2 (wmask, wen and 7 waddr bits into the write data) and an ICG; the link memory 39 flops,
# 39 muxes, 13 XOR2 (11 addr bits, we, ce) and an ICG; about 190 um2
WRAPPER_ESTIMATE ?= flops=103,muxes=551,xor2=589,icg=9,area=190
WRAPPER_COST = $(PYTHON) scripts/wrapper_cost.py --netlist $(WRAPPER_COST_NETLIST) --base-netlist $(RELEASE_NETLIST) \
  --liberty $(LIBS_SS_LVT) $(LIBS_SS_SLVT) $(MACRO_LIBS) --floorplan-log $(WRAPPER_COST_FLOORPLAN) \
  --base-excerpt $(WRAPPER_COST_BASE) --estimate $(WRAPPER_ESTIMATE)

# the generated section of doc/plan.rst equals what the netlist and logs give (fails when stale)
wrapper-cost: $(SYNTH_DIR)/rut.v $(RELEASE_NETLIST) $(WRAPPER_COST_BASE)
	@mkdir -p $(WRAPPER_COST_DIR)
	$(WRAPPER_COST) --json $(WRAPPER_COST_DIR)/wrapper_cost.json --check doc/plan.rst

wrapper-cost-write: $(SYNTH_DIR)/rut.v $(RELEASE_NETLIST) $(WRAPPER_COST_BASE)
	@mkdir -p $(WRAPPER_COST_DIR)
	$(WRAPPER_COST) --json $(WRAPPER_COST_DIR)/wrapper_cost.json --write doc/plan.rst

# planted stale section: written from release 1.3's floorplan (54.09%) before the new layout; the
# check must fail on it, and on the floorplan line
wrapper-cost-fail: $(SYNTH_DIR)/rut.v $(RELEASE_NETLIST) $(WRAPPER_COST_BASE)
	@mkdir -p $(WRAPPER_COST_DIR)
	@if $(WRAPPER_COST) --check tests/cases/wrapper_cost_stale.rst > $(WRAPPER_COST_DIR)/stale.log 2>&1; then \
	  tail -5 $(WRAPPER_COST_DIR)/stale.log; echo "wrapper-cost-fail: the check passed a stale section"; exit 1; fi
	@grep "^  tests/cases/wrapper_cost_stale.rst:\|^WRAPPER COST FAIL" $(WRAPPER_COST_DIR)/stale.log
	@grep -q "document has 'Floorplan utilisation of the new layout (.*): 54.09% over the'" $(WRAPPER_COST_DIR)/stale.log \
	  && grep -q "^WRAPPER COST FAIL: .* differences in the wrapper cost section of tests/cases/wrapper_cost_stale.rst (stale)$$" $(WRAPPER_COST_DIR)/stale.log \
	  || { echo "wrapper-cost-fail: failed, but not on the stale floorplan figure"; exit 1; }
	@echo "wrapper-cost-fail: the check failed on the stale section, at its floorplan figure"

# combinational loops: the RTL (elaborated and flattened, the check pass) and the synthesized
# netlist (graph of Liberty arcs, flops and macros as cuts); either loop fails
LOOP_DIR ?= build/loop-check
LOOP_NETLIST ?= $(SYNTH_DIR)/rut.v
LOOP_LIBS = $(LIBS_SS_LVT) $(LIBS_SS_SLVT) $(MACRO_LIBS)
# the RTL's boxes: the kit's clock gate (the uncompressed SEQ file of LIBS_SS_LVT) and the macros
LOOP_RTL_LIBS = $(filter %.lib,$(LIBS_SS_LVT)) $(MACRO_LIBS)
# $(1): RTL files, package first; $(2): report file
loop_rtl = LOOP_RTL_FILES="$(1)" LOOP_RTL_LIBS="$(LOOP_RTL_LIBS)" LOOP_RTL_REPORT=$(2) \
  $(YOSYS) -q -c $(abspath tools/loop_check_rtl.tcl) > $(basename $(2)).log 2>&1 || (tail -20 $(basename $(2)).log; exit 1)

loop-check: $(LOOP_NETLIST)
	@mkdir -p $(LOOP_DIR)
	$(call loop_rtl,$(RTL),$(LOOP_DIR)/rtl_check.txt)
	$(PYTHON) scripts/loop_check.py --netlist $(LOOP_NETLIST) --liberty $(LOOP_LIBS) --rtl-report $(LOOP_DIR)/rtl_check.txt

# planted loops: a small netlist with known loops (2) beside its loop-free twin (0), and the RTL
# with the fold of bit 0 fed from the wrapper's own read data (tests/cases/loop_rf_wrap.patch:
# one loop in each of the 8 count banks); each must be found
loop-check-test:
	@mkdir -p $(LOOP_DIR)
	$(PYTHON) scripts/loop_check.py --netlist tests/cases/loop_small.v --liberty $(LOOP_LIBS) --expect-loops 0
	$(PYTHON) scripts/loop_check.py --netlist tests/cases/loop_small_loop.v --liberty $(LOOP_LIBS) --expect-loops 2
	! $(PYTHON) scripts/loop_check.py --netlist tests/cases/loop_small_loop.v --liberty $(LOOP_LIBS)
	rm -rf $(LOOP_DIR)/planted && mkdir -p $(LOOP_DIR)/planted && cp -r rtl $(LOOP_DIR)/planted/
	patch -s -d $(LOOP_DIR)/planted -p1 < tests/cases/loop_rf_wrap.patch
	cd $(LOOP_DIR)/planted && $(call loop_rtl,$(RTL),rtl_check.txt)
	$(PYTHON) scripts/loop_check.py --rtl-report $(LOOP_DIR)/planted/rtl_check.txt --expect-loops 8
	! $(PYTHON) scripts/loop_check.py --rtl-report $(LOOP_DIR)/planted/rtl_check.txt
	@echo "loop-check-test: the loop-free netlist passed; the planted netlist and RTL loops were found"
