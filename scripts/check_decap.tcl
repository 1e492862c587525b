# ============================================================================
# check_decap.tcl
# Decap share of the free row space
# ============================================================================

# Usage: CHECK_ODB=<odb> openroad -exit scripts/check_decap.tcl
proc finish {status detail} {
  puts [format "%-5s %-14s %s" $status decap $detail]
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

# Free row space is what the rows leave after every cell but decap and fill.
set cell_area 0.0
set decap_area 0.0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
    incr decaps
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {$row_area - $cell_area}]
if {$free <= 0} {
  finish FAIL "no free row space"
}

set share [expr {100.0 * $decap_area / $free}]
set detail [format "%.1f%% (%d decap cells, %.0f um2 in %.0f um2 of free row space)" \
  $share $decaps [expr {$decap_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
if {$share >= 80.0} {
  finish PASS $detail
}
finish FAIL "$detail, below 80%"
