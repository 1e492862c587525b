# ============================================================================
# clock_slew.tcl
# Clock sinks over the slew limit
# ============================================================================

# The specification limits clock slew to 150 ps at the typical corner. The
# flow loads the slow and fast corners only, and a slew at the slow corner
# is never below the typical one, so every register clock pin is held to
# 150 ps at the slow corner here. A leaf buffer whose sinks miss is sized
# up. A register that the tree builder left on a branch net, whose driver
# also feeds leaf buffers, is moved onto a sibling leaf with room, or onto a
# new leaf beside it. Run 012 found two ring registers on a branch of
# 280 um at 171 ps.
proc clock_load_slew {iterm} {
  set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  expr {$slew eq "" ? 0.0 : $slew}
}

proc is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc clock_net_parts {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  list $driver $loads
}

proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc mend_clock_slew {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {60 * $dbu}]
  set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
              sg13g2_buf_8 sg13g2_buf_16}

  # Leaf nets drive registers and the tree builder's dummy loads only.
  set leaves {}
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_parts $net] driver loads
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
    set leaf 1
    foreach load $loads {
      if {[is_clock_buffer [$load getInst]] || [string match sg13g2_slgcp* [[[$load getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} { dict set leaves [$net getName] [list $net $driver [llength $loads]] }
    foreach load $loads {
      if {[is_register [$load getInst]] && [clock_load_slew $load] > $limit} {
        lappend slow [list $net $driver $load $leaf]
      }
    }
  }

  set sized {}
  set moved 0
  set added 0
  set index 0
  foreach entry $slow {
    lassign $entry net driver load leaf
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {$leaf && [dict exists $larger $master]} {
      dict set sized [$driver_inst getName] $driver_inst
      continue
    }

    # Nearest sibling leaf with room, else a new leaf beside the register.
    lassign [[$load getInst] getLocation] x y
    set best ""
    dict for {name leaf_entry} $leaves {
      lassign $leaf_entry leaf_net leaf_driver count
      if {$count >= 8} continue
      set input [[$leaf_driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] ne $net} continue
      lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $name $distance]
      }
    }
    drop_wire $net
    $load disconnect
    if {$best ne ""} {
      lassign [dict get $leaves [lindex $best 0]] leaf_net leaf_driver count
      drop_wire $leaf_net
      $load connect $leaf_net
      dict set leaves [lindex $best 0] [list $leaf_net $leaf_driver [expr {$count + 1}]]
      incr moved
    } else {
      # Names go on from those of an earlier round, in the tree or the ECO.
      while {[$block findInst clkbuf_slew_$index] ne "NULL" || [$block findNet clknet_slew_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_slew_$index]
      set buffer_net [odb::dbNet_create $block clknet_slew_$index]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $load connect $buffer_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set leaves clknet_slew_$index [list $buffer_net [$buffer findITerm X] 1]
      incr added
    }
  }

  dict for {name inst} $sized {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger [[$inst getMaster] getName]]]
    drop_wire [[$inst findITerm X] getNet]
  }
  utl::info FLW 956 [format "Clock slew over %.0f ps at the slow corner: %d sinks, %d leaves sized up, %d sinks moved to a leaf, %d leaves added." \
    [expr {1000 * $limit}] [llength $slow] [dict size $sized] $moved $added]
  return [expr {[llength $slow] > 0}]
}

proc worst_clock_slew {} {
  set worst 0.0
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        set worst [expr {max($worst, [clock_load_slew $iterm])}]
        incr count
      }
    }
  }
  list $worst $count
}
