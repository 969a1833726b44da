# Scan swap: every flop of the clk and ring_clk trees becomes its SDFH twin, with SE on scan_en.

source flow/common.tcl

read_views
read_db $pnr_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap, keeping each register's name and nets; SI is joined by the stitch after placement
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# every other register of the scan trees must be a known exception
set left {}
foreach port {clk ring_clk} {
  foreach inst [clock_domain $port] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match "ICG*" $master_name]} {
      continue
    }
    if {![string match "SDFH*" $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
}
puts "scan swap: $swapped flops swapped to SDFH"
foreach entry $left {
  puts "scan swap: not on a chain: $entry"
}

write_stage 2_scan_swap
