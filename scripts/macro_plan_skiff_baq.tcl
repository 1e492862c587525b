# ============================================================================
# macro_plan_skiff_baq.tcl
# Macro items of the floorplan check for skiff_baq
# ============================================================================

# Sourced by check_floorplan.tcl, which gives the block, the core and notch
# edges, result, finish, pin_edge and channel_rows.
set macro_plan {
  *u_ring0.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_ring1.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_bank0.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
  *u_bank1.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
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
  if {[llength $found] != 1 || [[[dict get $macros [lindex $found 0]] getMaster] getName] ne $master} {
    lappend macro_faults "$pattern matches [llength $found]"
    continue
  }
  set role [string range [lindex [split $pattern .] 0] 3 end]
  set role_inst($role) [dict get $macros [lindex $found 0]]
}
if {[dict size $macros] == 9 && [llength $macro_faults] == 0} {
  result PASS macros "9 macros of the planned masters"
} else {
  result FAIL macros "[dict size $macros] macros; [join $macro_faults {, }]"
  finish
}

set facing_faults {}
set orient_faults {}
foreach role [lsort [array names role_inst]] {
  set inst $role_inst($role)
  set side [pin_edge $inst]
  if {$side ni {north south}} {
    lappend orient_faults "$role $side"
    continue
  }
  set share [channel_rows $inst $side]
  if {$share < 0.5} {
    lappend facing_faults [format "%s pins face %s onto %.0f%% rows" $role $side [expr {100 * $share}]]
  }
  set facing($role) $side
}
if {[llength $orient_faults] == 0} {
  result PASS orientation "every macro R0 or MX with its pins on one edge"
} else {
  result FAIL orientation [join $orient_faults ", "]
}

# Pairs share one channel: the lower macro faces north, the upper south.
foreach {lower upper} {ring1 ring0 outbuf stats replica1 replica0 bank0 bank1} {
  if {![info exists facing($lower)] || ![info exists facing($upper)]} continue
  set lower_box [$role_inst($lower) getBBox]
  set upper_box [$role_inst($upper) getBBox]
  if {$facing($lower) ne "north" || $facing($upper) ne "south" || [$lower_box yMax] >= [$upper_box yMin]} {
    lappend facing_faults "$lower and $upper do not face one channel"
  }
}
if {[info exists facing(twiddle)] && $facing(twiddle) ne "south"} {
  lappend facing_faults "twiddle does not face south"
}
if {[llength $facing_faults] == 0} {
  result PASS pin_facing "pins face channels of rows; pairs face one channel"
} else {
  result FAIL pin_facing [join $facing_faults ", "]
}

# Regions of the plan.
set region_faults {}
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
foreach role {ring0 ring1} {
  if {[[$role_inst($role) getBBox] xMax] > $core_mid_x} { lappend region_faults "$role not in the west column" }
}
foreach role {stats outbuf} {
  set box [$role_inst($role) getBBox]
  if {[$box xMin] < $core_mid_x || [$box yMax] > $notch_y} { lappend region_faults "$role not east below the notch" }
}
set bank_left $core_x1
foreach role {bank0 bank1} {
  set box [$role_inst($role) getBBox]
  set bank_left [expr {min($bank_left, [$box xMin])}]
  if {[$box yMax] > $notch_y || [$box xMin] < $core_mid_x} { lappend region_faults "$role not east, south of the notch" }
}
foreach role {replica0 replica1 twiddle} {
  set box [$role_inst($role) getBBox]
  if {[$box xMax] > min($notch_x, $bank_left)} { lappend region_faults "$role not west of the notch and the banks" }
}
if {$core_y1 - [[$role_inst(replica0) getBBox] yMax] > 4 * $dbu} { lappend region_faults "replica0 not on the north edge" }
if {[llength $region_faults] == 0} {
  result PASS macro_regions "ring column west, banks and statistics east below the notch, replicas and twiddle beside it"
} else {
  result FAIL macro_regions [join $region_faults ", "]
}
