# Timing models of the final layout, one mode and one corner a session (R5-3): MODEL=MODE_CORNER, e.g.
# MODEL=shift_ss writes $pnr_dir/views/rut_shift_ss.lib, the model that pairs with rut_shift_boundary.sdc.
# Modes func, shift, capture, mbist; corners ss, tt, ff.

source flow/common.tcl
source flow/backend.tcl

if {![info exists ::env(MODEL)] || ![regexp {^(func|shift|capture|mbist)_(ss|tt|ff)$} $::env(MODEL) -> mode corner]} {
  error "models: MODEL must be MODE_CORNER (modes func shift capture mbist, corners ss tt ff)"
}
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "9_final"}]
set views_dir $pnr_dir/views
set work_dir $views_dir/models
file mkdir $work_dir
set name rut_${mode}_$corner
set out $views_dir/$name.lib

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# One corner a session: with several loaded, the fast model would take the slow clock-to-output.
set upper [string toupper $corner]
foreach lib [concat $::env(LIBS_${upper}_LVT) $::env(LIBS_${upper}_SLVT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $pnr_dir/$stage.odb
read_spef $pnr_dir/$stage.spef

# The model would count the SDC's input driver into every arc, the clock's too, and the integrator adds its
# own; the SDC is read here without set_driving_cell (a copy a session, as sessions run side by side).
set original [open flow/sdc/rut.sdc]
set text [read $original]
close $original
set sdc_copy $work_dir/${name}_without_drivers.sdc
set copy [open $sdc_copy w]
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
if {$dropped != 1} {
  error "models: expected one set_driving_cell line in flow/sdc/rut.sdc, found $dropped"
}

# The mode as sign-off reads it after the tree: test controls held (scan_en timed as data in shift), port
# budgets against this tree, clocks propagated.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::FLOW_TEST_FREE 0
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
write_timing_model -library_name $name -cell_name rut $out
puts "models: $name of $stage written to $out"
