# ============================================================================
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ============================================================================

set passed 0
set failed 0

proc result {status name detail} {
  global passed failed
  puts [format "%-5s %-22s %s" $status $name $detail]
  if {$status eq "PASS"} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc read_text {path} {
  if {![file readable $path]} {
    result FAIL inputs "$path cannot be read"
    finish
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} { return 0.0 }
  return [expr {double($dx) * $dy}]
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A part's flow settings may include those of skiff_baq, whose text then
# comes first, so the last setting of a variable is the one that holds.
proc read_config {path} {
  set text [read_text $path]
  set included {}
  foreach {line relative} [regexp -all -inline -line {^include\s+\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)/(\S+)\)\s*$} $text] {
    append included [read_config [file normalize [file join [file dirname $path] $relative]]]
  }
  return "$included\n$text"
}

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  result FAIL inputs "CHECK_ODB names no readable database"
  finish
}

# Flow settings, limits and placed utilization band of each part. The core
# is sized for 53% on the routed database, and the band is the plan's 51% to
# 55% over the growth from placement to routing: 11.4% on skiff_baq (runs 007
# to 010) and 11.8% on skiff_baq2.
set parts {
  skiff_baq   {flow/config.mk             signoff/skiff_baq.limits.toml   45.8 49.4}
  skiff_baq2  {flow/skiff_baq2/config.mk  signoff/skiff_baq2.limits.toml  45.6 49.2}
}
set part skiff_baq
if {[info exists ::env(CHECK_PART)]} { set part $::env(CHECK_PART) }
if {![dict exists $parts $part]} {
  result FAIL inputs "no settings for part $part"
  finish
}
lassign [dict get $parts $part] config_file limits_file placed_min placed_max
set config_text [read_config [file join $root $config_file]]
set pad_text [read_text [file join $root flow pad_ring.tcl]]
set route_text [read_text [file join $root flow fastroute.tcl]]
set limits_text [read_text [file join $root $limits_file]]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $part} {
  result FAIL inputs "[file tail $::env(CHECK_ODB)] holds [$block getName], not $part"
  finish
}
result PASS inputs "[file tail $::env(CHECK_ODB)], [llength [$block getInsts]] instances"

# ----------------------------------------------------------------------------
# Core outline and notch
# ----------------------------------------------------------------------------

# The analog group keeps 30% of the core width and height at the northeast.
set notch_share 0.30

