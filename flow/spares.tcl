# Spare-cell clusters for metal-only ECOs (review R4-10; doc/plan.rst, "Spare cells"); sourced by
# the floorplan stage after the taps, so that placement, repair, the clock tree and fill work
# around them.
#
# Grid: 9 columns x 6 rows of cluster sites over the core (26.3 x 21.7 um pitch); a site that
# falls on a macro (with its halo) or the keep-out moves to the nearest free stretch of row, so
# that every point of the core stays within 25 um of a cluster. Each cluster is one row of 14
# cells, 5.35 um long: the design's most used small gates, a mux substitute (ASAP7 has no MUX2:
# AO22 with an INV), a scan flop, and a tie-low cell whose net holds every spare input. What holds
# them: FIRM placement (FIXED in the DEF), so placement, legalisation and fill work around them;
# no timing path, since every input is on the tie net and every output but the tie-low's is open,
# so repair and hold repair find nothing to fix through them; the flop's clock is tied low, so it
# joins no clock tree and no scan chain; and the tie net is dont_touch, so repair neither buffers
# nor splits it. The instances are not dont_touch: a dont_touch instance refuses connection, the
# grid stage's supply connection among them.

set spare_columns 9
set spare_rows 6
# cells of a cluster in row order: role, master
set spare_cells {
  tielo  TIELOx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  inv_0  INVx1_ASAP7_75t_L
  inv_1  INVx1_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
  ao21   AO21x1_ASAP7_75t_L
  oa21   OA21x2_ASAP7_75t_L
  ao22   AO22x1_ASAP7_75t_L
  xor2   XOR2x2_ASAP7_75t_L
  sdff   SDFHx1_ASAP7_75t_L
  tiehi  TIEHIx1_ASAP7_75t_L
}
# clear space around macros beyond the tap halo, so that clusters stay out of the pin channels' mouths
set spare_macro_clearance 2.0
# how far a cluster may move from its grid site (um) before the site is given up
set spare_search_x 14.0
set spare_search_y 12.0

proc place_spares {keepout_box} {
  global block spare_columns spare_rows spare_cells spare_macro_clearance spare_search_x spare_search_y
  set db [ord::get_db]
  set core [$block getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]

  # cluster width in DBU
  set masters {}
  set width 0
  foreach {role name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $role $master
    incr width [$master getWidth]
  }

  # blocked stretches of each row: placed macros with halo and clearance, the keep-out, taps
  set boxes {}
  set clearance [dbu [expr {1.0 + $spare_macro_clearance}]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $keepout_box kx0 ky0 kx1 ky1
  set margin 1.08
  lappend boxes [list [dbu [expr {$kx0 - $margin}]] [dbu [expr {$ky0 - $margin}]] [dbu $kx1] [dbu $ky1]]

  set rows {}
  set row_blocks [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set key [$row getName]
    set ry0 [$box yMin]
    set ry1 [$box yMax]
    lappend rows [list $row [$box xMin] $ry0 [$box xMax] $ry1]
    set found {}
    foreach other $boxes {
      if {[lindex $other 1] < $ry1 && [lindex $other 3] > $ry0} {
        lappend found $other
      }
    }
    dict set row_blocks $key $found
  }
  set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
  set pitch_x [expr {double($cx1 - $cx0) / $spare_columns}]
  set pitch_y [expr {double($cy1 - $cy0) / $spare_rows}]
  set search_x [dbu $spare_search_x]
  set search_y [dbu $spare_search_y]

  set cluster 0
  set placed_cells 0
  for {set j 0} {$j < $spare_rows} {incr j} {
    for {set i 0} {$i < $spare_columns} {incr i} {
      set tx [expr {round($cx0 + ($i + 0.5) * $pitch_x)}]
      set ty [expr {round($cy0 + ($j + 0.5) * $pitch_y)}]
      # best free stretch: least distance from the cluster's centre to the site
      set best ""
      set best_distance 1e30
      foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1
        set dy [expr {($ry0 + $ry1) / 2.0 - $ty}]
        if {abs($dy) > $search_y} {
          continue
        }
        set blocks [dict get $row_blocks [$row getName]]
        set start [expr {$tx - $width / 2}]
        set start [expr {$rx0 + (($start - $rx0) / $site_width) * $site_width}]
        set found_here 0
        for {set step 0} {$step * $site_width <= $search_x && !$found_here} {incr step} {
          foreach sign {1 -1} {
            set x [expr {$start + $sign * $step * $site_width}]
            if {$x < $rx0 || $x + $width > $rx1} {
              continue
            }
            set free 1
            foreach box $blocks {
              if {[lindex $box 0] < $x + $width && [lindex $box 2] > $x} {
                set free 0
                break
              }
            }
            if {!$free} {
              continue
            }
            set dx [expr {$x + $width / 2.0 - $tx}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $row $x $ry0 $ry1]
            }
            set found_here 1
            break
          }
        }
      }
      if {$best eq ""} {
        puts [format "spares: grid site %d,%d at %.2f %.2f um has no free stretch within %.1f x %.1f um; left out" \
          $i $j [um $tx] [um $ty] $spare_search_x $spare_search_y]
        continue
      }
      lassign $best row x ry0 ry1
      set name [format "spare_%02d" $cluster]
      set tie_net [odb::dbNet_create $block ${name}_lo]
      $tie_net setSigType SIGNAL
      foreach {role master} $masters {
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $ry0
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$role eq "tielo" && [$mterm getName] eq "L"} {
            $iterm connect $tie_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        dict lappend row_blocks [$row getName] [list [[$inst getBBox] xMin] $ry0 [[$inst getBBox] xMax] $ry1]
        incr placed_cells
      }
      $tie_net setDoNotTouch 1
      puts [format "spares: %s at %.3f %.3f um, %.2f um from its grid site %d,%d" $name [um [expr {$x - $width}]] [um $ry0] \
        [um $best_distance] $i $j]
      incr cluster
    }
  }
  puts [format "spares: %d clusters, %d cells on a %d x %d grid of %.2f x %.2f um" $cluster $placed_cells \
    $spare_columns $spare_rows [um $pitch_x] [um $pitch_y]]
  return $cluster
}
