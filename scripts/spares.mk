# Spare cells (review R4-10): the check on the final layout, its check-fail cases and the list
# for the hand-off. Included by the top Makefile after flow/backend.mk (FINAL_STAGE) and
# tools/stamp.mk (hashed); uses PYTHON and PNR_DIR.

.PHONY: spares-check spares-check-fail

SPARES_DIR ?= build/spares
# largest distance in um from any point of the standard-cell area to a cluster centre (doc/plan.rst)
SPARES_MAX_DISTANCE ?= 25
SPARES = $(PYTHON) scripts/check_spares.py

# the check on the final routed layout; no prerequisites, so that it never rebuilds a layout: a
# missing DEF fails in the script
spares-check:
	@mkdir -p $(SPARES_DIR)
	$(SPARES) $(PNR_DIR)/$(FINAL_STAGE).def --max-distance $(SPARES_MAX_DISTANCE) --json $(SPARES_DIR)/spares.json

# $(call spares_fails,CASE,TEXT): the check fails on tests/cases/spares_CASE.def and says TEXT (no
# comma or parenthesis in TEXT: make splits on them)
spares_fails = ! $(SPARES) tests/cases/spares_$(1).def > $(SPARES_DIR)/fail/$(1).log \
  && grep -qF '$(2)' $(SPARES_DIR)/fail/$(1).log \
  || { cat $(SPARES_DIR)/fail/$(1).log; echo "spares-check-fail: spares_$(1).def did not fail with '$(2)'"; exit 1; }

# the committed cases are their generator's output; the check passes on the good case and fails,
# for its planted reason, on each bad one
spares-check-fail:
	@mkdir -p $(SPARES_DIR)/fail $(SPARES_DIR)/cases
	$(PYTHON) tests/cases/spares_cases.py --out $(SPARES_DIR)/cases > /dev/null
	@for case in $(SPARES_DIR)/cases/*.def; do cmp -s $$case tests/cases/$$(basename $$case) \
	  || { echo "spares-check-fail: tests/cases/$$(basename $$case) differs from tests/cases/spares_cases.py's output"; exit 1; }; done
	$(SPARES) tests/cases/spares_good.def > $(SPARES_DIR)/fail/good.log || { cat $(SPARES_DIR)/fail/good.log; exit 1; }
	$(call spares_fails,untied,spares: spare_01_nand2_1/B: input unconnected)
	$(call spares_fails,far,um from the nearest cluster)
	$(call spares_fails,logic_load,tie net spare_02_lo: u_logic_2/A)
	$(call spares_fails,open_output,spare_03_sdff/QN: output connected to n_0)
	$(call spares_fails,placed,spare_00_buf is PLACED)
	$(call spares_fails,halo,in the 1 um halo of u_bank.u_macro)
	$(call spares_fails,keepout,in the keep-out)
	$(call spares_fails,master,spare_02_xor2 is XOR2xp5_ASAP7_75t_L)
	@echo "spares-check-fail: the check passed the good case and failed each bad one for its reason"

# the list of spare cells, committed as handoff/rut.spare_cells.txt (signoff/rut.toml, [[rebuilt]])
$(PNR_DIR)/spare_cells.txt: $(PNR_DIR)/$(FINAL_STAGE).def $(call hashed,scripts/spare_list.py scripts/check_spares.py scripts/layout_model.py)
	$(PYTHON) scripts/spare_list.py $< --out $@
