# ============================================================================
# scan_replace.tcl
# Scan flip-flops in place of plain ones
# ============================================================================

# Every register but the TAP's and the first stage of each synchronizer gets
# the scan twin of its cell, with SCE on the scan_en pad. Each SCD takes the
# register's own D until the chains are stitched after global placement.
# This runs before the power grid, because the kit's flops are swapped by
# new instances, and ahead of placement so that the area is sized with scan.
set block [ord::get_db_block]
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  if {[string match *u_jtag_tap.* $name] || [string match *.u_stage0 $name]} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master_name]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr replaced
}
utl::info FLW 920 "Scan replacement: $replaced registers replaced, $kept kept out of the chains."
