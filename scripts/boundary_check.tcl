# Boundary SDC check (R4-5, R5-3, R6-1, R6-2): one timing session reads one mode's timing model of rut at one
# corner and the mode's boundary SDC, with nothing else loaded, and fails unless the SDC is read clean, every port
# is constrained, every timed port has an arc in the model and the clocks follow the convention of R6-2. Run in
# the timer ($(STA) of tools/commands.mk; make boundary-check runs every mode and corner):
#   BOUNDARY_LIB=handoff/rut_func_ss.lib BOUNDARY_SDC=handoff/rut_func_boundary.sdc BOUNDARY_CORNER=ss \
#     $(STA) -exit scripts/boundary_check.tcl
# BOUNDARY_CORNER (ss, tt, ff) is given to the SDC as RUT_BOUNDARY_CORNER, which selects its virtual clocks'
# latency. Optional: BOUNDARY_DIR, the folder for the session's wrapper netlist and the SDC as read (default: the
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
#   - a clock on a port that is not propagated (R6-2: the model's arcs count from the pin and hold the
#     insertion; an ideal clock would make the check depend on how a timer applies min/max_clock_tree_path);
#   - an input or output delay against a clock on a port, or against a virtual clock without both an early and
#     a late source latency (the budget would count from the edge at the pin, not from the block's registers;
#     a virtual clock's latency without -source is dropped once a clock tree is built);
#   - an input or output that the SDC times (external delay, set_max_delay from it) and no case analysis
#     holds, but that has no timing arc in the model (a model of another mode); BOUNDARY_UNREAD names the
#     inputs sign-off allows unread, which have a budget and no arc;
#   - check_setup reporting unconstrained endpoints, clocks missing on registers, multiple clocks or loops;
#   - a negative worst port slack of any clock.
# Writes every port's worst setup and hold slack to BOUNDARY_DIR/model_SDC_LIB.txt. With BOUNDARY_FLAT (the
# flat port slacks of scripts/port_slack_flat.tcl), BOUNDARY_MODE and BOUNDARY_CORNER it compares them with
# the flat timing, one-sided (R6-1): it fails where the model reads more than BOUNDARY_TOLERANCE (default 1 ps)
# more slack than the flat, on a port or check on one side only, a missing file or an unparsed line (make
# model-compare); BOUNDARY_DRIVER_LIB then puts the flat SDC's BUFx2_ASAP7_75t_L on every input, the clocks too.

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

# The SDC, every message captured; the corner selects its virtual clocks' latency.
if {[info exists ::env(BOUNDARY_CORNER)] && $::env(BOUNDARY_CORNER) ne ""} {
  set ::RUT_BOUNDARY_CORNER [string tolower $::env(BOUNDARY_CORNER)]
}
sta::redirect_string_begin
set sdc_error [catch {read_sdc -echo $sdc_file} message]
set sdc_log [sta::redirect_string_end]
append log $sdc_log
if {$sdc_error} { fail "read_sdc: $message" }
foreach line [split $log \n] {
  if {[regexp {^\s*(Warning|Error)} $line]} { fail "timer message: [string trim $line]" }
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

# The convention of R6-2: every clock on a port propagated, so the model's arcs count from its pin and no
# clock-tree-path arc is taken; every budget against a virtual clock with an early and a late source latency, the
# block's register insertion, so it counts from the registers as the flat SDC's -reference_pin does.
set port_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} continue
  lappend port_clocks $name
  if {![$clock is_propagated]} { fail "clock $name is ideal; the boundary SDC propagates the clocks on the model's pins (R6-2)" }
}
set budget_clocks {}
foreach command [split $applied_text \n] {
  if {[regexp {^set_(input|output)_delay\M} $command] && [regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $command -> clock]} {
    if {$clock ni $budget_clocks} { lappend budget_clocks $clock }
  }
}
foreach clock $budget_clocks {
  if {$clock in $port_clocks} { fail "port budgets against clock $clock, a clock on a port: they would count from the edge at the pin, not from the block's registers" }
  foreach side {early late} {
    set pattern [string map [list CLOCK $clock SIDE $side] {(?n)^set_clock_latency\M[^\n]*-source[^\n]*-(SIDE|SIDE_MINMAX)\M[^\n]*\[get_clocks \{CLOCK\}\]}]
    set pattern [string map [list early_MINMAX min late_MINMAX max] $pattern]
    if {![regexp $pattern $applied_text]} {
      fail "virtual clock $clock of the port budgets has no $side source latency (set_clock_latency -source -$side)"
    }
  }
}

