# Power grid: M1/M2 rails, M5/M6 straps as the platform, an M7-M8-M9 mesh, macro hook-ups and the bump feed points.

source flow/common.tcl

read_views
read_db $pnr_dir/2_scan_swap.odb

set block [ord::get_db_block]

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; the rails stop where the rows were cut at the keep-out
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# M8 and M9 carry supply only; M9 pairs repeat at 8 um, so two straps of each net lie under any 16 um bump pad.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep V6 and V8 arrays at the deck's spacing; pdngen's default packs them too close.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank macros keep their M4 pins horizontal and meet the M5 straps; the link macro is
# turned, so its M4 pins run upright under the M6 straps.
define_pdn_grid -name banks -macro -voltage_domains CORE -halo 0.5 -cells fakeregfile_128x64
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name link -macro -voltage_domains CORE -halo 0.5 -cells fakeram7_2048x39
add_pdn_connect -grid link -layers {M4 M6}

# Rows that end beside the keep-out run past their last strap: short straps feed those rail ends.
pdngen -feed_rail_ends

# Bumps: one 50 um array centred on the die, VDD and VSS in a checkerboard. Each bump feeds
# the M9 straps of its net under its 16 um pad; the points go to signoff's [power] sources.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_start [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set m9 [[ord::get_db_tech] findLayer M9]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$x_start + $column * $bump_pitch}]
    set bump_y [expr {$y_start + $row * $bump_pitch}]
    set fed 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
          continue
        }
        set strap_x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        if {abs($strap_x - $bump_x) <= $pad_size / 2.0} {
          dict lappend sources $net_name [list M9 [format %.3f $strap_x] [format %.3f $bump_y]]
          incr fed
        }
      }
    }
    if {!$fed} {
      error "pdn: no $net_name strap on M9 under the bump at $bump_x $bump_y"
    }
  }
}
set feed [open $pnr_dir/power_sources.toml w]
puts $feed "# bump feed points: $columns x $rows bumps at $bump_pitch um, $pad_size um pads"
dict for {net_name points} $sources {
  puts $feed "sources.$net_name = \[[join [lmap point $points { format {["%s", %s, %s]} {*}$point }] {, }]\]"
}
close $feed
puts "pdn: $columns x $rows bumps, feed points in $pnr_dir/power_sources.toml"

write_stage 3_pdn
