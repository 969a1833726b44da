# Hand-off views of the final layout, one a session (VIEW): lef or sdc_MODE. The timing models, one a
# mode and corner, come from flow/models.tcl (R5-3).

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

    # The obstruction is cut by flow/abstract_cut.py (its header gives the rules): the keep-out (no
    # cells, no M1 to M4 shapes; doc/integration.rst) is the die's north-east corner and belongs to
    # the chip, so the implant and M1 to M4 obstructions leave it open up to the north and east die
    # edges (R4-1); each signal pin gets a pin-access channel on its layer from the die edge, as the
    # technology LEF's spacing to an obstruction asks, so that no pin lies under an obstruction
    # (R5-5). The script needs the routed metal near the die edges on the pin layers, to keep as
    # obstruction whatever of it lies in a channel and is not the pin's own track.
    set die [$block getDieArea]
    set dx1 [um [$die xMax]]
    set dy1 [um [$die yMax]]
    set keepout [list [expr {$dx1 - $keepout_width}] [expr {$dy1 - $keepout_height}] $dx1 $dy1]
    set cut_layers {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4}
    set pin_layers {}
    set shapes_file $views_dir/rut_lef_edge_shapes.txt
    set handle [open $shapes_file w]
    puts $handle "dbu [$block getDbUnitsPerMicron]"
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $handle "pin [$bterm getName] [[$bterm getNet] getName]"
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer_name [[$box getTechLayer] getName]
          if {$layer_name ni $pin_layers} {
            lappend pin_layers $layer_name
          }
        }
      }
    }
    # band along the die edges whose metal is dumped (channels are 0.156 um deep; abstract_cut.py
    # fails on a channel that reaches past the band)
    set band [expr {2 * [$block getDbUnitsPerMicron]}]
    puts $handle "band $band"
    set ::edge_inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
      [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]
    set ::edge_layers $pin_layers
    proc edge_shape {handle layer_name box_x0 box_y0 box_x1 box_y1 owner} {
      lassign $::edge_inner x0 y0 x1 y1
      if {$layer_name in $::edge_layers && ($box_x0 < $x0 || $box_y0 < $y0 || $box_x1 > $x1 || $box_y1 > $y1)} {
        puts $handle "$owner $layer_name $box_x0 $box_y0 $box_x1 $box_y1"
      }
    }
    proc via_shapes {handle via cx cy owner} {
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          edge_shape $handle [$layer getName] [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] \
            [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}] $owner
        }
      }
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      set owner "shape [$net getName]"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
          if {[$shape isVia]} {
            # the via's origin: its placed box less the via's own bounding box
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set bbox [$via getBBox]
            via_shapes $handle $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}] $owner
          } else {
            edge_shape $handle [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] cx cy
            via_shapes $handle $via $cx $cy $owner
          } else {
            edge_shape $handle [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $owner
          }
        }
      }
    }
    # a macro near an edge with geometry on a pin layer: its outline stands for that geometry
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "BLOCK"} {
        continue
      }
      set layers {}
      foreach obs [$master getObstructions] {
        lappend layers [[$obs getTechLayer] getName]
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
              lappend layers [[$box getTechLayer] getName]
            }
          }
        }
      }
      set ibox [$inst getBBox]
      foreach layer_name [lsort -unique $layers] {
        edge_shape $handle $layer_name [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax] "macro [$inst getName]"
      }
    }
    close $handle

    set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
    set cut_log [exec $python flow/abstract_cut.py $views_dir/rut.lef $views_dir/rut.lef \
      --tech $::env(TECH_LEF) --shapes $shapes_file --keepout {*}$keepout --keepout-layers {*}$cut_layers]
    puts $cut_log
    puts [format "views: keep-out %.3f %.3f %.3f %.3f left free on %s in the abstract" {*}$keepout $cut_layers]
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
