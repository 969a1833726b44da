# Set-up shared by the stages from clock tree to ECO: views, modes and corners, reports.

# Sign-off times four modes at SS, TT and FF. The stages time func and shift at SS and FF in
# one session, so that each repair sees them all: capture and mbist keep func's exceptions,
# while shift drops those on the clock crossings and resets and times ring_clk against clk.
set stage_modes {func shift}

proc read_stage_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIBS_SS_LVT) $::env(LIBS_SS_SLVT) $::env(LIBS_FF_LVT) $::env(LIBS_FF_SLVT) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# One scene for each mode and corner. The macros have a typical view only, which serves both
# corners under the SDC's 10% derate.
proc define_stage_scenes {} {
  set corner_libs [dict create \
    ss [concat $::env(LIBS_SS_LVT) $::env(LIBS_SS_SLVT) $::env(MACRO_LIBS)] \
    ff [concat $::env(LIBS_FF_LVT) $::env(LIBS_FF_SLVT) $::env(MACRO_LIBS)]]
  foreach mode $::stage_modes {
    set_mode $mode
  }
  foreach mode $::stage_modes {
    dict for {corner libs} $corner_libs {
      define_scene ${corner}_$mode -mode $mode -liberty $libs
    }
  }
}

# Port budgets count from the tree's mean arrival, so once the tree stands the SDC is read with it.
proc read_stage_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  foreach mode $::stage_modes {
    set_mode $mode
    read_constraints $mode
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::stage_modes 0]
  wire_values
}

proc wire_values {} {
  # The platform estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc stage_settings {} {
  # Signals stay on M2 to M7; M8 and M9 carry supply only.
  set_routing_layers -signal M2-M7 -clock M4-M7
  # As placement: no thin x1p and xp cells; flops, latches and clock gates only from the netlist and scan steps.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* DFF*_ASAP7* ICG*_ASAP7* DLL*_ASAP7* DHL*_ASAP7*}
}

# Worst and total slack of each scene, in ps as the SDC.
proc slack_summary {} {
  set summary {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      dict set summary $name $check [list [format %.1f $worst] [format %.1f $total]]
    }
  }
  return $summary
}

# Rising-edge clk latency at a pin, midway between early and late, in ps.
proc pin_latency {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

# Macro clock pins against the registers' mean arrival in func mode, at each corner.
proc report_macro_clocks {} {
  set means [dict create ss_func [mean_clock_arrival clk ss_func] ff_func [mean_clock_arrival clk ff_func]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      set offsets {}
      dict for {scene mean} $means {
        lappend offsets [format "%s %+.1f ps" $scene [expr {[pin_latency $pin_name $scene] - $mean}]]
      }
      puts "macro clock: $pin_name [join $offsets {, }] from the register mean"
    }
  }
}

proc report_stage {stage} {
  set report_dir $::pnr_dir/reports
  file mkdir $report_dir
  set report $report_dir/$stage.rpt
  report_checks -path_delay max -scenes ss_func -group_path_count 5 -fields {slew capacitance fanout} > $report
  foreach scene [sta::scenes] {
    report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -fields {slew capacitance fanout} >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_design_area >> $report
  report_macro_clocks

  dict for {scene checks} [slack_summary] {
    lassign [dict get $checks setup] setup_worst setup_total
    lassign [dict get $checks hold] hold_worst hold_total
    puts "$stage: $scene setup WNS $setup_worst ps TNS $setup_total ps, hold WNS $hold_worst ps TNS $hold_total ps"
  }
  puts [format "%s: slew %d, capacitance %d, fanout %d violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts "$stage: report in $report"
}

# Every row is filled, so each n-well reaches a tap. Each gap takes fill of its neighbours' Vt,
# decaps first, largest first, as the platform.
proc fill_rows {} {
  set fill_masters {}
  foreach flavour {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement
}

# A stage that fails its own bar keeps its database under another name, so that make stops there.
proc stop_stage {stage reason} {
  write_db $::pnr_dir/${stage}_failed.odb
  error "$stage: $reason; the database is in $::pnr_dir/${stage}_failed.odb"
}

# Each net's pins, and each instance's master and place, to find what a repair touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [place_of $inst]
  }
  return $places
}

# Repair of a routed database on its extracted parasitics, with an optional script of database
# edits ahead of it (a functional ECO). Unchanged cells stay locked while the new and resized
# ones are legalised, and every net whose pins changed, moved or changed size is routed anew.
# Hold is repaired to hold_margin ps beyond the SDC's uncertainty, by default the 10 ps of the
# finish stage: flat timing of the chip reads hold inside the block 4 to 6 ps worse than the
# block alone (README, targets: +10 ps at FF).
proc repair_routed {stage {edit_script ""} {hold_margin 10}} {
  set block [ord::get_db_block]
  remove_fillers
  set pins_before [net_pins]
  set places_before [cell_places]
  global_route -start_incremental

  if {$edit_script ne ""} {
    puts "$stage: edits from $edit_script"
    uplevel #0 [list source $edit_script]
  }
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin

  # legalisation of new and changed cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [place_of $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of the touched nets
  set touched_cells {}
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set touched_cells $name 1
    }
  }
  set rerouted 0
  dict for {net_name names} [net_pins] {
    set changed [expr {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $names}]
    foreach name $names {
      if {[dict exists $touched_cells [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "$stage: [dict size $touched_cells] cells new, resized or moved; $rerouted nets routed anew"

  global_route -end_incremental
  detailed_route -output_drc $::pnr_dir/reports/${stage}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "$stage: $violations router violations"
  if {$violations} {
    stop_stage $stage "$violations router violations"
  }
}

# Database, DEF, netlist without fill and taps, func-mode constraints and parasitics of a routed
# stage. ASAP7 has one set of extraction rules, so every scene reads the same SPEF.
proc write_routed_stage {stage} {
  write_stage $stage
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::pnr_dir/$stage.v
  write_sdc -mode func $::pnr_dir/$stage.sdc
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::pnr_dir/$stage.spef
  read_spef $::pnr_dir/$stage.spef
  report_stage $stage
}
