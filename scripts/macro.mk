# Link memory against the kit's abstract (R4-8, R5-1), the block abstract's keep-out hole (R4-1) and
# its pin-access channels (R5-5); included by the top Makefile. No target has a layout prerequisite,
# so none of them can rebuild a layout: a missing DEF or LEF fails in the script.

.PHONY: link-macro-check link-macro-check-fail link-macro-miss link-macro-doc link-macro-doc-write \
  link-macro-doc-fail link-macro-doc-case abstract-check abstract-check-fail

CHECKS_DIR ?= build/checks
LINK_MACRO_FAIL_DIR ?= build/checks-fail/link-macro
# routed layout measured against the kit abstract of fakeram7_2048x39
LINK_MACRO_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def
# block abstract whose M1-M4 and implant hole must cover the keep-out and reach the die edges, and
# whose obstructions must keep every signal pin's access channel free (spacing from $(TECH_LEF))
ABSTRACT_LEF ?= $(PNR_DIR)/views/rut.lef
# routed layout it was written from: no metal of it may lie in the abstract's free space unseen
ABSTRACT_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def

# fails on a non-zero count of routed shapes that overlap or crowd the kit abstract's obstruction
# and straps; the count and the worst shapes go to $(CHECKS_DIR)/link_macro.json
# and states the requirement on the delivered memory against the derived abstract $(LINK_LEF) that
# the layout was routed against (its M4 keep-off, the layout's reach plus spacing, the margin)
link-macro-check:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_link_macro.py $(LINK_MACRO_DEF) --derived-lef $(LINK_LEF) --json $(CHECKS_DIR)/link_macro.json

# the planted via on a kit strap and the release-1.1 via centred on its pin must fail; the escapes of
# R5-1's trials (wrong-way M4, VIA45 outside the pin edge, via along the pin) pass this check
link-macro-check-fail: $(LINK_LEF)
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_via.def
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_overhang.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_legal.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_escape.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_along.def
	@mkdir -p $(LINK_MACRO_FAIL_DIR)
	sed 's/RECT 0\.300 /RECT 0.200 /' $(LINK_LEF) > $(LINK_MACRO_FAIL_DIR)/derived_narrow.lef
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_via.def \
	  --derived-lef $(LINK_MACRO_FAIL_DIR)/derived_narrow.lef > $(LINK_MACRO_FAIL_DIR)/narrow.log
	grep -F -e 'needs 0.216 um kept off with the 0.072 um spacing; the derived abstract' $(LINK_MACRO_FAIL_DIR)/narrow.log
	sed 's/RECT 0\.000 0\.048 0\.024 0\.072 ;/RECT 0.000 0.096 0.024 0.120 ;/' $(LINK_LEF) > $(LINK_MACRO_FAIL_DIR)/derived_pin.lef
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_legal.def \
	  --derived-lef $(LINK_MACRO_FAIL_DIR)/derived_pin.lef > $(LINK_MACRO_FAIL_DIR)/pin.log
	grep -F -e '1 signal pins differ from the kit' $(LINK_MACRO_FAIL_DIR)/pin.log
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_legal.def --derived-lef $(LINK_LEF)
	@echo "link-macro-check-fail: fails on the planted via and the 1.1 pin via, on a derived abstract keeping" \
	  "0.200 um against the 0.216 um the via case needs and on one with rd_out[0] moved; passes on the" \
	  "three escapes of R5-1's trials and on the legal case against the derived abstract"

# The run's report on the final DEF for sign-off (R6-5): the check fails on this layout by the open
# item R5-1, so its exit status 1 is the listed miss; the report must then be complete and of this
# DEF (scripts/link_macro_doc.py --verify), and any other status, a crash or a missing report fails.
# make signoff runs it; the excerpt lists its result as a miss.
link-macro-miss:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/link_macro.json
	$(PYTHON) scripts/check_link_macro.py $(LINK_MACRO_DEF) --derived-lef $(LINK_LEF) \
	  --json $(CHECKS_DIR)/link_macro.json --limit 3; status=$$?; \
	  echo "link-macro-miss: check_link_macro.py exit $$status (0 pass, 1 the listed miss)"; test $$status -le 1
	$(PYTHON) scripts/link_macro_doc.py --json $(CHECKS_DIR)/link_macro.json --def $(LINK_MACRO_DEF) --verify

