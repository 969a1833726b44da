# Boundary constraints for the Liberty models (R4-5) and the TDO budget (R4-4); included by the top Makefile
# after flow/backend.mk (VIEWS_DIR, PNR_DIR, FINAL_STAGE) and tools/stamp.mk (hashed).

BOUNDARY_MODES := func shift capture mbist
BOUNDARY_CORNERS := ss tt ff

# Per mode a boundary SDC beside the flat one: flow/boundary_sdc.py evaluates flow/sdc/rut.sdc in an
# timer session ($(STA), tools/commands.mk) that holds the SS Liberty view (ports only; no layout database) and the kit libraries
# the source SDC names (its input driver, the macros its derates name), and refuses any command it does
# not know. A static pattern rule, so that backend.mk's implicit $(VIEWS_DIR)/rut_%.sdc never takes these.
BOUNDARY_SDCS := $(foreach mode,$(BOUNDARY_MODES),$(VIEWS_DIR)/rut_$(mode)_boundary.sdc)
# BUFx2_ASAP7_75t_L is in the INVBUF library; the other SS libraries are not needed, and the SIMPLE one
# prints kit warnings (1212) that the generator would take for SDC messages.
BOUNDARY_KIT_LIBS = $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(LIBS_SS_LVT)) $(MACRO_LIBS)

# Each mode's virtual clocks take the register insertion of that mode at SS, TT and FF (R6-2; flow/models.mk,
# scripts/register_insertion.tcl).
$(foreach mode,$(BOUNDARY_MODES),$(eval $(VIEWS_DIR)/rut_$(mode)_boundary.sdc: \
  $(foreach corner,$(BOUNDARY_CORNERS),$(VIEWS_DIR)/models/insertion_$(mode)_$(corner).txt)))
$(BOUNDARY_SDCS): $(VIEWS_DIR)/rut_%_boundary.sdc: $(VIEWS_DIR)/rut_func_ss.lib $(call hashed,flow/boundary_sdc.py $(SDC))
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/boundary_sdc.py --mode $* --sdc flow/sdc/rut.sdc --lib $(VIEWS_DIR)/rut_func_ss.lib \
	  $(foreach lib,$(BOUNDARY_KIT_LIBS),--kit-lib $(lib)) \
	  $(foreach corner,$(BOUNDARY_CORNERS),--insertion $(corner)=$(VIEWS_DIR)/models/insertion_$*_$(corner).txt) --out $@

# One timing session per mode and corner on the committed views: the mode's model at the corner alone
# (rut_MODE_CORNER.lib, flow/models.mk) and the mode's boundary SDC (scripts/boundary_check.tcl). No layout
# dependency. BOUNDARY_SDC_DIR and BOUNDARY_LIB_DIR point it at other copies (a build folder before the views
# are committed).
BOUNDARY_SDC_DIR ?= handoff
BOUNDARY_LIB_DIR ?= handoff
BOUNDARY_CHECK_DIR ?= build/boundary-check
# The inputs sign-off allows unread ([[allow]] unread_input in signoff/rut.toml): an input delay, no arc.
BOUNDARY_UNREAD := $(shell $(PYTHON) -c "import tomllib; d = tomllib.load(open('signoff/rut.toml', 'rb')); \
  print(' '.join(n for a in d.get('allow', []) if a.get('what') == 'unread_input' for n in a['names']))")
# $(4): the corner, which selects the boundary SDC's virtual-clock latency (RUT_BOUNDARY_CORNER).
boundary_session = BOUNDARY_DIR=$(BOUNDARY_CHECK_DIR) BOUNDARY_LIB=$(1) BOUNDARY_SDC=$(2) BOUNDARY_CORNER=$(4) \
  BOUNDARY_UNREAD="$(BOUNDARY_UNREAD)" $(STA) -no_init -exit scripts/boundary_check.tcl > $(3) 2>&1

.PHONY: boundary-sdcs boundary-check boundary-check-fail tdo-budget
boundary-sdcs: $(BOUNDARY_SDCS)

