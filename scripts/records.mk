# Generated records of a whole sign-off run and their checks (R6-4, R6-5): the sign-off excerpt
# (runs/signoff-excerpt.rst, scripts/report_excerpt.py) with its listed miss, and the run's figures
# and bump map of doc/integration.rst (scripts/integration_figures.py). Included by the top
# Makefile. Each needs a whole run's reports (build/signoff/rut, build/checks/final.json and
# build/checks/link_macro.json of make signoff), so they run in the release run, not in CI; none
# has a prerequisite, so none rebuilds a layout: a missing report fails in the script.

.PHONY: signoff-excerpt signoff-excerpt-check signoff-excerpt-fail integration-figures-doc \
  integration-figures-doc-write integration-figures-doc-fail

SIGNOFF_RUN_DIR ?= build/signoff/rut
CHECKS_DIR ?= build/checks
RECORDS_FAIL_DIR ?= build/checks-fail/records
EXCERPT = $(PYTHON) scripts/report_excerpt.py $(SIGNOFF_RUN_DIR)/report.json --checks $(CHECKS_DIR)/final.json \
  --link-macro $(CHECKS_DIR)/link_macro.json
# commit of the run, for the excerpt's header: make signoff-excerpt EXCERPT_COMMIT=HASH
EXCERPT_COMMIT ?=

# command of the run, for the header (default the release run's): make signoff-excerpt EXCERPT_COMMAND="make signoff"
EXCERPT_COMMAND ?=
signoff-excerpt:
	$(EXCERPT) $(if $(EXCERPT_COMMIT),--commit $(EXCERPT_COMMIT)) $(if $(EXCERPT_COMMAND),--command "$(EXCERPT_COMMAND)") --out runs/signoff-excerpt.rst

# the committed excerpt equals the run's reports line by line (the commit of its header kept)
signoff-excerpt-check:
	$(EXCERPT) --check --out runs/signoff-excerpt.rst

# release 1.2's excerpt, which lacks the listed miss, must fail on the link_macro row
signoff-excerpt-fail:
	@mkdir -p $(RECORDS_FAIL_DIR)
	! $(EXCERPT) --check --out tests/cases/signoff_excerpt_no_miss.rst > $(RECORDS_FAIL_DIR)/excerpt_no_miss.log
	grep -F -e '+     - fail: listed miss (R5-1 open)' $(RECORDS_FAIL_DIR)/excerpt_no_miss.log
	@echo "signoff-excerpt-fail: the excerpt without the listed miss failed on its link_macro row"

# both generated blocks of doc/integration.rst equal what the run gives (the run's name is the
# table's); after a whole run: make integration-figures-doc-write INTEGRATION_RUN="NAME"
INTEGRATION_FIGURES = $(PYTHON) scripts/integration_figures.py --run-dir $(SIGNOFF_RUN_DIR)
INTEGRATION_RUN ?=
integration-figures-doc:
	$(INTEGRATION_FIGURES) --check doc/integration.rst

integration-figures-doc-write:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures-doc-write: set INTEGRATION_RUN to the run's name"; exit 1; }
	$(INTEGRATION_FIGURES) --run "$(INTEGRATION_RUN)" --write doc/integration.rst

# the blocks with release 1.1's setup slack must fail on that line
integration-figures-doc-fail:
	@mkdir -p $(RECORDS_FAIL_DIR)
	! $(INTEGRATION_FIGURES) --check tests/cases/integration_figures_stale.rst > $(RECORDS_FAIL_DIR)/figures_stale.log
	grep -F -e '-     - +140.1 / +140.1 / +140.1 / +876.8 ps' $(RECORDS_FAIL_DIR)/figures_stale.log
	@echo "integration-figures-doc-fail: the blocks with release 1.1's setup slack failed on that line"
