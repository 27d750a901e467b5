source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Extraction rewrites the router's patches in the database, and the detailed
# router then refuses the wires (DRT-1010 in run 013c), so the routed
# database is extracted in a session of its own and only the SPEF is kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Sign-off times the slow corner at maximum and the fast corner at minimum
# wire RC, each about 11% from the rules' nominal values. Run 013c's ECO read
# the nominal values and met 0.3 ns less setup than sign-off found. Each
# adjust_rc scales the extracted values, not the last adjusted ones.
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(RESULTS_DIR)/5_4_eco_max.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(RESULTS_DIR)/5_4_eco_min.spef
