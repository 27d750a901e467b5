# CLOCKS

# Both clock pins are driven by the tester's 25 MHz scan clock, so the two
# clocks are in phase and timed together, with no crossing exceptions.
create_clock -name clk_servo -period 40.0 [get_ports clk_servo]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS

# scan shift is on, which also opens every clock gate
set_case_analysis 1 [get_ports scan_enable]
# test mode bypasses the reset synchronizers, so the tester owns reset
set_case_analysis 1 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT DELAYS

# Every port gets a quarter of the 40 ns period from the tester.
source /opt/signoff/sdc.tcl
set servo_clock [at_mean_arrival clk_servo]
set fabric_clock [at_mean_arrival clk_fabric]

set servo_inputs [get_ports {servo_sample0[*] servo_sample1[*] servo_sample2[*] servo_sample3[*] servo_valid[*] rst_servo_n test_mode scan_enable}]
set_input_delay {*}$servo_clock -max 10.0 $servo_inputs
set_input_delay {*}$servo_clock -min 0.0 $servo_inputs

set fabric_inputs [get_ports {fab_in_data[*] fab_in_valid fab_out_ready rst_fabric_n}]
set_input_delay {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {fab_out_data[*] fab_out_valid fab_in_ready}]
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# Chains mix the two domains, so each scan port is timed against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$servo_clock -max 10.0 $scan_inputs
set_input_delay {*}$servo_clock -min 0.0 $scan_inputs
set_input_delay {*}$fabric_clock -max 10.0 -add_delay $scan_inputs
set_input_delay {*}$fabric_clock -min 0.0 -add_delay $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$servo_clock -max 10.0 $scan_outputs
set_output_delay {*}$servo_clock -min 0.0 $scan_outputs
set_output_delay {*}$fabric_clock -max 10.0 -add_delay $scan_outputs
set_output_delay {*}$fabric_clock -min 0.0 -add_delay $scan_outputs
