# PARASITICS OF THE ROUTED DATABASE
# Extracts 5_route.odb with the platform's rules and writes 5_route.spef for the ECO. The database is not written:
# extraction drops the router's patches from the database it runs on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
