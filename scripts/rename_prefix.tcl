# ============================================================================
# rename_prefix.tcl
# Copy of a database with one hierarchy prefix renamed
# ============================================================================

# Usage: SOURCE_ODB=<odb> RENAMED_ODB=<odb> OLD_PREFIX=<a.b.> NEW_PREFIX=<a.c.>
#        openroad -exit scripts/rename_prefix.tcl
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set old $::env(OLD_PREFIX)
set new $::env(NEW_PREFIX)

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $old $name] != 0} continue
  $inst rename $new[string range $name [string length $old] end]
  incr renamed
}
if {$renamed == 0} {
  utl::error FLW 980 "No instance starts with $old."
}
write_db $::env(RENAMED_ODB)
utl::info FLW 981 "Renamed $renamed instances, prefix $old now $new"
