# ============================================================================
# macro_plan_skiff_baq2.tcl
# Macro items of the floorplan check for skiff_baq2
# ============================================================================

# Sourced by check_floorplan.tcl, which gives the block, the core and notch
# edges, result, finish, pin_edge and channel_rows. The rules are those of
# the arrangement, not its coordinates, so that the check holds while the
# floorplan moves within them.

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

set macro_plan {
  *u_ring0.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_ring1.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_bank0.u_macro    RM_IHPSG13_2P_256x32_c2_bm_bist
  *u_bank1.u_macro    RM_IHPSG13_2P_256x32_c2_bm_bist
  *u_bank2.u_macro    RM_IHPSG13_2P_256x32_c2_bm_bist
  *u_bank3.u_macro    RM_IHPSG13_2P_256x32_c2_bm_bist
  *u_replica0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  *u_replica1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  *u_twiddle.u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist
  *u_stats.u_macro    RM_IHPSG13_2P_256x32_c2_bm_bist
  *u_outbuf.u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
set macro_faults {}
foreach {pattern master} $macro_plan {
  set found [dict keys $macros $pattern]
  if {[llength $found] != 1} {
    lappend macro_faults "$pattern matches [llength $found]"
    continue
  }
  set inst [dict get $macros [lindex $found 0]]
  if {[[$inst getMaster] getName] ne $master} {
    lappend macro_faults "[$inst getName] is a [[$inst getMaster] getName]"
    continue
  }
  set role [string range [lindex [split $pattern .] 0] 3 end]
  set role_inst($role) $inst
  set role_box($role) [box_list [$inst getBBox]]
}
if {[dict size $macros] == 11 && [llength $macro_faults] == 0} {
  result PASS macros "11 macros of the planned masters"
} else {
  result FAIL macros "[dict size $macros] macros; [join $macro_faults {, }]"
  finish
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set bound_faults {}
set roles [lsort [array names role_inst]]
foreach role $roles {
  lassign $role_box($role) x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend bound_faults "$role outside the core"
  }
  if {[overlap_area $role_box($role) $notch_box] > 0} { lappend bound_faults "$role in the notch" }
}
foreach first $roles {
  foreach second $roles {
    if {[string compare $first $second] >= 0} continue
    if {[overlap_area $role_box($first) $role_box($second)] > 0} { lappend bound_faults "$first overlaps $second" }
  }
}
if {[llength $bound_faults] == 0} {
  result PASS macro_outline "every macro inside the core and out of the notch, no two overlapping"
} else {
  result FAIL macro_outline [join [lrange $bound_faults 0 5] ", "]
}

# ----------------------------------------------------------------------------
# Orientation and channels
# ----------------------------------------------------------------------------

set orient_faults {}
set facing_faults {}
foreach role $roles {
  set side [pin_edge $role_inst($role)]
  if {$side ni {north south}} {
    lappend orient_faults "$role $side"
    continue
  }
  set share [channel_rows $role_inst($role) $side]
  if {$share < 0.5} {
    lappend facing_faults [format "%s pins face %s onto %.0f%% rows" $role $side [expr {100 * $share}]]
  }
  set facing($role) $side
  lassign $role_box($role) x0 y0 x1 y1
  if {$side eq "south"} {
    set window($role) [list $x0 [expr {$y0 - $halo - $probe}] $x1 [expr {$y0 - $halo}]]
  } else {
    set window($role) [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $probe}]]
  }
}
if {[llength $orient_faults] == 0} {
  result PASS orientation "every macro R0 or MX with its pins on one edge"
} else {
  result FAIL orientation [join $orient_faults ", "]
}

# Each pair shares one channel, the lower macro facing north and the upper
# south. The two bank pairs face the bar from its two halves. The twiddle
# table has a channel of its own, into which no other macro's pins face.
set pairs {ring1 ring0 outbuf stats replica1 replica0 bank0 bank1 bank2 bank3}
foreach {lower upper} $pairs {
  if {![info exists facing($lower)] || ![info exists facing($upper)]} continue
  if {$facing($lower) ne "north" || $facing($upper) ne "south" ||
      [lindex $role_box($lower) 3] >= [lindex $role_box($upper) 1]} {
    lappend facing_faults "$lower and $upper do not face one channel"
  }
}
if {[info exists window(twiddle)]} {
  foreach role $roles {
    if {$role ne "twiddle" && [info exists window($role)] && [overlap_area $window($role) $window(twiddle)] > 0} {
      lappend facing_faults "$role faces the twiddle channel"
    }
  }
}
if {[llength $facing_faults] == 0} {
  result PASS pin_facing "pins face channels of rows; pairs face one channel, the twiddle table its own"
} else {
  result FAIL pin_facing [join $facing_faults ", "]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut 20 um around every macro, and no cell may stand in the halo.
set halo_faults {}
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  lappend cell_boxes [list [$inst getName] [box_list [$inst getBBox]]]
}
foreach role $roles {
  set keep [grown $role_box($role) $halo]
  set rows 0
  foreach row [$block getRows] {
    if {[overlap_area [box_list [$row getBBox]] $keep] > 0} { incr rows }
  }
  set cells {}
  foreach cell $cell_boxes {
    if {[overlap_area [lindex $cell 1] $keep] > 0} { lappend cells [lindex $cell 0] }
  }
  if {$rows > 0 || [llength $cells] > 0} {
    lappend halo_faults "$role: $rows rows, [llength $cells] cells ([lrange $cells 0 1])"
  }
}
if {[llength $halo_faults] == 0} {
  result PASS halos "no row and no cell within [um $halo] um of a macro"
} else {
  result FAIL halos [join [lrange $halo_faults 0 3] ", "]
}

