# ROUTING RESOURCES

# Metal2 carries most pin escapes and Metal3 most vertical runs, so they keep
# the largest reserve for detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# REPAIR EFFORT

# The repair after global routing works on the worst path of each pass only,
# since a full repair of every failing endpoint runs for hours while the RTL
# still misses the period.
set ::env(TNS_END_PERCENT) 0
