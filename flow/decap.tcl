# ============================================================================
# decap.tcl
# Decap in the free row space before detailed routing
# ============================================================================

# Decap goes in before detailed routing, so that the router sees its
# Metal1. Placed after routing it breaks M1.b. Each gap takes the widest
# decap first, and what is left of it below four sites takes fill cells,
# because filler_placement stops on a gap that it cannot close.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0
set decap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[string match sg13g2_decap* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 961 [format "Decap: %.0f um2 in %.0f um2 of free row space, %.1f%%." \
  [expr {$decap_area / 1e6}] [expr {($row_area - $cell_area) / 1e6}] \
  [expr {100.0 * $decap_area / ($row_area - $cell_area)}]]
