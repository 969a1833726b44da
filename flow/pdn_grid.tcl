# Power grid and bump feed points; sourced by the pdn stage and by the grid trial (pdn_trial.tcl).
#
# Drop budget: at the burst of e9fc149 sign-off counted about 5.6 mW in each count-bank macro
# (4.4 mW of Liberty power plus the specification's 1.2 mW), 45 mW on 2,250 um2 along the north
# edge; at the specification's 1.2 mW alone it is 9.6 mW (doc/plan.rst). The first grid (M5 at
# 2.2% and M6 at 5% a net over the macros, M8/M9 at 20%) dropped 4.7% there against 2.4%:
# the macros get a dense grid of their own on M5 to M7, and M8/M9 run at the deck's 2 um
# maximum width.

# strap sets: layer width spacing pitch offset, in um; spacing '-' puts the pair half a pitch apart
set pdn_core_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 - 10.8 2.7}
}
# M8 and M9 carry supply only: 2 um straps (M8.W.5, M9.W.5) 1 um apart (M8.S.8, M9.S.8),
# so that each 16 um bump pad covers two or three straps of its net.
set pdn_top_straps {
  {M8 2.0 1.0 6.0 2.0}
  {M9 2.0 1.0 6.0 2.0}
}
# over the count-bank macros: eight M5 straps a net across the 8.36 um width, M6 and M7
# at twice the core's density, so that no macro hangs on one 0.12 um M5 strap
set pdn_bank_straps {
  {M5 0.12 0.072 1.08 0.270}
  {M6 0.288 0.096 2.7 0.513}
  {M7 0.544 - 2.7 0.4}
}
set pdn_bump_pitch 50.0
set pdn_pad_size 16.0

# a trial may replace any of the sets above (PDN_TRIAL holds Tcl: set NAME VALUE ...)
if {[info exists ::env(PDN_TRIAL)]} {
  eval $::env(PDN_TRIAL)
}

proc add_straps {grid straps {extend {}}} {
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    set options [list -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset {*}$extend]
    if {$spacing ne "-"} {
      lappend options -spacing $spacing
    }
    add_pdn_stripe {*}$options
  }
}

proc build_power_grid {} {
  set_voltage_domain -name CORE -power VDD -ground VSS

  # core grid; the rails stop where the rows were cut at the keep-out
  define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_straps core $::pdn_core_straps
  add_straps core $::pdn_top_straps -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Cut pitches keep V6 and V8 arrays at the deck's spacing; pdngen's default packs them too close.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Bank macros keep their M4 pins horizontal and meet their own M5 straps, tied up to M8.
  define_pdn_grid -name banks -macro -voltage_domains CORE -halo 0.5 -cells fakeregfile_128x64
  add_straps banks $::pdn_bank_straps
  add_pdn_connect -grid banks -layers {M4 M5}
  add_pdn_connect -grid banks -layers {M5 M6}
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid banks -layers {M7 M8}

  # The link macro is turned, so its M4 pins run upright under the M6 straps.
  define_pdn_grid -name link -macro -voltage_domains CORE -halo 0.5 -cells fakeram7_2048x39
  add_pdn_connect -grid link -layers {M4 M6}

  # Rows that end beside the keep-out run past their last strap: short straps feed those rail ends.
  pdngen -feed_rail_ends
}

# Bumps: one array at the bump pitch centred on the die, VDD and VSS in a checkerboard.
# A bump feeds every M9 strap of its net whose centre lies under its pad, over the pad's
# length: one point a strap width, so the points tile the strap under the pad.
proc write_feed_points {path} {
  set block [ord::get_db_block]
  set pitch $::pdn_bump_pitch
  set pad $::pdn_pad_size
  set die [$block getDieArea]
  set die_width [um [$die xMax]]
  set die_height [um [$die yMax]]
  set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
  set x_start [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
  set y_start [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
  set m9 [[ord::get_db_tech] findLayer M9]
  set sources [dict create VDD {} VSS {}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set bump_x [expr {$x_start + $column * $pitch}]
      set bump_y [expr {$y_start + $row * $pitch}]
      set fed 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
            continue
          }
          set strap_x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
          set width [um [expr {[$shape xMax] - [$shape xMin]}]]
          if {abs($strap_x - $bump_x) > $pad / 2.0} {
            continue
          }
          set count [expr {int(floor($pad / $width))}]
          for {set point 0} {$point < $count} {incr point} {
            set y [expr {$bump_y + ($point - ($count - 1) / 2.0) * $width}]
            dict lappend sources $net_name [list M9 [format %.3f $strap_x] [format %.3f $y]]
          }
          incr fed
        }
      }
      if {!$fed} {
        error "pdn: no $net_name strap on M9 under the bump at $bump_x $bump_y"
      }
    }
  }
  set feed [open $path w]
  puts $feed "# bump feed points: $columns x $rows bumps at $pitch um, $pad um pads; written by flow/pdn_grid.tcl"
  dict for {net_name points} $sources {
    puts $feed "sources.$net_name = \[[join [lmap point $points { format {["%s", %s, %s]} {*}$point }] {, }]\]"
  }
  close $feed
  puts "pdn: $columns x $rows bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points in $path"
}
