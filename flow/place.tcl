# Placement: port buffers, timing-driven global placement, design repair and legalisation.

source flow/common.tcl

read_views
read_db $pnr_dir/3_pdn.odb
read_constraints func

# Signals stay on M2 to M7; M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
# Thin x1p and xp cells crowd the pins; flops, latches and clock gates come only from the
# netlist and the scan steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* DFF*_ASAP7* ICG*_ASAP7* DLL*_ASAP7* DHL*_ASAP7*}

# every switching port gets a buffer beside its pin
buffer_ports -inputs -outputs

# The rows hold about 42% cells between the macros; 0.6 keeps related logic together.
global_placement -timing_driven -virtual_cts -density 0.6

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_worst_slack -max
report_tns
write_stage 4_place
