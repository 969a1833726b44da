# Detailed route on the global route's guides; router violations counted and reported.

source flow/common.tcl
source flow/backend.tcl

read_stage_views
read_db $pnr_dir/7_grt.odb
define_stage_scenes
read_stage_constraints 1
stage_settings

if {![grt::have_routes]} {
  error "drt: $pnr_dir/7_grt.odb holds no global routes"
}

set report_dir $pnr_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "8_route: $violations router violations, listed in $report_dir/8_route_drc.rpt"
if {$violations} {
  stop_stage 8_route "$violations router violations"
}

# The database keeps the router's patches only if written ahead of extraction.
write_stage 8_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/8_route.spef
read_spef $pnr_dir/8_route.spef
report_stage 8_route
