# Pin map (R5-2): the final DEF and the abstract against flow/pin_map.toml, the pin table of
# doc/integration.rst against the map, and the planted cases each check must fail on. Included by the
# top Makefile. No target has a layout prerequisite, so none rebuilds a layout: a missing DEF or LEF
# fails in the script.

.PHONY: pin-map-check pin-map-check-fail pin-map-floorplan-fail pin-map-doc pin-map-doc-write

PIN_MAP ?= flow/pin_map.toml
PIN_MAP_CHECK = $(PYTHON) scripts/check_pin_map.py --map $(PIN_MAP)
PIN_MAP_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def
# the built abstract; PIN_MAP_LEF=handoff/rut.lef checks the committed one
PIN_MAP_LEF ?= $(PNR_DIR)/views/rut.lef
PIN_MAP_FAIL_DIR ?= build/checks-fail/pin-map
CHECKS_DIR ?= build/checks

# every signal pin of the final DEF and of the abstract where the map puts it
pin-map-check:
	@mkdir -p $(CHECKS_DIR)
	$(PIN_MAP_CHECK) --def $(PIN_MAP_DEF) --lef $(PIN_MAP_LEF) --json $(CHECKS_DIR)/pin_map.json

# Each planted case must fail for its reason (its fault line is grepped from the check's output; no
# comma in the text, which would end the call's argument), and
# the trimmed DEF and LEF of the 1.2 map must pass. Cases: tests/cases/pin_map_*.
pin_map_expect = ! $(1) > $(PIN_MAP_FAIL_DIR)/$(2).log && grep -F -e $(3) $(PIN_MAP_FAIL_DIR)/$(2).log
pin-map-check-fail:
	@mkdir -p $(PIN_MAP_FAIL_DIR)
	$(PIN_MAP_CHECK) --def tests/cases/pin_map_good.def --lef tests/cases/pin_map_good.lef > $(PIN_MAP_FAIL_DIR)/good.log
	$(call pin_map_expect,$(PIN_MAP_CHECK) --def tests/cases/pin_map_swapped.def,swapped,'DEF: dec_data[13] and dec_data[14] swapped')
	$(call pin_map_expect,$(PIN_MAP_CHECK) --lef tests/cases/pin_map_layer.lef,layer,'LEF: vic_data[5] on M5')
	$(call pin_map_expect,$(PIN_MAP_CHECK) --def tests/cases/pin_map_missing.def,missing,'DEF: tdo of the map (tap) is missing')
	$(call pin_map_expect,$(PIN_MAP_CHECK) --def tests/cases/pin_map_strap.def,strap,'escape: scan_in[4] (scan_in): VSS wire on M5')
	$(call pin_map_expect,$(PIN_MAP_CHECK) --lef tests/cases/pin_map_unread.lef,unread,'unread line in pin ins_valid: MUSTJOIN')
	$(call pin_map_expect,$(PIN_MAP_CHECK) --def tests/cases/pin_map_release_1.1.def,release_1.1,'DEF: dec_data[0] is PLACED')
	$(call pin_map_expect,$(PYTHON) scripts/check_pin_map.py --map tests/cases/pin_map_offgrid.toml --lef tests/cases/pin_map_good.lef,offgrid,'start 61.35 um is off the M4 tracks')
	$(call pin_map_expect,$(PYTHON) scripts/pin_map.py doc --check --doc tests/cases/pin_map_doc_stale.rst,doc_stale,'-     - y = 69.228')
	@echo "pin-map-check-fail: each planted case failed for its reason, the 1.2 cases passed"

# The floorplan must stop on a map that lacks a port of the netlist and names one it lacks; runs the
# floorplan script alone into a scratch folder (needs the synthesized netlist).
pin-map-floorplan-fail:
	@mkdir -p $(PIN_MAP_FAIL_DIR)/pnr
	! PIN_MAP=tests/cases/pin_map_ports.toml PYTHON=$(PYTHON) PNR_DIR=$(PIN_MAP_FAIL_DIR)/pnr \
	  $(PNR_CMD) -log $(PIN_MAP_FAIL_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	grep -F -e 'netlist ports not in the map 1 (tdo), map ports not in the netlist 1 (tdo_n)' $(PIN_MAP_FAIL_DIR)/floorplan.log
	@echo "pin-map-floorplan-fail: the floorplan stopped on the map that differs from the netlist by a port"

# the pin table of doc/integration.rst ("Pins and layers") equals what the map gives
pin-map-doc:
	$(PYTHON) scripts/pin_map.py doc --check --map $(PIN_MAP) --doc doc/integration.rst

pin-map-doc-write:
	$(PYTHON) scripts/pin_map.py doc --write --map $(PIN_MAP) --doc doc/integration.rst
