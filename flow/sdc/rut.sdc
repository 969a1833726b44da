# rut constraints for the modes func, shift, capture and mbist (SIGNOFF_MODE); times in ps, loads in fF.

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
  error "rut.sdc: unknown mode $mode"
}
# mbist times as func (R3-14): the BIST configuration is selected by registers (u_mbist's running
# flag, the TAP's instruction), not by ports, so func already times both inputs of every BIST mux and
# every BIST path at 800 MHz; mbist mode is the same superset, named for the mode sign-off requires.
set shift_mode [expr {$mode eq "shift"}]
set test_mode_value [expr {$mode in {shift capture}}]

# The layout flow leaves test_mode and scan_en free (FLOW_TEST_FREE=1), so that
# shift paths get hold repair and scan_en a timed buffer tree.
set test_free 0
if {[info exists ::FLOW_TEST_FREE]} {
  set test_free $::FLOW_TEST_FREE
} elseif {[info exists ::env(FLOW_TEST_FREE)]} {
  set test_free $::env(FLOW_TEST_FREE)
}

# clocks
set clk_period [expr {$shift_mode ? 10000.0 : 1250.0}]
set ring_period 10000.0
set tck_period 40000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry 10% in place of 5%.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# test controls
if {!$test_free} {
  # Mode selection: test_mode is static within each mode.
  set_case_analysis $test_mode_value [get_ports test_mode]
  # Mode selection: scan_en is low in func, capture and mbist. In shift mode it is data (R3-6):
  # its tree to every scan-enable pin is timed from the port at 40% of the 10 ns shift period,
  # so it settles within the shift cycle before the capture pulses (launch off capture).
  if {!$shift_mode} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc rut_inputs {pattern} {
  get_ports -quiet -filter "direction == input" $pattern
}

proc rut_outputs {pattern} {
  get_ports -quiet -filter "direction == output" $pattern
}

# port budgets: clk interfaces
set clk_outside [at_mean_arrival clk]
if {$shift_mode} {
  set core_budget [expr {0.4 * $clk_period}]
  set victim_budget $core_budget
} else {
  set core_budget 500
  set victim_budget 560
}
foreach {pattern budget} [list dec_* $core_budget ins_* $core_budget vic_* $victim_budget] {
  set_input_delay {*}$clk_outside -max $budget [rut_inputs $pattern]
  set_input_delay {*}$clk_outside -min 0 [rut_inputs $pattern]
  set_output_delay {*}$clk_outside -max $budget [rut_outputs $pattern]
  set_output_delay {*}$clk_outside -min 0 [rut_outputs $pattern]
}

# port budgets: scan, 40% of the clk period outside the block
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget [rut_inputs scan_*]
set_input_delay {*}$clk_outside -min 0 [rut_inputs scan_*]
set_output_delay {*}$clk_outside -max $scan_budget [rut_outputs scan_*]
set_output_delay {*}$clk_outside -min 0 [rut_outputs scan_*]

# port budgets: ring node
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [rut_inputs {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [rut_inputs {ring_in_*}]
set_output_delay {*}$ring_outside -max 5000 [rut_outputs ring_*]
set_output_delay {*}$ring_outside -min 0 [rut_outputs ring_*]

# port budgets: TAP; TDO leaves on the falling TCK edge and its budget counts from that edge
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]

# resets and test controls while shifting: 40% of the tester period on their own clock, the ring's 5 ns on ring_rst_n
if {$shift_mode} {
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports {rst_n test_mode}]
  set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n test_mode}]
  set_input_delay {*}$ring_outside -max 5000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
  set_input_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports trst_n]
  set_input_delay {*}$tck_outside -min 0 [get_ports trst_n]
}

# asynchronous resets
if {!$shift_mode} {
  # rst_n asserts at any time; its release reaches the core synchroniser (and in capture every clk register) within one clk period.
  set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
  # rst_n has no hold relation to clk: the synchroniser takes the release.
  set_false_path -hold -from [get_ports rst_n]
  # ring_rst_n releases through the ring synchroniser within one clk period, well inside a ring_clk period.
  set_max_delay -ignore_clock_latency 1250 -from [get_ports ring_rst_n]
  # ring_rst_n has no hold relation to ring_clk: the synchroniser takes the release.
  set_false_path -hold -from [get_ports ring_rst_n]
  # trst_n clears the TAP asynchronously; its release must settle within half a TCK period, before the falling-edge TDO, IR and MBIST_CTRL registers.
  set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
  # trst_n has no hold relation to tck: the TAP leaves Test-Logic-Reset only on TMS low after the release.
  set_false_path -hold -from [get_ports trst_n]
}

# crossings between ring node and register file
if {!$shift_mode} {
  # Request, write flag, address and data are held from req until ack: the 2-flop synchroniser on req sees them settled after one clk period.
  set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]
  # Held request fields and the req synchroniser have no hold relation to ring_clk.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # Acknowledge, read data and core_up are held until req falls: bounded to one clk period, far inside the two ring_clk cycles of the ack synchroniser.
  set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
  # Held response fields and the ack synchroniser have no hold relation to clk.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# crossings between TAP and memory BIST
# The BIST request is a level that the clk side synchronises in two flops: one clk period keeps it inside the first stage's window.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks tck] -to [get_clocks clk]
# The request level has no hold relation to clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Running and done enter tck through two-flop synchronisers; cycle count and results change only at a BIST start (rst_n keeps them), so they are held while done is high and the TAP reads them after its done synchroniser: one clk period bounds their skew.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks tck]
# Held status has no hold relation to tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
