# PORT BUDGETS ON THE BUILT TREE

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and timing is repaired against
# it. SKIP_CTS_REPAIR_TIMING keeps the stage's own repair from running first.
set ::clock_tree_built 1
source $::env(TBS_FLOW_SDC)
estimate_parasitics -placement

source $::env(TBS_FLOW)/gate_balance.tcl

# TIMING REPAIR

# Setup repair covers every failing endpoint but stops after 800 moves: on
# the placed database of run 011 the worst slack went from -2.39 to -1.23 ns
# in the first 770 and to -1.20 ns in the next 440.
repair_timing -setup -repair_tns 100 -max_iterations 800
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold delay cells are weak drivers. In run 013c they left 48 SRAM inputs over
# their slew limit, so the electrical limits are repaired after them, and hold
# once more for any buffer that this speeds up.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
