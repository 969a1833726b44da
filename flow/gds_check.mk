# GDS repeatability and layout compare (review R4-6); included by the top Makefile after flow/backend.mk,
# whose GDS variables it uses. No target here depends on a layout stage: the routed DEF is a prerequisite
# as a plain build/ file, and the reference GDS is checked for, not made.
#
#   gds-repeat       two builds of the GDS from one routed DEF give equal SHA-256 digests
#   gds-repeat-fail  the same with the release 1.0 writer, which must be seen to differ
#   gds-compare      rebuild the GDS, equal digest to $(PNR_DIR)/rut.gds and XOR with zero differences
#   gds-xor-fail     scripts/gds_xor.py must fail on a copy of $(PNR_DIR)/rut.gds with one planted box

GDS_DEF := $(PNR_DIR)/$(FINAL_STAGE).def
GDS_REF := $(PNR_DIR)/rut.gds
GDS_REPEAT_DIR ?= build/gds-repeat
GDS_REPEAT_FAIL_DIR ?= build/gds-repeat-fail
GDS_COMPARE_DIR ?= build/handoff-gds
GDS_XOR_FAIL_DIR ?= build/gds-xor-fail
# writer of release 1.0 (dates of the run, relative LEF paths), for the seen-to-fail case of gds-repeat
GDS_WRITER_1_0 := d48dc2ccff97a1a9f83daf5f00dc557a81358c49:flow/gds.py
GDS_XOR = $(GDS_PYTHON) scripts/gds_xor.py --top rut

GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# gds_write: script, DEF, output GDS, LEFs; the arguments of the $(PNR_DIR)/rut.gds rule in flow/backend.mk
gds_write = $(GDS_PYTHON) $(1) --def $(2) --top rut \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(4) \
  --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(3)

# gds_two_builds: script, folder. Build a runs in the repository root with the paths as make gives
# them; build b runs 2 s later, in its own folder, with absolute paths and another time zone, so that a
# date, a path or a working-folder dependence shows in the digest. A failed build fails the recipe.
define gds_two_builds
@rm -rf $(2); mkdir -p $(2)/a $(2)/b
@$(call gds_write,$(1),$(GDS_DEF),$(2)/a/rut.gds,$(GDS_LEFS)) > $(2)/a/gds.log 2>&1 || (tail -20 $(2)/a/gds.log; exit 1)
@sleep 2
@cd $(2)/b && TZ=Asia/Tokyo $(call gds_write,$(abspath $(1)),$(abspath $(GDS_DEF)),rut.gds,$(abspath $(GDS_LEFS))) \
  > gds.log 2>&1 || (tail -20 gds.log; exit 1)
@cd $(2) && sha256sum a/rut.gds b/rut.gds > digests.sha256
endef
# digests of the two builds as $1 and $2 of the shell
gds_digests = set -- $$(cut -d' ' -f1 $(1)/digests.sha256)

.PHONY: gds-repeat gds-repeat-fail gds-compare gds-xor-fail

gds-repeat: $(GDS_DEF)
	$(call gds_two_builds,flow/gds.py,$(GDS_REPEAT_DIR))
	@$(call gds_digests,$(GDS_REPEAT_DIR)); \
  if [ "$$1" = "$$2" ]; then echo "gds-repeat: PASS two builds of $(GDS_DEF), sha256 $$1 in both"; \
  else echo "gds-repeat: FAIL two builds of $(GDS_DEF) differ: a $$1, b $$2"; exit 1; fi

# The release 1.0 writer, through the same two builds, must give two digests.
gds-repeat-fail: $(GDS_DEF)
	@rm -rf $(GDS_REPEAT_FAIL_DIR); mkdir -p $(GDS_REPEAT_FAIL_DIR)
	@git show $(GDS_WRITER_1_0) > $(GDS_REPEAT_FAIL_DIR)/gds_1_0.py
	$(call gds_two_builds,$(GDS_REPEAT_FAIL_DIR)/gds_1_0.py,$(GDS_REPEAT_FAIL_DIR)/run)
	@$(call gds_digests,$(GDS_REPEAT_FAIL_DIR)/run); \
  if [ "$$1" != "$$2" ]; then echo "gds-repeat-fail: PASS the release 1.0 writer gave two digests: a $$1, b $$2"; \
  else echo "gds-repeat-fail: FAIL the release 1.0 writer gave one digest, $$1: the repeat check would not see its faults"; exit 1; fi

