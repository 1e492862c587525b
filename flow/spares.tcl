# ============================================================================
# spares.tcl
# Spare-cell groups on a grid over the rows
# ============================================================================

# Groups stand on a square grid of 200 um, so that no point of a grid square
# is more than 141 um from a group. A grid point that falls in the
# notch is dropped, and one that falls on a macro or its halo moves to the
# nearest row. Cells that the grid still leaves beyond 120 um get a group
# of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {200 * $dbu}]
set reach [expr {120 * $dbu}]
set core [$block getCoreArea]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_row_point {rows x y} {
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 20000)}]
    set distance [expr {hypot($px - $x, $y0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $y0]
    }
  }
  return [lrange $best 1 2]
}

# The lowest vertex of the core polygon inside its bounding box is the
# notch corner.
set points [[$block getCoreAreaPolygon] getPoints]
set notch_x [$core xMax]
set notch_y [$core yMax]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$core xMin] && [$point getX] < [$core xMax] &&
      [$point getY] > [$core yMin] && [$point getY] < $notch_y} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}

set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {$x > $notch_x && $y > $notch_y} continue
    lappend sites [nearest_row_point $rows $x $y]
  }
}

proc is_cell {master} {
  expr {![$master isBlock] && [string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"}
}

proc covered {x y sites reach} {
  foreach site $sites {
    if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $reach} { return 1 }
  }
  return 0
}

set left {}
foreach inst [$block getInsts] {
  if {![is_cell [$inst getMaster]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![covered $x $y $sites $reach]} { lappend left [list $x $y] }
}
set added 0
while {[llength $left]} {
  lassign [lindex $left 0] x y
  set site [nearest_row_point $rows $x $y]
  lappend sites $site
  incr added
  set left [lmap point $left {expr {[covered {*}$point [list $site] $reach] ? [continue] : $point}}]
}
utl::info FLW 940 "Spare groups: [llength $sites] sites, $added of them beyond the grid."

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# The groups take 2.3% of the placed cell area, to stay above 2% of the
# area after the clock tree and hold repair. Each group is filled from this
# list in turn. The flop is not dont_touch, because the tree builder stops
# on a dont_touch register.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_cell $master]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set group_area [expr {0.023 * $cell_area / [llength $sites]}]
set kinds {
  sg13g2_dfrbp_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4
  sg13g2_mux2_1 sg13g2_a21oi_2 sg13g2_xor2_1 sg13g2_o21ai_1 sg13g2_nand3_1
  sg13g2_and2_2 sg13g2_or2_2 sg13g2_inv_2 sg13g2_buf_2
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_port L_LO
set tie_area [expr {[$tie_master getWidth] * double([$tie_master getHeight])}]

proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}

proc new_tie {block master port name} {
  set tie [odb::dbInst_create $block $master ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm $port] connect $net
  return [list $tie $net]
}

set total_area 0
set group 0
set held_insts {}
set all_held_nets {}
foreach site $sites {
  lassign $site x y
  set prefix [format u_spare_%02d $group]
  set members {}
  set area 0
  set index 0
  set flop_inputs 0
  set gate_inputs 0
  while {1} {
    set kind [lindex $kinds [expr {$index % [llength $kinds]}]]
    set master [[ord::get_db] findMaster $kind]
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    if {[string match *dfrbp* $kind]} {
      set flops [expr {$flop_inputs + [input_count $master]}]
      set gates $gate_inputs
    } else {
      set flops $flop_inputs
      set gates [expr {$gate_inputs + [input_count $master]}]
    }
    set ties [expr {($flops + 7) / 8 + ($gates + 7) / 8}]
    if {$area + $size / 2 + $ties * $tie_area > $group_area} break
    set flop_inputs $flops
    set gate_inputs $gates
    set name "${prefix}_[string range $kind 7 end]_$index"
    lappend members [odb::dbInst_create $block $master $name]
    set area [expr {$area + $size}]
    incr index
  }

  # Inputs tied low, eight to a tie cell, the flop on its own.
  set gate_pins {}
  set flop_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match *dfrbp* [[$inst getMaster] getName]]} {
        lappend flop_pins $iterm
      } else {
        lappend gate_pins $iterm
      }
    }
  }
  set flop_index 0
  foreach iterm $flop_pins {
    if {$flop_index % 8 == 0} {
      lassign [new_tie $block $tie_master $tie_port ${prefix}_flop_[expr {$flop_index / 8}]] tie net
      lappend members $tie
    }
    $iterm connect $net
    incr flop_index
  }
  set gate_index 0
  set held_nets {}
  foreach iterm $gate_pins {
    if {$gate_index % 8 == 0} {
      lassign [new_tie $block $tie_master $tie_port ${prefix}_gate_[expr {$gate_index / 8}]] tie net
      lappend members $tie
      lappend held_nets $net
    }
    $iterm connect $net
    incr gate_index
  }
  foreach inst $members {
    if {![string match *_flop_*_tie [$inst getName]] && ![string match *dfrbp* [[$inst getMaster] getName]]} {
      lappend held_insts $inst
    }
  }
  lappend all_held_nets {*}$held_nets

  # Side by side from the site, for the legalizer to settle.
  set offset 0
  foreach inst $members {
    $inst setLocation [expr {min($x + $offset, [$core xMax] - 20000)}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    set total_area [expr {$total_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  incr group
}
utl::info FLW 941 [format "Spare cells: %d groups, %.0f um2, %.2f%% of %.0f um2 of cells." \
  $group [expr {$total_area / $dbu / $dbu}] [expr {100.0 * $total_area / $cell_area}] \
  [expr {$cell_area / $dbu / $dbu}]]

# Supply pins are joined before dont_touch is set, because global_connect
# leaves a dont_touch instance alone.
global_connect
foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach net $all_held_nets { $net setDoNotTouch 1 }
detailed_placement