# The link-memory section of doc/integration.rst (R6-4) against the run's report: it must equal what
# scripts/link_macro_doc.py makes of $(CHECKS_DIR)/link_macro.json, and that report must be of
# $(LINK_MACRO_DEF); README's DRC, LVS, routing row and open item R5-1 must carry its figures (R6-5).
# Needs make link-macro-check (or link-macro-miss) on the final DEF first.
LINK_MACRO_DOC = $(PYTHON) scripts/link_macro_doc.py --json $(CHECKS_DIR)/link_macro.json --def $(LINK_MACRO_DEF)
link-macro-doc:
	$(LINK_MACRO_DOC) --doc doc/integration.rst --check --readme README.md

link-macro-doc-write:
	$(LINK_MACRO_DOC) --doc doc/integration.rst --write

# Release 1.1's section against the run's report must fail on the reach line, the current section
# against a report of another layout (the legal case DEF) must fail on the digest, and release 1.2's
# README row (no view, no R5-1 figure) must fail on the view. Needs the
# run's report, so it runs in the release run, not in CI (link-macro-doc-case is CI's).
link-macro-doc-fail:
	@mkdir -p $(LINK_MACRO_FAIL_DIR)
	! $(LINK_MACRO_DOC) --doc tests/cases/link_macro_doc_stale.rst --check > $(LINK_MACRO_FAIL_DIR)/doc_stale.log
	grep -F -e '-     - 0.072 + 0.072 = 0.144 um' $(LINK_MACRO_FAIL_DIR)/doc_stale.log
	! $(PYTHON) scripts/link_macro_doc.py --json $(CHECKS_DIR)/link_macro.json --def tests/cases/link_macro_legal.def \
	  --doc doc/integration.rst --check > $(LINK_MACRO_FAIL_DIR)/doc_layout.log
	grep -F -e 'rerun make link-macro-check on this layout' $(LINK_MACRO_FAIL_DIR)/doc_layout.log
	! $(LINK_MACRO_DOC) --doc doc/integration.rst --check --readme tests/cases/link_macro_readme_stale.md \
	  > $(LINK_MACRO_FAIL_DIR)/doc_readme.log
	grep -F -e "the DRC, LVS, routing row lacks 'judged against the derived abstract" $(LINK_MACRO_FAIL_DIR)/doc_readme.log
	@echo "link-macro-doc-fail: the release 1.1 section, a report of another layout and release 1.2's README" \
	  "row failed, each for its reason"

