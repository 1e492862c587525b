# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

# Run through the flow's 'run' target, which sets the flow's environment.
# A first round reads the routed stage with the corner parasitics of the
# flow's own extraction (corner_spef.tcl). The second round reads the first
# round's result with the parasitics that the first round extracted after
# its repair. A further round may read the parasitics of a sign-off run
# (ECO_INPUT, ECO_OUTPUT, ECO_SPEF_SLOW, ECO_SPEF_FAST).
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set input [setting ECO_INPUT 5_2_route]
set output [setting ECO_OUTPUT 5_3_eco]
# The constraints are the committed flow SDC, sourced afresh, so that a
# change of constraints after the tree reaches the repair.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input.odb
source $::env(FLOW_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)


# The timer's own figures are in seconds.
proc summary {title} {
  utl::info FLW 970 [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)." $title \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
}

# Decap and fill close every gap, as before detailed routing.
proc refill {} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

set route_args [list -output_drc $reports/${output}_drc.rpt -verbose 1]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_spef.tcl]
read_spef -corner slow [setting ECO_SPEF_SLOW $results/$input.slow.spef]
read_spef -corner fast [setting ECO_SPEF_FAST $results/$input.fast.spef]
summary "Routed"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew input_pin} -digits 3 > $reports/${input}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/${input}_hold_fast.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Misses on the extracted database are repaired with a setup margin of
# 0.05 ns (ECO_SETUP_MARGIN) and a hold margin of 0.02 ns (ECO_HOLD_MARGIN),
# which leave room for the router's detours on the nets routed again. Cells
# that stay are locked around legalization so that only new and resized
# cells move, and each net whose pins changed loses its wires to be routed
# again. Pin swaps and buffer removal are left out, because they rewire a
# net without a change of cell that would show here.
set setup_margin [setting ECO_SETUP_MARGIN 0.05]
set hold_margin [setting ECO_HOLD_MARGIN 0.02]
set setup_miss [expr {[sta::worst_slack_cmd max] < $setup_margin * 1e-9}]
set hold_miss [expr {[sta::worst_slack_cmd min] < $hold_margin * 1e-9}]

# Clock drivers over the Liberty fanout limit of 8 are split by hand, since
# the resizer leaves clock nets alone. Clock sinks over the slew limit are
# mended as after the tree.
source [file join [file dirname [info script]] clock_slew.tcl]
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [clock_net_parts $net] driver loads
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
  if {[llength $loads] > 8} { lappend crowded [list $driver $loads] }
}
lassign [worst_clock_slew] worst_slew clock_pins
set slow_clock [expr {$worst_slew > 0.15}]
set clock_edits [expr {[llength $crowded] + $slow_clock}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [sta::redirect_string_end]

# The output pads' outside pins drive the board load beyond their Liberty
# limit and are held to the pads' tables at sign-off, so misses there alone
# start no repair. A fanout line has no slack column. Every miss line must
# be read, or the round stops.
set miss_lines [regexp -all -inline -line {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+(?:\s+[-0-9.e]+)?\s+\(VIOLATED\)} $violators]
if {[llength $miss_lines] / 2 != [regexp -all {VIOLATED} $violators]} {
  foreach line [split $violators "\n"] {
    if {[string match *VIOLATED* $line] && ![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+(?:\s+[-0-9.e]+)?\s+\(VIOLATED\)} $line]} {
      puts "Unread: $line"
    }
  }
  utl::error FLW 977 "ECO: [regexp -all {VIOLATED} $violators] misses reported, [expr {[llength $miss_lines] / 2}] read."
}
set design_misses 0
set pad_misses 0
foreach {line pin_name} $miss_lines {
  if {[string match u_pad_*/pad $pin_name]} { incr pad_misses } else { incr design_misses }
}

# Drivers behind a slew or capacitance miss on a signal net. Output pads
# are left out, because their outside pin is held to the pad's tables.
set weak_drivers {}
foreach {line pin_name} $miss_lines {
  if {[string match u_pad_* $pin_name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} { set pin [get_pins -quiet $pin_name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} continue
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $weak_drivers $iterm] < 0} { lappend weak_drivers $iterm }
  }
}
utl::info FLW 975 [format "ECO: %d slew, capacitance and fanout misses and %d on output pad pins, %d crowded clock drivers, worst clock slew %.0f ps." \
  $design_misses $pad_misses [llength $crowded] [expr {1000 * $worst_slew}]]