boundary-check:
	@mkdir -p $(BOUNDARY_CHECK_DIR); failed=0; \
	for mode in $(BOUNDARY_MODES); do for corner in $(BOUNDARY_CORNERS); do \
	  log=$(BOUNDARY_CHECK_DIR)/$${mode}_$${corner}.log; \
	  $(call boundary_session,$(BOUNDARY_LIB_DIR)/rut_$${mode}_$${corner}.lib,$(BOUNDARY_SDC_DIR)/rut_$${mode}_boundary.sdc,$$log,$$corner); rc=$$?; \
	  line=$$(grep -h '^boundary-check: ' $$log); \
	  if [ $$rc -eq 0 ] && echo "$$line" | grep -q '^boundary-check: PASS '; then echo "$$line"; \
	  else echo "$${line:-boundary-check: FAIL $$mode $$corner: no verdict, exit $$rc (see $$log)}"; failed=1; fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "boundary-check: FAIL"; exit 1; fi; \
	echo "boundary-check: PASS, $(words $(BOUNDARY_MODES)) modes x $(words $(BOUNDARY_CORNERS)) corners"

# Planted cases: each must fail, for the reason its header names ('# boundary-check expects: TEXT');
# the generator must refuse a source SDC with an internal pin and a command it does not know; the func model
# paired with the shift SDC (release 1.1's pair) must fail for want of an arc on scan_en. The R6-2 cases: the
# release 1.2 pair's ideal clocks, a budget against the clock on its port, a virtual clock whose latency lacks
# -source, and the SDC read without its corner.
BOUNDARY_FAIL_CASES := $(addprefix tests/cases/,boundary_unread.sdc boundary_internal_pin.sdc \
  boundary_unknown_port.sdc boundary_unconstrained.sdc boundary_ideal_clocks.sdc boundary_budget_pin_clock.sdc \
  boundary_latency_network.sdc boundary_unknown_corner.sdc)
