# ============================================================================
# floorplan_finish.tcl
# Halos, scan registers and tie cells, shared by the floorplans of both parts
# ============================================================================

# Sourced by each part's floorplan hook after its macro arrangement, which
# sets the halo that the rows and blockages keep around each macro.

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut around each macro with the same halo, and the blockage keeps
# global placement out of it too.
dict for {name inst} $srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max($core_y0, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($core_x1, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($core_y1, [$box yMax] / double($dbu) + $halo)}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Every register without a reset holds RESET_B high. One tie cell for each
# pin took 6,509 tie cells, so the pins are shared out in name order, eight
# to a tie cell. Neighbouring names are mostly bits of one register, which
# the placer keeps together.
#
# Macro pins are shared out apart from the cells, four to a tie cell, along
# each macro edge in order of position. Eight pins in name order spread a
# tie net over the whole edge of a replica macro, and its mask and delay
# pins saw 1.5 ns of slew at sign-off against their limits of 0.6 and 1.0 ns.
proc macro_pin_order {a b} {
  set order [string compare [[$a getInst] getName] [[$b getInst] getName]]
  if {$order != 0} { return $order }
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

proc share_tie {block master output prefix loads size} {
  global tie_count
  set inst_name [lindex $prefix 0]
  set net_name [lindex $prefix 1]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    incr tie_count
    set tie [odb::dbInst_create $block $master ${inst_name}_$tie_count]
    set tie_net [odb::dbNet_create $block ${net_name}_$tie_count]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      $load disconnect
      $load connect $tie_net
    }
  }
}

set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tie_masters} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set cell_loads {}
  set macro_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_loads $iterm } else { lappend cell_loads $iterm }
  }
  set cell_loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $cell_loads]
  set macro_loads [lsort -command macro_pin_order $macro_loads]
  set prefix [list [$inst getName] [$net getName]]
  share_tie $block $master $output $prefix [lrange $cell_loads 8 end] 8
  set current ""
  set group {}
  foreach load $macro_loads {
    if {[[$load getInst] getName] ne $current && [llength $group]} {
      share_tie $block $master $output $prefix $group 4
      set group {}
    }
    set current [[$load getInst] getName]
    lappend group $load
  }
  if {[llength $group]} { share_tie $block $master $output $prefix $group 4 }
  if {[llength $cell_loads] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } else {
    incr tie_count
  }
}
utl::info FLW 921 "Tie cells: $tie_count for constant inputs."
