# Test description checks: the chain section of doc/test.rst against the delivered chain file, its
# failure on stale texts, and the scan scope counts of the routed netlist. Included by the top Makefile.
# No prerequisites on layout files: these targets never rebuild a layout; a missing input fails in
# the script.

.PHONY: test-doc test-doc-fail test-doc-write scan-scope scan-scope-write scan-scope-test

TEST_DOC = $(PYTHON) scripts/test_doc.py
TEST_DOC_CHAINS ?= handoff/rut.scan_chains.txt

# the chain section of doc/test.rst equals what the chain file gives
test-doc:
	$(TEST_DOC) --check --chains $(TEST_DOC_CHAINS) --doc doc/test.rst

# rewrite the chain section after a new chain file lands
test-doc-write:
	$(TEST_DOC) --write --chains $(TEST_DOC_CHAINS) --doc doc/test.rst

# the check must fail on the release-1.0 text (no generated section) and on a section carrying the
# release-1.0 figures (lengths, polarity, lockup latches, flop count)
test-doc-fail:
	! $(TEST_DOC) --check --chains $(TEST_DOC_CHAINS) --doc tests/cases/test_doc_1.0.rst
	! $(TEST_DOC) --check --chains $(TEST_DOC_CHAINS) --doc tests/cases/test_doc_stale.rst
	@echo "test-doc-fail: the check failed on both stale texts"

# scan scope of the routed netlist (not in CI: CI has no routed netlist); --check fails when the
# "Scan scope" section of doc/test.rst differs from the counts
SCAN_SCOPE_NETLIST ?= $(PNR_DIR)/9_final.v
SCAN_SCOPE_DIR ?= build/scan-scope
SCAN_SCOPE = $(PYTHON) scripts/scan_scope.py --netlist $(SCAN_SCOPE_NETLIST) --chains $(TEST_DOC_CHAINS) \
  --liberty $(LIBS_SS_LVT) $(LIBS_SS_SLVT) $(MACRO_LIBS) --json $(SCAN_SCOPE_DIR)/scan_scope.json
scan-scope:
	$(SCAN_SCOPE) --check doc/test.rst

scan-scope-write:
	$(SCAN_SCOPE) --write doc/test.rst

# the counting on a small netlist with known counts, and on its planted fault (one macro output
# replaced by a scan flop: the expected counts must then fail)
SCAN_SCOPE_SMALL = $(PYTHON) scripts/scan_scope.py --chains tests/cases/scan_scope_small.txt \
  --liberty $(LIBS_SS_LVT) $(MACRO_LIBS) --expect registers.on_chains=2 --expect registers.off_chains=1 \
  --expect off_chain.u_tap.count=1 --expect shadow.unknown_in_capture=2 --expect shadow.unobserved=2 \
  --expect shadow.either=4 --expect cells.logic=11 --expect cells.spare=1 --expect shadow.scan_flops_capturing_macro_data=1
scan-scope-test:
	$(SCAN_SCOPE_SMALL) --netlist tests/cases/scan_scope_small.v
	! $(SCAN_SCOPE_SMALL) --netlist tests/cases/scan_scope_small_bypass.v
	@echo "scan-scope-test: known counts found, and the planted bypass changed them"
