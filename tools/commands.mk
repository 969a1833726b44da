# Tool commands added after release 1.3 (review R7-6), version queries and the tool-name check;
# included by the top Makefile after tools/tools.mk. Kept out of tools/tools.mk because its content
# stamp keys synthesis and every layout stage (PNR_COMMON): an edit there re-runs the layout.

# timer sessions on the views and the routed netlist (flow/boundary.mk, flow/models.mk)
STA ?= sta

.PHONY: tool-versions tool-versions-fail tool-names-check tool-names-check-fail

# Version queries: one NAME=COMMAND a word group, NAME as in the Tool column of tools/README.rst.
# The GDS writer's version is the klayout.db module of $(GDS_PYTHON) (flow/backend.mk), not an
# application on PATH.
TOOL_VERSION_QUERIES = \
  'signoff=$(SIGNOFF) --version' \
  'gatesyn=$(GATESYN) --version' \
  'laypnr=$(LAYPNR) -version' \
  'openroad=$(OPENROAD) -version' \
  'poppy=$(POPPY) --version' \
  'eqcheck=$(EQCHECK) --version' \
  'sta=$(STA) -version' \
  'yosys=$(YOSYS) -V' \
  'verilator=$(VERILATOR) --version' \
  'iverilog=$(IVERILOG) -V' \
  'python3=$(PYTHON) --version' \
  'g++=$(ATPG_CXX) --version' \
  'klayout=$(GDS_PYTHON) -c "import klayout.db as d; print(d.__version__)"'
TOOL_VERSIONS = $(PYTHON) tools/tool_versions.py --readme tools/README.rst

# every tool answers with the version tools/README.rst lists (the release record cites the table)
tool-versions:
	@$(TOOL_VERSIONS) $(TOOL_VERSION_QUERIES)

# planted: a README whose gatesyn row names another version, and a query whose command is missing
TOOL_NAMES_FAIL_DIR ?= build/tool-names-fail
tool-versions-fail:
	@mkdir -p $(TOOL_NAMES_FAIL_DIR)
	@if $(TOOL_VERSIONS:tools/README.rst=tests/cases/tool_versions_readme.rst) $(TOOL_VERSION_QUERIES) \
	    > $(TOOL_NAMES_FAIL_DIR)/versions.log 2>&1; then \
	  cat $(TOOL_NAMES_FAIL_DIR)/versions.log; echo "tool-versions-fail: a wrong listed version passed"; exit 1; fi
	@grep -q "^tool-versions: gatesyn: .*does not show 9.99.9" $(TOOL_NAMES_FAIL_DIR)/versions.log \
	  || { cat $(TOOL_NAMES_FAIL_DIR)/versions.log; echo "tool-versions-fail: failed, but not on the planted row"; exit 1; }
	@if $(TOOL_VERSIONS) 'gatesyn=$(TOOL_NAMES_FAIL_DIR)/no-such-command --version' > $(TOOL_NAMES_FAIL_DIR)/missing.log 2>&1; then \
	  cat $(TOOL_NAMES_FAIL_DIR)/missing.log; echo "tool-versions-fail: a missing command passed"; exit 1; fi
	@grep -q "^tool-versions: gatesyn: .*could not run" $(TOOL_NAMES_FAIL_DIR)/missing.log \
	  || { cat $(TOOL_NAMES_FAIL_DIR)/missing.log; echo "tool-versions-fail: failed, but not on the missing command"; exit 1; }
	@echo "tool-versions-fail: PASS, the wrong listed version and the missing command failed as planted"

# no committed script outside tools/ names a tool (rules and allowances: tools/tool_names.txt)
TOOL_NAMES = $(PYTHON) tools/tool_names.py --rules tools/tool_names.txt
tool-names-check:
	@$(TOOL_NAMES)

# planted: a stage script with a place-and-route command line, a Python script with a simulator
# default and a make include with a timer command (tests/cases/tool_names_*); each hit must be listed
tool-names-check-fail:
	@mkdir -p $(TOOL_NAMES_FAIL_DIR)
	@if $(TOOL_NAMES) --files tests/cases/tool_names_planted.tcl tests/cases/tool_names_planted.py \
	    tests/cases/tool_names_planted.mk > $(TOOL_NAMES_FAIL_DIR)/names.log 2>&1; then \
	  cat $(TOOL_NAMES_FAIL_DIR)/names.log; echo "tool-names-check-fail: the planted names passed"; exit 1; fi
	@for hit in "tool_names_planted.tcl:3: laypnr:" "tool_names_planted.py:6: verilator:" "tool_names_planted.mk:2: sta:" \
	            "tool-names: FAIL, 3 hits in 3 files"; do \
	  grep -q -F -- "$$hit" $(TOOL_NAMES_FAIL_DIR)/names.log \
	    || { cat $(TOOL_NAMES_FAIL_DIR)/names.log; echo "tool-names-check-fail: '$$hit' not reported"; exit 1; }; done
	@echo "tool-names-check-fail: PASS, the 3 planted names failed as planted, the allowed spellings passed"
