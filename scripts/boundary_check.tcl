# Boundary SDC check (R4-5): one timing session reads one corner's hand-off Liberty view of rut and one
# boundary SDC, with nothing else loaded, and fails unless the SDC is read clean and every port is
# constrained. Run in OpenSTA:
#   BOUNDARY_LIB=handoff/rut_ss.lib BOUNDARY_SDC=handoff/rut_func_boundary.sdc sta -exit scripts/boundary_check.tcl
# Optional: BOUNDARY_DIR, the folder for the session's wrapper netlist and the SDC as read (default: the
# current folder). Prints 'boundary-check: PASS ...' or 'boundary-check: FAIL ...' and exits 1 on a failure.
#
# Fails on:
#   - a Tcl error while reading the SDC (an unknown command, a bad option);
#   - any 'Warning' or 'Error' line the timer prints while linking or reading the SDC (an object not found,
#     an internal pin, a library cell the Liberty view does not hold);
#   - an internal reference in the SDC text: get_pins, get_cells, get_nets, get_lib_*, -reference_pin,
#     -through, source, or an absolute path;
#   - an input port that is neither a clock source, nor under set_case_analysis, nor given an input delay,
#     nor the start of a set_max_delay (the asynchronous resets of the source SDC's modes func, capture, mbist);
#   - an output port without an output delay;
#   - a propagated clock (budgets would count from the edge at the pin, not from the block's registers);
#   - check_setup reporting unconstrained endpoints, clocks missing on registers, multiple clocks or loops.

proc fail {why} {
  puts "boundary-check: FAIL $::label: $why"
  exit 1
}

foreach name {BOUNDARY_LIB BOUNDARY_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "boundary-check: FAIL: $name not set"
    exit 1
  }
}
set lib_file $::env(BOUNDARY_LIB)
set sdc_file $::env(BOUNDARY_SDC)
set work [expr {[info exists ::env(BOUNDARY_DIR)] ? $::env(BOUNDARY_DIR) : "."}]
set label "[file tail $sdc_file] with [file tail $lib_file]"
foreach f [list $lib_file $sdc_file] {
  if {![file readable $f]} { fail "cannot read $f" }
}
file mkdir $work

