# Scan stitch: 16 chains ordered by placement, lockup latches between the clk and ring_clk
# trees, chain ends off synchroniser first stages; then repair and legalisation.

source flow/common.tcl

read_views
read_db $pnr_dir/4_place.odb
read_constraints func

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* DFF*_ASAP7* ICG*_ASAP7* DLL*_ASAP7* DHL*_ASAP7*}

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
# Strips of about eight rows give the shortest serpentine between neighbouring flops at this flop density.
set strip_height 2.16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers within a few gates before a net.
proc source_registers {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[source_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# scan flops by tree
set domain_of [dict create]
foreach port {clk ring_clk} {
  foreach inst [clock_domain $port] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      dict set domain_of [$inst getName] $port
    }
  }
}

# Synchroniser first stages, and any register that takes data from another tree within a
# few gates, are kept off chain ends.
set first_stages [dict create]
dict for {name domain} $domain_of {
  set inst [$block findInst $name]
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  foreach source [source_registers $d_net 3] {
    set source_name [$source getName]
    if {![dict exists $domain_of $source_name] || [dict get $domain_of $source_name] ne $domain} {
      dict set first_stages $name 1
    }
  }
}
puts "scan stitch: [dict size $domain_of] scan flops, [dict size $first_stages] synchroniser first stages"

# serpentine order over strips
set strip_dbu [dbu $strip_height]
set keyed {}
dict for {name domain} $domain_of {
  lassign [centre [$block findInst $name]] x y
  set strip [expr {$y / $strip_dbu}]
  set along [expr {$strip % 2 ? -$x : $x}]
  lappend keyed [list $strip $along $name]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

# cut into chains of equal length; ring_clk flops of a chain go together in its middle, and
# no chain ends on a synchroniser first stage
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set core_flops {}
  set ring_flops {}
  foreach name [lrange $ordered $first $last] {
    if {[dict get $domain_of $name] eq "clk"} {
      lappend core_flops $name
    } else {
      lappend ring_flops $name
    }
  }
  set middle [expr {[llength $core_flops] / 2}]
  set members [concat [lrange $core_flops 0 [expr {$middle - 1}]] $ring_flops [lrange $core_flops $middle end]]
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [dict exists $first_stages [lindex $members $end]]} {
    incr end -1
  }
  if {$end != [llength $members] - 1} {
    set tail [lrange $members $end+1 end]
    set members [concat [lrange $members 0 $end-1] $tail [list [lindex $members $end]]]
  }
  lappend chains $members
}

# scan ports: the input side after its port buffer, which is added where the port had none
proc port_load_net {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set base [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${base}_buffer"]
  set buffered [odb::dbNet_create $block "${base}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

proc port_drive_iterm {port_name} {
  global block
  set net [[$block findBTerm $port_name] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    remove_ties $tie_net
    return $input
  }
  if {$driver ne "NULL"} {
    set tie_net $net
    $driver disconnect
    remove_ties $tie_net
  }
  return NULL
}

proc remove_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitch
set lockups 0
set order_file [open $pnr_dir/scan_chains.txt w]
puts $order_file "# scan chain order of rut, written by flow/scan_stitch.tcl (stage 5_scan_stitch); the tree keeps it"
puts $order_file "# chain N scan_in scan_out length, then one line per element in shift order from scan_in:"
puts $order_file "# register and tree, with cross_tree_data where it takes data from another tree; lockup latches as NAME lockup TREE"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  puts $order_file "chain $chain $in_port $out_port [llength $members]"
  set previous_net [port_load_net $in_port]
  set previous_inst NULL
  set previous_domain clk
  foreach name $members {
    set inst [$block findInst $name]
    set domain [dict get $domain_of $name]
    if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [centre $previous_inst] x0 y0
      lassign [centre $inst] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      puts $order_file "  $latch_name lockup $previous_domain"
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $order_file "  $name $domain[expr {[dict exists $first_stages $name] ? { cross_tree_data} : {}}]"
    set previous_net [output_net $inst QN]
    set previous_inst $inst
    set previous_domain $domain
  }
  set drive [port_drive_iterm $out_port]
  if {$drive ne "NULL"} {
    $drive connect $previous_net
  } else {
    set port_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
    }
    [$block findBTerm $out_port] connect $previous_net
  }
}
close $order_file

set lengths [lmap members $chains { llength $members }]
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

# the new loads and latches: repair, legalise, power
connect_supplies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# scan_en must reach its loads through a buffer tree
set tree_buffers 0
set level_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $level_nets]} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr tree_buffers
        lappend next_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set level_nets $next_nets
}
puts "scan stitch: scan_en tree of $tree_buffers buffers"
if {$tree_buffers < 2} {
  error "scan stitch: scan_en has no buffer tree"
}

report_worst_slack -max
report_tns
write_stage 5_scan_stitch
