# Timing of a layout stage in one mode at SS (REPORT_STAGE, REPORT_MODE), clocks ideal before the tree.

source flow/common.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)

read_views
read_db $pnr_dir/$stage.odb
read_constraints $mode 0
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report $pnr_dir/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "timing %s %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $stage $mode $setup $tns $hold]
