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
proc unit_of {inst {depth 0}} {
  global unit_memo
  set name [$inst getName]
  if {[info exists unit_memo($name)]} { return $unit_memo($name) }
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    set unit_memo($name) [lindex $parts 1]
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
set channels [list \
  ring    [list [$ring1 xMin] [$ring1 xMax] [$ring1 yMax] [$ring0 yMin]] \
  stats   [list [$stats xMin] [$stats xMax] [$outbuf yMax] [$stats yMin]] \
  bar     [list [$bank0 xMin] [$bank0 xMax] [$bank0 yMax] [$bank1 yMin]] \
  twiddle [list [$twiddle xMin] [$twiddle xMax] [$ring0 yMax] [$twiddle yMin]] \
  replica [list [$replica1 xMin] [$replica1 xMax] [$replica1 yMax] [$replica0 yMin]] \
  bus_gap [list [$twiddle xMax] [$bank1 xMin] [$bank0 yMin] [$replica0 yMax]]]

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
