source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT VIEW

# In shift both clock ports carry the tester's clock, so paths from the short
# clk_fabric tree into clk_servo registers are timed within one clock. The
# flow's own view keeps the domains apart, and run 013c missed shift hold by
# 0.93 ns on 69 such endpoints (FIFO words into the decoder, Gray pointers
# into their synchronizers, scan inputs). The tree is repaired for hold here
# with the shift constraints loaded, and the functional view takes over again
# at global routing.
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
estimate_parasitics -placement

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "Shift hold before: [format %.3f $hold] ns"
report_check_types -min_delay -violators -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "Shift hold after: [format %.3f $hold] ns"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
