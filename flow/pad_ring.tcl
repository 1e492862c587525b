# ============================================================================
# pad_ring.tcl
# Pad ring, bond pads and chip pins
# ============================================================================

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# I/O rows
# ----------------------------------------------------------------------------

# Seal ring offset and bond pad give 140 um from the die edge to the pads.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset 140

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Each group is listed west to east (north, south) or south to north (east,
# west) and spread evenly over its span. The core supply pads of the north and
# east sides close their groups next to the notch. Two east I/O supply pads
# stand beside the notch, where they join the pad ring's own rails, to leave
# room below the notch for the link.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_size [expr {[[$block getDieArea] xMax] / $dbu}]
# Pad rows run between the corner cells, 320 um in from each die edge.
set row_start 320
set row_end [expr {$die_size - 320}]
set points [[$block getCoreAreaPolygon] getPoints]
set core [$block getCoreArea]
set notch_x ""
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$core xMin] && [$point getX] < [$core xMax] &&
      [$point getY] > [$core yMin] && [$point getY] < [$core yMax]} {
    if {$notch_x eq "" || [$point getY] < $notch_y * $dbu} {
      set notch_x [expr {int(ceil([$point getX] / double($dbu)))}]
      set notch_y [expr {int(ceil([$point getY] / double($dbu)))}]
    }
  }
}

set pad_groups [list \
  IO_SOUTH $row_start $row_end {
    u_pad_iovdd_s0 u_pad_iovss_s0 u_pad_jtag_tdo u_pad_jtag_tdi u_pad_jtag_tms
    u_pad_jtag_tck u_pad_jtag_trst_n u_pad_vdd_s0 u_pad_clk u_pad_vss_s0
    u_pad_rst_n u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
    u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovss_s1 u_pad_iovdd_s1
  } \
  IO_WEST $row_start $row_end {
    u_pad_iovss_w0 u_pad_iovdd_w0 u_pad_adc_data_0 u_pad_adc_data_1
    u_pad_adc_data_2 u_pad_adc_data_3 u_pad_adc_data_4 u_pad_adc_data_5
    u_pad_vss_w0 u_pad_adc_valid u_pad_adc_clk u_pad_vdd_w0 u_pad_adc_data_6
    u_pad_adc_data_7 u_pad_adc_data_8 u_pad_adc_data_9 u_pad_adc_data_10
    u_pad_adc_data_11 u_pad_iovdd_w1 u_pad_iovss_w1
  } \
  IO_EAST $row_start $notch_y {
    u_pad_iovss_e0 u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2
    u_pad_link_data_3 u_pad_link_clk u_pad_iovdd_e0 u_pad_link_valid
    u_pad_link_data_4 u_pad_link_data_5 u_pad_link_data_6 u_pad_link_data_7
    u_pad_vss_e0 u_pad_vdd_e0
  } \
  IO_EAST $notch_y $row_end {
    u_pad_iovdd_e1 u_pad_iovss_e1 u_pad_mon_ref u_pad_mon_bias
  } \
  IO_NORTH $row_start $notch_x {
    u_pad_iovdd_n0 u_pad_status_irq u_pad_status_busy u_pad_status_error
    u_pad_iovss_n0 u_pad_test_mode u_pad_scan_en u_pad_vss_n0 u_pad_vdd_n0
  } \
  IO_NORTH $notch_x $row_end {
    u_pad_mon_dose u_pad_mon_temp
  }]

# Positions are whole microns, so every gap takes I/O filler of at least 1 um.
foreach {row start end pads} $pad_groups {
  set pitch [expr {double($end - $start) / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set location [expr {round($start + $index * $pitch + ($pitch - 80.0) / 2)}]
    place_pad -row $row -location $location $pad
    incr index
  }
}

place_corners sg13g2_Corner

set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}

connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# ----------------------------------------------------------------------------
# Chip pins
# ----------------------------------------------------------------------------

# Each signal port is pinned on its pad cell's pad pin on Metal5, to keep
# every port shape within the signal layers, in place of the TopMetal2 pin
# that place_bondpad puts on the bond pad. The bond pad stays cell geometry
# of the same net. The pin lies along the pad's outer edge, so the side of
# the die decides where.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pad_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq ""} {
    utl::error FLW 901 "Port [$bterm getName] reaches no pad."
  }
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $metal5} continue
      set inset [$box xMin]
      set depth [$box yMax]
    }
  }
  set pad_box [[$pad_pin getInst] getBBox]
  set x0 [$pad_box xMin]
  set y0 [$pad_box yMin]
  set x1 [$pad_box xMax]
  set y1 [$pad_box yMax]
  set gaps [dict create \
    south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}] \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    south { set rect [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] [expr {$y0 + $depth}]] }
    north { set rect [list [expr {$x0 + $inset}] [expr {$y1 - $depth}] [expr {$x1 - $inset}] $y1] }
    west  { set rect [list $x0 [expr {$y0 + $inset}] [expr {$x0 + $depth}] [expr {$y1 - $inset}]] }
    east  { set rect [list [expr {$x1 - $depth}] [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]] }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 {*}$rect
  $bpin setPlacementStatus FIRM
}
