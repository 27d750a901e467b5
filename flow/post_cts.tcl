# PORT BUDGETS ON THE BUILT TREE

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and timing is repaired against
# it. SKIP_CTS_REPAIR_TIMING keeps the stage's own repair from running first.
set ::clock_tree_built 1
source $::env(TBS_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR

# Setup repair works on the worst path of each pass, as after placement, so
# that its run time stays bounded while the RTL still misses the period.
repair_timing -setup -repair_tns 0 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
