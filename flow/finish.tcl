# Repair on the routed layout's extracted parasitics, fill, and the final database, DEF,
# netlist, SDC and parasitics.

source flow/common.tcl
source flow/backend.tcl

read_stage_views
read_db $pnr_dir/8_route.odb
define_stage_scenes
read_stage_constraints 1
stage_settings
read_spef $pnr_dir/8_route.spef

# Estimates before the route leave a few ps of hold open here and there, most in shift mode.
# Hold is repaired to 10 ps beyond the SDC's uncertainty: flat timing of the chip reads hold
# inside a block 4 to 6 ps worse than the block alone, and the first sign-off left 5.5 ps at FF.
repair_routed 9_final "" 10
fill_rows
write_routed_stage 9_final