boundary-check-fail:
	@mkdir -p $(BOUNDARY_CHECK_DIR)/fail; wrong=0; \
	for case in $(BOUNDARY_FAIL_CASES); do \
	  name=$$(basename $$case .sdc); log=$(BOUNDARY_CHECK_DIR)/fail/$$name.log; \
	  expect=$$(sed -n 's/^# boundary-check expects: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "boundary-check-fail: $$case names no expected failure"; wrong=1; continue; fi; \
	  $(call boundary_session,$(BOUNDARY_LIB_DIR)/rut_func_ss.lib,$$case,$$log,ss); rc=$$?; \
	  line=$$(grep -h '^boundary-check: ' $$log); \
	  if [ $$rc -ne 0 ] && echo "$$line" | grep -q '^boundary-check: FAIL ' && echo "$$line" | grep -q -F -- "$$expect"; then \
	    echo "boundary-check-fail: $$name failed as planted: $$line"; \
	  else echo "boundary-check-fail: $$name NOT failed as planted (exit $$rc, expected '$$expect'): $${line:-no verdict}"; wrong=1; fi; \
	done; \
	log=$(BOUNDARY_CHECK_DIR)/fail/boundary_source_internal.log; \
	if $(PYTHON) flow/boundary_sdc.py --mode func --sdc tests/cases/boundary_source_internal.sdc \
	    --lib $(BOUNDARY_LIB_DIR)/rut_func_ss.lib $(foreach lib,$(BOUNDARY_KIT_LIBS),--kit-lib $(lib)) \
	    --out $(BOUNDARY_CHECK_DIR)/fail/boundary_source_internal.out.sdc > $$log 2>&1; then \
	  echo "boundary-check-fail: boundary_source_internal NOT refused by flow/boundary_sdc.py"; wrong=1; \
	elif grep -q 'refused line .*: internal object' $$log && grep -q 'refused line .*: unknown command' $$log; then \
	  echo "boundary-check-fail: boundary_source_internal refused as planted: $$(tail -1 $$log)"; \
	else echo "boundary-check-fail: boundary_source_internal failed for another reason: $$(tail -1 $$log)"; wrong=1; fi; \
	log=$(BOUNDARY_CHECK_DIR)/fail/boundary_func_model_shift.log; expect='without a timing arc in the model: input scan_en'; \
	$(call boundary_session,$(BOUNDARY_LIB_DIR)/rut_func_ss.lib,$(BOUNDARY_SDC_DIR)/rut_shift_boundary.sdc,$$log,ss); rc=$$?; \
	line=$$(grep -h '^boundary-check: ' $$log); \
	if [ $$rc -ne 0 ] && echo "$$line" | grep -q '^boundary-check: FAIL ' && echo "$$line" | grep -q -F -- "$$expect"; then \
	  echo "boundary-check-fail: boundary_func_model_shift failed as planted: $$line"; \
	else echo "boundary-check-fail: boundary_func_model_shift NOT failed as planted (exit $$rc, expected '$$expect'): $${line:-no verdict}"; wrong=1; fi; \
	if [ $$wrong -ne 0 ]; then echo "boundary-check-fail: FAIL"; exit 1; fi; \
	echo "boundary-check-fail: PASS, $(words $(BOUNDARY_FAIL_CASES)) check cases, 1 model-pair case and 1 generator case failed as planted"

# Clock-to-TDO at the port at SS, TT and FF, one corner a session (scripts/tdo_budget.tcl). It reads the
# netlist and SPEF named here and depends on no layout stage: TDO_NETLIST and TDO_SPEF point it at a run.
TDO_NETLIST ?= $(PNR_DIR)/$(FINAL_STAGE).v
TDO_SPEF ?= $(PNR_DIR)/$(FINAL_STAGE).spef
TDO_DIR ?= build/tdo-budget
tdo-budget:
	@mkdir -p $(TDO_DIR); failed=0; \
	for corner in $(BOUNDARY_CORNERS); do \
	  TDO_CORNER=$$corner TDO_NETLIST=$(TDO_NETLIST) TDO_SPEF=$(TDO_SPEF) \
	    $(STA) -no_init -exit scripts/tdo_budget.tcl > $(TDO_DIR)/$$corner.log 2>&1; rc=$$?; \
	  line=$$(grep -h '^tdo-budget: ' $(TDO_DIR)/$$corner.log); \
	  if [ $$rc -eq 0 ] && echo "$$line" | grep -q "^tdo-budget: $$corner clock-to-tdo"; then echo "$$line"; \
	  else echo "$${line:-tdo-budget: FAIL $$corner: no figure, exit $$rc (see $(TDO_DIR)/$$corner.log)}"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# Seen to fail: the same session on the run's SPEF with its first 100 nets taken out (loaded nets without
# parasitics) must refuse to give a figure.
.PHONY: tdo-budget-fail
tdo-budget-fail:
	@mkdir -p $(TDO_DIR); \
	awk '/^\*D_NET/ { n++; skip = (n <= 100) } !skip { print } /^\*END/ { skip = 0 }' $(TDO_SPEF) > $(TDO_DIR)/cut_nets.spef; \
	TDO_CORNER=ss TDO_NETLIST=$(TDO_NETLIST) TDO_SPEF=$(TDO_DIR)/cut_nets.spef \
	  $(STA) -no_init -exit scripts/tdo_budget.tcl > $(TDO_DIR)/cut_nets.log 2>&1; rc=$$?; \
	line=$$(grep -h '^tdo-budget: FAIL' $(TDO_DIR)/cut_nets.log); \
	if [ $$rc -ne 0 ] && echo "$$line" | grep -q 'drivers of loaded nets without parasitics'; then \
	  echo "tdo-budget-fail: PASS, SPEF with 100 nets taken out refused: $$line"; \
	else echo "tdo-budget-fail: FAIL, SPEF with 100 nets taken out not refused (exit $$rc): $${line:-no verdict}"; exit 1; fi

# Timing models per mode and the flat port slacks of the model comparison (R5-3)
include flow/models.mk
