# CLOCKS

# The block's clock pins are fed straight from the chip's ports and propagated,
# so the model's own tree applies inside it. Each chip-side register stands in
# a virtual clock whose latency is the block's mean register arrival, the
# point that the budgets count from.
foreach {clock period} $periods(func) {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  create_clock -name chip_$clock -period $period
  set_clock_latency $arrival($clock) [get_clocks chip_$clock]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_groups -asynchronous -group {clk_servo chip_clk_servo} -group {clk_fabric chip_clk_fabric}

# SERVO INPUTS

set servo_inputs [get_ports {servo_sample0[*] servo_sample1[*] servo_sample2[*] servo_sample3[*] servo_valid[*]}]
set_input_delay -clock chip_clk_servo -max 3.6 $servo_inputs
set_input_delay -clock chip_clk_servo -min 0.0 $servo_inputs

# FABRIC LINK

set fabric_inputs [get_ports {fab_in_data[*] fab_in_valid fab_out_ready}]
set_input_delay -clock chip_clk_fabric -max 4.0 $fabric_inputs
set_input_delay -clock chip_clk_fabric -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {fab_out_data[*] fab_out_valid fab_in_ready}]
set_output_delay -clock chip_clk_fabric -max 4.5 $fabric_outputs
set_output_delay -clock chip_clk_fabric -min 0.0 $fabric_outputs
set_load 0.020 $fabric_outputs

set checked_groups [list \
  servo_inputs input $servo_inputs \
  fabric_inputs input $fabric_inputs \
  fabric_outputs output $fabric_outputs]
