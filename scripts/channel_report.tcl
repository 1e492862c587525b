# ============================================================================
# channel_report.tcl
# Cell area and units in each macro channel
# ============================================================================

# Usage: CHECK_ODB=<placed odb> openroad -exit scripts/channel_report.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}

# Flat synthesis keeps unit paths in register names only. A gate or a
# repair buffer takes the unit of the first named instance that it drives.
# A generate block (u_core.g_second.u_butterfly1) gives its unit's name.
proc unit_of {inst {depth 0}} {
  global unit_memo
  set name [$inst getName]
  if {[info exists unit_memo($name)]} { return $unit_memo($name) }
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    set level 1
    if {[string match g_* [lindex $parts 1]] && [llength $parts] > 3} { set level 2 }
    set unit_memo($name) [lindex $parts $level]
    return $unit_memo($name)
  }
  set unit "other"
  if {$depth < 12} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          set unit [unit_of [$sink getInst] [expr {$depth + 1}]]
          if {$unit ne "other"} break
        }
      }
      if {$unit ne "other"} break
    }
  }
  set unit_memo($name) $unit
  return $unit
}

proc is_cell {master} {
  expr {![$master isBlock] && ![string match PAD* [$master getType]] && \
    [$master getType] ni {CORE_SPACER COVER}}
}

# Channels between facing macros: x from, x to, y from, y to.
set ring1 [macro *u_ring1.u_macro]
set ring0 [macro *u_ring0.u_macro]
set outbuf [macro *u_outbuf.u_macro]
set stats [macro *u_stats.u_macro]
set bank0 [macro *u_bank0.u_macro]
set bank1 [macro *u_bank1.u_macro]
set replica0 [macro *u_replica0.u_macro]
set replica1 [macro *u_replica1.u_macro]
set twiddle [macro *u_twiddle.u_macro]
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set channels [list \
  ring    [list [$ring1 xMin] [$ring1 xMax] [$ring1 yMax] [$ring0 yMin]] \
  stats   [list [$stats xMin] [$stats xMax] [$outbuf yMax] [$stats yMin]] \
  replica [list [$replica1 xMin] [$replica1 xMax] [$replica1 yMax] [$replica0 yMin]]]
if {$macro_count == 9} {
  lappend channels \
    bar     [list [$bank0 xMin] [$bank0 xMax] [$bank0 yMax] [$bank1 yMin]] \
    twiddle [list [$twiddle xMin] [$twiddle xMax] [$ring0 yMax] [$twiddle yMin]] \
    bus_gap [list [$twiddle xMax] [$bank1 xMin] [$bank0 yMin] [$replica0 yMax]]
  set butterfly_channels twiddle
} elseif {$macro_count == 11} {
  # skiff_baq2: banks 0 and 1 in the west column, 2 and 3 in the east one,
  # the bar between them in two halves joined by the spine.
  set bank2 [macro *u_bank2.u_macro]
  set bank3 [macro *u_bank3.u_macro]
  set core [$block getCoreArea]
  lappend channels \
    twiddle  [list [$twiddle xMin] [$twiddle xMax] [$twiddle yMax] [$bank2 yMin]] \
    bar_west [list [$core xMin] [$bank0 xMax] [$bank0 yMax] [$bank1 yMin]] \
    spine    [list [$bank0 xMax] [$bank2 xMin] [$bank0 yMax] [$bank1 yMin]] \
    bar_east [list [$bank2 xMin] [$core xMax] [$bank2 yMax] [$bank3 yMin]] \
    south    [list [$ring0 xMax] [$twiddle xMin] [$core yMin] [$bank0 yMax]] \
    north    [list [$replica1 xMax] [$bank3 xMin] [$bank1 yMin] [$core yMax]]
  set butterfly_channels {bar_west spine bar_east}
} else {
  error "no channel plan for $macro_count macros"
}

puts [format "%-8s %8s %8s %10s %10s %7s  %s" channel width height rows_um2 cells_um2 density units]
dict for {channel box} $channels {
  lassign $box x0 x1 y0 y1
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set dx [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
    set dy [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  set cells 0.0
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_cell $master]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cells [expr {$cells + $area}]
    dict incr units [unit_of $inst] [expr {round($area / $dbu / $dbu)}]
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $units]
  set share {}
  foreach {unit area} [lrange $ranked 0 5] {
    lappend share [format "%s %.0f%%" $unit [expr {100.0 * $area * $dbu * $dbu / max($cells, 1)}]]
  }
  puts [format "%-8s %8.1f %8.1f %10.0f %10.0f %6.1f%%  %s" $channel \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}] [join $share ", "]]
  dict set channel_rows $channel $rows
  dict set channel_cells $channel $cells
}

if {[llength $butterfly_channels] > 1} {
  set rows 0.0
  set cells 0.0
  foreach channel $butterfly_channels {
    set rows [expr {$rows + [dict get $channel_rows $channel]}]
    set cells [expr {$cells + [dict get $channel_cells $channel]}]
  }
  puts [format "%-8s %8s %8s %10.0f %10.0f %6.1f%%  %s" bar "" "" [expr {$rows / $dbu / $dbu}] \
    [expr {$cells / $dbu / $dbu}] [expr {100.0 * $cells / $rows}] [join $butterfly_channels " + "]]
}

# ----------------------------------------------------------------------------
# Butterflies
# ----------------------------------------------------------------------------

# Full bounding box of each butterfly's cells, the box of the middle 90% in
# each direction, and the share of its cell area inside the butterfly
# channel (the twiddle channel of skiff_baq, the bar of skiff_baq2).
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

puts ""
puts [format "%-14s %6s %10s  %-34s %-34s %s" unit cells area_um2 "box (um)" "middle 90% (um)" in_channel]
set butterflies [lsort -unique [lmap inst [$block getInsts] {
  expr {[is_cell [$inst getMaster]] && [string match {u_butterfly[0-9]} [unit_of $inst]] ? [unit_of $inst] : [continue]}
}]]
foreach butterfly $butterflies {
  set xs {}
  set ys {}
  set area 0.0
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_cell $master] || [unit_of $inst] ne $butterfly} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set area [expr {$area + $cell_area}]
    foreach channel $butterfly_channels {
      lassign [dict get $channels $channel] x0 x1 y0 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside [expr {$inside + $cell_area}]
        break
      }
    }
  }
  puts [format "%-14s %6d %10.0f  %-34s %-34s %.1f%%" $butterfly [llength $xs] [expr {$area / $dbu / $dbu}] \
    [format "(%.0f, %.0f) (%.0f, %.0f)" [percentile $xs 0] [percentile $ys 0] [percentile $xs 1] [percentile $ys 1]] \
    [format "(%.0f, %.0f) (%.0f, %.0f)" [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]] \
    [expr {100.0 * $inside / $area}]]
}

# Cell area of each unit, for the channel sizes.
set totals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_cell $master]} continue
  dict incr totals [unit_of $inst] [expr {round(double([$master getWidth]) * [$master getHeight] / $dbu / $dbu)}]
}
puts ""
puts [format "%-20s %10s" unit cells_um2]
foreach {unit area} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
  puts [format "%-20s %10d" $unit $area]
}
