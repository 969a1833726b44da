# Global route, timing repair on routed wires in every scene, and the bars for detailed routing: no overflow, setup nearly met.

source flow/common.tcl
source flow/backend.tcl

read_stage_views
read_db $pnr_dir/6_cts.odb
define_stage_scenes
read_stage_constraints 1
stage_settings

# Crowding on M2 and M3 slows the router most; the platform keeps a quarter of each layer back.
set_global_routing_layer_adjustment M2-M7 0.25

# An overflow stops the stage here: such a layout is not worth a detailed route.
set report_dir $pnr_dir/reports
file mkdir $report_dir
global_route -verbose -congestion_report_file $report_dir/7_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_grt_routed

# repair on routed wires
# The setup repair works only on endpoints under its margin, and with none it sizes for area. At
# 5 ps a layout whose routed estimate already met by +39 ps (release 1.2) got no upsizing and
# signed off at +93.4 ps, while release 1.1's single -9.6 ps endpoint set off the pass that gave
# +140.1 (review R6-6); 100 ps (8% of the period) has the pass act on every layout's near-critical
# paths: +176 ps after the finish on the 1.2 placement, 2,366 cells resized, area +0.2%.
repair_design
repair_timing -setup -setup_margin 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage 7_grt

# Detailed routing gains some 20 to 45 ps of setup over these estimates, not more: a layout
# that misses by over 5% of the clk period goes back to placement.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
dict for {scene checks} [slack_summary] {
  if {[lindex [dict get $checks setup] 0] < $setup_floor} {
    stop_stage 7_grt "setup in $scene misses by more than [expr {-$setup_floor}] ps"
  }
}
write_stage 7_grt