# The SDC text: no internal reference, no sourced file, no absolute path.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
  incr number
  set code [string trim [lindex [split $line #] 0]]
  if {$code eq ""} continue
  foreach {pattern why} {
    {\mget_(pins|cells|nets|lib_cells|lib_pins)\M} {internal object}
    {-reference_pin\M} {reference pin}
    {-through\M} {path through an internal point}
    {^\s*source\M} {sourced file}
    {(^|[\s\[\x7b"])/[A-Za-z]} {absolute path}
  } {
    if {[regexp $pattern $code]} { fail "$sdc_file line $number: $why: $code" }
  }
}

# The Liberty view alone; a wrapper netlist puts the lib cell rut under a top whose ports carry its names.
sta::redirect_string_begin
set read_error [catch {read_liberty $lib_file} message]
set log [sta::redirect_string_end]
if {$read_error} { fail "read_liberty: $message" }
set cells [get_lib_cells -quiet */rut]
if {[llength $cells] != 1} { fail "$lib_file holds [llength $cells] cells named rut, expected 1" }
set ports {}
# get_lib_pins lists each bus and then its bits; the bits are the ports.
set port_pins [lmap pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {
  if {[$pin is_bus] || [$pin is_bundle]} continue
  set pin
}]
foreach pin $port_pins {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} { fail "port $name has direction $direction" }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $ports $base]} {
      lassign [dict get $ports $base] had low high
      if {$had ne $direction} { fail "bus $base mixes directions" }
      dict set ports $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    } else {
      dict set ports $base [list $direction $index $index]
    }
  } else {
    dict set ports $name [list $direction -1 -1]
  }
}
set wrapper [file join $work rut_boundary_wrapper.v]
set handle [open $wrapper w]
puts $handle "// Wrapper of the lib cell rut for scripts/boundary_check.tcl; written by that script."
puts $handle "module rut_boundary ([join [dict keys $ports] {, }]);"
dict for {name spec} $ports {
  lassign $spec direction low high
  if {$low < 0} {
    puts $handle "  $direction $name;"
  } else {
    puts $handle "  $direction \[$high:$low\] $name;"
  }
}
puts $handle "  rut u_rut ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle

sta::redirect_string_begin
set link_error [catch {read_verilog $wrapper; link_design rut_boundary} message]
append log [sta::redirect_string_end]
if {$link_error} { fail "link: $message" }

# The SDC, every message captured.
sta::redirect_string_begin
set sdc_error [catch {read_sdc -echo $sdc_file} message]
set sdc_log [sta::redirect_string_end]
append log $sdc_log
if {$sdc_error} { fail "read_sdc: $message" }
foreach line [split $log \n] {
  if {[regexp {^\s*(Warning|Error)} $line]} { fail "timer message: [string trim $line]" }
}

# Every clock ideal: the model's insertion (min/max_clock_tree_path) is then the chip's to balance and the
# budgets count from the block's register clock, as in the flat SDC; propagated on the model alone they
# count from the edge at the pin (release 1.0, SS: input hold -228 ps at a -min 0 budget).
foreach clock [all_clocks] {
  if {[$clock is_propagated]} { fail "clock [get_name $clock] is propagated; the boundary SDC keeps the clocks ideal" }
}

# What the timer applied, as it writes it back.
set applied [file join $work [file rootname [file tail $sdc_file]].applied.sdc]
write_sdc -no_timestamp $applied
set handle [open $applied]
set applied_text [string map [list "\\\n" " "] [read $handle]]
close $handle
set covered [dict create clock {} case {} input {} output {} async {}]
foreach command [split $applied_text \n] {
  set found [regexp -all -inline {get_ports \{([^\}]*)\}} $command]
  set names {}
  foreach {whole list} $found { lappend names {*}$list }
  switch -regexp -- $command {
    {^create_clock\M} { dict lappend covered clock {*}$names }
    {^set_case_analysis\M} { dict lappend covered case {*}$names }
    {^set_input_delay\M} { dict lappend covered input {*}$names }
    {^set_output_delay\M} { dict lappend covered output {*}$names }
    {^set_max_delay\M} {
      if {[regexp {\-from \[(list \[)?get_ports} $command]} { dict lappend covered async {*}$names }
    }
  }
}
set unconstrained {}
set counts [dict create clock 0 case 0 input 0 output 0 async 0]
foreach pin $port_pins {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    set ways {output}
  } else {
    set ways {clock case input async}
  }
  set by ""
  foreach way $ways {
    if {$name in [dict get $covered $way]} { set by $way; break }
  }
  if {$by eq ""} {
    lappend unconstrained "$direction $name"
  } else {
    dict incr counts $by
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] ports without a constraint: [join [lrange $unconstrained 0 9] {, }][expr {[llength $unconstrained] > 10 ? { ...} : {}}]"
}

# The timer's own view: endpoints without a check, registers without a clock, several clocks, loops.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
# An asynchronous reset of the modes func, capture and mbist has no input delay, so the model's setup arc
# at its pin counts as an unconstrained endpoint; it passes only where the timer finds its set_max_delay
# path from the port.
set left {}
set async_timed {}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
  if {[regexp {^u_rut/(\S+)$} $line -> port] && $port in [dict get $covered async]} {
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_ports $port] -format end
    set report [sta::redirect_string_end]
    if {[regexp {\(MET\)|\(VIOLATED\)} $report] || [regexp -line {^\s*\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+} $report]} {
      lappend async_timed $port
      continue
    }
  }
  lappend left $line
}
if {[llength $left]} {
  fail "check_setup: [join $left {; }]"
}

# Worst port slack per clock, setup and hold.
set lines {}
set groups [lsort [lmap c [all_clocks] {get_name $c}]]
if {[llength $async_timed]} { lappend groups "path delay" }
foreach clock $groups {
  foreach {kind side} {setup max hold min} {
    if {$clock eq "path delay" && $side eq "min"} continue
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 1 -path_group [list $clock] -format end -digits 1
    set report [sta::redirect_string_end]
    set slack ""
    foreach line [split $report \n] {
      if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> end required arrival value]} {
        set slack $value
        set endpoint $end
      }
    }
    if {$slack eq ""} {
      lappend lines "$clock $kind: no path"
    } else {
      lappend lines "$clock $kind $slack ps at $endpoint"
      if {$slack < 0} { fail "$clock $kind slack $slack ps at $endpoint" }
    }
  }
}
puts "boundary-check: PASS $label: [llength $port_pins] port bits ([join [lmap {k v} $counts {string cat $k " " $v}] {, }]); asynchronous inputs timed by set_max_delay: [expr {[llength $async_timed] ? [join [lsort $async_timed] { }] : {none}}]; worst port slack: [join $lines {; }]"