set core [$block getCoreArea]
set core_box [box_list $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set notch_x ""
set vertices {}
set points [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  lappend vertices $x $y
  if {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1} {
    if {$notch_x eq "" || $y < $notch_y} {
      set notch_x $x
      set notch_y $y
    }
  }
}
# The polygon steps along the rows, so an L has every vertex on the bounding
# box or on the two edges of the notch.
set stray 0
foreach {x y} $vertices {
  if {$x in [list $core_x0 $core_x1] || $y in [list $core_y0 $core_y1]} continue
  if {$notch_x ne "" && ($x == $notch_x && $y >= $notch_y || $y == $notch_y && $x >= $notch_x)} continue
  incr stray
}
if {$notch_x eq "" || $stray > 0} {
  result FAIL outline "core polygon is not an L ($stray vertices off its edges)"
  finish
}
set notch_width [expr {double($core_x1 - $notch_x) / ($core_x1 - $core_x0)}]
set notch_height [expr {double($core_y1 - $notch_y) / ($core_y1 - $core_y0)}]
set detail [format "core %s x %s um, notch %s x %s um (%.1f%% x %.1f%%)" \
  [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] \
  [um [expr {$core_x1 - $notch_x}]] [um [expr {$core_y1 - $notch_y}]] \
  [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
if {$notch_width >= $notch_share && $notch_height >= $notch_share} {
  result PASS outline $detail
} else {
  result FAIL outline "$detail, below [expr {100 * $notch_share}]%"
}
set notch_box [list $notch_x $notch_y $core_x1 $core_y1]

set row_area 0.0
set rows_in_notch 0
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
  if {[overlap_area $box $notch_box] > 0} { incr rows_in_notch }
}

set in_notch {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match PAD* $type] || [$master getName] eq "bondpad_70x70"} continue
  if {[overlap_area [box_list [$inst getBBox]] $notch_box] > 0} { lappend in_notch [$inst getName] }
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {$rows_in_notch == 0 && [llength $in_notch] == 0} {
  result PASS notch "no row and no cell in the notch"
} else {
  result FAIL notch "$rows_in_notch rows and [llength $in_notch] instances in the notch ([lrange $in_notch 0 4])"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard-cell area without fill and decap over the placement rows. The
# clock tree, repairs, spares and diodes are still to come, so the placed
# design must lie within the part's band to land within 51% to 55% once
# routed.
set utilization [expr {100.0 * $cell_area / $row_area}]
set detail [format "%.2f%% (%d cells, %.0f um2 of cells on %.0f um2 of rows)" \
  $utilization $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
if {$utilization >= $placed_min && $utilization <= $placed_max} {
  result PASS utilization $detail
} else {
  result FAIL utilization "$detail, outside $placed_min% to $placed_max%"
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc pad_side {inst} {
  global die
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set gaps [list south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}] \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set pads [$inst getName] $inst
  }
}
set unnamed [lsearch -all -inline -not [dict keys $pads] u_pad_*]
if {[dict size $pads] == 68 && [llength $unnamed] == 0} {
  result PASS pad_count "68 pads, all named u_pad_*"
} else {
  result FAIL pad_count "[dict size $pads] pads, unnamed: [lrange $unnamed 0 4]"
}

# Supply pads by side: VDD, VSS, IOVDD, IOVSS.
set supply_plan {west {1 1 2 2} east {1 1 2 2} south {2 2 2 2} north {1 1 1 1}}
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set supply_faults {}
dict for {side counts} $supply_plan {
  foreach master $supply_masters count $counts {
    set found 0
    dict for {name inst} $pads {
      if {[[$inst getMaster] getName] eq $master && [pad_side $inst] eq $side} { incr found }
    }
    if {$found != $count} { lappend supply_faults "$side $master $found/$count" }
  }
}
if {[llength $supply_faults] == 0} {
  result PASS supply_pads "5 VDD, 5 VSS, 7 IOVDD, 7 IOVSS on their sides"
} else {
  result FAIL supply_pads [join $supply_faults ", "]
}

# Interface sides from the pin-out, and the notch span on north and east.
set side_plan {
  u_pad_clk south u_pad_rst_n south u_pad_adc_clk west u_pad_adc_data_* west
  u_pad_adc_valid west u_pad_link_clk east u_pad_link_data_* east
  u_pad_link_valid east u_pad_spi_* south u_pad_jtag_* south
  u_pad_status_* north u_pad_test_mode north u_pad_scan_en north
}
set side_faults {}
set signal_pads 0
foreach {pattern side} $side_plan {
  foreach name [dict keys $pads $pattern] {
    incr signal_pads
    set inst [dict get $pads $name]
    set box [$inst getBBox]
    if {[pad_side $inst] ne $side} { lappend side_faults "$name on [pad_side $inst]" }
    if {$side eq "east" && [$box yMax] > $notch_y} { lappend side_faults "$name beside the notch" }
  }
}
foreach name [dict keys $pads u_pad_mon_*] {
  set inst [dict get $pads $name]
  set box [$inst getBBox]
  switch [pad_side $inst] {
    north { set inside [expr {[$box xMin] >= $notch_x}] }
    east  { set inside [expr {[$box yMin] >= $notch_y}] }
    default { set inside 0 }
  }
  if {!$inside} { lappend side_faults "$name outside the notch span" }
}
if {$signal_pads == 40 && [llength $side_faults] == 0} {
  result PASS pad_sides "40 signal pads and 4 analog pads on their sides"
} else {
  result FAIL pad_sides "$signal_pads signal pads; [join $side_faults {, }]"
}

# Core supply pairs of north and east close their groups at the notch.
set pair_faults {}
foreach side {north east} {
  set ranked {}
  dict for {name inst} $pads {
    if {[pad_side $inst] ne $side} continue
    set box [$inst getBBox]
    set distance [expr {$side eq "north" ? $notch_x - [$box xMax] : $notch_y - [$box yMax]}]
    if {$distance >= 0} { lappend ranked [list $distance $name] }
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 1] {lindex $entry 1}]
  foreach name $nearest {
    if {![string match u_pad_vdd_* $name] && ![string match u_pad_vss_* $name]} {
      lappend pair_faults "$side: $name next to the notch"
    }
  }
}
if {[llength $pair_faults] == 0} {
  result PASS notch_supplies "north and east VDD and VSS pads next to the notch"
} else {
  result FAIL notch_supplies [join $pair_faults ", "]
}

# Order on each side as the flow lists it.
set listed {IO_SOUTH {} IO_NORTH {} IO_EAST {} IO_WEST {}}
set group {(IO_[A-Z]+) (?:\d+|\$\w+) (?:\d+|\$\w+) \{([^\}]*)\}}
foreach {match row body} [regexp -all -inline $group $pad_text] {
  dict lappend listed $row {*}$body
}
set order_faults {}
foreach {row side axis} {IO_SOUTH south x IO_NORTH north x IO_EAST east y IO_WEST west y} {
  set placed {}
  dict for {name inst} $pads {
    if {[pad_side $inst] ne $side} continue
    set box [$inst getBBox]
    lappend placed [list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $name]
  }
  set placed [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  if {$placed ne [dict get $listed $row] || [llength $placed] == 0} {
    lappend order_faults "$side differs from pad_ring.tcl"
  }
}
if {[llength $order_faults] == 0} {
  result PASS pad_order "20 west, 18 east, 19 south, 11 north in the listed order"
} else {
  result FAIL pad_order [join $order_faults ", "]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Edge that holds the signal pins of a master, and where it lies once placed.
proc pin_edge {inst} {
  set master [$inst getMaster]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          dict incr edges bottom
        } elseif {[$box yMax] == [$master getHeight]} {
          dict incr edges top
        } else {
          dict incr edges other
        }
      }
    }
  }
  if {[dict keys $edges] ne "bottom"} { return "mixed" }
  switch [$inst getOrient] {
    R0 { return south }
    MX { return north }
    default { return "unplanned [$inst getOrient]" }
  }
}

