# Release run record (R6-3): scripts/release_run.sh runs the steps in a clean clone, one after the
# other, and scripts/release_record.py writes runs/release-N.rst from the clone's release-status.txt
# and logs. Included by the top Makefile.

RELEASE_FAIL_DIR := build/release-record-fail
.PHONY: release-record-fail release-record-check readme-figures readme-figures-check readme-figures-fail

# Planted cases: a step that exited 1, two steps that overlap in time, steps out of order, a missing
# step (the tdf step) and the atpg step run with release 1.3's target list
# (tests/cases/release_status/*.txt), and a record with a line added after generation
# (tests/cases/release_record_edited.rst); each must fail for its reason. Then the verdict lines on
# scratch clones of a whole run (scripts/release_record_cases.py, tests/cases/release_status/clone/):
# the complete logs give a record that passes, --verify and README's block; the atpg log without
# its atpg-bist-validate line and the tdf log with atpg-tdf-crosscheck-fail's failure line each fail
# on that line alone; scripts/release_run.sh with command shims writes a status file that the
# record's step list takes, and one stopped at the bench step that it refuses. Then check-commits
# in scratch repositories (scripts/release_commit_cases.py, tests/cases/release_commits/):
# generated blocks of a doc and of README and the record's csv changed after the run pass; a doc's
# prose, README outside its block, runs/runs.rst, an older record and an added script each fail
# (R7-5).
release-record-fail:
	@rm -rf $(RELEASE_FAIL_DIR); wrong=0; \
	for case in "exit_status|step release exited 1" "overlap|step release started before step signoff ended" \
	            "order|in that order" "missing|in that order" \
	            "command|step atpg ran 'make atpg atpg-validate atpg-validate-fail atpg-crosscheck model-compare-fail atpg-doc"; do \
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
	$(PYTHON) scripts/release_record_cases.py --work $(RELEASE_FAIL_DIR)/clones > $(RELEASE_FAIL_DIR)/clones.log 2>&1 \
	  || wrong=1; cat $(RELEASE_FAIL_DIR)/clones.log; \
	$(PYTHON) scripts/release_commit_cases.py --work $(RELEASE_FAIL_DIR)/commits > $(RELEASE_FAIL_DIR)/commits.log 2>&1 \
	  || wrong=1; cat $(RELEASE_FAIL_DIR)/commits.log; \
	if [ $$wrong -ne 0 ]; then echo "release-record-fail: FAIL"; exit 1; fi; \
	echo "release-record-fail: PASS, 6 record cases failed as planted; verdict lines and driver: the complete run and the driver's status pass, 3 planted logs and the stopped run fail; check-commits: generated blocks and record files pass, 5 edits outside them fail"

# The newest release record is as generated, README's release figures are its own, and the commits
# after its run change only records.
RELEASE_RECORD ?= $(shell ls runs/release-*.rst | sort -V | tail -1)
release-record-check: readme-figures-check
	$(PYTHON) scripts/release_record.py --verify $(RELEASE_RECORD)
	$(PYTHON) scripts/release_record.py --check-commits $(RELEASE_RECORD)

# README's release-figures block from the sealed record (R7-5); after a release run:
# make readme-figures RELEASE_RECORD=runs/release-N.rst
readme-figures:
	$(PYTHON) scripts/readme_figures.py --record $(RELEASE_RECORD) --write README.md

readme-figures-check:
	$(PYTHON) scripts/readme_figures.py --record $(RELEASE_RECORD) --check README.md

# planted: README's block with the hold slack typed by hand must fail on that line; a record edited
# after generation must be refused before any figure is read
readme-figures-fail:
	@mkdir -p $(RELEASE_FAIL_DIR)
	@if $(PYTHON) scripts/readme_figures.py --record runs/release-1.3.rst --check tests/cases/readme_figures_edited.md \
	    > $(RELEASE_FAIL_DIR)/readme_edited.log 2>&1; then \
	  echo "readme-figures-fail: a hand-edited block passed"; exit 1; fi
	@grep -q "readme_figures_edited.md:[0-9]*: block differs from runs/release-1.3.rst: '| worst hold slack.* +10.5 ps |'" \
	  $(RELEASE_FAIL_DIR)/readme_edited.log || { cat $(RELEASE_FAIL_DIR)/readme_edited.log; \
	  echo "readme-figures-fail: failed, but not on the edited line"; exit 1; }
	@if $(PYTHON) scripts/readme_figures.py --record tests/cases/release_record_edited.rst --check README.md \
	    > $(RELEASE_FAIL_DIR)/readme_record.log 2>&1; then \
	  echo "readme-figures-fail: an edited record was taken"; exit 1; fi
	@grep -q "is not as generated" $(RELEASE_FAIL_DIR)/readme_record.log || { cat $(RELEASE_FAIL_DIR)/readme_record.log; \
	  echo "readme-figures-fail: failed, but not on the record's digest"; exit 1; }
	@echo "readme-figures-fail: PASS, the hand-edited block and the edited record failed as planted"
