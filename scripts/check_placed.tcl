# ============================================================================
# check_placed.tcl
# Macro legality and supply connections of a database
# ============================================================================

set failures 0

proc result {status name detail} {
  global failures
  puts [format "%-4s  %-18s %s" $status $name $detail]
  if {$status ne "PASS"} { incr failures }
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  inputs             no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [expr {round(0.005 * $dbu)}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set boxes  {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set box  [$inst getBBox]
  set llx  [$box xMin]
  set lly  [$box yMin]
  set urx  [$box xMax]
  set ury  [$box yMax]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {$llx < [$die xMin] || $lly < [$die yMin] || $urx > [$die xMax] || $ury > [$die yMax]} {
    lappend faults "$name outside the die"
  }
  if {$llx % $grid != 0 || $lly % $grid != 0} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach {other obox} $boxes {
    lassign $obox ollx olly ourx oury
    if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list $llx $lly $urx $ury]
}

set count [expr {[llength $boxes] / 2}]
if {$count == 0} {
  result FAIL macros "no macro in the database"
} elseif {[llength $faults] == 0} {
  result PASS macros "$count macros placed, inside the die, on grid, apart"
} else {
  result FAIL macros [join $faults ", "]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Every power and ground pin of every instance must sit on a supply net.
set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {$checked == 0} {
  result FAIL supplies "no supply pin found"
} elseif {[llength $open_pins] == 0} {
  result PASS supplies "$checked supply pins on supply nets"
} else {
  result FAIL supplies "[llength $open_pins] pins unconnected, first [lrange $open_pins 0 4]"
}

if {$failures > 0} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
