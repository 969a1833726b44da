# Equivalence of the last layout netlist against the RTL (eqcheck), after scan stitch.
# eqcheck refuses paths through the build link, so it runs in the link's real folder.

EQ_STAGE ?= 5_scan_stitch
EQ_DIR := $(realpath build)/eqcheck-$(notdir $(PNR_DIR))
EQ_LIBS = $(LIBS_SS_LVT) $(LIBS_SS_SLVT) $(MACRO_LIBS)

equiv: $(PNR_DIR)/$(EQ_STAGE).odb $(SYNTH_DIR)/rut.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	NETLIST_STAGE=$(EQ_STAGE) NETLIST_OUT=$(EQ_DIR)/layout.v $(PNR_CMD) -log $(EQ_DIR)/netlist.log flow/netlist.tcl > /dev/null
	$(GATESYN) ref --top rut $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/findings.txt $(RTL) > $(EQ_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/st
	$(PYTHON) tools/equiv_job.py $(EQ_DIR) $(EQ_DIR)/layout.v $(EQ_LIBS)
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log; exit $$status

# Equivalence with release 1.3 in the functional mode (test_mode = 0, scan_en = 0): reference the
# RTL of release 1.4 (REF_COMMIT; the macro test wrapper and cap_q copies of de4c843, the change
# this check was made for), implementation release 1.3's RTL synthesized by release 1.3's synthesis
# script, both taken from git with git show into the build folder. The RTL of this tree differs
# from release 1.4 on purpose in functional mode (TAP update edge, peek order, victim retry, BIST
# results kept over rst_n), so it is not compared with release 1.3. Mode replace: each power-up
# of release 1.3's netlist must act as one of the reference. The reference's test registers
# (t_read_q, t_rdata_q) and clock gates have no counterpart and are unread with test_mode = 0;
# its capacity copies (cap_bank_q) power up equal to cap_q and load the same data on the same
# condition, a relation the search has to find, not one it is told. runs/equiv-release-1.3.rst.
RELEASE_COMMIT ?= 78b8356
REF_COMMIT ?= 2c5f5d1
REF_RTL_DIR := $(realpath build)/release-ref-$(REF_COMMIT)
REF_RTL := $(addprefix $(REF_RTL_DIR)/,$(notdir $(shell git ls-tree --name-only $(REF_COMMIT) rtl/ 2>/dev/null | grep '\.sv$$' | sort)))
REF_RTL_ORDERED := $(filter %/rut_pkg.sv,$(REF_RTL)) $(filter-out %/rut_pkg.sv,$(REF_RTL))
RELEASE_DIR := build/release-$(RELEASE_COMMIT)
RELEASE_NETLIST := $(RELEASE_DIR)/synth/rut.v
EQR_DIR := $(realpath build)/equiv-release
EQR_FAIL_DIR := $(realpath build)/equiv-release-fail
# four threads: the check runs beside layouts and other checks
EQR_THREADS ?= 4

.PHONY: equiv-release equiv-release-fail

# release 1.3's sources (RTL, constraints, synthesis script) and its synthesis, in a scratch folder;
# the script reads rtl/ and flow/sdc/ from the folder it runs in
$(RELEASE_NETLIST): $(call hashed,tools/equiv.mk tools/tools.mk) $(LINK_LEF)
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/src $(RELEASE_DIR)/synth
	@files=$$(git ls-tree -r --name-only $(RELEASE_COMMIT) rtl flow/sdc tools/synth.tcl) && test -n "$$files" \
	  || { echo "equiv-release: no sources of $(RELEASE_COMMIT) in git"; exit 1; }; \
	for path in $$files; do mkdir -p $(RELEASE_DIR)/src/$$(dirname $$path) \
	  && git show $(RELEASE_COMMIT):$$path > $(RELEASE_DIR)/src/$$path || exit 1; done; \
	echo "equiv-release: $$(echo $$files | wc -w) files of $(RELEASE_COMMIT) in $(RELEASE_DIR)/src"
	cd $(RELEASE_DIR)/src && THREADS=$(EQR_THREADS) SYNTH_DIR=$(abspath $(RELEASE_DIR)/synth) MACRO_LEFS="$(abspath $(MACRO_LEFS))" \
	  $(SYNTH_CMD) > $(abspath $(RELEASE_DIR)/synth)/synth.log 2>&1 || (tail -30 $(abspath $(RELEASE_DIR)/synth)/synth.log; exit 1)
	@grep -h "FLOW-040" $(RELEASE_DIR)/synth/synth.log
	@sha256sum $@

# release 1.4's RTL, the reference of equiv-release
$(REF_RTL_DIR)/.done: $(call hashed,tools/equiv.mk)
	rm -rf $(REF_RTL_DIR) && mkdir -p $(REF_RTL_DIR)
	@test -n "$(REF_RTL)" || { echo "equiv-release: no RTL of $(REF_COMMIT) in git"; exit 1; }
	for f in $(notdir $(REF_RTL)); do git show $(REF_COMMIT):rtl/$$f > $(REF_RTL_DIR)/$$f || exit 1; done
	@echo "equiv-release: $(words $(REF_RTL)) RTL files of $(REF_COMMIT) in $(REF_RTL_DIR)"
	@touch $@

# $(1): work folder (a real path: eqcheck refuses links), $(2): reference sources, $(3): options of
# tools/equiv_job.py. Leaves the exit code of eqcheck in $(1)/exit_status and prints its verdict
# and duration.
define equiv_release_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top rut $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/findings.txt $(2) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp -r $(RELEASE_DIR)/synth/stages $(1)/in/st
	$(PYTHON) tools/equiv_job.py --threads $(EQR_THREADS) $(3) $(1) $(RELEASE_NETLIST) $(EQ_LIBS)
	@start=$$(date +%s); cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > $(1)/exit_status; \
	  echo "eqcheck: exit $$(cat $(1)/exit_status) after $$(( $$(date +%s) - start )) s"; grep -h "Verdict" $(1)/eqcheck.log || true
endef

# passes on eqcheck's exit 0 alone: 1 (a difference) and 2 (no answer) fail, as does anything else
equiv-release: $(RELEASE_NETLIST) $(REF_RTL_DIR)/.done
	$(call equiv_release_run,$(EQR_DIR),$(REF_RTL_ORDERED),)
	@test "$$(cat $(EQR_DIR)/exit_status)" = 0 || { echo "EQUIV RELEASE FAIL: eqcheck exit $$(cat $(EQR_DIR)/exit_status)"; exit 1; }
	@echo "EQUIV RELEASE PASS: release 1.4's RTL ($(REF_COMMIT)) with test_mode = 0 and scan_en = 0 against release $(RELEASE_COMMIT)"

# planted twin: the count banks' wrapper mux select inverted in a scratch copy of the RTL (read
# data from the fold with test_mode = 0). eqcheck must not prove it and must name compare points
# that differ (the bank read data's registers). It finds no run that carries the difference to a
# port (exit 2, "no trace"; 800 s with and without the reset named gave the same), so the twin
# stops at EQR_FAIL_BUDGET and takes exit 1 or 2 with differing points; exit 0 fails it.
EQR_FAIL_BUDGET ?= 180
EQR_PLANT := s/^  assign w_rdata = test_mode ? t_rdata : m_rdata;$$/  assign w_rdata = !test_mode ? t_rdata : m_rdata;/
equiv-release-fail: $(RELEASE_NETLIST) $(REF_RTL_DIR)/.done
	rm -rf $(EQR_FAIL_DIR)-rtl && mkdir -p $(EQR_FAIL_DIR)-rtl && cp $(REF_RTL_ORDERED) $(EQR_FAIL_DIR)-rtl/
	sed -i '$(EQR_PLANT)' $(EQR_FAIL_DIR)-rtl/rut_rf_wrap.sv
	@test "$$(grep -c '^  assign w_rdata = !test_mode ? t_rdata : m_rdata;$$' $(EQR_FAIL_DIR)-rtl/rut_rf_wrap.sv)" = 1 \
	  || { echo "equiv-release-fail: the plant did not take (rtl/rut_rf_wrap.sv changed?)"; exit 1; }
	$(call equiv_release_run,$(EQR_FAIL_DIR),$(addprefix $(EQR_FAIL_DIR)-rtl/,$(notdir $(REF_RTL_ORDERED))),--budget $(EQR_FAIL_BUDGET))
	@status=$$(cat $(EQR_FAIL_DIR)/exit_status); case $$status in 1|2) ;; *) \
	  echo "equiv-release-fail: eqcheck exit $$status on the inverted mux select, not 1 or 2"; exit 1;; esac
	@grep -h "diagnosis: points that differ" $(EQR_FAIL_DIR)/eqcheck.log | cut -c1-240
	@grep -q "diagnosis: points that differ, with registers paired by name or behaviour ([1-9][0-9]*):" $(EQR_FAIL_DIR)/eqcheck.log \
	  || { echo "equiv-release-fail: eqcheck named no differing point on the inverted mux select"; exit 1; }
	@echo "equiv-release-fail: eqcheck did not prove the inverted wrapper mux select and named the differing points"
