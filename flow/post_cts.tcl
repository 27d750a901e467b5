# PORT BUDGETS ON THE BUILT TREE

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and timing is repaired against
# it. SKIP_CTS_REPAIR_TIMING keeps the stage's own repair from running first.
set ::clock_tree_built 1
source $::env(TBS_FLOW_SDC)
# The flow's view leaves scan_enable free for the hold of the shift paths, and
# its setup to 7,129 scan-enable pins on the 7.14 ns period took run 016b's
# bounded repair from -3.30 ns at the start, leaving 110 endpoints short of
# the margin when the moves ran out. Sign-off holds scan_enable constant in
# both modes (functional 0, shift 1), and the tester changes it only between
# shift and capture.
set_false_path -setup -from [get_ports scan_enable]
source $::env(TBS_FLOW)/corner_rc.tcl
estimate_parasitics -placement

source $::env(TBS_FLOW)/clock_sides.tcl
source $::env(TBS_FLOW)/gate_balance.tcl
source $::env(TBS_FLOW)/sram_early.tcl

# TIMING REPAIR

# Setup repair covers every failing endpoint but stops after 1,500 moves: on
# the placed database of run 011 the worst slack went from -2.39 to -1.23 ns
# in the first 770 and to -1.20 ns in the next 440, and run 016b's 800 moves
# ended with 110 endpoints short of the margin. It repairs to a margin
# (TBS_CTS_SETUP_MARGIN): run 015c's filter stage ended at +0.173 ns on the
# routed database, and the stage-balance target needs every stage within
# 0.8 ns of the others (the lightest, s7, was at +1.011 ns).
repair_timing -setup -setup_margin $::env(TBS_CTS_SETUP_MARGIN) -repair_tns 100 -max_iterations 1500
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold delay cells are weak drivers. In run 013c they left 48 SRAM inputs over
# their slew limit, so the electrical limits are repaired after them, and hold
# once more for any buffer that this speeds up. The margins are the flow's
# (CAP_MARGIN, SLEW_MARGIN): run 015c's history capture registers met 300 fF
# here and read 355 fF at sign-off's maximum RC.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
