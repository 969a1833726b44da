# Placement of the paths named in review R6-6 on one layout stage (measurement, not a check):
# - the worst path u_regs.cap_q -> a bank's band_q, the worst register path into a bank, the worst
#   ins_data path and the worst input path, each cell with its place (um), the distance from the
#   previous pin and its output net's half-perimeter;
# - register count, centroid and range per unit; the registers and ports in the fanout and fanin
#   cones of u_regs' registers and of the cap_q bits, per unit (summed over the registers);
# - every signal port's worst setup path: cells of logic, buffers (port, hold, repair) and the
#   block-side delay, a line per port and the worst per bus; with PATH_RST=FILE the per-bus table
#   as reStructuredText for doc/integration.rst ("Port budgets");
# - the clock pins' places.
# Run in the place-and-route tool ($(PNR_CMD) of tools/tools.mk; make path-place, flow/backend.mk) from the
# repository root (SS only, func mode, test controls held, one scene):
#   PATH_STAGE=9_final PATH_OUT=build/pnr/reports/path_place_9_final.txt \
#     PATH_RST=build/pnr/reports/port_paths.rst $(PNR_CMD) scripts/path_place.tcl
# with the environment of tools/tools.mk (LIBS_*, MACRO_*, TECH_LEF, CELL_LEFS, SYNTH_DIR, PNR_DIR).
# PATH_STAGE 1..7 are timed on placement estimates, clocks ideal before 6_cts and propagated from
# it; 8_route and 9_final on their SPEF, clocks propagated. Fails on a missing database, a path that
# cannot be found or a report it cannot read.

source flow/common.tcl

proc fail {why} {
  puts "path-place: FAIL $why"
  exit 1
}

foreach name {PATH_STAGE PATH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
}
set stage $::env(PATH_STAGE)
set out_file $::env(PATH_OUT)
if {![file readable $pnr_dir/$stage.odb]} { fail "no database $pnr_dir/$stage.odb" }
regexp {^([0-9]+)_} $stage -> stage_number
set tree_built [expr {$stage_number >= 6}]
set routed [expr {$stage_number >= 8}]

read_views
read_db $pnr_dir/$stage.odb
set ::clock_tree_built $tree_built
read_constraints func 0
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
if {$routed} {
  if {![file readable $pnr_dir/$stage.spef]} { fail "no parasitics $pnr_dir/$stage.spef" }
  read_spef $pnr_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set lines {}
proc say {text} {
  global lines
  lappend lines $text
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}] [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
}

# pin place: an instance pin's cell centre, or a port's pin shape centre
proc pin_place {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { fail "no instance for pin $name" }
    return [inst_centre $inst]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set box [$bterm getBBox]
  list [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}] [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [$box xMin]]
    lappend ys [um [$box yMin]]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# One path (report_checks -from -to, worst), each point with its place; returns the slack (ps).
proc placed_path {title from to} {
  set block [ord::get_db_block]
  set text ""
  if {[catch {with_output_to_variable text [list report_checks -path_delay max -from $from -to $to \
      -fields {fanout cap slew} -digits 1 -format full]} message]} {
    fail "$title: report_checks: $message"
  }
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "$title: no slack in the report: [string range $text 0 300]"
  }
  say ""
  say "== $title: slack $slack ps"
  say [format "%-10s %-10s %-60s %-26s %8s %8s %7s %7s" delay_ps time_ps pin cell x_um y_um step_um net_hpwl]
  set prev ""
  set total 0.0
  set in_data 0
  set points 0
  set wires 0.0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    # a point: [fanout cap slew] delay time edge pin (cell)
    if {![regexp {^\s*(?:[0-9]+\s+)?(?:[-0-9.]+\s+)?(?:[-0-9.]+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time pin cell]} {
      continue
    }
    if {$cell eq "net"} continue
    # the clock's own points before the startpoint's clock pin are kept (tree), all listed
    lassign [pin_place $pin] x y
    set step ""
    set hpwl ""
    if {$prev ne ""} {
      lassign $prev px py
      set step [format %.1f [expr {abs($x - $px) + abs($y - $py)}]]
    }
    set slash [string last / $pin]
    if {$slash > 0} {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set hpwl [format %.1f [net_hpwl [$iterm getNet]]]
      }
    } elseif {$cell eq "in" || $cell eq "out"} {
      set bterm [$block findBTerm $pin]
      if {[$bterm getNet] ne "NULL"} { set hpwl [format %.1f [net_hpwl [$bterm getNet]]] }
    }
    if {$step ne ""} { set total [expr {$total + $step}] }
    say [format "%-10s %-10s %-60s %-26s %8.2f %8.2f %7s %7s" $delay $time $pin $cell $x $y $step $hpwl]
    set prev [list $x $y]
    incr points
  }
  if {$points < 2} { fail "$title: path report not understood" }
  say [format "   %d points, summed pin-to-pin distance %.1f um" $points $total]
  return $slack
}

