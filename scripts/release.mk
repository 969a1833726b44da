# Release run record (R6-3): scripts/release_run.sh runs the steps in a clean clone, one after the
# other, and scripts/release_record.py writes runs/release-N.rst from the clone's release-status.txt
# and logs. Included by the top Makefile.

RELEASE_FAIL_DIR := build/release-record-fail
.PHONY: release-record-fail release-record-check

# Planted cases: a step that exited 1, two steps that overlap in time, steps out of order, a missing
# step (tests/cases/release_status/), and a record with a line added after generation
# (tests/cases/release_record_edited.rst); each must fail for its reason.
release-record-fail:
	@rm -rf $(RELEASE_FAIL_DIR); wrong=0; \
	for case in "exit_status|step release exited 1" "overlap|step release started before step signoff ended" \
	            "order|in that order" "missing|in that order"; do \
	  name=$${case%%|*}; expect=$${case#*|}; clone=$(RELEASE_FAIL_DIR)/$$name; mkdir -p $$clone; \
	  cp tests/cases/release_status/$$name.txt $$clone/release-status.txt; \
	  if $(PYTHON) scripts/release_record.py --release 0.0 --clone $$clone --out $$clone/record.rst > $$clone/log 2>&1; then \
	    echo "release-record-fail: $$name passed"; wrong=1; \
	  elif grep -q -F -- "$$expect" $$clone/log; then echo "release-record-fail: $$name failed as planted: $$(cat $$clone/log)"; \
	  else echo "release-record-fail: $$name failed, but not as planted: $$(cat $$clone/log)"; wrong=1; fi; \
	done; \
	if $(PYTHON) scripts/release_record.py --verify tests/cases/release_record_edited.rst > $(RELEASE_FAIL_DIR)/verify.log 2>&1; then \
	  echo "release-record-fail: the edited record passed --verify"; wrong=1; \
	elif grep -q "changed after generation" $(RELEASE_FAIL_DIR)/verify.log; then \
	  echo "release-record-fail: edited record failed as planted: $$(cat $(RELEASE_FAIL_DIR)/verify.log)"; \
	else echo "release-record-fail: edited record failed, but not as planted: $$(cat $(RELEASE_FAIL_DIR)/verify.log)"; wrong=1; fi; \
	if [ $$wrong -ne 0 ]; then echo "release-record-fail: FAIL"; exit 1; fi; \
	echo "release-record-fail: PASS, 5 cases failed as planted"

# The newest release record is as generated, and the commits after its run change only records.
RELEASE_RECORD ?= runs/release-1.3.rst
release-record-check:
	$(PYTHON) scripts/release_record.py --verify $(RELEASE_RECORD)
	$(PYTHON) scripts/release_record.py --check-commits $(RELEASE_RECORD)
