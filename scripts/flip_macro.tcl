# ============================================================================
# flip_macro.tcl
# Test database with one macro mirrored in place
# ============================================================================

# Usage: FLIP_SOURCE_ODB=<odb> FLIP_MACRO=<pattern> FLIP_ODB=<odb> openroad -exit scripts/flip_macro.tcl
foreach name {FLIP_SOURCE_ODB FLIP_MACRO FLIP_ODB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(FLIP_SOURCE_ODB)
set block [ord::get_db_block]

set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(FLIP_MACRO) [$inst getName]]} { lappend found $inst }
}
if {[llength $found] != 1} { error "$::env(FLIP_MACRO) matches [llength $found] macros" }
set inst [lindex $found 0]

# The macro is mirrored about its own horizontal axis and put back on its
# outline, so that only the edge of its pins changes.
set box [$inst getBBox]
set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set before [$inst getOrient]
switch $before {
  R0 { set after MX }
  MX { set after R0 }
  default { error "[$inst getName] stands $before, which has no planned mirror" }
}
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $after
$inst setLocation [lindex $outline 0] [lindex $outline 1]
$inst setPlacementStatus $status

set box [$inst getBBox]
if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $outline} {
  error "[$inst getName] left its outline when mirrored"
}
puts "[$inst getName]: $before to $after on its outline"
write_db $::env(FLIP_ODB)
