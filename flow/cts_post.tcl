# ============================================================================
# cts_post.tcl
# SRAM clock lead, link balance and timing repair
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Register clock arrival
# ----------------------------------------------------------------------------

# Nets of the clk tree down to the clock gates, with the arrival at their
# drivers at the slow corner. Registers behind the gates count towards the
# mean too.
set root [$block findNet clk_core]
set tree_nets {}
set sink_arrivals {}
set pending [list $root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    lappend tree_nets [list $net $driver [late_arrival $driver]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
        [string match sg13g2_slgcp* $master]} {
      set output [output_iterm [$iterm getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
      lappend sink_arrivals [late_arrival $iterm]
    }
  }
}
set sink_count [llength $sink_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$sink_arrivals] / $sink_count}]
utl::info FLW 951 [format "Clock tree of clk: %d sinks, mean arrival %.3f ns at the slow corner." \
  $sink_count $register_mean]

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Each macro's clock pins get one buffer beside them, fed from the tree net
# whose driver arrival leaves the pins about 0.5 ns ahead of the registers.
# A net outside the gated branches and within 600 um of the pins is taken,
# the nearest of those within 50 ps of the best arrival. The gated branches
# are left out because their registers stop with the gate. The wire to a
# far net is not known beforehand, so the choice is made again for a macro
# whose lead misses by more than 0.1 ns, with the target moved by the miss.
set lead 0.5
set buffer_delay 0.12
set reach [expr {600 * $dbu}]
set ungated {}
foreach entry $tree_nets {
  lassign $entry net driver arrival
  set name [$net getName]
  if {[string match *butterfly_clk* $name] || [string match *gated_clk* $name] ||
      [string match *seq_clk* $name]} continue
  lappend ungated $entry
}

proc choose_net {candidates x y target reach} {
  set scored {}
  foreach entry $candidates {
    lassign $entry net driver arrival
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} continue
    lappend scored [list $net [expr {abs($arrival - $target)}] $distance $arrival]
  }
  if {[llength $scored] == 0} { return "" }
  set best [lindex [lsort -real -index 1 $scored] 0 1]
  set close [lmap entry $scored {expr {[lindex $entry 1] <= $best + 0.05 ? $entry : [continue]}}]
  return [lindex [lsort -real -index 2 $close] 0]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set hangings {}
set macro_index 0
dict for {macro pins} $::sram_clock_pins {
  set inst [$block findInst $macro]
  set iterms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]

  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set macro_box [$inst getBBox]
  set side [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]

  set target [expr {$register_mean - $lead - $buffer_delay}]
  set choice [choose_net $ungated $x $y $target $reach]
  if {$choice eq ""} {
    utl::error FLW 952 "No clock tree net within reach of $macro."
  }
  lassign $choice net error distance arrival

  # The buffer is made with odb once every arrival is read, because the
  # parasitics estimate stops on netlist edits made after it (EST-0104).
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$macro_index]
  set buffer_net [odb::dbNet_create $block clknet_sram_$macro_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  foreach iterm $iterms { $iterm connect $buffer_net }
  $buffer setLocation $x [expr {$y + $side * 25 * $dbu}]
  $buffer setPlacementStatus PLACED
  lappend hangings [list $macro $buffer $net $x $y $target]
  incr macro_index
}
foreach hanging $hangings {
  lassign $hanging macro buffer net
  [$buffer findITerm A] connect $net
}
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
  set moved {}
  set next {}
  foreach hanging $hangings {
    lassign $hanging macro buffer net x y target
    set iterm [[$block findInst $macro] findITerm [lindex [dict get $::sram_clock_pins $macro] 0 0]]
    set miss [expr {$register_mean - [late_arrival $iterm] - $lead}]
    if {abs($miss) > 0.1 && $round < 2} {
      set target [expr {$target + $miss}]
      set choice [choose_net $ungated $x $y $target $reach]
      if {$choice ne "" && [lindex $choice 0] ne $net} {
        set net [lindex $choice 0]
        lappend moved $buffer $net
      }
    }
    lappend next [list $macro $buffer $net $x $y $target]
  }
  set hangings $next
  if {[llength $moved] == 0} break
  foreach {buffer net} $moved {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  estimate_parasitics -placement
}

foreach hanging $hangings {
  lassign $hanging macro buffer net
  set iterm [[$block findInst $macro] findITerm [lindex [dict get $::sram_clock_pins $macro] 0 0]]
  set arrival [late_arrival $iterm]
  utl::info FLW 954 [format "%s: clock at %.3f ns from %s, %.3f ns ahead of the register mean." \
    $macro $arrival [$net getName] [expr {$register_mean - $arrival}]]
}

# ----------------------------------------------------------------------------
# Link clock
# ----------------------------------------------------------------------------

# link_clk and link_data[7:0] leave link_tx from registers on one leaf
# level, but the data bits also pass the scan-out gating and mux, which
# placement left on small cells. Along the latest path from each data
# register to its pad, buffers and muxes are sized up, to bring the data to
# its pad close behind link_clk. Arrivals are read in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set upsize {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_and2_1 sg13g2_and2_2 sg13g2_inv_1 sg13g2_inv_2
}

proc pad_arrival {pad} {
  return [get_property [get_pins $pad/c2p] arrival_max_rise]
}

set swapped 0
for {set bit 0} {$bit < 8} {incr bit} {
  set net [[[$block findInst u_pad_link_data_$bit] findITerm c2p] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match sg13g2_*df* [[$driver getMaster] getName]]} break
    set master_name [[$driver getMaster] getName]
    if {[dict exists $upsize $master_name]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $upsize $master_name]]
      incr swapped
    }
    set latest ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set arrival [late_arrival $iterm]
      if {$arrival ne "" && ($latest eq "" || $arrival > [lindex $latest 1])} {
        set latest [list [$iterm getNet] $arrival]
      }
    }
    if {$latest eq ""} break
    set net [lindex $latest 0]
  }
}
estimate_parasitics -placement

set link_arrivals {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend link_arrivals [pad_arrival u_pad_link_data_$bit]
}
set clock_arrival [pad_arrival u_pad_link_clk]
utl::info FLW 955 [format "Link pads at the slow corner: link_clk %.3f ns, link_data %.3f to %.3f ns, %d cells sized up." \
  $clock_arrival [tcl::mathfunc::min {*}$link_arrivals] [tcl::mathfunc::max {*}$link_arrivals] $swapped]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_slew.tcl]
if {[mend_clock_slew 0.15]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
lassign [worst_clock_slew] worst_slew clock_pins
utl::info FLW 957 [format "Clock pins: %d, worst slew %.0f ps at the slow corner." $clock_pins [expr {1000 * $worst_slew}]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The flow's repair after the tree is skipped, so slew and capacitance are
# repaired here too, with the margins of placement.
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew input_pin} -digits 3 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/4_cts_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/4_cts_summary.rpt
report_tns -max -digits 3 >> $reports/4_cts_summary.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_summary.rpt
report_tns -min -digits 3 >> $reports/4_cts_summary.rpt
report_clock_skew -setup >> $reports/4_cts_summary.rpt
report_design_area >> $reports/4_cts_summary.rpt