# A macro faces a channel when rows lie within 30 um beyond its pin edge.
set halo [expr {20 * $dbu}]
set probe [expr {30 * $dbu}]
proc channel_rows {inst side} {
  global halo probe
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {$side eq "south"} {
    set window [list $x0 [expr {$y0 - $halo - $probe}] $x1 [expr {$y0 - $halo}]]
  } else {
    set window [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $probe}]]
  }
  set covered 0.0
  foreach row [[ord::get_db_block] getRows] {
    set covered [expr {$covered + [overlap_area [box_list [$row getBBox]] $window]}]
  }
  return [expr {$covered / (double($x1 - $x0) * $probe)}]
}

set plan_file [file join $root scripts macro_plan_$part.tcl]
if {![file readable $plan_file]} {
  result FAIL macros "$plan_file cannot be read"
  finish
}
source $plan_file

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set layer_faults {}
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} {
  result FAIL layers "no top_layer under \[routing\] in the limits"
  finish
}
foreach {key value} [list MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER $top_layer] {
  set found [lindex [regexp -all -inline -line "^export $key\\s*=\\s*(\\w+)" $config_text] end]
  if {$found ne $value} {
    lappend layer_faults "$key is not $value in config.mk"
  }
}
if {![regexp "set_routing_layers -signal Metal2-$top_layer\\M" $route_text]} {
  lappend layer_faults "fastroute.tcl routes signals beyond Metal2-$top_layer"
}
if {![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  result FAIL layers "no top_supply_layer under \[routing\] in the limits"
  finish
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $top_supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ni $supply_layers} { lappend layer_faults "[$net getName] on $layer" }
    }
  }
}
set layer_faults [lsort -unique $layer_faults]
if {[llength $layer_faults] == 0} {
  result PASS layers "signals Metal2 to $top_layer, ports on $top_layer or below, supplies on Metal1, Metal5, TopMetal1, TopMetal2"
} else {
  result FAIL layers [join [lrange $layer_faults 0 5] ", "]
}

# ----------------------------------------------------------------------------
# TopMetal2 spacing (TM2.bR)
# ----------------------------------------------------------------------------