# CI's test of the section generator without a layout: the report of the planted via case must give
# the committed section of tests/cases/link_macro_doc_via.rst, the same section with one figure
# changed must fail on it, the report against another DEF must fail on the digest, and the report
# of a check that could not run (absent DEF) must fail link-macro-miss's verification.
link-macro-doc-case: $(LINK_LEF)
	@mkdir -p $(LINK_MACRO_FAIL_DIR)
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_via.def --derived-lef $(LINK_LEF) \
	  --json $(LINK_MACRO_FAIL_DIR)/via.json > $(LINK_MACRO_FAIL_DIR)/via.log
	$(PYTHON) scripts/link_macro_doc.py --json $(LINK_MACRO_FAIL_DIR)/via.json --def tests/cases/link_macro_via.def \
	  --doc tests/cases/link_macro_doc_via.rst --check
	sed 's/^     - 0.144 um$$/     - 0.120 um/' tests/cases/link_macro_doc_via.rst > $(LINK_MACRO_FAIL_DIR)/doc_via_edited.rst
	! $(PYTHON) scripts/link_macro_doc.py --json $(LINK_MACRO_FAIL_DIR)/via.json --def tests/cases/link_macro_via.def \
	  --doc $(LINK_MACRO_FAIL_DIR)/doc_via_edited.rst --check > $(LINK_MACRO_FAIL_DIR)/doc_via_edited.log
	grep -F -e '-     - 0.120 um' $(LINK_MACRO_FAIL_DIR)/doc_via_edited.log
	! $(PYTHON) scripts/link_macro_doc.py --json $(LINK_MACRO_FAIL_DIR)/via.json --def tests/cases/link_macro_legal.def \
	  --verify > $(LINK_MACRO_FAIL_DIR)/via_layout.log
	grep -F -e 'rerun make link-macro-check on this layout' $(LINK_MACRO_FAIL_DIR)/via_layout.log
	! $(PYTHON) scripts/check_link_macro.py tests/cases/absent.def --derived-lef $(LINK_LEF) \
	  --json $(LINK_MACRO_FAIL_DIR)/absent.json > /dev/null
	! $(PYTHON) scripts/link_macro_doc.py --json $(LINK_MACRO_FAIL_DIR)/absent.json --def tests/cases/link_macro_via.def \
	  --verify > $(LINK_MACRO_FAIL_DIR)/absent.log
	grep -F -e 'the check did not measure the layout in full' $(LINK_MACRO_FAIL_DIR)/absent.log
	@echo "link-macro-doc-case: the via case's section equals its report; an edited figure, another layout" \
	  "and a report of a check that could not run failed"

abstract-check:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_LEF) --tech $(TECH_LEF) --def $(ABSTRACT_DEF) \
	  --json $(CHECKS_DIR)/abstract.json

# the release-1.0 abstract (hole 1.08 um short of both edges) and an abstract open on M2 must fail;
# the abstract with the hole at the die corner must pass. The release-1.1 abstract (all 219 signal
# pins under the M4/M5 obstruction) and one with an obstruction in two pin channels must fail, with
# the count of channel faults each must show; the trimmed abstract with its channels cut must pass,
# and fail against a layout with a wire in a channel the abstract shows free.
abstract-check-fail:
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_1.0.lef --tech $(TECH_LEF)
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_open.lef --tech $(TECH_LEF)
	$(PYTHON) scripts/check_abstract.py tests/cases/abstract_hole.lef --tech $(TECH_LEF)
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_1.1.lef --tech $(TECH_LEF) --limit 3 \
	  --json $(CHECKS_DIR)/abstract_1.1.json
	$(PYTHON) -c 'import json, sys; n = json.load(open(sys.argv[1]))["figures"]["channel_faults"]; \
	  print(f"abstract-check-fail: {n} channel faults on the 1.1 abstract"); sys.exit(n != 219)' \
	  $(CHECKS_DIR)/abstract_1.1.json
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_channel_short.lef --tech $(TECH_LEF) \
	  --json $(CHECKS_DIR)/abstract_channel_short.json
	$(PYTHON) -c 'import json, sys; n = json.load(open(sys.argv[1]))["figures"]["channel_faults"]; \
	  sys.exit(n != 2)' $(CHECKS_DIR)/abstract_channel_short.json
	$(PYTHON) scripts/check_abstract.py tests/cases/abstract_channels.lef --tech $(TECH_LEF)
	$(PYTHON) scripts/check_abstract.py tests/cases/abstract_channels.lef --tech $(TECH_LEF) \
	  --def tests/cases/abstract_layout_legal.def
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_channels.lef --tech $(TECH_LEF) \
	  --def tests/cases/abstract_layout_hidden.def
	@echo "abstract-check-fail: fails on the 1.0, the open, the 1.1 (219 pins under OBS) and the short-channel" \
	  "abstract and on a wire hidden in a channel, passes on the hole at the die corner and on the abstract" \
	  "with its pin channels alone and with its legal layout"
