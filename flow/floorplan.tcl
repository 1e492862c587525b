# ============================================================================
# floorplan.tcl
# Notch, macros, scan registers and tie cells
# ============================================================================

# ORFS sources this file inside a procedure, so the names that the procedures
# below share are declared global.
global srams core_x0 core_y0 tie_count

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The core polygon follows the rows, so its vertices step up the west edge of
# the notch. The lowest vertex inside the bounding box is the notch corner.
set notch_x ""
set points [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1} {
    if {$notch_x eq "" || $y < $notch_y} {
      set notch_x $x
      set notch_y $y
    }
  }
}
if {$notch_x eq ""} {
  utl::error FLW 909 "The core polygon has no notch."
}
utl::info FLW 910 [format "Notch from (%.2f, %.2f) to (%.2f, %.2f)." \
  $notch_x $notch_y $core_x1 $core_y1]

# The core ring takes the first 30 um of the notch. Beyond it no cell is
# placed and no signal is routed, to keep the corner for the analog group.
set ring_reach 30.0
create_blockage -region [list $notch_x $notch_y $core_x1 $core_y1]
set keep_out [list [expr {($notch_x + $ring_reach) * $dbu}] [expr {($notch_y + $ring_reach) * $dbu}] \
  [expr {($core_x1 + $ring_reach) * $dbu}] [expr {($core_y1 + $ring_reach) * $dbu}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keep_out {expr {round($value)}}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}

proc find_macro {pattern} {
  global srams
  set found [dict keys $srams $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [dict get $srams [lindex $found 0]]
}

# Lower-left corner in core coordinates, snapped to sites and rows.
proc place_sram {inst x y orient} {
  global core_x0 core_y0
  set x [expr {$core_x0 + floor($x / 0.48) * 0.48}]
  set y [expr {$core_y0 + floor($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set ring0    [find_macro *u_ring0*]
set ring1    [find_macro *u_ring1*]
set bank0    [find_macro *u_bank0*]
set bank1    [find_macro *u_bank1*]
set replica0 [find_macro *u_replica0*]
set replica1 [find_macro *u_replica1*]
set twiddle  [find_macro *u_twiddle*]
set stats    [find_macro *u_stats*]
set outbuf   [find_macro *u_outbuf*]
if {[dict size $srams] != 9} {
  utl::error FLW 912 "Expected 9 macros, found [dict size $srams]."
}

proc width {inst} { expr {[[$inst getMaster] getWidth] / 1000.0} }
proc height {inst} { expr {[[$inst getMaster] getHeight] / 1000.0} }

# Every pin of these macros is on the south edge of the master, so R0 faces
# the pins south and MX faces them north.
set halo 20.0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set notch_left [expr {$notch_x - $core_x0}]
set notch_bottom [expr {$notch_y - $core_y0}]

# Ring column at the southwest, both macros facing the adc_rx channel.
set ring_channel 50.0
place_sram $ring1 0 0 MX
set ring0_y [expr {[height $ring1] + 2 * $halo + $ring_channel}]
place_sram $ring0 0 $ring0_y R0
set ring_top [expr {$ring0_y + [height $ring0]}]

# Statistics and output buffer at the southeast, below the link pads.
set stats_channel 100.0
set pair_x [expr {$core_width - [width $outbuf]}]
place_sram $outbuf $pair_x 0 MX
set stats_y [expr {[height $outbuf] + 2 * $halo + $stats_channel}]
place_sram $stats $pair_x $stats_y R0
set pair_top [expr {$stats_y + [height $stats]}]

# Working banks against the east edge between the statistics pair and the
# notch, the lower one facing up and the upper one facing down into the
# butterfly bar, which takes the height that is left.
set bank_x [expr {$core_width - [width $bank0]}]
set lower_y [expr {$pair_top + 2 * $halo}]
set upper_y [expr {$notch_bottom - [height $bank1]}]
set bar [expr {$upper_y - $lower_y - [height $bank0] - 2 * $halo}]
if {$bar < 150.0} {
  utl::error FLW 913 "Butterfly bar of [format %.1f $bar] um is below 150 um."
}
place_sram $bank0 $bank_x $lower_y MX
place_sram $bank1 $bank_x $upper_y R0

# Replicas and twiddle table against the north edge, west of the banks and
# the notch, above the ring column. The replicas face the channel between
# them and the twiddle table faces south, into the channel that leads to the
# west end of the bar. Macros block Metal2 to Metal4, so the replica and
# twiddle buses run south through the gap left between stack and banks.
set north_channel 40.0
set bus_gap 80.0
set stack_right [expr {min($notch_left, $bank_x - 2 * $halo - $bus_gap)}]
set stack_x [expr {$stack_right - [width $replica0]}]
set replica0_y [expr {$core_height - [height $replica0]}]
set replica1_y [expr {$replica0_y - 2 * $halo - $north_channel - [height $replica1]}]
set twiddle_y [expr {$replica1_y - 2 * $halo - [height $twiddle]}]
place_sram $replica0 $stack_x $replica0_y R0
place_sram $replica1 $stack_x $replica1_y MX
place_sram $twiddle $stack_x $twiddle_y R0
set twiddle_channel [expr {$twiddle_y - $ring_top - 2 * $halo}]
if {$twiddle_channel < 40.0} {
  utl::error FLW 914 "Twiddle channel of [format %.1f $twiddle_channel] um is below 40 um."
}
utl::info FLW 915 [format "Channels: ring %.1f, statistics %.1f, bar %.1f, twiddle %.1f, replica %.1f um." \
  $ring_channel $stats_channel $bar $twiddle_channel $north_channel]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut around each macro with the same halo, and the blockage keeps
# global placement out of it too.
dict for {name inst} $srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max($core_y0, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($core_x1, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($core_y1, [$box yMax] / double($dbu) + $halo)}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Every register without a reset holds RESET_B high. One tie cell for each
# pin took 6,509 tie cells, so the pins are shared out in name order, eight
# to a tie cell. Neighbouring names are mostly bits of one register, which
# the placer keeps together.
#
# Macro pins are shared out apart from the cells, four to a tie cell, along
# each macro edge in order of position. Eight pins in name order spread a
# tie net over the whole edge of a replica macro, and its mask and delay
# pins saw 1.5 ns of slew at sign-off against their limits of 0.6 and 1.0 ns.
proc macro_pin_order {a b} {
  set order [string compare [[$a getInst] getName] [[$b getInst] getName]]
  if {$order != 0} { return $order }
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

proc share_tie {block master output prefix loads size} {
  global tie_count
  set inst_name [lindex $prefix 0]
  set net_name [lindex $prefix 1]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    incr tie_count
    set tie [odb::dbInst_create $block $master ${inst_name}_$tie_count]
    set tie_net [odb::dbNet_create $block ${net_name}_$tie_count]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      $load disconnect
      $load connect $tie_net
    }
  }
}

set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tie_masters} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set cell_loads {}
  set macro_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_loads $iterm } else { lappend cell_loads $iterm }
  }
  set cell_loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $cell_loads]
  set macro_loads [lsort -command macro_pin_order $macro_loads]
  set prefix [list [$inst getName] [$net getName]]
  share_tie $block $master $output $prefix [lrange $cell_loads 8 end] 8
  set current ""
  set group {}
  foreach load $macro_loads {
    if {[[$load getInst] getName] ne $current && [llength $group]} {
      share_tie $block $master $output $prefix $group 4
      set group {}
    }
    set current [[$load getInst] getName]
    lappend group $load
  }
  if {[llength $group]} { share_tie $block $master $output $prefix $group 4 }
  if {[llength $cell_loads] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } else {
    incr tie_count
  }
}
utl::info FLW 921 "Tie cells: $tie_count for constant inputs."
