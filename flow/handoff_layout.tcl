source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT

# flow/handoff_lef.py adds the outline of the L to this view afterwards.
write_abstract_lef -bloat_occupied_layers $::env(TBS_HANDOFF)/tbs_top_abstract.lef

# SHIFT CONSTRAINTS

set ::clock_tree_built 1
source $::env(TBS_ROOT)/constraints/tbs_shift.sdc
write_sdc $::env(TBS_HANDOFF)/tbs_top_shift.sdc
