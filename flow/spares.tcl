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
# area after the clock tree and hold repair, or the share that SPARE_SHARE
# gives a part whose cells grow more. Each group is filled from this list
# in turn. The flop is not dont_touch, because the tree builder stops on a
# dont_touch register.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_cell $master]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.023}]
set group_area [expr {$share * $cell_area / [llength $sites]}]
set kinds {
  sg13g2_dfrbp_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4
  sg13g2_mux2_1 sg13g2_a21oi_2 sg13g2_xor2_1 sg13g2_o21ai_1 sg13g2_nand3_1
  sg13g2_and2_2 sg13g2_or2_2 sg13g2_inv_2 sg13g2_buf_2
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_port L_LO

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

# One group at a site: gates and the flop from the list in turn up to the
# group's share, with their inputs tied low, eight to a tie cell and the
# flop on its own, laid side by side across the site for the legalizer.
proc build_group {block site prefix group_area kinds tie_master tie_port} {
  lassign $site x y
  set tie_area [expr {[$tie_master getWidth] * double([$tie_master getHeight])}]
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
  set held_insts {}
  foreach inst $members {
    if {![string match *_flop_*_tie [$inst getName]] && ![string match *dfrbp* [[$inst getMaster] getName]]} {
      lappend held_insts $inst
    }
  }

  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set core [$block getCoreArea]
  set offset [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set total 0.0
  foreach inst $members {
    $inst setLocation $offset $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    set total [expr {$total + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  return [list $held_insts $held_nets $total]
}

# Group centres as legalized, from the members' names.
proc group_centres {block} {
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_spare_(\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres {}
  dict for {group points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  return $centres
}

set total_area 0
set held_insts {}
set held_nets {}
set group 0
foreach site $sites {
  lassign [build_group $block $site [format u_spare_%02d $group] $group_area $kinds $tie_master $tie_port] \
    insts nets area
  lappend held_insts {*}$insts
  lappend held_nets {*}$nets
  set total_area [expr {$total_area + $area}]
  incr group
}
global_connect
detailed_placement

# Legalization moves the groups, so reach is measured again from the group
# centres as placed. A cell beyond 135 um gets a group of its own, which
# leaves room for the cells that the tree and the repairs add later. Run 010
# found one cell at 151 um after legalization.
set final_reach [expr {135 * $dbu}]
for {set round 0} {$round < 3} {incr round} {
  set centres [group_centres $block]
  set left {}
  foreach inst [$block getInsts] {
    if {![is_cell [$inst getMaster]] || [string match u_spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![covered $x $y $centres $final_reach]} { lappend left [list $x $y] }
  }
  if {[llength $left] == 0} break
  set added 0
  while {[llength $left]} {
    lassign [lindex $left 0] x y
    set site [nearest_row_point $rows $x $y]
    lassign [build_group $block $site [format u_spare_%02d $group] $group_area $kinds $tie_master $tie_port] \
      insts nets area
    lappend held_insts {*}$insts
    lappend held_nets {*}$nets
    set total_area [expr {$total_area + $area}]
    incr group
    incr added
    set left [lmap point $left {expr {[covered {*}$point [list $site] $reach] ? [continue] : $point}}]
  }
  utl::info FLW 942 "Spare groups: $added added beyond 135 um after legalization, round [expr {$round + 1}]."
  global_connect
  detailed_placement
}
utl::info FLW 941 [format "Spare cells: %d groups, %.0f um2, %.2f%% of %.0f um2 of cells." \
  $group [expr {$total_area / $dbu / $dbu}] [expr {100.0 * $total_area / $cell_area}] \
  [expr {$cell_area / $dbu / $dbu}]]

# Supply pins are joined before dont_touch is set, because global_connect
# leaves a dont_touch instance alone.
global_connect
foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
detailed_placement
