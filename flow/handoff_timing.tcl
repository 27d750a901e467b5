source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING VIEW

# One corner is loaded in this session, because with several loaded the fast
# view takes the slow corner's clock-to-output and hides hold misses at the
# chip's level. The view keeps the tree's insertion delay and no source
# latency.
unset -nocomplain ::env(TBS_SCAN_FREE)
set ::clock_tree_built 1
source $::env(TBS_ROOT)/constraints/tbs_func.sdc
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)

# CONSTRAINTS

if {$corner eq "slow"} {
  write_sdc $::env(TBS_HANDOFF)/tbs_top_func.sdc
}

# The model is written with ideal drivers at the inputs, because
# write_timing_model counts the clock port's driving cell into every arc and
# the chip's own drivers are added again at its level.
set_drive 0 [all_inputs]
write_timing_model -scene $corner $::env(TBS_HANDOFF)/tbs_top_$corner.lib
