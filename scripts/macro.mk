# Link memory against the kit's abstract (issue #12, R4-8) and the block abstract's keep-out hole
# (R4-1); included by the top Makefile. No target has a layout prerequisite, so none of them can
# rebuild a layout: a missing DEF or LEF fails in the script.

.PHONY: link-macro-check link-macro-check-fail abstract-check abstract-check-fail

CHECKS_DIR ?= build/checks
# routed layout measured against the kit abstract of fakeram7_2048x39
LINK_MACRO_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def
# block abstract whose M1-M4 and implant hole must cover the keep-out and reach the die edges
ABSTRACT_LEF ?= $(PNR_DIR)/views/rut.lef

# fails on a non-zero count of routed shapes that overlap or crowd the kit abstract's obstruction
# and straps; the count and the worst shapes go to $(CHECKS_DIR)/link_macro.json
link-macro-check:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_link_macro.py $(LINK_MACRO_DEF) --json $(CHECKS_DIR)/link_macro.json

# the planted via on a kit strap must fail; the case with only legal shapes must pass
link-macro-check-fail:
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_via.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_legal.def
	@echo "link-macro-check-fail: fails on the planted via, passes on the legal case"

abstract-check:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_LEF) --json $(CHECKS_DIR)/abstract.json

# the release-1.0 abstract (hole 1.08 um short of both edges) and an abstract open on M2 must fail;
# the abstract with the hole at the die corner must pass
abstract-check-fail:
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_1.0.lef
	! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_open.lef
	$(PYTHON) scripts/check_abstract.py tests/cases/abstract_hole.lef
	@echo "abstract-check-fail: fails on the 1.0 and the open abstract, passes on the hole at the die corner"
