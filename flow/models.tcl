# Timing models of the final layout, one mode and one corner a session (R5-3): MODEL=MODE_CORNER, e.g.
# MODEL=shift_ss writes $pnr_dir/views/models/rut_shift_ss.raw.lib and rut_shift_ss.resets.txt, from which
# flow/model_postpass.py writes $pnr_dir/views/rut_shift_ss.lib, the model that pairs with rut_shift_boundary.sdc.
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
# The model as write_timing_model gives it; flow/model_postpass.py then counts the reset arcs from the pin
# (R6-1) and writes $out (flow/models.mk).
set raw $work_dir/$name.raw.lib
write_timing_model -library_name $name -cell_name rut $raw

# The ports this mode bounds by set_max_delay -ignore_clock_latency from the pin (the asynchronous resets of
# func, capture and mbist; none in shift), as the timer applied the SDC.
set applied $work_dir/$name.applied.sdc
write_sdc -no_timestamp $applied
set handle [open $applied]
set applied_text [string map [list "\\\n" " "] [read $handle]]
close $handle
set resets {}
foreach command [split $applied_text \n] {
  if {![regexp {^set_max_delay\M} $command] || ![regexp -- {-ignore_clock_latency\M} $command]} continue
  if {![regexp -- {-from (\[list (\s*\[get_ports \{[^\}]*\}\])+\s*\]|\[get_ports \{[^\}]*\}\])} $command -> from]} continue
  if {[regexp -- {-to\M} $command]} { error "models: $name: set_max_delay -ignore_clock_latency from a port with -to: $command" }
  foreach {whole list} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] { lappend resets {*}$list }
}
set handle [open $work_dir/$name.resets.txt w]
puts $handle "# Ports of $name under set_max_delay -ignore_clock_latency from the pin: written by flow/models.tcl."
puts $handle [join [lsort -unique $resets] \n]
close $handle
# Boundary-net guard for the input hold arcs (R6-1). write_timing_model characterises an input's arcs from an
# ideal ramp at the pin; a driver with output resistance (the chip's, at least as strong as BUFx2_ASAP7_75t_L,
# signoff/rut.limits.toml) reaches the far end of the pin's RC net sooner after its own 50% point: on the longest
# boundary nets (release 1.2: scan_in[11], 11.6 fF) the ramp gives the first stage 7.7 ps more delay at SS, so the
# model's hold arc asked less than the block needs. Per data input, from its input delay to the earliest rise and
# fall at its first stage (a single-input load's outputs, any other load's pin): with ideal ramps of 0 to 160 ps
# at the pin, then with BUFx2_ASAP7_75t_L driving the routed net. flow/model_postpass.py adds to the pin's hold
# tables the guard: the driver's delay into the model's lumped pin capacitance plus the ramp delay at that
# driver's slew (what a timer reads from the model), less the driver-to-first-stage delay on the routed net (what
# the block has), floored at 0. A stronger driver is nearer the ramp, so the BUFx2 guard bounds it.
set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
set guard_ports {}
foreach port [get_ports -filter "direction == input"] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set points {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    # a register, a macro or a cell of several inputs (whose output another input may set) is measured at the
    # load pin, a single-input cell (the input buffers) at its outputs
    # (pin, 1 where the pin's edge is the port's opposite: an inverter's output)
    set inputs [llength [get_pins -of_objects $cell -filter "direction == input"]]
    if {[get_property $lib_cell is_sequential] || [get_property $cell is_macro] || $inputs != 1
        || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      lappend points [list $load 0]
    } else {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend points [list $out [get_property $lib_cell is_inverter]]
      }
    }
  }
  if {[llength $points]} { dict set guard_ports $port_name $points }
}
proc first_stage {port points} {
  # earliest arrival at the first stage of each edge at the port, less the port's input delay (its arrival before
  # a driver)
  set pin [get_ports $port]
  set at [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  set found {}
  foreach edge {rise fall} other {fall rise} {
    set times {}
    foreach item $points {
      lassign $item point swap
      set arrival [get_property $point arrival_min_[expr {$swap ? $other : $edge}]]
      if {[string is double -strict $arrival] && abs($arrival) < 1e29} { lappend times [expr {$arrival - $at}] }
    }
    lappend found [expr {[llength $times] ? [format %.3f [tcl::mathfunc::min {*}$times]] : "none"}]
  }
  return $found
}
set ramps {0 10 20 40 80 160}
set ramp_delay {}
foreach ramp $ramps {
  set_input_transition $ramp [lmap port [dict keys $guard_ports] {get_ports $port}]
  dict for {port points} $guard_ports {
    lassign [first_stage $port $points] rise fall
    dict lappend ramp_delay $port,rise $rise
    dict lappend ramp_delay $port,fall $fall
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [lmap port [dict keys $guard_ports] {get_ports $port}]
set handle [open $work_dir/$name.hold_guard.txt w]
puts $handle "# First-stage delays of the data inputs of $name: written by flow/models.tcl; times in ps, from the port's input"
puts $handle "# delay to the first stage's earliest arrival of a rise and a fall at the port, with BUFx2_ASAP7_75t_L at the pin (driver) and with"
puts $handle "# an ideal ramp of each slew (ramp_rise, ramp_fall); flow/model_postpass.py makes the hold guard from them."
puts $handle "ramps $ramps"
set guarded 0
dict for {port points} $guard_ports {
  set driver [first_stage $port $points]
  set rise [dict get $ramp_delay $port,rise]
  set fall [dict get $ramp_delay $port,fall]
  if {"none" in [concat $driver $rise $fall]} continue
  puts $handle "port $port driver $driver ramp_rise $rise ramp_fall $fall"
  incr guarded
}
puts $handle "end $guarded ports"
close $handle

puts "models: $name of $stage written to $raw; first-stage delays of $guarded inputs; reset ports counted from the pin: [expr {[llength $resets] ? [join [lsort -unique $resets] { }] : {none}}]"
