# Hand-off views of the final layout, one a session (VIEW): lef, lib_ss, lib_tt, lib_ff, or sdc_MODE.

source flow/common.tcl
source flow/backend.tcl

set view $::env(VIEW)
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "9_final"}]
set views_dir $pnr_dir/views
file mkdir $views_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

switch -glob $view {
  lef {
    read_db $pnr_dir/$stage.odb

    # The chip's bumps land on the M9 straps, so each strap is a pin of its supply in the abstract,
    # not only its stub at the die edge.
    set block [ord::get_db_block]
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set bterm [lindex [$net getBTerms] 0]
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $pin setPlacementStatus FIRM
          }
        }
      }
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/rut.lef

    # The keep-out (no cells, no M1 to M4 shapes; doc/integration.rst) is the die's north-east
    # corner and belongs to the chip: the bloated obstruction of the implant layers and M1 to M4
    # is cut back to the outline less the keep-out, so that the hole reaches the die's north and
    # east edges and a chip tool can place there and route out of it (R4-1); M5 and up stay
    # obstructed.
    set die [$block getDieArea]
    set dx1 [um [$die xMax]]
    set dy1 [um [$die yMax]]
    set kx0 [expr {$dx1 - $keepout_width}]
    set ky0 [expr {$dy1 - $keepout_height}]
    set kx1 $dx1
    set ky1 $dy1
    set around [list \
      [list 0 0 $dx1 $ky0] \
      [list 0 $ky0 $kx0 $dy1]]
    set handle [open $views_dir/rut.lef]
    set lines [split [read $handle] \n]
    close $handle
    set cut_layers {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4}
    set out {}
    set in_obs 0
    set layer ""
    set cut 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      } elseif {$in_obs && $layer in $cut_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {abs($x0) > 1e-6 || abs($y0) > 1e-6 || abs($x1 - $dx1) > 1e-6 || abs($y1 - $dy1) > 1e-6} {
          error "views: OBS of $layer is not the bloated outline: $line"
        }
        foreach box $around {
          lassign $box bx0 by0 bx1 by1
          if {$bx1 - $bx0 > 1e-6 && $by1 - $by0 > 1e-6} {
            lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $bx0 $by0 $bx1 $by1]
          }
        }
        incr cut
        continue
      }
      lappend out $line
    }
    if {$cut != [llength $cut_layers]} {
      error "views: cut the keep-out out of $cut obstructions, expected [llength $cut_layers]"
    }
    set handle [open $views_dir/rut.lef w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts [format "views: keep-out %.3f %.3f %.3f %.3f left free on %s in the abstract" $kx0 $ky0 $kx1 $ky1 $cut_layers]
  }

  lib_* {
    # One corner a session: with several loaded, the fast model would take the slow clock-to-output.
    set corner [string range $view 4 end]
    set corner_libs [dict create \
      ss [concat $::env(LIBS_SS_LVT) $::env(LIBS_SS_SLVT)] \
      tt [concat $::env(LIBS_TT_LVT) $::env(LIBS_TT_SLVT)] \
      ff [concat $::env(LIBS_FF_LVT) $::env(LIBS_FF_SLVT)]]
    if {![dict exists $corner_libs $corner]} {
      error "views: no corner $corner"
    }
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_db $pnr_dir/$stage.odb
    read_spef $pnr_dir/$stage.spef

    # The model would count the SDC's input driver into every arc, the clock's too, and the
    # integrator adds its own; the SDC is read here without set_driving_cell.
    set original [open flow/sdc/rut.sdc]
    set text [read $original]
    close $original
    set sdc_copy $views_dir/without_drivers.sdc
    set copy [open $sdc_copy w]
    foreach line [split $text \n] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
      }
    }
    close $copy

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    set ::FLOW_TEST_FREE 0
    read_sdc $sdc_copy
    set_propagated_clock [all_clocks]
    write_timing_model -library_name rut_$corner -cell_name rut $views_dir/rut_$corner.lib
  }

  sdc_* {
    # Each mode as sign-off reads it, test controls held, port budgets against this tree.
    set mode [string range $view 4 end]
    foreach lib [concat $::env(LIBS_SS_LVT) $::env(LIBS_SS_SLVT) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_db $pnr_dir/$stage.odb
    read_spef $pnr_dir/$stage.spef
    set ::clock_tree_built 1
    read_constraints $mode 0
    write_sdc $views_dir/rut_$mode.sdc
  }

  default {
    error "views: unknown view $view"
  }
}
puts "views: $view of $stage written to $views_dir"
