# Timing models per mode and corner (R5-3) and the flat port slacks they are compared with; included by
# flow/boundary.mk (after flow/backend.mk: VIEWS_DIR, PNR_DIR, FINAL_STAGE, PNR_CMD, BACKEND_COMMON).

# rut_MODE_CORNER.lib pairs with rut_MODE_boundary.sdc: one model a mode, since the modes' arcs differ (shift
# times scan_en and the resets into every register, capture drives the registers' resets from the pins), at
# each corner, one session each (flow/models.tcl).
MODEL_MODES := func shift capture mbist
MODEL_CORNERS := ss tt ff
MODEL_NAMES := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))
MODEL_LIBS := $(foreach name,$(MODEL_NAMES),$(VIEWS_DIR)/rut_$(name).lib)

# A static pattern rule, so that backend.mk's implicit $(VIEWS_DIR)/rut_%.lib (views.tcl's lib_*) never takes these.
# write_timing_model's Liberty is post-passed by flow/model_postpass.py (R6-1): the ports the mode bounds by
# set_max_delay -ignore_clock_latency (the resets of func, capture, mbist) get their setup arcs counted from the
# pin, as the flat SDC counts them; each data input's hold tables get the boundary-net guard made from the
# first-stage delays flow/models.tcl measured and the corner's BUFx2_ASAP7_75t_L.
model_driver_lib = $(call driver_lib,$(shell echo $(1) | sed 's/.*_//' | tr a-z A-Z))
$(MODEL_LIBS): $(VIEWS_DIR)/rut_%.lib: $(PNR_DIR)/$(FINAL_STAGE).odb $(call hashed,flow/models.tcl flow/model_postpass.py flow/view_header.py $(SDC)) $(BACKEND_COMMON)
	@mkdir -p $(VIEWS_DIR)
	MODEL=$* FINAL_STAGE=$(FINAL_STAGE) $(PNR_CMD) -log $(VIEWS_DIR)/model_$*.log flow/models.tcl > /dev/null \
	  || (tail -20 $(VIEWS_DIR)/model_$*.log; exit 1)
	@grep -h '^models: ' $(VIEWS_DIR)/model_$*.log
	$(PYTHON) flow/model_postpass.py --lib $(VIEWS_DIR)/models/rut_$*.raw.lib --ports-file $(VIEWS_DIR)/models/rut_$*.resets.txt \
	  --guards $(VIEWS_DIR)/models/rut_$*.hold_guard.txt --driver-lib $(call model_driver_lib,$*) --out $@
	$(call view_header,$@,models,flow/models.tcl MODEL=$*)

