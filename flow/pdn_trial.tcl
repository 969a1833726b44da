# Grid trial: the routed layout's power grid rebuilt from flow/pdn_grid.tcl (with PDN_TRIAL's
# changes), written with its feed points to TRIAL_DIR for an ir run. Signal wires stay, so
# the trial's DEF is for drop alone: new straps may short them.

source flow/common.tcl
source flow/pdn_grid.tcl

set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir
read_views
read_db $pnr_dir/$::env(TRIAL_STAGE).odb

set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  # the old grid's pins at the die edge would dangle
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
build_power_grid
write_feed_points $trial_dir/power_sources.toml
write_def $trial_dir/trial.def
puts "pdn trial: written to $trial_dir"
