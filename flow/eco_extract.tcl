source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Extraction rewrites the router's patches in the database, and the detailed
# router then refuses the wires (DRT-1010 in run 013c), so the routed
# database is extracted in a session of its own and only the SPEF is kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
