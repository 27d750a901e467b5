# ROUTING RESOURCES

# Metal2 carries most pin escapes, so it keeps the largest reserve for
# detailed routing. Metal3 and Metal5 are the only layers that leave an SRAM
# pair's channel, so Metal3 keeps less (run 011 overflowed at 0.65 and 0.5).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# REPAIR EFFORT

# The repair after global routing covers every failing endpoint. With the
# worst endpoint only, run 016b started detailed routing at -0.251 ns on
# these parasitics with 25 endpoints failing, and its routed ECO had 169
# endpoints to repair. The wires are timed at the sign-off corners' RC.
set ::env(TNS_END_PERCENT) 100
source $::env(TBS_FLOW)/corner_rc.tcl

# Buffering is left out of this repair. With it, the repair strung 37
# single-fanout rebuffer cells into channel 2's interpolation divider, and
# the path through them read -0.582 ns at the end of the stage.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizedown,sizeup,swap,clone,split"
