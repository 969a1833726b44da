# Netlist of a layout stage for equivalence and simulation: NETLIST_STAGE to NETLIST_OUT.

source flow/common.tcl
read_db $pnr_dir/$::env(NETLIST_STAGE).odb

# taps and fill have no function and no Liberty view
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(NETLIST_OUT)
exit
