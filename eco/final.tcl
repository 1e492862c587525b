# ============================================================================
# final.tcl
# Final views of the release 1.1 database
# ============================================================================

read_db $::env(ECO_WORK)/routed.odb
set results $::env(RESULTS_DIR)
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
