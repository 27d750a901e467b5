# PORT BUDGETS ON THE BUILT TREE

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and timing is repaired against
# it. SKIP_CTS_REPAIR_TIMING keeps the stage's own repair from running first.
set ::clock_tree_built 1
source $::env(TBS_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
