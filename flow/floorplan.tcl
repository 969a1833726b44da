# Floorplan: the frozen outline, macros, keep-out, rows, taps and pins; checks the utilisation.

source flow/common.tcl
source flow/spares.tcl

read_views
read_verilog $synth_dir/rut.v
link_design rut
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]

# area to fit: cells with their scan twins, and macros
set cell_area 0.0
set macro_area 0.0
set link_macros {}
set bank_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] eq "fakeram7_2048x39"} {
      lappend link_macros $inst
    } elseif {[$master getName] eq "fakeregfile_128x64"} {
      lappend bank_macros $inst
    } else {
      error "floorplan: unexpected macro [$inst getName] of [$master getName]"
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $link_macros] != 1 || [llength $bank_macros] != 8} {
  error "floorplan: expected 1 link macro and 8 bank macros, found [llength $link_macros] and [llength $bank_macros]"
}
set scan_growth 0.0
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
}
set cell_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: cells %.1f um2 with %.1f of scan growth, macros %.1f um2" $cell_area $scan_growth $macro_area]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc box_dbu {box} {
  lmap value $box { dbu $value }
}

# Orientations of a macro whose signal pins face the given side, best first by how far its
# clock pin leans to the side named by lean.
proc pin_orientations {inst side lean} {
  set found {}
  $inst setPlacementStatus UNPLACED
  foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set width [expr {double([$box xMax] - [$box xMin])}]
    set height [expr {double([$box yMax] - [$box yMin])}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set clock_x 0.5
    set clock_y 0.5
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set px [expr {(([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]) / $width}]
      set py [expr {(([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]) / $height}]
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr count
      if {[$mterm getName] in {clk rclk}} {
        set clock_x $px
        set clock_y $py
      }
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    if {$mean_x < 0.1} {
      set pin_side west
    } elseif {$mean_x > 0.9} {
      set pin_side east
    } elseif {$mean_y < 0.1} {
      set pin_side south
    } elseif {$mean_y > 0.9} {
      set pin_side north
    } else {
      set pin_side none
    }
    if {$pin_side ne $side} {
      continue
    }
    set score [dict get [list west [expr {-$clock_x}] east $clock_x south [expr {-$clock_y}] north $clock_y] $lean]
    lappend found [list $orient $score]
  }
  if {![llength $found]} {
    error "floorplan: no orientation of [$inst getName] puts its pins $side"
  }
  return [lmap entry [lsort -real -decreasing -index 1 $found] { lindex $entry 0 }]
}

# place_macro cannot snap a right-angle rotation (MPL-0036), and the router then finds no
# access to the M4 pin squares (DRT-0073): move the macro west and north by less than a
# pitch so that every pin centre sits on an M4 track and under an M5 track.
proc snap_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid_x [$block findTrackGrid [$tech findLayer M5]]
  set grid_y [$block findTrackGrid [$tech findLayer M4]]
  lassign [$grid_x getGridPatternX 0] origin_x count_x step_x
  lassign [$grid_y getGridPatternY 0] origin_y count_y step_y
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set shift_x [expr {-(($centre_x - $origin_x) % $step_x)}]
  set shift_y [expr {(($origin_y - $centre_y) % $step_y + $step_y) % $step_y}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] moved by [um $shift_x] [um $shift_y] um onto the M4 and M5 tracks"
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Rows are cut back where they enter the keep-out, so no cell, tap or rail lands there; the
# margin clears the 1 um by which the grid keeps its rails off the keep-out obstruction.
proc cut_rows_at {box margin} {
  global block
  lassign $box x0 y0 x1 y1
  lassign [box_dbu [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]] kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $ky0 || [$bbox yMin] >= $ky1 || [$bbox xMax] <= $kx0 || [$bbox xMin] >= $kx1} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set origin [$row getOrigin]
    set x0 [lindex $origin 0]
    set y0 [lindex $origin 1]
    odb::dbRow_destroy $row
    if {$x0 < $kx0} {
      set sites [expr {($kx0 - $x0) / $spacing}]
      odb::dbRow_create $block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $sites $spacing
    }
    if {[$bbox xMax] > $kx1} {
      set start [expr {$x0 + (($kx1 - $x0 + $spacing - 1) / $spacing) * $spacing}]
      set sites [expr {([$bbox xMax] - $start) / $spacing}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $start $y0 $orient HORIZONTAL $sites $spacing
      }
    }
  }
}

# macro row: four back-to-back pairs under the north edge, pins out into channels
set channel_width 14.0

