# ECO on the routed database: an optional script of database edits, repair on extracted parasitics
# in every scene, incremental route and fill.

source flow/common.tcl
source flow/backend.tcl

set in_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "9_final"}]
set out_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "10_eco"}]
set edit_script [expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : ""}]

read_stage_views
read_db $pnr_dir/$in_stage.odb
define_stage_scenes
read_stage_constraints 1
stage_settings
read_spef $pnr_dir/$in_stage.spef
report_stage ${out_stage}_start

# hold to 10 ps beyond the uncertainty, as the finish stage (flow/finish.tcl gives the cause)
repair_routed $out_stage $edit_script 10
fill_rows
write_routed_stage $out_stage
