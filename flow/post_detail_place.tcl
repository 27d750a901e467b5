# SUPPLY CONNECTIONS

# Clones, scan links, port buffers and repair buffers arrive after the grid,
# with their supply pins on no net until they are connected here.
global_connect

# TIMING REPAIR

# The placed design is repaired for setup in the functional mode with the test
# pins held, so that the placed timing reflects sized drivers rather than the
# fanout trees of minimum buffers that repair_design leaves. Repair covers every
# failing endpoint and stops after 800 moves (run 011: -2.39 to -1.23 ns). The
# next stage reads the flow's own SDC afresh, with the test pins free again.
set ::env(TBS_SCAN_FREE) 0
source $::env(TBS_FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 800
detailed_placement
global_connect
estimate_parasitics -placement