proc build_floorplan {die_width die_height} {
  global block site_width row_height core_margin macro_halo channel_width
  global keepout_width keepout_height tap_master tap_distance link_macros bank_macros
  global core_box keepout_box link_box

  # outline: the core on whole sites and rows inside the die's margin
  set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
  set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      odb::dbInst_destroy $inst
    }
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  source $::platform_dir/openRoad/make_tracks.tcl
  set core [$block getCoreArea]
  set cx0 [um [$core xMin]]
  set cy0 [um [$core yMin]]
  set cx1 [um [$core xMax]]
  set cy1 [um [$core yMax]]
  set core_box [list $cx0 $cy0 $cx1 $cy1]
  # The keep-out is the die's north-east corner (R4-1): the monitor's wiring leaves through the
  # die's north and east edges on M1 to M4.
  set keepout_box [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]

  # link macro: south edge, flush east, pins north, clock and address end to the west
  set link [lindex $link_macros 0]
  $link setPlacementStatus UNPLACED
  set orient [lindex [pin_orientations $link north west] 0]
  $link setOrient $orient
  set link_width [um [[$link getBBox] getDX]]
  set link_height [um [[$link getBBox] getDY]]
  set link_x [expr {$cx0 + [snap [expr {$cx1 - $link_width - $cx0}] $site_width]}]
  place_fixed $link $link_x $cy0 $orient
  snap_pins_to_tracks $link
  set link_origin [$link getLocation]
  set link_x [um [lindex $link_origin 0]]
  set link_y [um [lindex $link_origin 1]]
  set link_box [list $link_x $link_y [expr {$link_x + $link_width}] [expr {$link_y + $link_height}]]

  # bank macros: even banks face west, odd banks east; clocks lean south towards the logic
  set banks [lsort -dictionary [lmap inst $bank_macros { $inst getName }]]
  set bank_width [um [[[lindex $bank_macros 0] getMaster] getWidth]]
  set bank_height [um [[[lindex $bank_macros 0] getMaster] getHeight]]
  set bank_y [expr {$cy0 + [snap [expr {$cy1 - $bank_height - $cy0}] $row_height]}]
  set pair_width [expr {2 * $bank_width}]
  # The banks stay where release 1.0 had them, a channel west of the core's corner less the
  # keep-out's width; with the keep-out at the die corner that channel is 15.08 um wide.
  set east_end [expr {$cx1 - $keepout_width - $channel_width}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set west_inst [$block findInst [lindex $banks [expr {2 * $pair}]]]
    set east_inst [$block findInst [lindex $banks [expr {2 * $pair + 1}]]]
    set pair_x [expr {$east_end - (3 - $pair) * ($pair_width + $channel_width) - $pair_width}]
    set pair_x [expr {$cx0 + [snap [expr {$pair_x - $cx0}] $site_width]}]
    set west_orient [lindex [pin_orientations $west_inst west south] 0]
    set east_orient [lindex [pin_orientations $east_inst east south] 0]
    place_fixed $west_inst $pair_x $bank_y $west_orient
    place_fixed $east_inst [expr {$pair_x + $bank_width}] $bank_y $east_orient
  }

  # keep-out: no cells, and no shapes on M1 to M4 and their vias
  cut_rows_at $keepout_box 1.08
  create_blockage -region $keepout_box
  set tech [ord::get_db_tech]
  foreach layer_name {M1 V1 M2 V2 M3 V3 M4 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[box_dbu $keepout_box]
  }

  # taps
  tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # spare-cell clusters, fixed before placement (R4-10)
  place_spares $keepout_box
}

proc utilisation {scan_growth} {
  global block core_box keepout_box
  set used $scan_growth
  foreach inst [$block getInsts] {
    set used [expr {$used + [master_area [$inst getMaster]]}]
  }
  lassign $core_box cx0 cy0 cx1 cy1
  lassign $keepout_box kx0 ky0 kx1 ky1
  # the keep-out takes from the core only where the two overlap
  set overlap [expr {max(0.0, min($cx1, $kx1) - max($cx0, $kx0)) * max(0.0, min($cy1, $ky1) - max($cy0, $ky0))}]
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $overlap}]
  expr {$used / $free}
}

