# ============================================================================
# abstract.tcl
# LEF abstract and netlists of the final database
# ============================================================================

read_db $::env(VIEW_ODB)
set views $::env(VIEWS)
set part [[ord::get_db_block] getName]

write_abstract_lef $views/$part.lef

# Physical-only cells (decap, fill, diodes, bond pads, pad fillers) are left
# out of the netlist without supplies, as in the flow's own final netlist.
# The netlist with supplies keeps every instance, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$part.v
write_verilog -include_pwr_gnd $views/${part}_pg.v
