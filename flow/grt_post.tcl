# ============================================================================
# grt_post.tcl
# Antenna repair on the global routes
# ============================================================================

# The margin of 30% leaves room for the detours that detailed routing adds.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