# Register insertion per mode and corner (R6-2, scripts/register_insertion.tcl): the early and late arrival of each
# clock at the register the flat budgets count from, with the flat SDC's drivers, in the timer ($(STA)) on the routed netlist
# with its SPEF; the boundary SDC of each mode (flow/boundary.mk) gives its virtual clocks these as source latency.
INSERTION_FILES := $(foreach name,$(MODEL_NAMES),$(VIEWS_DIR)/models/insertion_$(name).txt)
$(INSERTION_FILES): $(VIEWS_DIR)/models/insertion_%.txt: $(PNR_DIR)/$(FINAL_STAGE).odb $(call hashed,scripts/register_insertion.tcl $(SDC))
	@mkdir -p $(VIEWS_DIR)/models
	name=$*; INSERTION_MODE=$${name%_*} INSERTION_CORNER=$${name#*_} INSERTION_NETLIST=$(PNR_DIR)/$(FINAL_STAGE).v \
	  INSERTION_SPEF=$(PNR_DIR)/$(FINAL_STAGE).spef INSERTION_OUT=$@ $(STA) -no_init -exit scripts/register_insertion.tcl \
	  > $(VIEWS_DIR)/models/insertion_$*.log 2>&1 || (tail -5 $(VIEWS_DIR)/models/insertion_$*.log; exit 1)
	@grep -h '^register-insertion: ' $(VIEWS_DIR)/models/insertion_$*.log

# The models and their boundary SDCs (flow/boundary.mk), which carry the register insertion.
.PHONY: models
models: $(MODEL_LIBS) $(BOUNDARY_SDCS)

# Flat side of the model comparison: the worst setup and hold slack at every port of the routed netlist with
# its SPEF, each mode and corner in its own $(STA) session (scripts/port_slack_flat.tcl), MODEL_JOBS at a time.
# No layout dependency: PNR_DIR and FINAL_STAGE (or FLAT_NETLIST and FLAT_SPEF) name the run.
FLAT_NETLIST ?= $(PNR_DIR)/$(FINAL_STAGE).v
FLAT_SPEF ?= $(PNR_DIR)/$(FINAL_STAGE).spef
FLAT_DIR ?= build/model-compare
MODEL_JOBS ?= 4
.PHONY: port-slack-flat
port-slack-flat:
	@mkdir -p $(FLAT_DIR); rm -f $(foreach name,$(MODEL_NAMES),$(FLAT_DIR)/flat_$(name).txt); \
	start=$$(date +%s); \
	printf '%s\n' $(MODEL_NAMES) | xargs -P $(MODEL_JOBS) -I NAME sh -c ' \
	  mode=$${1%_*}; corner=$${1#*_}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF) \
	    FLAT_OUT=$(FLAT_DIR)/flat_$$1.txt $(STA) -no_init -exit scripts/port_slack_flat.tcl > $(FLAT_DIR)/flat_$$1.log 2>&1; \
	  grep -h "^port-slack-flat: " $(FLAT_DIR)/flat_$$1.log || echo "port-slack-flat: FAIL $$mode $$corner: no verdict (see $(FLAT_DIR)/flat_$$1.log)"' sh NAME; \
	failed=0; for name in $(MODEL_NAMES); do \
	  if [ ! -s $(FLAT_DIR)/flat_$$name.txt ] || grep -q '^port-slack-flat: FAIL' $(FLAT_DIR)/flat_$$name.log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "port-slack-flat: FAIL"; exit 1; fi; \
	echo "port-slack-flat: PASS, $(words $(MODEL_NAMES)) sessions in $$(( $$(date +%s) - start )) s, $(MODEL_JOBS) at a time, from $(FLAT_NETLIST) and $(FLAT_SPEF)"

# Model against flat (R5-3, R6-1, scripts/boundary_check.tcl with BOUNDARY_FLAT): each mode's model at each
# corner with the mode's boundary SDC (clocks propagated, budgets against the virtual clocks at that corner's
# register insertion), every port's setup and hold slack compared with the flat file of that mode and corner
# (make port-slack-flat first), under the flat session's drivers (BUFx2_ASAP7_75t_L from the corner's INVBUF
# library on every input, the clocks too). One-sided: fails where the model reads more than MODEL_TOLERANCE
# (1 ps, table interpolation) more slack than the flat. MODEL_LIB_DIR and MODEL_SDC_DIR point it at other copies
# (default: this build's views); MODEL_COMPARE_DIR holds the model slacks and logs.
MODEL_LIB_DIR ?= $(VIEWS_DIR)
MODEL_SDC_DIR ?= $(VIEWS_DIR)
MODEL_COMPARE_DIR ?= $(FLAT_DIR)
MODEL_TOLERANCE ?= 1
driver_lib = $(filter %INVBUF_LVT_$(1)_nldm_220122.lib.gz,$(LIBS_$(1)_LVT))
# $(8), optional: the session's folder (the planted cases keep theirs apart from the comparison's files)
model_compare_session = BOUNDARY_DIR=$(or $(8),$(MODEL_COMPARE_DIR)) BOUNDARY_LIB=$(1) BOUNDARY_SDC=$(2) BOUNDARY_FLAT=$(3) \
  BOUNDARY_MODE=$(4) BOUNDARY_CORNER=$(5) BOUNDARY_DRIVER_LIB="$(6)" BOUNDARY_TOLERANCE=$(MODEL_TOLERANCE) \
  BOUNDARY_UNREAD="$(BOUNDARY_UNREAD)" $(STA) -no_init -exit scripts/boundary_check.tcl > $(7) 2>&1
.PHONY: model-compare
model-compare:
	@mkdir -p $(MODEL_COMPARE_DIR); failed=0; \
	for mode in $(MODEL_MODES); do for corner in $(MODEL_CORNERS); do \
	  log=$(MODEL_COMPARE_DIR)/compare_$${mode}_$${corner}.log; \
	  case $$corner in ss) driver="$(call driver_lib,SS)";; tt) driver="$(call driver_lib,TT)";; ff) driver="$(call driver_lib,FF)";; esac; \
	  $(call model_compare_session,$(MODEL_LIB_DIR)/rut_$${mode}_$${corner}.lib,$(MODEL_SDC_DIR)/rut_$${mode}_boundary.sdc,$(FLAT_DIR)/flat_$${mode}_$${corner}.txt,$$mode,$$corner,$$driver,$$log); rc=$$?; \
	  line=$$(grep -h '^boundary-check: ' $$log); \
	  if [ $$rc -eq 0 ] && echo "$$line" | grep -q '^boundary-check: PASS .*model against flat: '; then echo "$$line" | sed 's/: [0-9]* port bits .*; model against flat:/: model against flat:/'; \
	  else echo "$${line:-boundary-check: FAIL $$mode $$corner: no verdict, exit $$rc (see $$log)}"; failed=1; fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "model-compare: FAIL"; exit 1; fi; \
	echo "model-compare: PASS, $(words $(MODEL_NAMES)) models against the flat timing of $(FLAT_NETLIST): no port reads more than $(MODEL_TOLERANCE) ps more slack in the model"

