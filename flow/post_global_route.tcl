# ANTENNA MARGIN

# The flow's own repair after global routing works to the exact ratio, and
# the wires that detailed routing draws come out longer than their estimate.
# Run 013c kept 9 nets over the limit after five rounds on the routed
# database (worst ratio 354 against 200). Diodes are added here to a margin
# of 20%, and the guides are written again so that detailed routing
# connects them.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