# outline: frozen at RTL freeze (efb9456), where 54% over the core less the keep-out at 1.8:1
# gave it; a later netlist no longer moves it, and its utilisation is checked instead
build_floorplan $die_width_um $die_height_um
set reached [utilisation $scan_growth]
puts [format "floorplan: core %.3f x %.3f um, utilisation %.2f%% over the core less the keep-out (target %.0f%%, bounds %.0f to %.0f%%)" \
  [expr {[lindex $core_box 2] - [lindex $core_box 0]}] [expr {[lindex $core_box 3] - [lindex $core_box 1]}] \
  [expr {100 * $reached}] [expr {100 * $target_utilisation}] [expr {100 * $utilisation_low}] [expr {100 * $utilisation_high}]]
if {$reached < $utilisation_low || $reached > $utilisation_high} {
  error [format "floorplan: utilisation %.2f%% outside %.0f to %.0f%% on the frozen outline" \
    [expr {100 * $reached}] [expr {100 * $utilisation_low}] [expr {100 * $utilisation_high}]]
}

# pins: every signal port where the committed pin map puts it (flow/pin_map.toml, R5-2), fixed, so
# that no later step and no re-layout moves one; no free pin placement. The map is read through
# scripts/pin_map.py, which also checks its grid, stretches and spacing.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set pin_map [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : "flow/pin_map.toml"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
if {[catch {exec $python scripts/pin_map.py tcl --map $pin_map} map_text]} {
  error "floorplan: pin map $pin_map unreadable: $map_text"
}
set mapped [dict create]
foreach line [split $map_text \n] {
  if {[llength $line] != 8} {
    error "floorplan: pin map line not understood: $line"
  }
  dict set mapped [lindex $line 0] [lrange $line 1 end]
}
# the map and the netlist name the same ports
set design_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set unmapped [lmap name $design_ports { if {[dict exists $mapped $name]} continue; set name }]
set unknown [lmap name [dict keys $mapped] { if {$name in $design_ports} continue; set name }]
if {[llength $unmapped] || [llength $unknown]} {
  error "floorplan: pin map $pin_map: netlist ports not in the map [llength $unmapped] ([lrange $unmapped 0 7]),\
    map ports not in the netlist [llength $unknown] ([lrange $unknown 0 7])"
}
# The stretches this floorplan leaves for pins: the victim group between the link macro's top and the
# keep-out, the south pins west of the link macro; the map must stay inside them.
set east_low [expr {[lindex $link_box 3] + 2.0}]
set east_high [expr {[lindex $keepout_box 1] - 2.0}]
set south_high [expr {[lindex $link_box 0] - 1.0}]
set south_low [expr {max(2.0, $south_high - 32.0)}]
set stretch [dict create west [list $core_margin [expr {$die_height - $core_margin}]] \
  east [list $east_low $east_high] south [list $south_low $south_high]]
set placed 0
dict for {name entry} $mapped {
  lassign $entry group edge layer x y w h
  set along [expr {$edge eq "south" ? $x : $y}]
  lassign [dict get $stretch $edge] low high
  if {$along < $low - 0.0005 || $along > $high + 0.0005} {
    error [format "floorplan: pin %s (%s) at %.3f um is outside the %s stretch %.3f to %.3f um" $name $group $along $edge $low $high]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h] -force_to_die_boundary
  incr placed
}
# each pin where the map puts it, to the database unit, fixed, on the map's layer
set wrong {}
dict for {name entry} $mapped {
  lassign $entry group edge layer x y w h
  set want [list [dbu [expr {$x - $w / 2.0}]] [dbu [expr {$y - $h / 2.0}]] [dbu [expr {$x + $w / 2.0}]] [dbu [expr {$y + $h / 2.0}]]]
  set bpins [[$block findBTerm $name] getBPins]
  set boxes [concat {*}[lmap bpin $bpins { $bpin getBoxes }]]
  if {[llength $bpins] != 1 || [llength $boxes] != 1} {
    lappend wrong "$name has [llength $bpins] pins and [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set got [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set status [[lindex $bpins 0] getPlacementStatus]
  if {[[$box getTechLayer] getName] ne $layer || $got ne $want || $status ne "FIRM"} {
    lappend wrong "$name on [[$box getTechLayer] getName] at $got ($status), the map wants $layer at $want"
  }
}
if {[llength $wrong]} {
  error "floorplan: [llength $wrong] pins not where the map puts them: [lrange $wrong 0 4]"
}
puts "floorplan: $placed pins placed from $pin_map, each fixed where the map puts it"

puts [format "floorplan: die %.3f x %.3f um, keep-out %s, link macro %s" $die_width $die_height $keepout_box $link_box]
write_stage 1_floorplan
