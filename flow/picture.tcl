# Picture of a layout stage (openroad -gui, offscreen): PICTURE_DEF to PICTURE_PNG.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]

# cells and macros over the outline, without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::fit
save_image -area $area -resolution 0.2 $::env(PICTURE_PNG)
exit
