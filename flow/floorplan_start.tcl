# ============================================================================
# floorplan_start.tcl
# Notch and macro lookup, shared by the floorplans of both parts
# ============================================================================

# Sourced by each part's floorplan hook ahead of its macro arrangement. The
# hook then sources floorplan_finish.tcl.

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

proc width {inst} { expr {[[$inst getMaster] getWidth] / 1000.0} }
proc height {inst} { expr {[[$inst getMaster] getHeight] / 1000.0} }
