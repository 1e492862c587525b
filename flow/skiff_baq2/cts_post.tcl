# ============================================================================
# cts_post.tcl
# SRAM clock feeds and register clock slew of skiff_baq2
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] .. clock_slew.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {path} {
  return [get_property [get_pins $path] arrival_max_rise]
}

proc mean_arrival {paths} {
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [pin_arrival $path]}]
  }
  expr {$total / [llength $paths]}
}

# ----------------------------------------------------------------------------
# Register clock slew
# ----------------------------------------------------------------------------

# The tree builder leaves some registers on branch nets, which run on for
# hundreds of um to the leaves beyond. The placement estimate says little
# of their routed slew: a coder register 200 um down a gated branch read
# under 100 ps placed and 197 ps after global routing. A register more
# than 100 um from its branch driver goes to a sibling leaf with room
# within 60 um, or else to a sg13g2_buf_4 leaf of its own beside it.
proc leaf_net {buffer} {
  set net [[$buffer findITerm X] getNet]
  if {$net eq "NULL"} { return "" }
  lassign [clock_net_parts $net] driver loads
  foreach load $loads {
    set master [[[$load getInst] getMaster] getName]
    if {[is_clock_buffer [$load getInst]] || [string match sg13g2_slgcp* $master]} { return "" }
  }
  list $net [llength $loads]
}

proc give_leaves {} {
  set block [ord::get_db_block]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set near [expr {100 * [$block getDbUnitsPerMicron]}]
  set moved 0
  set added 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_parts $net] driver loads
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
    set leaves {}
    set registers {}
    set branch 0
    foreach load $loads {
      set inst [$load getInst]
      if {[is_register $inst]} {
        lappend registers $load
      } elseif {[is_clock_buffer $inst] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        set branch 1
        set leaf [expr {[is_clock_buffer $inst] ? [leaf_net $inst] : ""}]
        if {$leaf ne ""} { lappend leaves [list $inst {*}$leaf] }
      }
    }
    if {!$branch || [llength $registers] == 0} continue

    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach register $registers {
      lassign [[$register getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $near} continue

      # Sibling leaf with room
      set best ""
      foreach leaf $leaves {
        lassign $leaf buffer leaf_net count
        if {$count >= 8} continue
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list [lsearch -exact $leaves $leaf] $distance]
        }
      }
      $register disconnect
      if {$best ne ""} {
        set position [lindex $best 0]
        lassign [lindex $leaves $position] buffer leaf_net count
        $register connect $leaf_net
        lset leaves $position [list $buffer $leaf_net [expr {$count + 1}]]
        incr moved
        continue
      }

      # Leaf of its own
      while {[$block findInst clkbuf_branch_$index] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_branch_$index]
      set leaf_net [odb::dbNet_create $block clknet_branch_$index]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      $register connect $leaf_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 967 "Registers on branch nets: $moved moved to a sibling leaf, $added given a leaf of their own."
  expr {$moved + $added}
}

