# ============================================================================
# gpl_post.tcl
# Coefficient select, scan chains, north cap released
# ============================================================================

source [file join [file dirname [info script]] .. gpl_post.tcl]

# The detailed placer takes a partial blockage for a full one and could not
# legalize the 380 cells that global placement left under the north cap
# (run 022), so the cap ends with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