if {$setup_miss || $hold_miss || $clock_edits || $design_misses} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  set split 0
  foreach entry $crowded {
    lassign $entry driver loads
    set inst [$driver getInst]
    set wire [[$driver getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set twin_net [odb::dbNet_create $block [[$driver getNet] getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
      $load disconnect
      $load connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    incr split
  }
  if {$slow_clock} { mend_clock_slew 0.15 }

  # A slew or capacitance miss on the extracted database is a weak driver
  # on a long net, a macro output among them. A driver of up to four loads
  # gets a buffer of drive 4 beside it that takes over its loads. The loads
  # of a wider net are split by position into two groups, each driven by a
  # buffer of drive 8 at its centre, which keeps the fanout within 8 and
  # the wires to macro pins short, and a buffer of drive 8 beside the
  # driver feeds both. repair_design, which times the nets it builds on
  # estimates, left such misses through three rounds of run 017.
  set isolated 0
  proc eco_buffer {block master net loads x y} {
    set name eco_drive_$::eco_drive_index
    while {[$block findInst $name] ne "NULL"} { set name eco_drive_[incr ::eco_drive_index] }
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set ::eco_drive_index 0
  set drive4 [[ord::get_db] findMaster sg13g2_buf_4]
  set drive8 [[ord::get_db] findMaster sg13g2_buf_8]
  foreach driver $weak_drivers {
    set net [$driver getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set box [$iterm getBBox]
      lappend loads [list $iterm [$box xMin] [$box yMin]]
    }
    if {[llength $loads] <= 4} {
      set box [$driver getBBox]
      eco_buffer $block $drive4 $net [lmap load $loads {lindex $load 0}] [$box xMin] [$box yMin]
    } else {
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        eco_buffer $block $drive8 $net [lmap load $group {lindex $load 0}] $x $y
      }
      set box [$driver getBBox]
      set branches [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
      eco_buffer $block $drive8 $net $branches [$box xMin] [$box yMin]
    }
    incr isolated
  }
  utl::info FLW 976 "ECO: [llength $weak_drivers] weak drivers given a buffer."

  global_connect
  utl::info FLW 974 "ECO: $split crowded clock drivers split."

  # The margins leave room for the router's detours on rerouted nets.
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -skip_pin_swap \
    -skip_buffer_removal -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] &&
        ![string match PAD* [[$inst getMaster] getType]]} {
      $inst setPlacementStatus PLACED
    }
  }
  refill

  set touched 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  global_route -end_incremental
  utl::info FLW 971 "ECO: [llength $changed] cells changed, $touched nets to route again."

  detailed_route {*}$route_args
} else {
  utl::info FLW 972 "ECO: no miss to repair on the routed database, no cell moved and no net routed again."
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The flow's repair after detailed routing is skipped, because no gap is
# left for a diode. Here the fillers come out first, and go back after.
set round 0
while {[set antennas [check_antennas]] > 0 && $round < 3} {
  utl::info FLW 973 "ECO: $antennas nets break the antenna rules, round [incr round]."
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  refill
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/${output}_antennas.rpt
check_placement

# The database is written before the extraction, which would spoil its
# wires for any later routing.
orfs_write_db $results/$output.odb
orfs_write_sdc $results/$output.sdc
if {$setup_miss || $hold_miss || $clock_edits || $design_misses || $round > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_corner_spefs $results/$output
  read_corner_spefs $results/$output
  summary "After the ECO"
} else {
  file copy -force $results/$input.slow.spef $results/$output.slow.spef
  file copy -force $results/$input.fast.spef $results/$output.fast.spef
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew input_pin} -digits 3 > $reports/${output}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/${output}_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/${output}_summary.rpt
report_tns -max -digits 3 >> $reports/${output}_summary.rpt
report_worst_slack -min -digits 3 >> $reports/${output}_summary.rpt
report_tns -min -digits 3 >> $reports/${output}_summary.rpt
report_design_area >> $reports/${output}_summary.rpt

