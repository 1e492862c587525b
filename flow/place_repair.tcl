# ============================================================================
# place_repair.tcl
# Setup repair and reports after detailed placement
# ============================================================================

# Only setup is repaired here. Hold waits for the clock tree, because the
# macro clock pins are to lead their registers and ideal clocks would buffer
# paths that the tree fixes.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement

# Repair buffers come without supply connections
global_connect
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew input_pin} -digits 3 > $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/3_place_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/3_place_summary.rpt
report_tns -max -digits 3 >> $reports/3_place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/3_place_summary.rpt
report_tns -min -digits 3 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