# ----------------------------------------------------------------------------
# Bus gaps and bar
# ----------------------------------------------------------------------------

# Buses that run north to south cross macro rows only in gaps of rows, and
# every such gap must be 160 um wide: the spine between the bank columns,
# and the gap between the replica stack and the notch.
set gap_minimum [expr {160 * $dbu}]
set west_edge [expr {max([lindex $role_box(bank0) 2], [lindex $role_box(bank1) 2])}]
set east_edge [expr {min([lindex $role_box(bank2) 0], [lindex $role_box(bank3) 0])}]
set spine [expr {$east_edge - $west_edge - 2 * $halo}]
set replica_edge [expr {max([lindex $role_box(replica0) 2], [lindex $role_box(replica1) 2])}]
set north_gap [expr {$notch_x - $replica_edge - $halo}]
set detail "spine [um $spine] um, north gap beside the notch [um $north_gap] um"
if {$spine >= $gap_minimum && $north_gap >= $gap_minimum} {
  result PASS bus_gaps "$detail, both at least 160 um"
} else {
  result FAIL bus_gaps "$detail, below 160 um"
}

# Each half of the bar takes the rows of its bank column and half the spine
# over the height of the west half, and must hold one butterfly and two
# banks' registers at 57.1%.
set half_minimum 329845.0
set west_bar [expr {([lindex $role_box(bank1) 1] - [lindex $role_box(bank0) 3] - 2 * $halo) / double($dbu)}]
set east_bar [expr {([lindex $role_box(bank3) 1] - [lindex $role_box(bank2) 3] - 2 * $halo) / double($dbu)}]
set column [expr {([lindex $role_box(bank0) 2] - [lindex $role_box(bank0) 0] + $halo) / double($dbu)}]
set half_spine [expr {$spine / 2.0 / $dbu}]
set west_rows [expr {($column + $half_spine) * $west_bar}]
set east_rows [expr {$column * $east_bar + $half_spine * $west_bar}]
set detail [format "halves of %.0f um2 west and %.0f um2 east, %.1f and %.1f um high" \
  $west_rows $east_rows $west_bar $east_bar]
if {min($west_rows, $east_rows) >= $half_minimum} {
  result PASS bar "$detail, each at least 329845 um2"
} else {
  result FAIL bar "$detail, below 329845 um2"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The west column holds the rings, banks 0 and 1 and the replica stack, the
# east column the statistics pair, the twiddle table and banks 2 and 3. The
# banks stand at the corners of an H around the bar, bank 3 under the notch.
set region_faults {}
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
foreach role {ring0 ring1 bank0 bank1 replica0 replica1} {
  if {[lindex $role_box($role) 2] > $core_mid_x} { lappend region_faults "$role not in the west column" }
}
foreach role {outbuf stats twiddle bank2 bank3} {
  if {[lindex $role_box($role) 0] < $core_mid_x} { lappend region_faults "$role not in the east column" }
}
foreach role {ring0 ring1} {
  if {[lindex $role_box($role) 3] > [lindex $role_box(bank0) 1]} { lappend region_faults "$role not below bank0" }
}
foreach role {replica0 replica1} {
  if {[lindex $role_box($role) 1] < [lindex $role_box(bank1) 3]} { lappend region_faults "$role not above bank1" }
}
if {$core_y1 - [lindex $role_box(replica0) 3] > 4 * $dbu} { lappend region_faults "replica0 not on the north edge" }
foreach role {outbuf stats} {
  if {[lindex $role_box($role) 3] > [lindex $role_box(bank2) 1]} { lappend region_faults "$role not below bank2" }
}
if {[lindex $role_box(twiddle) 3] > $notch_y} { lappend region_faults "twiddle not below the notch" }
set bar_bottom [expr {max([lindex $role_box(bank0) 3], [lindex $role_box(bank2) 3])}]
set bar_top [expr {min([lindex $role_box(bank1) 1], [lindex $role_box(bank3) 1])}]
if {$bar_bottom >= $bar_top} { lappend region_faults "banks 0 and 2 not below banks 1 and 3" }
lassign $role_box(bank3) x0 y0 x1 y1
if {$y1 > $notch_y || $x1 <= $notch_x} { lappend region_faults "bank3 not under the notch" }
if {[llength $region_faults] == 0} {
  result PASS macro_regions "rings, banks 0 and 1 and replicas west, statistics pair, twiddle and banks 2 and 3 east, banks around the bar"
} else {
  result FAIL macro_regions [join $region_faults ", "]
}