# gds_compare: the GDS built again from the routed DEF must equal, byte for byte and by XOR on every
# layer, $(GDS_REF), the GDS that sign-off judged. Both parts always run; one summary line.
define gds_compare
@test -f $(GDS_REF) || { echo "gds-compare: FAIL no reference layout $(GDS_REF)"; exit 1; }
@rm -rf $(GDS_COMPARE_DIR); mkdir -p $(GDS_COMPARE_DIR)
@$(call gds_write,flow/gds.py,$(GDS_DEF),$(GDS_COMPARE_DIR)/rut.gds,$(GDS_LEFS)) > $(GDS_COMPARE_DIR)/gds.log 2>&1 \
  || { tail -20 $(GDS_COMPARE_DIR)/gds.log; echo "gds-compare: FAIL GDS build"; exit 1; }
@ref=$$(sha256sum < $(GDS_REF) | cut -d' ' -f1); new=$$(sha256sum < $(GDS_COMPARE_DIR)/rut.gds | cut -d' ' -f1); \
  $(GDS_XOR) $(GDS_REF) $(GDS_COMPARE_DIR)/rut.gds > $(GDS_COMPARE_DIR)/xor.log 2>&1; xor=$$?; \
  verdict=$$(tail -1 $(GDS_COMPARE_DIR)/xor.log); \
  if [ "$$ref" = "$$new" ]; then digest="sha256 $$ref equal"; else digest="sha256 differs ($$ref reference, $$new rebuilt)"; fi; \
  if [ "$$ref" = "$$new" ] && [ $$xor -eq 0 ]; then \
    echo "gds-compare: PASS $(GDS_COMPARE_DIR)/rut.gds against $(GDS_REF): $$digest; $$verdict"; \
  else grep -v " xor      0 polygons .* differ 0" $(GDS_COMPARE_DIR)/xor.log | tail -20; \
    echo "gds-compare: FAIL $(GDS_COMPARE_DIR)/rut.gds against $(GDS_REF): $$digest; XOR exit $$xor: $$verdict"; exit 1; fi
endef

gds-compare: $(GDS_DEF)
	$(gds_compare)

# One 1 x 1 um box on M3 (30/0) in the top cell of a copy; scripts/gds_xor.py must report differences
# (exit 1, not an error exit 2) and name layer 30/0.
gds-xor-fail:
	@test -f $(GDS_REF) || { echo "gds-xor-fail: FAIL no reference layout $(GDS_REF)"; exit 1; }
	@rm -rf $(GDS_XOR_FAIL_DIR); mkdir -p $(GDS_XOR_FAIL_DIR)
	@$(GDS_XOR) --plant --plant-layer 30/0 --plant-box 10,10,11,11 $(GDS_REF) $(GDS_XOR_FAIL_DIR)/planted.gds
	@$(GDS_XOR) $(GDS_REF) $(GDS_XOR_FAIL_DIR)/planted.gds > $(GDS_XOR_FAIL_DIR)/xor.log 2>&1; xor=$$?; \
  if [ $$xor -eq 1 ] && grep -q "layer  30/0 .* xor      1 polygons     1.000000 um2" $(GDS_XOR_FAIL_DIR)/xor.log; then \
    echo "gds-xor-fail: PASS gds_xor.py failed on the planted box: $$(grep '30/0 ' $(GDS_XOR_FAIL_DIR)/xor.log | sed 's/  */ /g'); $$(tail -1 $(GDS_XOR_FAIL_DIR)/xor.log)"; \
  else cat $(GDS_XOR_FAIL_DIR)/xor.log; echo "gds-xor-fail: FAIL gds_xor.py exit $$xor on the planted box"; exit 1; fi
