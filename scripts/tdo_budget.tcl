# TDO budget (R4-4): clock-to-TDO at the port, one corner a session, on the routed netlist with its SPEF.
# Run in the timer ($(STA) of tools/commands.mk; make tdo-budget runs every corner), from the repository root:
#   TDO_CORNER=ss TDO_NETLIST=build/pnr/9_final.v TDO_SPEF=build/pnr/9_final.spef $(STA) -no_init -exit scripts/tdo_budget.tcl
# The corner's libraries come from the environment tools/tools.mk and flow/backend.mk export
# (LIBS_SS_LVT LIBS_SS_SLVT, LIBS_TT_*, LIBS_FF_*, MACRO_LIBS); only that corner is loaded, so a fast
# figure never carries a slow delay. Constraints: flow/sdc/rut.sdc in mode func as sign-off reads it after
# the tree (derates, BUFx2_ASAP7_75t_L on tck, 10 fF on tdo), clocks propagated.
#
# Prints one line a corner:
#   tdo-budget: CORNER clock-to-tdo max M ps min m ps; insertion to the TDO register max I ps;
#               left of the 20000 ps half period: H ps
# where the clock-to-TDO counts from the falling tck edge at the tck port to tdo (clock insertion, the
# register's clock-to-output and its wire to the pin), and H = 20000 - M. Fails (exit 1) on a missing
# input, a SPEF that leaves nets unannotated, or a report it cannot read.

proc fail {why} {
  puts "tdo-budget: FAIL $why"
  exit 1
}

foreach name {TDO_CORNER TDO_NETLIST TDO_SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
}
set corner [string tolower $::env(TDO_CORNER)]
if {$corner ni {ss tt ff}} { fail "corner $corner: one of ss tt ff" }
set upper [string toupper $corner]
set libs {}
foreach name [list LIBS_${upper}_LVT LIBS_${upper}_SLVT MACRO_LIBS] {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
  lappend libs {*}$::env($name)
}
foreach f [concat $libs [list $::env(TDO_NETLIST) $::env(TDO_SPEF)]] {
  if {![file readable $f]} { fail "cannot read $f" }
}

if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_verilog $::env(TDO_NETLIST)
  link_design rut
  read_spef $::env(TDO_SPEF)
} message]} {
  fail "$corner: reading the libraries, netlist or SPEF: $message"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::FLOW_TEST_FREE 0
if {[catch {read_sdc flow/sdc/rut.sdc} message]} { fail "$corner: read_sdc flow/sdc/rut.sdc: $message" }
set_propagated_clock [all_clocks]

# Every driver of a loaded net annotated, or the figure is not the routed one. The SPEF leaves out nets
# without a load (the full adders' unused CON outputs); those are counted and let pass.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "$corner: report_parasitic_annotation unreadable: [string range $annotation 0 200]"
}
set listed 0
set loaded {}
set unloaded 0
foreach line [lrange [split [string range $annotation [string first "unannotated drivers" $annotation] end] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "$corner: unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} { lappend loaded $name } else { incr unloaded }
}
if {$listed != $unannotated} { fail "$corner: $unannotated unannotated drivers reported, $listed listed" }
if {[llength $loaded]} { fail "$corner: [llength $loaded] drivers of loaded nets without parasitics: [lrange $loaded 0 4]" }

set tck [lindex [get_clocks tck] 0]
set fall [lindex [$tck waveform] 1]
if {$fall eq ""} { fail "$corner: tck has no falling edge" }
set fall [sta::time_sta_ui $fall]

# One path, the report read back: the launching edge (the TDO register is clocked by the inverted tck,
# which the report names tck' rise), the clock network to the register, the arrival at tdo.
proc tdo_path {side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -to [get_ports tdo] -format full -digits 3
  set report [sta::redirect_string_end]
  if {[info exists ::env(TDO_REPORT_DIR)]} {
    set handle [open [file join $::env(TDO_REPORT_DIR) tdo_${::corner}_$side.rpt] w]
    puts $handle $report
    close $handle
  }
  set edge ""
  set network ""
  set arrival ""
  foreach line [split $report \n] {
    if {$edge eq "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (tck \(fall edge\)|tck' \(rise edge\))} $line -> delay time]} {
      set edge $time
    } elseif {$network eq "" && $edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \(propagated\)} $line -> delay time]} {
      set network $delay
    } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
    }
  }
  if {$edge eq "" || $network eq "" || $arrival eq ""} {
    fail "$::corner: $side path to tdo unreadable (edge '$edge', network '$network', arrival '$arrival'): [string range $report 0 400]"
  }
  return [list $edge $network $arrival]
}

lassign [tdo_path max] edge_max insertion_max arrival_max
lassign [tdo_path min] edge_min insertion_min arrival_min
if {abs($edge_max - $fall) > 0.01 || abs($edge_min - $fall) > 0.01} {
  fail "$corner: path to tdo starts at $edge_max / $edge_min ps, not at the falling tck edge $fall ps"
}
set max [expr {$arrival_max - $edge_max}]
set min [expr {$arrival_min - $edge_min}]
set left [expr {$fall - $max}]
puts "tdo-budget: $corner: parasitics on every loaded net; $unloaded drivers of unloaded nets not in the SPEF"
puts [format "tdo-budget: %s clock-to-tdo max %.1f ps min %.1f ps; insertion to the TDO register max %.1f ps min %.1f ps; left of the %.0f ps half period: %.1f ps" \
  $corner $max $min $insertion_max $insertion_min $fall $left]
