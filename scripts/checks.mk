# Own checks of the layout and the check-fail demonstration; included by the top Makefile.

.PHONY: checks check-fail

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
	@echo "check-fail: every check failed on its bad input"
