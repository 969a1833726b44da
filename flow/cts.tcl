# Clock trees for clk, ring_clk and tck, macro clock pins on the register tree, then repair in func and shift at SS and FF.

source flow/common.tcl
source flow/backend.tcl

read_stage_views
read_db $pnr_dir/5_scan_stitch.odb
define_stage_scenes
read_stage_constraints 0
stage_settings

set db [ord::get_db]
set block [ord::get_db_block]

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well before the
# registers that they talk to; they are taken off until the register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    dict lappend macro_clocks [$inst getName] $iterm
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] macros off the clock while the tree is built"

# trees
# LVT buffers as the plan; clusters of 24 sinks within 30 um keep the leaf nets short. The tree
# builder's own bounds on skew and clock slew are options of the tool, set in tools/ as CTS_TOOL_ARGS.
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  {*}$tool_args

# Leaf drivers of a tree: the buffers and inverters, ahead of any clock gate, whose nets reach
# register clock pins.
proc leaf_drivers {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK" && $driver ne ""} {
        dict set found [$driver getName] $driver
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  dict values $found
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macro clock pins on the register tree
# Each macro gets a twin of the leaf driver nearest its clock pin, fed from that driver's input
# net: its pins then see the arrival of the registers that read and write it.
set leaves [leaf_drivers clk]
if {![llength $leaves]} {
  error "cts: the clk tree has no leaf drivers"
}
set index 0
dict for {macro_name entries} $macro_clocks {
  lassign [centre_of [[lindex $entries 0] getBBox]] pin_x pin_y
  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  set twin [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
  set twin_net [odb::dbNet_create $block macro_clock_net_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm $input_pin] connect $input_net
  [$twin findITerm $output_pin] connect $twin_net
  foreach iterm $entries {
    $iterm connect $twin_net
  }
  $twin setLocation $pin_x $pin_y
  $twin setPlacementStatus PLACED
  puts [format "cts: %s on %s, twin of %s %.1f um away" $macro_name [$twin getName] [$nearest getName] [um $best_distance]]
  incr index
}
global_connect
detailed_placement

# constraints with the tree in place
read_stage_constraints 1
estimate_parasitics -placement

# twin sizes
# A bank's two clock pins load its twin with 50 fF, a flop cluster with about 15: each twin
# takes the size that brings its macro closest to the registers' mean arrival at SS.
set mean_arrival [mean_clock_arrival clk ss_func]
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set index 0
dict for {macro_name entries} $macro_clocks {
  set twin [$block findInst macro_clock_buffer_$index]
  set pin_name "$macro_name/[[[lindex $entries 0] getMTerm] getName]"
  set best ""
  foreach size $sizes {
    $twin swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set offset [expr {[pin_latency $pin_name ss_func] - $mean_arrival}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $size $offset]
    }
  }
  $twin swapMaster [$db findMaster [lindex $best 0]]
  puts [format "cts: %s on %s, %.1f ps from the mean register arrival at SS" $macro_name {*}$best]
  incr index
}

# ring_clk delay
# Shift mode times ring_clk against clk, both from the tester's edge; the ring tree is far
# smaller and would launch into the clk registers some 200 ps early. A buffer chain at its
# root brings its mean arrival to that of clk at SS.
set ring_net [[$block findBTerm ring_clk] getNet]
set clk_mean [mean_clock_arrival clk ss_func]
set delay_cells 0
while {[mean_clock_arrival ring_clk ss_func] < $clk_mean - 10.0} {
  if {$delay_cells == 24} {
    error "cts: ring_clk is still [expr {$clk_mean - [mean_clock_arrival ring_clk ss_func]}] ps early after $delay_cells cells"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$ring_net getName] \
    -buffer_name ring_clock_delay_$delay_cells -net_name ring_clock_delay_net_$delay_cells
  incr delay_cells
  estimate_parasitics -placement
}
puts [format "cts: ring_clk delayed by %d cells, %.1f ps from the clk mean at SS" $delay_cells \
  [expr {[mean_clock_arrival ring_clk ss_func] - $clk_mean}]]

detailed_placement
estimate_parasitics -placement
report_stage 6_cts_tree

# repair in every scene
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 6_cts
write_stage 6_cts
