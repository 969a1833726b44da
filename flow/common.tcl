# Set-up shared by the layout stages: kit views, constraints and design queries.

set synth_dir $::env(SYNTH_DIR)
set pnr_dir $::env(PNR_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $pnr_dir

# floorplan targets
set target_utilisation 0.54
set aspect_ratio 1.8
# The outline, frozen at RTL freeze: 54% over the core less the keep-out at 1.8:1 for the netlist of
# efb9456 (doc/plan.rst, Floorplan). The floorplan fails outside 53 to 55% on a later netlist.
set die_width_um 238.572
set die_height_um 132.570
set utilisation_low 0.53
set utilisation_high 0.55
set core_margin 1.08
set keepout_width 30.0
set keepout_height 24.0
set macro_halo 1.0
set tap_distance 25.0

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIBS_SS_LVT) $::env(LIBS_SS_SLVT) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# The layout steps leave test_mode and scan_en free, so that shift paths get hold repair
# and scan_en a timed buffer tree; reports name a mode.
proc read_constraints {mode {test_free 1}} {
  set ::SIGNOFF_MODE $mode
  set ::FLOW_TEST_FREE $test_free
  read_sdc flow/sdc/rut.sdc
  source $::platform_dir/setRC.tcl
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Instances whose clock pin is reached from the port through buffers and inverters.
proc clock_domain {port_name} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port_name] getNet]
  set nets [list $start]
  set seen [dict create [$start getName] 1]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
        lappend sinks $inst
        if {![string match "ICG*" [$master getName]]} {
          continue
        }
      }
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [$out getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

# Flops that the scan swap turns into SDFH cells: every DFFHQN of the clk and ring_clk trees.
proc scan_candidates {} {
  set found {}
  foreach port {clk ring_clk} {
    foreach inst [clock_domain $port] {
      if {[string match "DFFHQNx*" [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc scan_twin {master_name} {
  regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin
  return $twin
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
  global_connect
}

proc write_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  puts "stage $name written"
}
