source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT

# flow/handoff_lef.py adds the outline of the L to this view afterwards and
# leaves the layers that the block does not use free.
write_abstract_lef -bloat_occupied_layers $::env(TBS_HANDOFF)/tbs_top_abstract.lef