# Commit-ready excerpt of the comparison: worst port slacks per mode and corner, model against flat, and the
# models' pessimism per port group of flow/pin_map.toml (scripts/model_excerpt.py, from the files model-compare
# and port-slack-flat wrote).
MODEL_EXCERPT ?= $(MODEL_COMPARE_DIR)/model_compare.rst
.PHONY: model-excerpt
model-excerpt:
	$(PYTHON) scripts/model_excerpt.py --dir $(MODEL_COMPARE_DIR) --flat-dir $(FLAT_DIR) --pin-map flow/pin_map.toml \
	  $(foreach name,$(MODEL_NAMES),--pair $(name)) --out $(MODEL_EXCERPT)

# Planted cases of the comparison (each must fail for its reason; needs make port-slack-flat and model-compare
# for func ss):
#   shifted     the func SS model written as if its registers were clocked 25 ps earlier (scripts/model_shift.py
#               --ps -25: output arcs and hold checks -25 ps, setup checks +25 ps; slacks stay positive, so
#               only the comparison can see it; at 50 ps the outputs' hold, pessimistic by the spread, goes
#               negative first)
#   optimistic  the func SS model with one input made 5 ps optimistic (scripts/model_shift.py --port --check):
#               the check of least pessimism in the func SS comparison, its tables lowered by 5 ps plus that
#               pessimism, so that the model reads 5 ps more slack than the flat on that one port
#   missing     the flat file with one port line taken out
#   unparsed    the flat file with a line it cannot read
#   no file     a flat file that does not exist
MODEL_FAIL_DIR := $(MODEL_COMPARE_DIR)/fail
.PHONY: model-compare-fail
model-compare-fail:
	@mkdir -p $(MODEL_FAIL_DIR); wrong=0; flat=$(FLAT_DIR)/flat_func_ss.txt; \
	compare=$(MODEL_COMPARE_DIR)/model_rut_func_boundary_rut_func_ss.compare.txt; \
	if [ ! -s $$flat ]; then echo "model-compare-fail: FAIL, $$flat missing: run make port-slack-flat"; exit 1; fi; \
	if [ ! -s $$compare ]; then echo "model-compare-fail: FAIL, $$compare missing: run make model-compare"; exit 1; fi; \
	$(PYTHON) scripts/model_shift.py --ps -25 --lib $(MODEL_LIB_DIR)/rut_func_ss.lib --out $(MODEL_FAIL_DIR)/rut_func_ss_shifted.lib || exit 1; \
	planted=$$(awk '$$1 == "check" && $$3 ~ /^(setup|hold)$$/ { print $$2, $$3, $$9; exit }' $$compare); \
	set -- $$planted; port=$$1; check=$$2; pessimism=$$3; \
	if [ -z "$$port" ]; then echo "model-compare-fail: FAIL, no check in $$compare"; exit 1; fi; \
	case "$$port" in scan_out*|dec_ready*|ins_ready|vic_valid|vic_req_ready|vic_data*|ring_out*|tdo) \
	  echo "model-compare-fail: FAIL, the check of least pessimism is on output $$port: plant on an input"; exit 1;; esac; \
	move=$$(awk -v p="$$pessimism" 'BEGIN { printf "%.2f", 5 + p }'); \
	$(PYTHON) scripts/model_shift.py --ps $$move --port "$$port" --check $$check --lib $(MODEL_LIB_DIR)/rut_func_ss.lib \
	  --out $(MODEL_FAIL_DIR)/rut_func_ss_optimistic.lib || exit 1; \
	awk '$$1 == "port" && $$2 == "dec_data[5]" { next } $$1 == "end" { $$2 = $$2 - 1 } { print }' $$flat > $(MODEL_FAIL_DIR)/flat_missing.txt; \
	sed 's/^port dec_data\[5\] input setup \(\S*\) hold/port dec_data[5] input setup \1 ps hold/' $$flat > $(MODEL_FAIL_DIR)/flat_unparsed.txt; \
	for case in "shifted|$(MODEL_FAIL_DIR)/rut_func_ss_shifted.lib|$$flat|allowed at most +" \
	            "optimistic|$(MODEL_FAIL_DIR)/rut_func_ss_optimistic.lib|$$flat|1 faults: port $$port $$check: " \
	            "missing|$(MODEL_LIB_DIR)/rut_func_ss.lib|$(MODEL_FAIL_DIR)/flat_missing.txt|port dec_data[5] missing from the flat file" \
	            "unparsed|$(MODEL_LIB_DIR)/rut_func_ss.lib|$(MODEL_FAIL_DIR)/flat_unparsed.txt|unparsed: port dec_data[5]" \
	            "no_file|$(MODEL_LIB_DIR)/rut_func_ss.lib|$(MODEL_FAIL_DIR)/flat_none.txt|cannot read the flat port slacks"; do \
	  name=$${case%%|*}; rest=$${case#*|}; lib=$${rest%%|*}; rest=$${rest#*|}; file=$${rest%%|*}; expect=$${rest#*|}; \
	  log=$(MODEL_FAIL_DIR)/$$name.log; \
	  $(call model_compare_session,$$lib,$(MODEL_SDC_DIR)/rut_func_boundary.sdc,$$file,func,ss,$(call driver_lib,SS),$$log,$(MODEL_FAIL_DIR)); rc=$$?; \
	  line=$$(grep -h '^boundary-check: ' $$log); \
	  if [ $$rc -ne 0 ] && echo "$$line" | grep -q '^boundary-check: FAIL ' && echo "$$line" | grep -q -F -- "$$expect"; then \
	    echo "model-compare-fail: $$name failed as planted: $$(echo "$$line" | cut -c1-400)"; \
	  else echo "model-compare-fail: $$name NOT failed as planted (exit $$rc, expected '$$expect'): $${line:-no verdict}"; wrong=1; fi; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "model-compare-fail: FAIL"; exit 1; fi; \
	echo "model-compare-fail: PASS, 5 cases failed as planted (optimistic: $$port $$check, pessimism $$pessimism ps, moved $$move ps)"

# The figures of doc/integration.rst, "Timing models" (R6-2): the same excerpt between its '.. BEGIN model_compare'
# and '.. END model_compare' lines, written from this run's comparison files (model-doc) and checked against them
# (model-doc-check, which fails on a stale section); model-doc-fail runs the check on a page whose section holds
# the release 1.2 figures (tests/cases/model_doc_stale.rst) and must see it fail as stale.
model_excerpt_args = --dir $(MODEL_COMPARE_DIR) --flat-dir $(FLAT_DIR) --pin-map flow/pin_map.toml \
  $(foreach name,$(MODEL_NAMES),--pair $(name)) --out $(MODEL_EXCERPT)
.PHONY: model-doc model-doc-check model-doc-fail
model-doc:
	$(PYTHON) scripts/model_excerpt.py $(model_excerpt_args) --doc doc/integration.rst --write
model-doc-check:
	$(PYTHON) scripts/model_excerpt.py $(model_excerpt_args) --doc doc/integration.rst --check
# A second case edits one figure of this page's own section (the first number of its first table row, a 9 put
# before it) in a copy, which must fail the same way.
model-doc-fail:
	@wrong=0; edited=$(MODEL_COMPARE_DIR)/integration_one_figure.rst; \
	awk '/^\.\. BEGIN model_compare/ { on = 1 } on && !done && /^     - [0-9]/ { sub(/- /, "- 9"); done = 1 } { print }' \
	  doc/integration.rst > $$edited; \
	if cmp -s doc/integration.rst $$edited; then echo "model-doc-fail: FAIL, no figure to edit in the section"; exit 1; fi; \
	for page in tests/cases/model_doc_stale.rst $$edited; do \
	  log=$(MODEL_COMPARE_DIR)/model_doc_$$(basename $$page .rst).log; \
	  if $(PYTHON) scripts/model_excerpt.py $(model_excerpt_args) --doc $$page --check > $$log 2>&1; then \
	    echo "model-doc-fail: $$page passed the check"; wrong=1; \
	  elif grep -q 'model_compare section stale against the comparison files' $$log; then \
	    echo "model-doc-fail: $$page refused as stale: $$(tail -1 $$log | cut -c1-200)"; \
	  else echo "model-doc-fail: $$page failed for another reason: $$(tail -1 $$log)"; wrong=1; fi; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "model-doc-fail: FAIL"; exit 1; fi; \
	echo "model-doc-fail: PASS, 2 stale sections refused"
