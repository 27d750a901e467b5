# CLOCKS

create_clock -name clk_servo -period 7.14 [get_ports clk_servo]
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS

# The flow exports TBS_SCAN_FREE=1 and reads this file with scan_enable free,
# so that the scan shift paths get hold repair in the same run. Sign-off reads it
# without the variable and sees the functional mode below.
if {![info exists ::env(TBS_SCAN_FREE)] || !$::env(TBS_SCAN_FREE)} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_enable]
}

# The flow holds test_mode too. Left free, its reset bypass put 5,854 recovery
# endpoints at -0.62 ns on the functional period after the clock tree (run 013b),
# a path that only the 40 ns shift mode has, and the bounded repair spent its
# moves there.
# test mode is off, so the reset synchronizers are in the reset path
set_case_analysis 0 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set servo_clock [at_mean_arrival clk_servo]
set fabric_clock [at_mean_arrival clk_fabric]

set servo_inputs [get_ports {servo_sample0[*] servo_sample1[*] servo_sample2[*] servo_sample3[*] servo_valid[*]}]
set_input_delay {*}$servo_clock -max 3.6 $servo_inputs
set_input_delay {*}$servo_clock -min 0.0 $servo_inputs

set fabric_inputs [get_ports {fab_in_data[*] fab_in_valid fab_out_ready}]
set_input_delay {*}$fabric_clock -max 4.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {fab_out_data[*] fab_out_valid fab_in_ready}]
set_output_delay {*}$fabric_clock -max 4.5 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# Test and reset pins are not budgeted by the interface, so they get a quarter
# of the servo or fabric period.
set test_inputs [get_ports {test_mode scan_enable scan_in[*]}]
set_input_delay {*}$servo_clock -max 1.79 $test_inputs
set_input_delay {*}$servo_clock -min 0.0 $test_inputs
set_output_delay {*}$servo_clock -max 1.79 [get_ports {scan_out[*]}]
set_output_delay {*}$servo_clock -min 0.0 [get_ports {scan_out[*]}]

set_input_delay {*}$servo_clock -max 1.79 [get_ports rst_servo_n]
set_input_delay {*}$servo_clock -min 0.0 [get_ports rst_servo_n]
set_input_delay {*}$fabric_clock -max 2.5 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports rst_fabric_n]

# RESETS

set raw_resets [get_ports {rst_servo_n rst_fabric_n}]
# Both raw resets assert asynchronously and reach only the pulse catchers of
# the reset synchronizers, so they are bounded rather than timed to a clock edge.
set_max_delay 7.0 -ignore_clock_latency -from $raw_resets
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from $raw_resets

# CLOCK CROSSINGS

# clk_servo and clk_fabric are asynchronous. Every crossing ends in a two-flop
# synchronizer (Gray pointers, reset handshakes) or is a FIFO word that is held
# until its synchronized pointer selects it, so each path is bounded to 7 ns
# and has no hold check.

# report lanes, the response lane, inbound read pointer and reset handshakes
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_servo] -to [get_clocks clk_fabric]
# inbound FIFO words and write pointer, lane read pointers and reset handshakes
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_servo]
# no hold relation between unrelated clocks, servo to fabric
set_false_path -hold -from [get_clocks clk_servo] -to [get_clocks clk_fabric]
# no hold relation between unrelated clocks, fabric to servo
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_servo]
