# ============================================================================
# use_spare_group.tcl
# Test database with one spare group used up
# ============================================================================

# Usage: SPARE_SOURCE_ODB=<odb> SPARE_GROUP=<nn> SPARE_USED_ODB=<odb> openroad -exit scripts/use_spare_group.tcl
foreach name {SPARE_SOURCE_ODB SPARE_GROUP SPARE_USED_ODB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(SPARE_SOURCE_ODB)
set block [ord::get_db_block]

# Every output of the group's gates and flop goes to a net of its own. The
# gates are dont_touch, which the database would refuse to reconnect.
set outputs 0
foreach inst [$block getInsts] {
  if {![string match u_spare_$::env(SPARE_GROUP)_* [$inst getName]]} continue
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_used"]
    $iterm connect $net
    incr outputs
  }
}
if {$outputs == 0} { error "group $::env(SPARE_GROUP) has no spare gate" }
puts "Spare group $::env(SPARE_GROUP): $outputs outputs connected to new nets."
write_db $::env(SPARE_USED_ODB)
