# ROUTING RESOURCES

# Metal2 carries most pin escapes, so it keeps the largest reserve for
# detailed routing. Metal3 and Metal5 are the only layers that leave an SRAM
# pair's channel, so Metal3 keeps less (run 011 overflowed at 0.65 and 0.5).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# REPAIR EFFORT

# The repair after global routing works on the worst path of each pass only,
# since a full repair of every failing endpoint runs for hours while the RTL
# still misses the period.
set ::env(TNS_END_PERCENT) 0
