# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

# Eight chains run from adc_data[7:0] to link_data[7:0]. The scan registers
# are cut into eight bands of equal count from south to north, and each band
# is walked west to east in 40 um columns, up one column and down the next.
# Chains are given to the bands in the order of their head pads.
set block [ord::get_db_block]
set column [expr {40 * [$block getDbUnitsPerMicron]}]
set chain_count 8

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y]
  }
}
set total [llength $registers]
if {$total < $chain_count} {
  utl::error FLW 930 "Only $total scan registers to stitch."
}

proc pad_net {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "No pad $name for a scan chain."
  }
  return [[$inst findITerm $pin] getNet]
}

# Chain ends: synthesis folds the RTL's tied-low scan outputs into the link
# gating, so each link_data pad gets a mux here, selected by test_mode and
# scan_en, that passes the chain's last register in scan shift.
global core
set core [$block getCoreArea]
proc near_pad {inst pad} {
  global core
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set select [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] u_core.scan_select]
set select_net [odb::dbNet_create $block u_core.scan_select_out]
[$select findITerm A] connect [pad_net $block u_pad_test_mode p2c]
[$select findITerm B] connect [pad_net $block u_pad_scan_en p2c]
[$select findITerm X] connect $select_net
near_pad $select [$block findInst u_pad_link_data_0]

proc chain_end {block index select_net} {
  set pad [$block findInst u_pad_link_data_$index]
  set pad_pin [$pad findITerm c2p]
  set link_net [$pad_pin getNet]
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] u_core.scan_out_mux_$index]
  set mux_net [odb::dbNet_create $block u_core.scan_out_$index]
  $pad_pin disconnect
  $pad_pin connect $mux_net
  [$mux findITerm A0] connect $link_net
  [$mux findITerm S] connect $select_net
  [$mux findITerm X] connect $mux_net
  near_pad $mux $pad
  return [$mux findITerm A1]
}

set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  set pad [$block findInst u_pad_adc_data_$index]
  lappend heads [list $index [lindex [$pad getLocation] 1]]
}
set heads [lsort -integer -index 1 $heads]

set registers [lsort -integer -index 2 $registers]
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
  set end [expr {($band + 1) * $total / $chain_count}]
  set members [lrange $registers $start [expr {$end - 1}]]
  set start $end

  set ordered {}
  foreach member $members {
    lassign $member inst x y
    set slot [expr {$x / $column}]
    lappend ordered [list $inst $slot [expr {$slot % 2 ? -$y : $y}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

  set index [lindex [lindex $heads $band] 0]
  set previous [pad_net $block u_pad_adc_data_$index p2c]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  [chain_end $block $index $select_net] connect $previous
  utl::info FLW 933 "Scan chain $index: [llength $ordered] registers."
}

# ----------------------------------------------------------------------------
# Scan enable fanout
# ----------------------------------------------------------------------------

# scan_en reaches every scan register. The functional constraints hold it
# and test_mode constant, and the resizer leaves constant nets unbuffered,
# so the case analysis is lifted for one repair here. The next step reads the
# constraints again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
