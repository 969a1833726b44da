# Picture of a layout stage ($(PICTURE_CMD) of tools/tools.mk, offscreen): PICTURE_DEF to PICTURE_PNG; PICTURE_WIRES shows the wires.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]

# cells and macros over the outline; with PICTURE_WIRES the routing and grid too
if {![info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Nets/*" visible false
} else {
  # the supply-only M8/M9 mesh covers two thirds of the die and would hide the routing
  foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Tracks/*" visible false
# the placement picture highlights the spare-cell clusters (flow/spares.tcl), so that their grid shows
if {![info exists ::env(PICTURE_WIRES)] && [llength [get_cells -quiet spare_*]]} {
  select -type Inst -name spare_* -highlight 0
}
gui::fit
save_image -area $area -resolution 0.2 $::env(PICTURE_PNG)
exit
