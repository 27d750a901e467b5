# CLOCKS

# The tester drives both clock pins in phase, so both clocks are timed
# together. The virtual clocks stand in for the tester's side as in the
# functional view.
foreach {clock period} $periods(shift) {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  create_clock -name chip_$clock -period $period
  set_clock_latency $arrival($clock) [get_clocks chip_$clock]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SCAN PORTS

# Chains mix the two domains, so each scan port is timed against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
foreach clock {chip_clk_servo chip_clk_fabric} {
  set_input_delay -clock $clock -max 10.0 -add_delay $scan_inputs
  set_input_delay -clock $clock -min 0.0 -add_delay $scan_inputs
  set_output_delay -clock $clock -max 10.0 -add_delay $scan_outputs
  set_output_delay -clock $clock -min 0.0 -add_delay $scan_outputs
}
set_load 0.020 $scan_outputs

set checked_groups [list \
  scan_inputs input $scan_inputs \
  scan_outputs output $scan_outputs]
