# ============================================================================
# check_spares.tcl
# Spare-cell use, share, reach, ties and scan
# ============================================================================

# Usage: CHECK_ODB=<odb> openroad -exit scripts/check_spares.tcl
set failed 0

proc result {status name detail} {
  global failed
  puts [format "%-5s %-14s %s" $status $name $detail]
  if {$status ne "PASS"} { incr failed }
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  result FAIL spares "CHECK_ODB names no readable database"
  exit 1
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  result FAIL spares "$::env(CHECK_ODB) cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

# What drives a net: a tie cell, logic (a cell output or an input pin of
# the chip), or nothing
proc driver {net} {
  if {$net eq "NULL"} { return none }
  set kind none
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![is_tie [$iterm getInst]]} { return logic }
    set kind tie
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return logic }
  }
  return $kind
}

# A spare is used once an output drives a net other than its own tie net,
# or an input is driven by logic. A tie cell's own net is named after it
# (u_spare_07_gate_0_tie drives u_spare_07_gate_0_low). An input on no net
# or on an undriven net is no use, and the tie test reports it.
proc uses {inst} {
  set own [regsub {_tie$} [$inst getName] _low]
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal] && !([is_tie $inst] && [$net getName] eq $own)} {
      lappend found "[[$iterm getMTerm] getName] drives [$net getName]"
    } elseif {[$iterm isInputSignal] && [driver $net] eq "logic"} {
      lappend found "[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Cells and groups
# ----------------------------------------------------------------------------

# Spare cells are named u_spare_<group>_<cell>, and their tie cells belong
# to the groups.
set groups {}
set cell_area 0.0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^u_spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group [list $inst {*}$center $area]
  } else {
    lappend others $center
  }
}
if {[dict size $groups] == 0} {
  result FAIL spares "no spare cell in the database"
  exit 1
}

# ----------------------------------------------------------------------------
# Used cells and emptied groups
# ----------------------------------------------------------------------------

# A group is emptied when no logic gate is left unused. Its flop and tie
# cells alone cannot make an ECO.
set unused {}
set used {}
set emptied {}
dict for {group members} $groups {
  set gates 0
  foreach member $members {
    set inst [lindex $member 0]
    if {[llength [uses $inst]]} {
      dict lappend used $group [$inst getName]
      continue
    }
    dict lappend unused $group $member
    if {![is_tie $inst] && ![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr gates }
  }
  if {$gates == 0} { lappend emptied $group }
}

set listing {}
set count 0
dict for {group names} $used {
  lappend listing "group $group: [join $names { }]"
  incr count [llength $names]
}
if {$count == 0} {
  result PASS spare_used "no spare cell used"
} else {
  result PASS spare_used "$count cells, [join $listing {, }]"
}

set detail "[dict size $groups] groups, [dict size $used] gave cells"
if {[llength $emptied] == 0} {
  result PASS spare_groups "$detail, none emptied"
} else {
  result FAIL spare_groups "$detail, [llength $emptied] emptied: [join $emptied { }]"
}

# ----------------------------------------------------------------------------
# Share and reach of the unused cells
# ----------------------------------------------------------------------------

set spare_area 0.0
dict for {group members} $unused {
  foreach member $members { set spare_area [expr {$spare_area + [lindex $member 3]}] }
}
set share [expr {100.0 * $spare_area / $cell_area}]
set detail [format "%.2f%% (%d groups, %.0f um2 of %.0f um2 of cells)" $share [dict size $groups] \
  [expr {$spare_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
result [expr {$share >= 2.0 ? "PASS" : "FAIL"}] spare_share $detail

# Each group reaches from the centre of its unused cells. An emptied group
# reaches nothing. Used cells are counted neither as spares nor as cells
# to be reached.
set centers {}
dict for {group members} $unused {
  if {$group in $emptied} continue
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set reach [expr {150.0 * $dbu}]
set worst 0.0
set beyond 0
foreach cell [expr {[llength $centers] ? $others : {}}] {
  lassign $cell x y
  set nearest ""
  foreach center $centers {
    set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach} { incr beyond }
}
set detail [format "%d cells, farthest %.1f um from a group" [llength $others] [expr {$worst / $dbu}]]
if {[llength $centers] == 0} {
  result FAIL spare_reach "[llength $others] cells, no group left to reach from"
} elseif {$beyond == 0} {
  result PASS spare_reach $detail
} else {
  result FAIL spare_reach "$detail, $beyond beyond 150 um"
}

# ----------------------------------------------------------------------------
# Ties and scan of the unused cells
# ----------------------------------------------------------------------------

set loose {}
dict for {group members} $unused {
  foreach member $members {
    set inst [lindex $member 0]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend loose "[$inst getName] is a scan register" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [driver [$iterm getNet]] ne "tie"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] not tied"
      }
    }
  }
}
if {[llength $loose] == 0} {
  result PASS spare_ties "every input of the unused spares tied, no scan register"
} else {
  result FAIL spare_ties "[llength $loose] faults: [join [lrange $loose 0 3] {, }]"
}

exit [expr {$failed > 0 ? 1 : 0}]
