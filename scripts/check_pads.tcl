# ============================================================================
# check_pads.tcl
# Pad sides and order on the final database
# ============================================================================

# Usage: CHECK_ODB=<odb> openroad -exit scripts/check_pads.tcl
set failed 0

proc result {status name detail} {
  global failed
  puts [format "%-5s %-14s %s" $status $name $detail]
  if {$status ne "PASS"} { incr failed }
}

set root [file dirname [file dirname [file normalize [info script]]]]
set pad_file [file join $root flow pad_ring.tcl]
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] || ![file readable $pad_file]} {
  result FAIL pads "CHECK_ODB or flow/pad_ring.tcl cannot be read"
  exit 1
}
set channel [open $pad_file]
set pad_text [read $channel]
close $channel
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc pad_side {inst} {
  global die
  set box [$inst getBBox]
  set gaps [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set pads [$inst getName] $inst
  }
}
if {[dict size $pads] == 68} {
  result PASS pad_count "68 pads"
} else {
  result FAIL pad_count "[dict size $pads] pads, 68 planned"
}

# Sides of the interface pads
set side_plan {
  u_pad_clk south u_pad_rst_n south u_pad_spi_* south u_pad_jtag_* south
  u_pad_adc_clk west u_pad_adc_data_* west u_pad_adc_valid west
  u_pad_link_clk east u_pad_link_data_* east u_pad_link_valid east
  u_pad_status_* north u_pad_test_mode north u_pad_scan_en north
}
set faults {}
set count 0
foreach {pattern side} $side_plan {
  foreach name [dict keys $pads $pattern] {
    incr count
    set found [pad_side [dict get $pads $name]]
    if {$found ne $side} { lappend faults "$name on $found" }
  }
}
if {$count == 40 && [llength $faults] == 0} {
  result PASS pad_sides "40 signal pads on their sides"
} else {
  result FAIL pad_sides "$count signal pads found; [join [lrange $faults 0 4] {, }]"
}

# Order on each side as pad_ring.tcl lists it
set listed {IO_SOUTH {} IO_NORTH {} IO_EAST {} IO_WEST {}}
set group {(IO_[A-Z]+) (?:\d+|\$\w+) (?:\d+|\$\w+) \{([^\}]*)\}}
foreach {match row body} [regexp -all -inline $group $pad_text] {
  dict lappend listed $row {*}$body
}
set faults {}
foreach {row side axis} {IO_SOUTH south x IO_NORTH north x IO_EAST east y IO_WEST west y} {
  set placed {}
  dict for {name inst} $pads {
    if {[pad_side $inst] ne $side} continue
    set box [$inst getBBox]
    lappend placed [list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $name]
  }
  set placed [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  if {[llength $placed] == 0 || $placed ne [dict get $listed $row]} {
    lappend faults "$side differs from pad_ring.tcl"
  }
}
if {[llength $faults] == 0} {
  result PASS pad_order "every side in the listed order"
} else {
  result FAIL pad_order [join $faults ", "]
}

exit [expr {$failed > 0 ? 1 : 0}]
