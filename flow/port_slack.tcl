# Worst setup and hold slack of the paths from and to each pin-map group (flow/pin_map.toml, R5-2),
# on a routed stage with its parasitics, in the stages' scenes (func and shift at SS and FF, clocks
# propagated), as the stage reports time them. Inputs: paths from the group's input ports; outputs:
# paths to its output ports. A group whose ports start or end no timed path shows "-".
#   PORT_SLACK_STAGE (default 9_final): stage database and SPEF read; PORT_SLACK_OUT: report file.

source flow/common.tcl
source flow/backend.tcl

set stage [expr {[info exists ::env(PORT_SLACK_STAGE)] ? $::env(PORT_SLACK_STAGE) : "9_final"}]
set out [expr {[info exists ::env(PORT_SLACK_OUT)] ? $::env(PORT_SLACK_OUT) : "$pnr_dir/reports/port_slack.txt"}]
set pin_map [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : "flow/pin_map.toml"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
foreach file [list $pnr_dir/$stage.odb $pnr_dir/$stage.spef] {
  if {![file readable $file]} {
    error "port slack: cannot read $file"
  }
}

read_stage_views
read_db $pnr_dir/$stage.odb
define_stage_scenes
read_stage_constraints 1
stage_settings
read_spef $pnr_dir/$stage.spef

if {[catch {exec $python scripts/pin_map.py tcl --map $pin_map} map_text]} {
  error "port slack: pin map $pin_map unreadable: $map_text"
}
set groups {}
set members [dict create]
foreach line [split $map_text \n] {
  set group [lindex $line 1]
  if {![dict exists $members $group]} {
    lappend groups $group
  }
  dict lappend members $group [lindex $line 0]
}

# worst slack over the paths from or to the ports, or "-" when they have none
proc worst {side ends ports scene} {
  set paths [find_timing_paths $ends $ports -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack ne "INF"} {
      lappend found $slack
    }
  }
  if {![llength $found]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}$found]
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set handle [open $out w]
puts $handle "# port slack of $stage (flow/port_slack.tcl): worst setup and hold slack in ps of the paths from a"
puts $handle "# group's input ports and to its output ports, per scene; - where no timed path starts or ends there"
puts $handle [format "%-10s %-4s %-9s %10s %10s" group dir scene setup hold]
foreach group $groups {
  set ports [get_ports [dict get $members $group]]
  set ins {}
  set outs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend ins $port
    } else {
      lappend outs $port
    }
  }
  foreach {dir list ends} [list in $ins -from out $outs -to] {
    if {![llength $list]} {
      continue
    }
    foreach scene $scenes {
      set line [format "%-10s %-4s %-9s %10s %10s" $group $dir $scene [worst max $ends $list $scene] [worst min $ends $list $scene]]
      puts $handle $line
      puts "port slack: $line"
    }
  }
}
close $handle
puts "port slack: report in $out"
