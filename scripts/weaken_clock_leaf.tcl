# ============================================================================
# weaken_clock_leaf.tcl
# Copy of a database with one clock leaf on sg13g2_buf_1
# ============================================================================

# The leaf buffer with the most register loads is given the smallest
# buffer. Its wires stay as routed, so the database's parasitics still fit.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow clock_slew.tcl]
read_db $::env(WEAK_SOURCE_ODB)

set best ""
set best_loads 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [clock_net_parts $net] driver loads
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
  set registers [llength [lmap load $loads {expr {[is_register [$load getInst]] ? $load : [continue]}}]]
  if {$registers == [llength $loads] && $registers > $best_loads} {
    set best [$driver getInst]
    set best_loads $registers
  }
}
if {$best eq ""} {
  utl::error FLW 990 "No clock leaf buffer found."
}
set weak [[ord::get_db] findMaster sg13g2_buf_1]
utl::info FLW 991 "Leaf [$best getName] ([[$best getMaster] getName], $best_loads registers) set to sg13g2_buf_1."
$best swapMaster $weak
write_db $::env(WEAK_ODB)
