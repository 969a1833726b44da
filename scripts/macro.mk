# Link memory against the kit's abstract (R4-8, R5-1), the block abstract's keep-out hole (R4-1) and
# its pin-access channels (R5-5); included by the top Makefile. No target has a layout prerequisite,
# so none of them can rebuild a layout: a missing DEF or LEF fails in the script.

.PHONY: link-macro-check link-macro-check-fail abstract-check abstract-check-fail

CHECKS_DIR ?= build/checks
# routed layout measured against the kit abstract of fakeram7_2048x39
LINK_MACRO_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def
# block abstract whose M1-M4 and implant hole must cover the keep-out and reach the die edges, and
# whose obstructions must keep every signal pin's access channel free (spacing from $(TECH_LEF))
ABSTRACT_LEF ?= $(PNR_DIR)/views/rut.lef
# routed layout it was written from: no metal of it may lie in the abstract's free space unseen
ABSTRACT_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def

# fails on a non-zero count of routed shapes that overlap or crowd the kit abstract's obstruction
# and straps; the count and the worst shapes go to $(CHECKS_DIR)/link_macro.json
link-macro-check:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_link_macro.py $(LINK_MACRO_DEF) --json $(CHECKS_DIR)/link_macro.json

# the planted via on a kit strap and the release-1.1 via centred on its pin must fail; the escapes of
# R5-1's trials (wrong-way M4, VIA45 outside the pin edge, via along the pin) pass this check
link-macro-check-fail:
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_via.def
	! $(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_overhang.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_legal.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_escape.def
	$(PYTHON) scripts/check_link_macro.py tests/cases/link_macro_along.def
	@echo "link-macro-check-fail: fails on the planted via and the 1.1 pin via, passes on the three escapes of R5-1's trials"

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
