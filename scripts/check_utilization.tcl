# ============================================================================
# check_utilization.tcl
# Row utilization of the routed database
# ============================================================================

# Usage: CHECK_ODB=<odb> openroad -exit scripts/check_utilization.tcl
proc finish {status detail} {
  puts [format "%-5s %-14s %s" $status utilization $detail]
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  finish FAIL "CHECK_ODB names no readable database"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area == 0} {
  finish FAIL "no placement rows"
}

# Cells are logic, clock tree, repair buffers, spares and diodes. Fill,
# decap (CORE_SPACER in this library), pads and macros are left out.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {![$inst isPlaced]} {
    finish FAIL "[$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}

# The core was sized for 53%, and the plan holds the design within 51% to 55%.
set utilization [expr {100.0 * $cell_area / $row_area}]
set detail [format "%.2f%% (%d cells, %.0f um2 of cells on %.0f um2 of rows)" \
  $utilization $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
if {$utilization >= 51.0 && $utilization <= 55.0} {
  finish PASS $detail
}
finish FAIL "$detail, outside 51% to 55%"