# unit of a register-like instance name: g_bank[N].u_bank, u_xxx, or "" for an unnamed cell
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_bank\[[0-9]+\]\.u_bank|u_[a-z_]+)\.} $name -> unit]} { return $unit }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

# Registers and ports reached from inst through combinational cells (forward: its outputs' fanout
# cone; backward: its inputs' fanin cone), clock nets excluded; a dict unit -> count.
proc cone_units {inst direction limit} {
  set found [dict create]
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set steps 0
  while {[llength $queue] && $steps < $limit} {
    set cur [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr steps
    foreach iterm [$cur getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm getSigType] eq "CLOCK"} continue
      set name [[$iterm getMTerm] getName]
      if {$direction eq "fwd" && ![$iterm isOutputSignal]} continue
      if {$direction eq "bwd" && ![$iterm isInputSignal]} continue
      if {$direction eq "bwd" && $name in {SI SE}} continue
      if {$direction eq "fwd"} {
        foreach bterm [$net getBTerms] { dict incr found "port:[regsub {\[.*} [$bterm getName] {}]" }
      } else {
        foreach bterm [$net getBTerms] { dict incr found "port:[regsub {\[.*} [$bterm getName] {}]" }
      }
      foreach other [$net getITerms] {
        set oinst [$other getInst]
        if {$oinst eq $cur} continue
        if {$direction eq "fwd" && ![$other isInputSignal]} continue
        if {$direction eq "bwd" && ![$other isOutputSignal]} continue
        set oname [$oinst getName]
        if {$direction eq "fwd" && [[$other getMTerm] getName] in {SI SE}} continue
        if {[dict exists $seen $oname]} continue
        dict set seen $oname 1
        if {[is_register $oinst]} {
          set unit [unit_of $oname]
          if {$unit eq ""} { set unit "other" }
          dict incr found $unit
        } else {
          lappend queue $oinst
        }
      }
    }
  }
  return $found
}

