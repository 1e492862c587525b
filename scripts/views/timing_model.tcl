# ============================================================================
# timing_model.tcl
# Liberty timing model of the chip at one corner
# ============================================================================

# The timer writes the model from its first corner only, so every corner is
# written by a session of its own with one corner loaded.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The mode's constraints leave the clocks ideal, and the model is written
# from the routed tree.
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set part [[ord::get_db_block] getName]
write_timing_model -library_name ${part}_$::env(VIEW_CORNER) -cell_name $part $::env(VIEW_LIB)
