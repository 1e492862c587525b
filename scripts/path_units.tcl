# ============================================================================
# path_units.tcl
# Worst placed paths grouped by RTL unit
# ============================================================================

# Run through the flow's 'run' target, which sets the flow's environment.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# The database keeps no global routes, so a global-route stage is routed
# again with the flow's layers for its parasitics.
if {$stage eq "5_1_grt"} {
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} elseif {[file exists $::env(RESULTS_DIR)/$stage.slow.spef]} {
  # A routed stage is timed with the corner parasitics that it was written
  # with, on the routed clock tree.
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow corner_spef.tcl]
  read_corner_spefs $::env(RESULTS_DIR)/$stage
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Unit of an instance: the first two levels below the top, such as
# u_core.u_butterfly0, or the pad ring. A generate block adds a level
# (u_core.g_second.u_butterfly1).
proc unit_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core"} { return "pads" }
  if {[llength $parts] < 3} { return "u_core" }
  if {[string match g_* [lindex $parts 1]] && [llength $parts] > 3} {
    return [join [lrange $parts 0 2] .]
  }
  return [join [lrange $parts 0 1] .]
}

# Paths within a margin of failing are listed too, since the clock tree and
# the final parasitics take some of it.
set limit [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set margin [expr {[info exists ::env(PATH_MARGIN)] ? $::env(PATH_MARGIN) : 1.0}]
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $limit \
  -endpoint_path_count 1 -sort_by_slack]

set report [open $::env(REPORTS_DIR)/${stage}_path_units.rpt w]
puts $report [format "%-9s %-6s %-30s %-30s %s" slack depth start_unit end_unit endpoint]
set worst {}
foreach path_end $path_ends {
  set slack [$path_end slack]
  if {[sta::time_sta_ui $slack] > $margin} break
  set instances {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} { lappend instances [get_full_name $inst] }
  }
  set start_pin [[[$path_end path] start_path] pin]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name [$path_end pin]]
  set ends {}
  foreach pin [list $start_pin [$path_end pin]] {
    if {[$pin instance] ne "NULL"} { lappend ends [get_full_name [$pin instance]] }
  }
  set depth [llength [lsort -unique [lmap inst $instances {expr {$inst in $ends ? [continue] : $inst}}]]]
  set start_unit [unit_of $start_name]
  set end_unit [unit_of $end_name]
  set slack_ns [format %.3f [sta::time_sta_ui $slack]]
  puts $report [format "%-9s %-6d %-30s %-30s %s" $slack_ns $depth $start_unit $end_unit $end_name]
  set key "$start_unit -> $end_unit"
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack_ns $depth 1 $start_name $end_name]
  } else {
    lassign [dict get $worst $key] best best_depth count first_start first_end
    dict set worst $key [list $best [expr {max($best_depth, $depth)}] [incr count] $first_start $first_end]
  }
}
close $report

puts [format "%-60s %9s %6s %6s" "unit pair" "worst_ns" depth paths]
dict for {key value} $worst {
  lassign $value slack depth count start end
  puts [format "%-60s %9s %6d %6d  %s -> %s" $key $slack $depth $count $start $end]
}