set_placement_padding -global -left 0 -right 0
if {[give_leaves]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Registers are held to 120 ps, 30 ps inside the limit, because routed
# clock nets run longer than the placement estimate.
if {[mend_clock_slew 0.12]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------------

# The walk from clk_core passes buffers, inverters and clock gates, and
# marks the nets behind a gate, whose registers stop with the gate. An
# ungated net driven by a buffer with room for one more load can feed an
# SRAM. Every register clock pin counts towards the mean.
set taps {}
set register_pins {}
set pending [list [list [$block findNet clk_core] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net gated
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
        [string match sg13g2_slgcp* $master]} {
      set behind_gate [expr {$gated || [string match sg13g2_slgcp* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $behind_gate]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
      lappend register_pins [pin_path $iterm]
    }
  }
  if {$gated || $loads >= 8 || $driver eq ""} continue
  if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list [$net getName] [pin_arrival [pin_path $driver]] $x $y $loads]
}

# ----------------------------------------------------------------------------
# SRAM clock feeds
# ----------------------------------------------------------------------------

# Each macro gets a buffer chain of its own: sg13g2_buf_2 delay steps and
# an sg13g2_buf_8 beside the driver of an ungated tree net, one
# sg13g2_buf_8 every 250 um or less, and one beside the clock pins. The
# tap net sees a short stub only, and the slew holds along the run. Near
# banks 2 and 3 no ungated net within 600 um had a fitting arrival, and a
# single buffer on a far trunk or leaf left them 0.94 ns early and 0.97 ns
# late (run 022).
#
# The tap, the number of segments and the number of steps come from the
# delays below, taken at the slow corner from the chains of the part. A
# macro that misses by more than 30 ps has its model moved by its miss,
# and its chain is built again when that gives a better plan.
namespace eval sram_feed {
  variable lead        0.5
  variable span        250
  variable stub_delay  0.012
  variable step_delay  0.11
  variable stage_delay 0.145
  variable last_delay  0.125
  variable max_steps   6
  variable tolerance   0.03
  variable target      0.0
  variable taps        {}
  variable added       {}
  variable measured    {}
  variable obstacles   {}
  variable rows        {}
  variable serial      0
}

# Tap list and placement obstacles
proc sram_feed::setup {block tap_list} {
  variable span
  variable taps
  variable obstacles
  variable rows
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span * $dbu}]
  set taps $tap_list
  set halo [expr {10 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc sram_feed::inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc sram_feed::legal {x y} {
  variable rows
  variable obstacles
  expr {[inside $rows $x $y] && ![inside $obstacles $x $y]}
}

# Nearest legal point on squares of 10 um steps around an illegal one.
proc sram_feed::nearest_legal {x y} {
  if {[legal $x $y]} { return [list $x $y] }
  set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set ring 1} {$ring <= 30} {incr ring} {
    set reach [expr {$ring * $step}]
    for {set offset [expr {-$reach}]} {$offset <= $reach} {incr offset $step} {
      foreach {dx dy} [list $offset [expr {-$reach}] $offset $reach [expr {-$reach}] $offset $reach $offset] {
        if {[legal [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return [list $x $y]
}

# Buffer positions along an L from the tap's driver to the end point, at
# both ends and between segments, on whichever bend leaves fewer of them
# on a macro or off the rows.
proc sram_feed::points {start end segments} {
  lassign $start x0 y0
  lassign $end x1 y1
  set best ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set total [expr {$first + abs($x1 - $cx) + abs($y1 - $cy)}]
    set points {}
    set bad 0
    for {set index 0} {$index <= $segments} {incr index} {
      set walked [expr {$total * $index / double($segments)}]
      if {$walked <= $first && $first > 0} {
        set f [expr {$walked / double($first)}]
        set x [expr {round($x0 + ($cx - $x0) * $f)}]
        set y [expr {round($y0 + ($cy - $y0) * $f)}]
      } else {
        set rest [expr {$total - $first}]
        set f [expr {$rest > 0 ? ($walked - $first) / double($rest) : 1.0}]
        set x [expr {round($cx + ($x1 - $cx) * $f)}]
        set y [expr {round($cy + ($y1 - $cy) * $f)}]
      }
      if {![legal $x $y]} { incr bad }
      lappend points [list $x $y]
    }
    if {$best eq "" || $bad < [lindex $best 0]} { set best [list $bad $points] }
  }
  return [lmap point [lindex $best 1] {nearest_legal {*}$point}]
}

# Delay model
proc sram_feed::segment_count {tap end} {
  variable span
  lassign $tap name arrival x y
  lassign $end x1 y1
  set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
  expr {max(1, int(ceil($length / double($span))))}
}

proc sram_feed::model_arrival {tap segments steps} {
  variable stub_delay
  variable step_delay
  variable stage_delay
  variable last_delay
  expr {[lindex $tap 1] + $stub_delay + $steps * $step_delay + $segments * $stage_delay + $last_delay}
}

# The plan nearest the target, and of those within 20 ps of it the one
# with the fewest cells. A plan already built for the macro counts with
# its measured arrival, and the last choice is made among those alone. A
# tap keeps within the fanout limit of 8.
proc sram_feed::choose_plan {macro end bias {built_only 0}} {
  variable taps
  variable added
  variable measured
  variable target
  variable step_delay
  variable max_steps
  set scored {}
  foreach tap $taps {
    set name [lindex $tap 0]
    if {[lindex $tap 4] + ([dict exists $added $name] ? [dict get $added $name] : 0) >= 8} continue
    set segments [segment_count $tap $end]
    set base [expr {[model_arrival $tap $segments 0] + $bias}]
    set steps [expr {max(0, min($max_steps, round(($target - $base) / $step_delay)))}]
    set arrival [expr {$base + $steps * $step_delay}]
    if {$built_only} {
      set steps -1
      set arrival 1e9
    }
    for {set try 0} {$try <= $max_steps} {incr try} {
      if {[dict exists $measured [list $macro $name $segments $try]]} {
        set known [dict get $measured [list $macro $name $segments $try]]
        if {abs($known - $target) < abs($arrival - $target)} {
          set steps $try
          set arrival $known
        }
      }
    }
    if {$steps < 0} continue
    lappend scored [list $tap $segments $steps [expr {abs($arrival - $target)}] [expr {$segments + $steps}]]
  }
  set best [lindex [lsort -real -index 3 $scored] 0 3]
  set close [lmap plan $scored {expr {[lindex $plan 3] <= $best + 0.02 ? $plan : [continue]}}]
  return [lindex [lsort -integer -index 4 [lsort -real -index 3 $close]] 0]
}

# Chain build and removal
proc sram_feed::add_buffer {master input_net location} {
  variable serial
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sram_$serial]
  set net [odb::dbNet_create $block clknet_sram_$serial]
  incr serial
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return [list [$buffer getName] $net]
}

proc sram_feed::build {macro plan end} {
  variable added
  lassign $plan tap segments steps
  lassign $tap tap_name arrival x y
  dict incr added $tap_name
  set net [[ord::get_db_block] findNet $tap_name]
  set points [points [list $x $y] $end $segments]
  set cells {}
  set nets {}
  for {set step 0} {$step < $steps} {incr step} {
    lassign [add_buffer sg13g2_buf_2 $net [lindex $points 0]] cell net
    lappend cells $cell
    lappend nets [$net getName]
  }
  foreach point $points {
    lassign [add_buffer sg13g2_buf_8 $net $point] cell net
    lappend cells $cell
    lappend nets [$net getName]
  }
  set inst [[ord::get_db_block] findInst $macro]
  foreach pin [dict get $::sram_clock_pins $macro] {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  return [list $cells $nets]
}

proc sram_feed::remove {macro plan cells nets} {
  variable added
  dict incr added [lindex $plan 0 0] -1
  set inst [[ord::get_db_block] findInst $macro]
  foreach pin [dict get $::sram_clock_pins $macro] {
    [$inst findITerm [lindex $pin 0]] disconnect
  }
  foreach cell $cells { delete_instance $cell }
  foreach net $nets { delete_net $net }
}

proc sram_feed::arrival {macro} {
  set latest 0.0
  foreach pin [dict get $::sram_clock_pins $macro] {
    set latest [expr {max($latest, [pin_arrival $macro/[lindex $pin 0]])}]
  }
  return $latest
}

sram_feed::setup $block $taps
set lead $sram_feed::lead
set register_mean [mean_arrival $register_pins]
set sram_feed::target [expr {$register_mean - $lead}]

# End point 25 um off the macro edge that carries the clock pins.
set feeds {}
dict for {macro pins} $::sram_clock_pins {
  set inst [$block findInst $macro]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm [lindex $pin 0]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set macro_box [$inst getBBox]
  set side [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]
  set end [sram_feed::nearest_legal $x [expr {$y + $side * 25 * $dbu}]]
  set plan [sram_feed::choose_plan $macro $end 0.0]
  dict set feeds $macro [list $end $plan 0.0 {*}[sram_feed::build $macro $plan $end]]
}

# The mean is read again each round, since the chains load the tree.
set last_round 5
for {set round 0} {$round <= $last_round} {incr round} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_arrival $register_pins]
  set sram_feed::target [expr {$register_mean - $lead}]

  set rebuilt 0
  set worst_miss 0.0
  dict for {macro feed} $feeds {
    lassign $feed end plan bias cells nets
    set arrival [sram_feed::arrival $macro]
    set miss [expr {$register_mean - $arrival - $lead}]
    set worst_miss [expr {max($worst_miss, abs($miss))}]
    set bias [expr {$arrival - [sram_feed::model_arrival {*}[lrange $plan 0 2]]}]
    lassign $plan tap segments steps
    dict set sram_feed::measured [list $macro [lindex $tap 0] $segments $steps] $arrival
    dict set feeds $macro [list $end $plan $bias $cells $nets]
    if {abs($miss) <= $sram_feed::tolerance || $round == $last_round} continue
    set better [sram_feed::choose_plan $macro $end $bias [expr {$round == $last_round - 1}]]
    if {[lrange $better 0 2] eq [lrange $plan 0 2]} continue
    sram_feed::remove $macro $plan $cells $nets
    dict set feeds $macro [list $end $better $bias {*}[sram_feed::build $macro $better $end]]
    incr rebuilt
  }
  utl::info FLW 966 [format "SRAM feed round %d: worst miss %.3f ns, %d chains built again." \
    $round $worst_miss $rebuilt]
  if {$rebuilt == 0} break
}

# Feed report
utl::info FLW 963 [format "Clock tree of clk: %d sinks, mean arrival %.3f ns at the slow corner." \
  [llength $register_pins] $register_mean]
dict for {macro feed} $feeds {
  lassign $feed end plan bias cells nets
  lassign $plan tap segments steps
  set arrival [sram_feed::arrival $macro]
  utl::info FLW 964 [format "%s: clock at %.3f ns from %s through %d steps and %d segments, %.3f ns ahead of the register mean." \
    $macro $arrival [lindex $tap 0] $steps $segments [expr {$register_mean - $arrival}]]
}
if {$worst_miss > 0.1} {
  utl::warn FLW 965 [format "An SRAM clock misses its %.1f ns lead by %.3f ns." $lead $worst_miss]
}

# The timer kept the slews of the old netlist on the leaves that the mend
# added behind clock gates until the chains were built (196 ps where a
# fresh session reads 44 ps), so the slew is read here.
lassign [worst_clock_slew] worst_slew clock_pins
utl::info FLW 962 [format "Register clock slew: worst %.0f ps of %d pins at the slow corner." \
  [expr {1000 * $worst_slew}] $clock_pins]

# ----------------------------------------------------------------------------
# Link clock, slew check and repair
# ----------------------------------------------------------------------------

# The shared hook balances the link, checks the clock slew and repairs
# timing. Its SRAM section is left with no pins to hang.
set ::sram_clock_pins {}
source [file join [file dirname [info script]] .. cts_post.tcl]
