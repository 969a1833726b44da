# rut synthesis at the SS corner (gatesyn); writes $env(SYNTH_DIR)/rut.v, rut.sdc and reports.

set out_dir $::env(SYNTH_DIR)
set lanes $::env(LANES)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries: standard cells first, since the first file sets the units; macros last
read_liberty {*}$::env(LIBS_SS_LVT)
read_liberty {*}$::env(LIBS_SS_SLVT)
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Thin x1p and xp cells crowd the pins (platform practice). DFFHQx4 has no scan twin and SDF*
# are placed by the scan swap after floorplan. Latches and clock gates come from the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DLL*_ASAP7* DHL*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources: package first, then every other RTL file
set rtl_files [list rtl/rut_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/rut_pkg.sv"} {
    lappend rtl_files $file
  }
}
read_rtl -top rut -parameter LANES=$lanes {*}$rtl_files

# Registers pair by name with the RTL for signoff's rtl check and eqcheck.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints: the functional mode, as layout and signoff read it
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff flow/sdc/rut.sdc

# Best of 8 draws by the estimate (FLOW-047): one draw varies by some 2% of the logic either way,
# and the frozen outline leaves little utilisation below the floorplan's 55% bound
# (runs/utilisation-frozen-outline.rst: one draw 55.28%, best of 8 54.99%)
synthesize -effort high -tries 8 -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/rut.v
write_register_record $out_dir/registers.txt
