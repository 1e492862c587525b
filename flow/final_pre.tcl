# ============================================================================
# final_pre.tcl
# Supply pins of dont_touch cells
# ============================================================================

# global_connect leaves dont_touch instances alone, so the spare gates and
# their tie cells are released for it and held again after.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
utl::info FLW 980 "Supply pins joined on [llength $held] dont_touch instances."
