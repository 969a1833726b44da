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
