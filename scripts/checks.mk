# Own checks of the layout and the check-fail demonstration; included by the top Makefile.

.PHONY: checks checks-final check-fail

# own checks on the current layout
CHECK = $(PYTHON) scripts/check_
checks: $(PNR_DIR)/5_scan_stitch.odb
	$(CHECK)vt.py $(PNR_DIR)/5_scan_stitch.def
	$(CHECK)keepout.py $(PNR_DIR)/5_scan_stitch.def
	$(CHECK)ports.py $(PNR_DIR)/5_scan_stitch.def
	$(CHECK)utilisation.py $(PNR_DIR)/2_scan_swap.def
	$(CHECK)macros.py $(PNR_DIR)/1_floorplan.def
	$(CHECK)scan.py $(PNR_DIR)/scan_chains.txt
	$(CHECK)power_sources.py signoff/rut.toml $(PNR_DIR)/power_sources.toml
	$(CHECK)spares.py $(PNR_DIR)/5_scan_stitch.def
	$(CHECK)pin_map.py --def $(PNR_DIR)/5_scan_stitch.def

# every own check on the final routed layout and its chain file, from the signoff recipe; no
# prerequisites, so that it never rebuilds a layout: a missing input fails in the script
CHECKS_DIR ?= build/checks
CHECKS_FINAL_STAGE ?= $(FINAL_STAGE)
checks-final:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK)final.py --def $(PNR_DIR)/$(CHECKS_FINAL_STAGE).def --floorplan $(PNR_DIR)/2_scan_swap.def \
	  --chains $(PNR_DIR)/scan_chains.txt --config signoff/rut.toml --feed $(PNR_DIR)/power_sources.toml \
	  --netlist $(PNR_DIR)/$(CHECKS_FINAL_STAGE).v --lef $(PNR_DIR)/views/rut.lef \
	  --json $(CHECKS_DIR)/final.json --log $(CHECKS_DIR)/final.log

# each check must fail on its bad input
check-fail:
	! $(CHECK)vt.py tests/cases/vt_slvt.def
	! $(CHECK)keepout.py tests/cases/keepout_cell.def
	! $(CHECK)keepout.py tests/cases/keepout_rail.def
	! $(CHECK)keepout.py tests/cases/keepout_unblocked.def
	! $(CHECK)ports.py tests/cases/ports_edges.def
	! $(CHECK)utilisation.py tests/cases/utilisation_low.def
	! $(CHECK)macros.py tests/cases/macros_keepout.def
	! $(CHECK)scan.py tests/cases/scan_unbalanced.txt
	! $(CHECK)power_sources.py tests/cases/power_sources_moved.toml $(PNR_DIR)/power_sources.toml
	! $(CHECK)keepout.py tests/cases/keepout_m3_wire.def
	! $(CHECK)keepout.py tests/cases/keepout_via.def
	! $(CHECK)keepout.py tests/cases/keepout_wire_edge.def
	! $(CHECK)keepout.py tests/cases/keepout_unparsed.def
	! $(CHECK)keepout.py tests/cases/keepout_strip.def
	! $(CHECK)ports.py tests/cases/ports_layer.def
	! $(CHECK)scan.py --chains 2 tests/cases/scan_no_lockup.txt
	! $(CHECK)scan.py --chains 2 --def tests/cases/scan_cells.def tests/cases/scan_cells.txt
	! $(CHECK)power_sources.py tests/cases/power_sources_offstrap.toml tests/cases/power_sources_offstrap.toml \
	  --def tests/cases/power_sources_straps.def
	$(CHECK)scan_netlist.py tests/cases/scan_netlist_good.v tests/cases/scan_netlist.txt
	! $(CHECK)scan_netlist.py tests/cases/scan_netlist_no_lockup.v tests/cases/scan_netlist.txt
	! $(CHECK)scan_netlist.py tests/cases/scan_netlist_spare.v tests/cases/scan_netlist.txt
	! $(CHECK)scan_netlist.py tests/cases/scan_netlist_unparsed.v tests/cases/scan_netlist.txt
	! $(CHECK)scan_netlist.py tests/cases/absent.v tests/cases/scan_netlist.txt
	! $(CHECK)spares.py tests/cases/spares_untied.def
	! $(CHECK)spares.py tests/cases/spares_far.def
	! $(CHECK)spares.py tests/cases/spares_logic_load.def
	! $(CHECK)spares.py tests/cases/spares_open_output.def
	! $(CHECK)spares.py tests/cases/spares_placed.def
	! $(CHECK)spares.py tests/cases/spares_halo.def
	! $(CHECK)spares.py tests/cases/spares_keepout.def
	! $(CHECK)spares.py tests/cases/spares_master.def
	! $(CHECK)final.py --def tests/cases/absent.def --floorplan $(PNR_DIR)/2_scan_swap.def --chains $(PNR_DIR)/scan_chains.txt \
	  --config signoff/rut.toml --feed $(PNR_DIR)/power_sources.toml --netlist tests/cases/scan_netlist_good.v \
	  --lef tests/cases/abstract_hole.lef --json build/checks-fail/final.json --log build/checks-fail/final.log
	@echo "check-fail: every check failed on its bad input"