# Lines wider than 5 um keep 5 um from any line that runs beside them for
# more than 50 um.
set tm2 [$tech findLayer TopMetal2]
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend lines [list [$net getName] {*}[box_list $box]]
      }
    }
  }
}
set wide [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set spacing_faults {}
set count [llength $lines]
for {set first 0} {$first < $count} {incr first} {
  lassign [lindex $lines $first] net_a ax0 ay0 ax1 ay1
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    lassign [lindex $lines $second] net_b bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set side_run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set side_run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {($gap_y > 0 && $gap_y < $wide && $side_run_x > $run) ||
        ($gap_x > 0 && $gap_x < $wide && $side_run_y > $run)} {
      lappend spacing_faults "$net_a and $net_b at ([um $ax0], [um $ay0])"
    }
  }
}
if {[llength $spacing_faults] == 0} {
  result PASS tm2_spacing "$count TopMetal2 shapes, none closer than 5 um beside a wide line"
} else {
  result FAIL tm2_spacing "[llength $spacing_faults] pairs: [join [lrange $spacing_faults 0 3] {, }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from an adc_data pad through SCD and Q of its registers,
# through buffers the resizer may have put in, to the mux in front of its
# link_data pad. The chains cover every scan register once, in lengths that
# differ by one at most.
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_cells [$inst getName] 0 }
}

proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] in {SCD A1}} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Instance that drives a net, looking back through buffers.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set chain_faults {}
set lengths {}
if {[dict size $scan_cells] == 0} {
  lappend chain_faults "no scan register in the database"
}
for {set index 0} {$index < 8 && [dict size $scan_cells] > 0} {incr index} {
  set net [[[$block findInst u_pad_adc_data_$index] findITerm p2c] getNet]
  set length 0
  set tail ""
  while {1} {
    set sinks [scan_sinks $net]
    set scan_in [lmap sink $sinks {
      expr {[[$sink getMTerm] getName] eq "SCD" ? [[$sink getInst] getName] : [continue]}
    }]
    set mux_in [lmap sink $sinks {
      expr {[[$sink getMTerm] getName] eq "A1" && [string match *scan_out_mux* [[$sink getInst] getName]] ? $sink : [continue]}
    }]
    if {[llength $scan_in] == 1 && [llength $mux_in] == 0} {
      set name [lindex $scan_in 0]
      if {[dict get $scan_cells $name]} {
        lappend chain_faults "chain $index meets $name twice"
        break
      }
      dict set scan_cells $name 1
      incr length
      set net [[[$block findInst $name] findITerm Q] getNet]
      continue
    }
    if {[llength $mux_in] == 1 && [llength $scan_in] == 0} { set tail [[lindex $mux_in 0] getInst] }
    break
  }
  lappend lengths $length
  if {$tail eq ""} {
    lappend chain_faults "chain $index stops after $length registers"
    continue
  }
  set pad_net [[[$block findInst u_pad_link_data_$index] findITerm c2p] getNet]
  if {[driver_through_buffers $pad_net] ne $tail} {
    lappend chain_faults "chain $index ends away from link_data\[$index\]"
  }
  set select [driver_through_buffers [[$tail findITerm S] getNet]]
  set select_inputs {}
  if {$select ne "" && [string match sg13g2_and2_* [[$select getMaster] getName]]} {
    foreach input [$select getITerms] {
      if {[$input isInputSignal]} {
        set source [driver_through_buffers [$input getNet]]
        if {$source ne ""} { lappend select_inputs [$source getName] }
      }
    }
  }
  if {[lsort $select_inputs] ne {u_pad_scan_en u_pad_test_mode}} {
    lappend chain_faults "chain $index mux is not selected by test_mode and scan_en"
  }
}
set left [llength [lsearch -all [dict values $scan_cells] 0]]
if {$left > 0 && [dict size $scan_cells] > 0} { lappend chain_faults "$left scan registers on no chain" }
foreach name [dict keys $scan_cells] {
  if {[string match *u_jtag_tap.* $name] || [string match *.u_stage0 $name]} { lappend chain_faults "$name is scanned" }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "lengths $lengths"
}
if {[llength $chain_faults] == 0} {
  result PASS scan_chains "8 chains of [join [lsort -unique -integer $lengths] { or }] registers, adc_data to link_data"
} else {
  result FAIL scan_chains [join [lrange $chain_faults 0 4] ", "]
}

finish
