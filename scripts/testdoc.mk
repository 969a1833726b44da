# Test description checks: the chain section of doc/test.rst against the delivered chain file, its
# failure on stale texts, the polarity rule against the chain flush's traced inversion, and the scan
# scope counts of the routed netlist. Included by the top Makefile after scripts/dft.mk, whose
# chain-flush variables it uses. No prerequisites on layout files: these targets never rebuild a
# layout; a missing input fails in the script.

.PHONY: test-doc test-doc-fail test-doc-write chain-polarity chain-polarity-fail scan-scope scan-scope-write scan-scope-test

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

# the polarity rule of doc/test.rst (odd length inverts) on the layout's chain file against the
# chain flush's traced CHAIN_INVERT (review R5-4); make signoff runs it after chain-flush with
# CHAIN_FLUSH_STAGE=$(FINAL_STAGE). The flush's own chain file, not handoff/'s: the committed copy is
# refreshed only by make handoff-views, after a re-layout's sign-off; test-doc ties handoff/'s copy
# to the document. The parameters must be newer than the netlist and name it, unedited (a flush that
# stopped before writing them leaves the last ones, perhaps of another stage).
CHAIN_POLARITY_SVH ?= $(CHAIN_FLUSH_DIR)/pass/chain_flush_chains.svh
CHAIN_POLARITY_CHAINS ?= $(CHAIN_FLUSH_CHAINS)
chain-polarity:
	@test -f $(CHAIN_POLARITY_SVH) || { echo "CHAIN POLARITY FAIL: no $(CHAIN_POLARITY_SVH); make chain-flush writes it"; exit 1; }
	@test $(CHAIN_POLARITY_SVH) -nt $(CHAIN_FLUSH_NETLIST) || { echo "CHAIN POLARITY FAIL: $(CHAIN_POLARITY_SVH) is older than $(CHAIN_FLUSH_NETLIST)"; exit 1; }
	$(TEST_DOC) --chains $(CHAIN_POLARITY_CHAINS) --flush-svh $(CHAIN_POLARITY_SVH) --flush-netlist $(CHAIN_FLUSH_NETLIST)

# the cross-check on four hand-written chains (no layout, so in CI): passes on the agreeing
# inversion, fails on chain 3 traced inverting and on parameters without a provenance line
CHAIN_POLARITY_CASE = $(TEST_DOC) --chains tests/cases/chain_polarity_small.txt --flush-svh
chain-polarity-fail:
	@mkdir -p build/chain-polarity
	$(CHAIN_POLARITY_CASE) tests/cases/chain_polarity_good.svh
	@if $(CHAIN_POLARITY_CASE) tests/cases/chain_polarity_flipped.svh > build/chain-polarity/flipped.log 2>&1; then \
	  cat build/chain-polarity/flipped.log; echo "chain-polarity-fail: the cross-check passed a flipped inversion"; exit 1; fi
	@cat build/chain-polarity/flipped.log
	@grep -q "^  chain 3: rule gives not inverted (2 registers), trace gives inverted$$" build/chain-polarity/flipped.log \
	  && grep -q "^CHAIN POLARITY FAIL: 1 fault between" build/chain-polarity/flipped.log \
	  || { echo "chain-polarity-fail: failed, but not on chain 3 alone"; exit 1; }
	@if $(CHAIN_POLARITY_CASE) tests/cases/chain_polarity_good.svh --flush-netlist build/chain-polarity/rut.v > build/chain-polarity/provenance.log 2>&1; then \
	  cat build/chain-polarity/provenance.log; echo "chain-polarity-fail: the cross-check took parameters of no netlist"; exit 1; fi
	@cat build/chain-polarity/provenance.log
	@grep -q "has no provenance line" build/chain-polarity/provenance.log || { echo "chain-polarity-fail: failed, but not on the provenance"; exit 1; }
	@echo "chain-polarity-fail: the cross-check caught chain 3's flipped inversion and parameters of no named netlist"

# scan scope of the routed netlist (not in CI: CI has no routed netlist); --check fails when the
# "Scan scope" section of doc/test.rst differs from the counts; with a macro test wrapper in the
# netlist the section has the DR-14 row (cells between fold branch and macro pin)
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
# The DR-14 trace (one-input cells between a wrapper's fold branch and its macro pin) on a small
# netlist with a wrapper and known counts, and on its planted twin with one more hold buffer
SCAN_SCOPE_FOLD = $(PYTHON) scripts/scan_scope.py --chains tests/cases/scan_scope_fold.txt \
  --liberty $(LIBS_SS_LVT) $(MACRO_LIBS) --expect fold_buffers.wrappers=1 --expect fold_buffers.pins_traced=4 \
  --expect fold_buffers.pins_at_fold=3 --expect fold_buffers.pins_past_logic=1 --expect fold_buffers.outside_fold=5
scan-scope-test:
	$(SCAN_SCOPE_SMALL) --expect fold_buffers.wrappers=0 --netlist tests/cases/scan_scope_small.v
	! $(SCAN_SCOPE_SMALL) --netlist tests/cases/scan_scope_small_bypass.v
	$(SCAN_SCOPE_FOLD) --netlist tests/cases/scan_scope_fold.v
	! $(SCAN_SCOPE_FOLD) --netlist tests/cases/scan_scope_fold_hold.v
	@echo "scan-scope-test: known counts found, and the planted bypass and hold buffer changed them"