# Every port the mode times has a timing arc in the model (R5-3): a port with an input or output delay, or
# the start of a set_max_delay, and not held by set_case_analysis, must be the end of some arc of the lib
# cell, or nothing checks its budget (release 1.1: the func model paired with the shift SDC has no arc on
# scan_en, whose 4,000 ps budget to its scan-enable pins was then checked by nothing).
set lib_cell [lindex [get_lib_cells */rut] 0]
set arc_ends {}
foreach arc_set [$lib_cell timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} { dict set arc_ends [get_name $end] 1 }
  }
}
# BOUNDARY_UNREAD: the inputs that sign-off allows unread ([[allow]] unread_input in signoff/rut.toml); they
# have an input delay and, reaching no register, no arc.
set unread [expr {[info exists ::env(BOUNDARY_UNREAD)] ? $::env(BOUNDARY_UNREAD) : {}}]
foreach name $unread {
  if {![dict exists $ports [regsub {\[\d+\]$} $name {}]]} { fail "BOUNDARY_UNREAD names $name, not a port of the model" }
}
set held {}
set without_arc {}
foreach pin $port_pins {
  set name [get_name $pin]
  set top [sta::get_port_pin_error port [get_ports $name]]
  set value [sta::pin_case_logic_value $top]
  if {$value in {0 1}} {
    dict set held $name $value
    continue
  }
  set timed 0
  foreach way {input output async} {
    if {$name in [dict get $covered $way]} { set timed 1 }
  }
  if {$timed && ![dict exists $arc_ends $name] && $name ni $unread} {
    lappend without_arc "[get_property $pin direction] $name"
  }
}
if {[llength $without_arc]} {
  fail "[llength $without_arc] ports timed by the SDC without a timing arc in the model: [join [lrange $without_arc 0 9] {, }][expr {[llength $without_arc] > 10 ? { ...} : {}}]"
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
# Setup and hold slack at every port (R5-3): the worst of the paths from an input port, or to an output port,
# over every path group, rise and fall; 'none' where nothing is timed; a port under case analysis is held.
# BOUNDARY_DRIVER_LIB: a kit library with BUFx2_ASAP7_75t_L, set on every input, as the flat session has it
# (flow/sdc/rut.sdc), so that a comparison with the flat timing sees the same drivers.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[info exists ::env(BOUNDARY_DRIVER_LIB)] && $::env(BOUNDARY_DRIVER_LIB) ne ""} {
  sta::redirect_string_begin
  set driver_error [catch {
    read_liberty $::env(BOUNDARY_DRIVER_LIB)
    # every input, the clocks too, as flow/sdc/rut.sdc drives them in the flat session: the clock's driver
    # delay and slew at the pin then enter the model's arcs as they enter the flat clock tree
    foreach port [get_ports -filter "direction == input"] {
      set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $port
    }
  } message]
  set driver_log [sta::redirect_string_end]
  if {$driver_error} { fail "input drivers: $message" }
  foreach line [split $driver_log \n] {
    if {[regexp {^\s*Error} $line]} { fail "input drivers: [string trim $line]" }
  }
}
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  set worst ""
  set clock ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { fail "port [get_full_name $port]: slack '$slack' unreadable" }
    if {abs($slack) >= 1e29} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end_clock [get_property $path endpoint_clock]
      set clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
    }
  }
  if {$worst eq ""} { return {none {}} }
  return [list [format %.2f $worst] $clock]
}
set model_slacks {}
set slack_lines {}
foreach name [lsort -dictionary -unique [lmap pin $port_pins {get_name $pin}]] {
  if {$name in $clock_ports} continue
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {[dict exists $held $name]} {
    dict set model_slacks $name [list $direction held [dict get $held $name]]
    lappend slack_lines "port $name $direction held [dict get $held $name]"
    continue
  }
  lassign [port_slack $port $direction max] setup setup_clock
  lassign [port_slack $port $direction min] hold hold_clock
  dict set model_slacks $name [list $direction $setup $hold $setup_clock $hold_clock]
  lappend slack_lines "port $name $direction setup $setup hold $hold"
}
set slack_file [file join $work model_[file rootname [file tail $sdc_file]]_[file rootname [file tail $lib_file]].txt]
set handle [open $slack_file w]
puts $handle "# Model port slacks of rut: generated by scripts/boundary_check.tcl; do not edit. Times in ps."
puts $handle "# [file tail $lib_file] with [file tail $sdc_file], clocks propagated[expr {[info exists ::env(BOUNDARY_DRIVER_LIB)] && $::env(BOUNDARY_DRIVER_LIB) ne {} ? {, BUFx2_ASAP7_75t_L on every input} : {}}]."
puts $handle [join $slack_lines \n]
puts $handle "end [llength $slack_lines] ports"
close $handle

