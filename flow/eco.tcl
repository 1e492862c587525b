# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

# Run through the flow's 'run' target, which sets the flow's environment.
# A first round reads the routed stage with the flow's own extraction. A
# later round may read an ECO stage with the sign-off parasitics of each
# corner (ECO_INPUT, ECO_OUTPUT, ECO_SPEF_SLOW, ECO_SPEF_FAST).
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set input [setting ECO_INPUT 5_2_route]
set output [setting ECO_OUTPUT 5_3_eco]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_1_grt.sdc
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

read_spef -corner slow [setting ECO_SPEF_SLOW $results/$input.spef]
read_spef -corner fast [setting ECO_SPEF_FAST $results/$input.spef]
summary "Routed"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew input_pin} -digits 3 > $reports/${input}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/${input}_hold_fast.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only misses on the extracted database are repaired, with no setup margin
# unless ECO_SETUP_MARGIN gives one, and no hold margin. Cells
# that stay are locked around legalization so that only new and resized
# cells move, and each net whose pins changed loses its wires to be routed
# again. Pin swaps and buffer removal are left out, because they rewire a
# net without a change of cell that would show here.
set setup_margin [setting ECO_SETUP_MARGIN 0]
set setup_miss [expr {[sta::worst_slack_cmd max] < $setup_margin * 1e-9}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]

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
set design_misses [regexp -all {VIOLATED} [sta::redirect_string_end]]
utl::info FLW 975 [format "ECO: %d slew, capacitance and fanout misses, %d crowded clock drivers, worst clock slew %.0f ps." \
  $design_misses [llength $crowded] [expr {1000 * $worst_slew}]]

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
  global_connect
  utl::info FLW 974 "ECO: $split crowded clock drivers split."

  # Sign-off extracts the slow corner at 1.12 times the capacitance read here.
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  repair_timing -setup_margin $setup_margin -hold_margin 0 -repair_tns 100 -skip_pin_swap \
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
  utl::info FLW 972 "ECO: no setup or hold miss on the routed database."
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
  summary "After the ECO"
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

