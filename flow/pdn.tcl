# ============================================================================
# pdn.tcl
# Core ring, straps and macro grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Ring lines of 10 um keep 5 um apart, which TM2.bR asks of TopMetal2 lines
# wider than 5 um. Straps are 6 um wide at 75.6 um, 31.8 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Metal5 stripes cross the upright Metal4 supply pins of each macro and meet
# the TopMetal1 straps above. They leave most Metal5 tracks to the buses.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo 2.0 \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Ring around the notch
# ----------------------------------------------------------------------------

# pdngen rings the core's bounding box. The ring is cut back here to follow
# the L: lines and straps that enter the notch end on two new ring lines
# along its edges, and a second pass adds the TopMetal1 to TopMetal2 vias.
# The lowest vertex of the core polygon inside its bounding box is the notch
# corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set notch_x ""
set points [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > [$core xMin] && $x < $core_x1 && $y > [$core yMin] && $y < $core_y1} {
    if {$notch_x eq "" || $y < $notch_y} {
      set notch_x $x
      set notch_y $y
    }
  }
}

set near [expr {round(4.5 * $dbu)}]
set far [expr {round(29.5 * $dbu)}]
set line [expr {round(10.0 * $dbu)}]
set clear [expr {round(5.0 * $dbu)}]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set offset [expr {$net_name eq "VSS" ? $near : $far - $line}]
  set outer [expr {$offset + $line}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 <= $notch_x || $y1 <= $notch_y - $clear} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] eq $tm1} { odb::dbSBox_destroy $box }
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      if {$layer eq $tm1 && $y1 > $notch_y} {
        if {$x0 >= $notch_x + $far + $clear || $type eq "RING"} {
          set top [expr {$notch_y + $outer}]
        } else {
          set top [expr {$notch_y - $clear}]
        }
        odb::dbSBox_destroy $box
        if {$top > $y0} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $top $type }
      } elseif {$layer eq $tm2} {
        if {$y0 >= $notch_y + $far + $clear || $type eq "RING"} {
          set right [expr {$notch_x + $outer}]
        } else {
          set right [expr {$notch_x - $clear}]
        }
        odb::dbSBox_destroy $box
        if {$right > $x0} { odb::dbSBox_create $swire $layer $x0 $y0 $right $y1 $type }
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $tm1 [expr {$notch_x + $offset}] [expr {$notch_y + $offset}] \
    [expr {$notch_x + $outer}] [expr {$core_y1 + $outer}] RING
  odb::dbSBox_create $swire $tm2 [expr {$notch_x + $offset}] [expr {$notch_y + $offset}] \
    [expr {$core_x1 + $outer}] [expr {$notch_y + $outer}] RING
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name notch -existing
add_pdn_connect -grid notch -layers {TopMetal1 TopMetal2}
pdngen
