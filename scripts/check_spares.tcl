# ============================================================================
# check_spares.tcl
# Spare-cell share, reach, ties and scan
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
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells are named u_spare_<group>_<cell>. Their tie cells count
# towards the groups.
set groups {}
set spare_area 0.0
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
    dict lappend groups $group [list $inst {*}$center]
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend others $center
  }
}
if {[dict size $groups] == 0} {
  result FAIL spares "no spare cell in the database"
  exit 1
}

# Share of the cell area
set share [expr {100.0 * $spare_area / $cell_area}]
set detail [format "%.2f%% (%d groups, %.0f um2 of %.0f um2 of cells)" $share [dict size $groups] \
  [expr {$spare_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
result [expr {$share >= 2.0 ? "PASS" : "FAIL"}] spare_share $detail

# Reach: every other cell within 150 um of a group centre
set centers {}
dict for {group members} $groups {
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
foreach cell $others {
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
if {$beyond == 0} {
  result PASS spare_reach $detail
} else {
  result FAIL spare_reach "$detail, $beyond beyond 150 um"
}

# Ties and scan: every spare input on a tie cell, no spare output used,
# and no scan register among the spares.
set loose {}
dict for {group members} $groups {
  foreach member $members {
    set inst [lindex $member 0]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend loose "[$inst getName] is a scan register" }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
          }
        }
        if {!$tied} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName] not tied" }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
                ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
if {[llength $loose] == 0} {
  result PASS spare_ties "every input tied, no output used, no scan register"
} else {
  result FAIL spare_ties "[llength $loose] faults: [join [lrange $loose 0 3] {, }]"
}

exit [expr {$failed > 0 ? 1 : 0}]
