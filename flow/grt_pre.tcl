# ============================================================================
# grt_pre.tcl
# Diodes at the SRAM inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Macro pin diodes
# ----------------------------------------------------------------------------

# The gate behind an SRAM input shares its charge with the macro's own wire,
# which the antenna check and repair do not count (the SRAM LEFs that the
# flow reads scale each input's gate area for it, scripts/sram_lef.py).
# Every macro input that logic drives also gets a diode beside it. Inputs
# on tie cells are left out, and so are the read registers that the macro
# outputs drive, because they stand next to the macro. With those too
# (3,290 diodes) global routing kept 2 overflows (run 009).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set diode [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diode_count
  }
}
utl::info FLW 960 "Diodes at macro inputs: $diode_count."

global_connect
detailed_placement
check_placement
