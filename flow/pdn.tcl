# Power grid: M1/M2 rails, M5/M6/M7 straps, an M8-M9 supply mesh, macro grids and the bump feed points.

source flow/common.tcl
source flow/pdn_grid.tcl

read_views
read_db $pnr_dir/2_scan_swap.odb

connect_supplies
build_power_grid
write_feed_points $pnr_dir/power_sources.toml

write_stage 3_pdn
