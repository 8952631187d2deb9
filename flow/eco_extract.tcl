# ECO, first session: the routed and filled database is extracted and the
# parasitics are written, and nothing else. extract_parasitics rewrites the
# wires it reads (in signoff-6, 68,869 of 68,961 nets changed when the same
# session then wrote the database), so this session writes no database.
source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
