# ============================================================================
# pdn_post.tcl
# Grid vias inside pad cells
# ============================================================================

# The flow runs pdngen once more after flow/pdn.tcl, so this hook follows
# that last run.

# With -connect_to_pads, pdngen puts a TopMetal1 to TopMetal2 via array on
# every place where the TopMetal1 and TopMetal2 pins of a core supply pad
# overlap, in the pad cell and in its bond pad. The cell joins those pins
# with its own TopVia2 array, and the added array lies off its pitch, which
# breaks TV2.a and TV2.b of the kit's rules. A grid via that lies within a
# TopMetal1 pin and a TopMetal2 pin of one pad or bond pad cell joins only
# that cell's own shapes, and is removed. The vias on which the ring's
# straps end on a pad's pins stay.

set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]

# A box of a master, placed as the instance is.
proc pdn_turn {orient x y} {
  switch $orient {
    R0    { return [list $x $y] }
    R90   { return [list [expr {-$y}] $x] }
    R180  { return [list [expr {-$x}] [expr {-$y}]] }
    R270  { return [list $y [expr {-$x}]] }
    MY    { return [list [expr {-$x}] $y] }
    MX    { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
}
proc pdn_placed_box {inst box} {
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set corners {}
  foreach x [list 0 [$master getWidth]] {
    foreach y [list 0 [$master getHeight]] { lappend corners [pdn_turn $orient $x $y] }
  }
  set dx [expr {[lindex [$inst getLocation] 0] - min([lindex $corners 0 0], [lindex $corners 3 0])}]
  set dy [expr {[lindex [$inst getLocation] 1] - min([lindex $corners 0 1], [lindex $corners 3 1])}]
  lassign [pdn_turn $orient [$box xMin] [$box yMin]] ax ay
  lassign [pdn_turn $orient [$box xMax] [$box yMax]] bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
               [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

# TopMetal1 and TopMetal2 pin boxes of each pad and bond pad.
set pad_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && ![string match bondpad* [$master getName]]} continue
  set boxes [dict create $tm1 {} $tm2 {}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne $tm1 && $layer ne $tm2} continue
        dict lappend boxes $layer [pdn_placed_box $inst $box]
      }
    }
  }
  lappend pad_pins [list [$inst getBBox] $boxes]
}

proc pdn_within {box outer} {
  lassign $outer x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
}
set pad_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[$via getBottomLayer] ne $tm1} continue
      foreach pad $pad_pins {
        lassign $pad outline boxes
        set outer [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        if {![pdn_within $box $outer]} continue
        set on_tm1 0
        set on_tm2 0
        foreach pin [dict get $boxes $tm1] { if {[pdn_within $box $pin]} { set on_tm1 1 } }
        foreach pin [dict get $boxes $tm2] { if {[pdn_within $box $pin]} { set on_tm2 1 } }
        if {$on_tm1 && $on_tm2} {
          odb::dbSBox_destroy $box
          incr pad_vias
        }
        break
      }
    }
  }
}
# A special wire left without shapes would be written to DEF as an empty
# route, which the GDS stream step cannot read.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    if {[llength [$swire getWires]] == 0} { odb::dbSWire_destroy $swire }
  }
}
utl::info FLW 970 "Grid vias removed from inside pad cells: $pad_vias."
