# ============================================================================
# extract.tcl
# Parasitics of a routed stage in a session of its own
# ============================================================================

# extract_parasitics leaves the router's wires unfit for routing again
# (DRT-1010), so the ECO reads the result from a file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb 5_1_grt.sdc
source [file join [file dirname [info script]] corner_spef.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spefs $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE)
