# SUPPLY CONNECTIONS

# Clones, scan links, port buffers and repair buffers arrive after the grid,
# with their supply pins on no net until they are connected here.
global_connect

source $::env(TBS_FLOW)/reset_tree.tcl

# TIMING REPAIR

# The placed design is repaired for setup in the functional mode with the test
# pins held, so that the placed timing reflects sized drivers rather than the
# fanout trees of minimum buffers that repair_design leaves. Repair covers every
# failing endpoint and stops after 1600 moves: on run 012c's placement, 800
# more moves took the worst slack from -0.54 to -0.02 ns in under two minutes.
# The next stage reads the flow's own SDC afresh, with the test pins free again.
set ::env(TBS_SCAN_FREE) 0
source $::env(TBS_FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 1600
detailed_placement
global_connect
estimate_parasitics -placement