# Comparison with the flat timing of the routed netlist (BOUNDARY_FLAT, from scripts/port_slack_flat.tcl) for
# the same mode and corner (BOUNDARY_MODE, BOUNDARY_CORNER), one-sided (R6-1): per port and check, the model may
# read no more than BOUNDARY_TOLERANCE (default 1 ps, the model's table interpolation) more slack than the flat,
#   model - flat <= BOUNDARY_TOLERANCE,
# and its pessimism, flat - model, is written per check. Both sides count a budget from the same register
# arrival (the flat SDC's -reference_pin; here the virtual clock's latency), and the resets under
# set_max_delay -ignore_clock_latency from the pin on both (flow/model_postpass.py). A missing file, a missing
# or extra port, a held or timed port on one side only, a check timed on one side only, or an unparsed line fails.
set compared 0
set worst_row ""
if {[info exists ::env(BOUNDARY_FLAT)] && $::env(BOUNDARY_FLAT) ne ""} {
  set flat_file $::env(BOUNDARY_FLAT)
  set tolerance [expr {[info exists ::env(BOUNDARY_TOLERANCE)] ? $::env(BOUNDARY_TOLERANCE) : 1.0}]
  if {![string is double -strict $tolerance] || $tolerance < 0} { fail "BOUNDARY_TOLERANCE '$tolerance' is not a time in ps" }
  if {![file readable $flat_file]} { fail "cannot read the flat port slacks $flat_file" }
  set handle [open $flat_file]
  set flat_lines [split [read $handle] \n]
  close $handle
  set flat {}
  set ended ""
  set header ""
  set number 0
  foreach line $flat_lines {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {$ended ne ""} { fail "$flat_file line $number: after the end line: $line" }
    if {[regexp {^mode (\S+) corner (\S+) netlist \S+ spef \S+$} $line -> flat_mode flat_corner]} {
      set header [list $flat_mode $flat_corner]
    } elseif {[regexp {^clock (\S+) mean (-?[\d.]+) reference \S+ early (-?[\d.]+) late (-?[\d.]+)$} $line]} {
      # the flat session's register clock, for the record; the comparison takes the ports' slacks
    } elseif {[regexp {^port (\S+) (input|output) held ([01])$} $line -> name direction value]} {
      if {[dict exists $flat $name]} { fail "$flat_file line $number: port $name twice" }
      dict set flat $name [list $direction held $value]
    } elseif {[regexp {^port (\S+) (input|output) setup (-?[\d.]+|none) hold (-?[\d.]+|none)$} $line -> name direction setup hold]} {
      if {[dict exists $flat $name]} { fail "$flat_file line $number: port $name twice" }
      dict set flat $name [list $direction $setup $hold]
    } elseif {[regexp {^end (\d+) ports$} $line -> ended]} {
      if {$ended != [dict size $flat]} { fail "$flat_file: end line counts $ended ports, the file lists [dict size $flat]" }
    } else {
      fail "$flat_file line $number unparsed: $line"
    }
  }
  if {$ended eq ""} { fail "$flat_file has no end line (cut short)" }
  if {$header eq ""} { fail "$flat_file names no mode and corner" }
  foreach {name expected} [list BOUNDARY_MODE [lindex $header 0] BOUNDARY_CORNER [lindex $header 1]] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set for the comparison with $flat_file" }
    if {$::env($name) ne $expected} { fail "$flat_file is of [join $header { }], the session of $::env(BOUNDARY_MODE) $::env(BOUNDARY_CORNER)" }
  }
  set faults {}
  set extra [lmap name [dict keys $flat] { expr {[dict exists $model_slacks $name] ? [continue] : $name } }]
  if {[llength $extra]} { lappend faults "[llength $extra] ports in the flat file but not in the model: [lrange $extra 0 4]" }
  set rows {}
  dict for {name model} $model_slacks {
    if {![dict exists $flat $name]} { lappend faults "port $name missing from the flat file"; continue }
    set other [dict get $flat $name]
    if {[lindex $model 0] ne [lindex $other 0]} { lappend faults "port $name: [lindex $model 0] in the model, [lindex $other 0] in the flat file"; continue }
    if {[lindex $model 1] eq "held" || [lindex $other 1] eq "held"} {
      if {[lrange $model 1 2] ne [lrange $other 1 2]} { lappend faults "port $name: model [lrange $model 1 2], flat [lrange $other 1 2]" }
      continue
    }
    foreach {kind index} {setup 1 hold 2} {
      set a [lindex $model $index]
      set b [lindex $other $index]
      if {$a eq "none" && $b eq "none"} continue
      if {$a eq "none" || $b eq "none"} { lappend faults "port $name $kind: model $a, flat $b"; continue }
      set d [expr {$a - $b}]
      incr compared
      set row [list [expr {-$d}] $name $kind $a $b $d]
      lappend rows $row
      if {$worst_row eq "" || $d > [lindex $worst_row 5]} { set worst_row $row }
      if {$d > $tolerance} {
        lappend faults [format "port %s %s: model %.2f ps, flat %.2f ps, model - flat %+.2f ps, allowed at most %+.2f ps" \
          $name $kind $a $b $d $tolerance]
      }
    }
  }
  set handle [open [file rootname $slack_file].compare.txt w]
  puts $handle "# Model against flat of rut: generated by scripts/boundary_check.tcl; do not edit. Times in ps."
  puts $handle "# [file tail $lib_file] with [file tail $sdc_file] against [file tail $flat_file]; pessimism = flat - model, allowed down to -$tolerance ps."
  foreach row [lsort -real -index 0 $rows] {
    lassign $row pessimism name kind a b d
    puts $handle [format "check %s %s model %.2f flat %.2f pessimism %+.2f" $name $kind $a $b $pessimism]
  }
  puts $handle "end [llength $rows] checks tolerance [format %.2f $tolerance]"
  close $handle
  if {[llength $faults]} {
    fail "model against flat ([file tail $flat_file]): [llength $faults] faults: [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? { ...} : {}}]"
  }
}

puts "boundary-check: PASS $label: [llength $port_pins] port bits ([join [lmap {k v} $counts {string cat $k " " $v}] {, }]); asynchronous inputs timed by set_max_delay: [expr {[llength $async_timed] ? [join [lsort $async_timed] { }] : {none}}]; worst port slack: [join $lines {; }][expr {$compared ? [format "; model against flat: %d port checks, model - flat at most %+.2f ps at %s %s (model %.2f, flat %.2f), allowed %+.2f" $compared [lindex $worst_row 5] [lindex $worst_row 1] [lindex $worst_row 2] [lindex $worst_row 3] [lindex $worst_row 4] $tolerance] : ""}]"
