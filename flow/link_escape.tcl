# Link macro pin escapes (R5-1), sourced by flow/drt.tcl around detailed routing.
#
# The layout holds the link macro as the kit's abstract delivers it. Its signal pins are 24 nm M4
# squares at the edge inside the abstract's M4 obstruction, which the rotation turns horizontal, so
# the router finds no access to them (DRT-0073 on 92 pins). Each pin is reached by a VIA45 placed
# 12 nm outside the pin edge: its M4 enclosure (46 x 24 nm, right-way) abuts the pin's outer edge and
# is the only M4 of the net at the pin, and its M5 landing reaches 11 nm over the memory, whose
# abstract has no M5 obstruction (flow/derive_views.py gives the reasons for the shape).
#
# link_escape_swap_in: the instance takes the routing view fakeram7_2048x39_route (same pins and
#   obstructions, each pin's shapes being that via's M4 enclosure and M5 landing), so the router
#   reaches each landing on M5 and keeps other nets clear of the via; a via drawn before lies on
#   its pin's own shapes.
# link_escape_swap_out: the instance takes the kit's abstract back, and each connected signal pin
#   (clock pin included, whose terminal the database types CLOCK) gets its VIA45 in its net's
#   wiring unless the wiring holds it already. The router drops such vias from every net it
#   routes, since they lie on the routing view's pin shapes, so each detailed route draws them
#   again. Fails unless every connected pin has its via afterwards.

set link_kit_master fakeram7_2048x39
set link_route_master fakeram7_2048x39_route

proc link_instance {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [list $::link_kit_master $::link_route_master]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "link_escape: [llength $found] instances of $::link_kit_master, one expected"
  }
  return [lindex $found 0]
}

proc link_escape_swap_in {} {
  set db [ord::get_db]
  if {[$db findMaster $::link_route_master] eq "NULL"} {
    read_lef $::env(ROUTE_LINK_LEF)
  }
  set route [$db findMaster $::link_route_master]
  if {$route eq "NULL"} {
    error "link_escape: $::env(ROUTE_LINK_LEF) holds no $::link_route_master"
  }
  set inst [link_instance]
  # The via's enclosure runs along M4, so the pin edge must be horizontal: the kit's west edge turned.
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    error "link_escape: [$inst getName] is placed [$inst getOrient]; the escapes need its pin edge horizontal"
  }
  if {![$inst swapMaster $route]} {
    error "link_escape: [$inst getName] refused the routing view $::link_route_master"
  }
  puts "link_escape: [$inst getName] takes $::link_route_master for detailed routing"
}

# the wiring of a net holds the tech via at the point
proc wire_has_via {wire via point} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA && [$decoder getTechVia] eq $via && [$decoder getPoint] eq $point} {
      return 1
    }
  }
}

proc link_escape_swap_out {} {
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set inst [link_instance]
  set kit [$db findMaster $::link_kit_master]
  if {![$inst swapMaster $kit]} {
    error "link_escape: [$inst getName] refused the kit abstract $::link_kit_master back"
  }
  set via [$tech findVia VIA45]
  set m5 [$tech findLayer M5]
  set box [$inst getBBox]
  set offset [dbu 0.012]
  set drawn 0
  set kept 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr connected
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMax] == [$box yMax]} {
      set point [list $cx [expr {[$pin yMax] + $offset}]]
    } elseif {[$pin yMin] == [$box yMin]} {
      set point [list $cx [expr {[$pin yMin] - $offset}]]
    } else {
      error "link_escape: pin [[$iterm getMTerm] getName] at [um [$pin xMin]] [um [$pin yMin]] is on no horizontal edge"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "link_escape: net [$net getName] of pin [[$iterm getMTerm] getName] has no routed wire"
    }
    if {[wire_has_via $wire $via $point]} {
      incr kept
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $m5 ROUTED
    $encoder addPoint {*}$point
    $encoder addTechVia $via
    $encoder end
    if {![wire_has_via $wire $via $point]} {
      error "link_escape: the VIA45 of pin [[$iterm getMTerm] getName] did not enter net [$net getName]"
    }
    incr drawn
  }
  if {$drawn + $kept != $connected || $connected == 0} {
    error "link_escape: [expr {$drawn + $kept}] pins with a VIA45 of $connected connected signal pins"
  }
  puts "link_escape: [$inst getName] back on $::link_kit_master; $connected pins reached by a VIA45 outside the pin edge ($drawn drawn, $kept kept)"
}