say "# path-place: stage $stage, func at SS, [expr {$routed ? {SPEF} : {placement estimate}}], clocks [expr {$tree_built ? {propagated} : {ideal}}]"
say "# generated by scripts/path_place.tcl"
set die [$block getDieArea]
say [format "die %.3f x %.3f um" [um [$die xMax]] [um [$die yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    say [format "macro %-32s x %.1f..%.1f y %.1f..%.1f um" [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}

# register centroids and spreads per unit
set unit_xy [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  dict lappend unit_xy $unit [inst_centre $inst]
}
say ""
say "== registers per unit: count, centroid, x and y range (um)"
set centroid [dict create]
foreach unit [lsort -dictionary [dict keys $unit_xy]] {
  set pts [dict get $unit_xy $unit]
  set sx 0.0; set sy 0.0
  set xs {}; set ys {}
  foreach p $pts { lassign $p x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; lappend xs $x; lappend ys $y }
  set n [llength $pts]
  set xs [lsort -real $xs]; set ys [lsort -real $ys]
  dict set centroid $unit [list [expr {$sx / $n}] [expr {$sy / $n}]]
  say [format "%-18s %5d  centroid %6.1f %6.1f  x %6.1f..%6.1f  y %6.1f..%6.1f" $unit $n [expr {$sx / $n}] [expr {$sy / $n}] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

# what u_regs talks to: for every u_regs register, the registers and ports in its fanout and fanin cones
set fwd_all [dict create]
set bwd_all [dict create]
set cap_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_regs.*" $name] || ![[$inst getMaster] isSequential]} continue
  dict for {unit count} [cone_units $inst fwd 4000] { dict incr fwd_all $unit $count }
  dict for {unit count} [cone_units $inst bwd 4000] { dict incr bwd_all $unit $count }
  if {[string match "u_regs.cap_q*" $name]} {
    lassign [inst_centre $inst] x y
    lappend cap_places [format "%s %.1f %.1f" [string map {\\ {}} [regsub {\$.*} $name {}]] $x $y]
  }
}
say ""
say "== u_regs registers: endpoints of their fanout cones (unit: register and port count), centroid of that unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $fwd_all] {
  set c [expr {[dict exists $centroid $unit] ? [format "%.1f %.1f" {*}[dict get $centroid $unit]] : "-"}]
  say [format "  load   %-28s %6d   %s" $unit $count $c]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $bwd_all] {
  set c [expr {[dict exists $centroid $unit] ? [format "%.1f %.1f" {*}[dict get $centroid $unit]] : "-"}]
  say [format "  source %-28s %6d   %s" $unit $count $c]
}
say "  cap_q registers: [join $cap_places {; }]"
# where the cap_q bits' loads are: per unit the endpoint count of all cap_q bits' fanout cones
set cap_fwd [dict create]
foreach inst [$block getInsts] {
  if {![string match "u_regs.cap_q*" [$inst getName]]} continue
  dict for {unit count} [cone_units $inst fwd 4000] { dict incr cap_fwd $unit $count }
}
say "== u_regs.cap_q: endpoints of the fanout cones of its 19 bits, per unit, with the unit's register centroid"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $cap_fwd] {
  set c [expr {[dict exists $centroid $unit] ? [format "%.1f %.1f" {*}[dict get $centroid $unit]] : "-"}]
  say [format "  load   %-28s %6d   %s" $unit $count $c]
}

# the review's paths
set slack_cap [placed_path "u_regs.cap_q to bank band_q (worst)" [get_cells {u_regs.cap_q*}] [get_cells {g_bank*.u_bank.band_q*}]]
set slack_any [placed_path "worst register-to-register path into a bank" [all_registers] [get_cells {g_bank*}]]
set slack_in [placed_path "ins_data to u_intake (worst)" [get_ports {ins_data*}] [all_registers]]
set slack_in_all [placed_path "any input port to a register (worst)" [all_inputs] [all_registers]]

# every signal port's worst setup path: cells between the pin and the register (port buffer and hold
# buffers counted apart), block-side delay (input: pin to register D; output: register clock pin to
# the port, clk-to-q included); a line per port, then the worst per bus
proc port_path {port direction} {
  set text ""
  set args [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
  if {[catch {with_output_to_variable text [list report_checks -path_delay max {*}$args -digits 1 -format full]} message]} {
    fail "port $port: report_checks: $message"
  }
  if {[string match "*No paths found*" $text] || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
    return ""
  }
  regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
  set times {}
  set logic 0
  set buffers 0
  set first_cell ""
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time pin cell]} continue
    if {$cell eq "net"} continue
    lappend times [list $pin $cell $time]
    if {$cell in {in out}} continue
    if {[string match */CLK $pin] || [string match */D $pin] || [string match */SI $pin] || [string match */SE $pin]} continue
    if {[regexp {^(input|output|hold|rebuffer|load_slew|split|wire|max_length|max_cap)[0-9]*/} $pin]} { incr buffers; continue }
    if {[regexp {/(QN|Q)$} $pin]} continue
    incr logic
  }
  if {[llength $times] < 2} { fail "port $port: path not understood" }
  if {$direction eq "input"} {
    set start [lindex $times 0 2]
    set end [lindex $times end 2]
    set other [lindex $times end 0]
  } else {
    set start [lindex $times 0 2]
    set end [lindex $times end 2]
    set other [lindex $times 0 0]
  }
  list $slack $logic $buffers [expr {$end - $start}] $other
}
say ""
say "== ports: worst setup path, cells of logic between the pin and the register (port, hold and repair buffers counted apart), block-side delay (ps)"
set bus_worst [dict create]
set port_objects [dict create]
set port_direction [dict create]
foreach object [all_inputs] {
  dict set port_objects [get_full_name $object] $object
  dict set port_direction [get_full_name $object] input
}
foreach object [all_outputs] {
  dict set port_objects [get_full_name $object] $object
  dict set port_direction [get_full_name $object] output
}
foreach port [lsort -dictionary [dict keys $port_objects]] {
  if {$port in {clk ring_clk tck}} continue
  set object [dict get $port_objects $port]
  set direction [dict get $port_direction $port]
  set row [port_path $object $direction]
  if {$row eq ""} {
    say [format "  %-20s %-6s no timed path" $port $direction]
    continue
  }
  lassign $row slack logic buffers block other
  say [format "  %-20s %-6s slack %8.1f  logic %2d  buffers %2d  block %7.1f  %s" $port $direction $slack $logic $buffers $block $other]
  set bus [regsub {\[[0-9]+\]$} $port {}]
  if {![dict exists $bus_worst $bus] || [lindex [dict get $bus_worst $bus] 2] < $block} {
    dict set bus_worst $bus [list $port $logic $block $slack $direction $buffers [string map {\\ {}} $other]]
  }
}
say ""
say "== ports per bus: the port of the longest block-side delay, its cells of logic and slack (ps)"
dict for {bus row} $bus_worst {
  lassign $row port logic block slack
  say [format "  %-16s %-20s logic %2d  block %7.1f  slack %8.1f" $bus $port $logic $block $slack]
}
# the same as a reStructuredText table, for doc/integration.rst ("Port budgets")
if {[info exists ::env(PATH_RST)] && $::env(PATH_RST) ne ""} {
  set rst [list ".. generated by scripts/path_place.tcl (PATH_STAGE=$stage, func, SS, [expr {$routed ? {SPEF} : {placement estimate}}])" "" \
    ".. list-table::" "   :header-rows: 1" "" \
    "   * - bus" "     - dir" "     - worst port" "     - cells of logic" "     - buffers" "     - block side (ps)" "     - slack (ps)" "     - register"]
  foreach bus [lsort -dictionary [dict keys $bus_worst]] {
    lassign [dict get $bus_worst $bus] port logic block slack direction buffers other
    set reg [regsub {/[A-Z]+$} [regsub {\$.*} $other {}] {}]
    lappend rst "   * - ``$bus``" "     - [expr {$direction eq {input} ? {in} : {out}}]" "     - ``$port``" "     - $logic" "     - $buffers" \
      "     - [format %.1f $block]" "     - [format %+.1f $slack]" "     - ``$reg``"
  }
  set f [open $::env(PATH_RST) w]
  puts $f [join $rst \n]
  close $f
}

# clock entry
say ""
say "== clock entry"
foreach port {clk ring_clk tck} {
  lassign [pin_place $port] x y
  say [format "  %-9s pin at %.3f %.3f um" $port $x $y]
}

set f [open $out_file w]
puts $f [join $lines \n]
close $f
puts [format "path-place %s: cap_q to band_q %s ps, worst %s ps, ins_data %s ps, any input %s ps; report %s" \
  $stage $slack_cap $slack_any $slack_in $slack_in_all $out_file]
