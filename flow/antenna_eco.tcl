# ============================================================================
# antenna_eco.tcl
# Diodes on the routed nets whose antenna ratio lies near the limit
# ============================================================================

# Run through the flow's 'run' target, after the last ECO round
# (ANTENNA_INPUT, ANTENNA_OUTPUT).
#
# The flow's antenna check divides the routed metal from Via1 up by each
# input's gate area from the LEF. The GDS also holds the Metal1 of the
# cell's own input pin, for which the LEF gives no area, so the cumulative
# ratio of the GDS is higher by that pin's share: up to 5.3 on an input of
# the kit's cells (SET_B of sg13g2_sdfbbp_1), 7.5 on SH of the bus holder
# sg13g2_sighold, and 3.9 on A of sg13g2_dlygate4sd3_1. Two
# inputs that the flow's check read at 196.72 and 199.31 on the last ECO
# round of run 033 read 200.6 and 200.0 on its GDS
# (scripts/antenna_cumulative.py); the first is 196.72 + 3.86. The flow's
# repair takes no margin once the nets are routed in detail
# (repair_antennas -ratio_margin finds no net under the limit there).
#
# This stage adds to each input's cumulative ratio without a diode, as the
# flow's check reads it, the share of the cell's own pin from the cell LEF
# (SC_LEF; an SRAM input's share is in the gate area of the flow's LEF
# copies already). Each net with an input over the limit less
# ANTENNA_MARGIN percent (2: 196 of 200) gets a diode beside that input and
# is routed again, and the stage repeats, three rounds at most, until no
# input is over. It fails where one is still over, and where the flow's
# check finds a net over the limit.
source $::env(SCRIPTS_DIR)/load.tcl
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set input [setting ANTENNA_INPUT 5_7_eco]
set output [setting ANTENNA_OUTPUT 5_8_antenna]
set margin [setting ANTENNA_MARGIN 2]
set limit 200.0
set threshold [expr {$limit * (100 - $margin) / 100.0}]
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# The share of each cell input's own Metal1 over its gate area, from the
# cell LEF: a dict of MASTER/PIN.
proc pin_shares {lef} {
  set in [open $lef r]
  set shares [dict create]
  set macro ""
  set pin ""
  set layer ""
  while {[gets $in line] >= 0} {
    set text [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $text -> macro]} {
      set pin ""
    } elseif {[regexp {^PIN\s+(\S+)} $text -> pin]} {
      set gate 0.0
      set area 0.0
      set layer ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^ANTENNAGATEAREA\s+([0-9.]+)} $text -> value]} {
      if {$value > $gate} { set gate $value }
    } elseif {[regexp {^LAYER\s+(\S+)} $text -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> x0 y0 x1 y1]} {
      if {$layer eq "Metal1"} { set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}] }
    } elseif {$text eq "END $pin"} {
      if {$gate > 0} { dict set shares $macro/$pin [expr {$area / $gate}] }
      set pin ""
    }
  }
  close $in
  if {[dict size $shares] == 0} { utl::error FLW 998 "Antenna ECO: no input gate area read from $lef." }
  return $shares
}
set shares [pin_shares $::env(SC_LEF)]
set max_share [tcl::mathfunc::max {*}[dict values $shares]]

# Every input pin whose cumulative ratio at a layer judged against the limit
# without a diode, with its pin's share, exceeds the threshold: a list of
# {inst mterm ratio}, the worst first. Each ratio line of the verbose report
# is read, or the stage stops.
proc near_limit {report threshold limit} {
  global shares max_share block
  check_antennas -verbose -report_file $report
  set in [open $report r]
  set pin ""
  set ratio ""
  set worst [dict create]
  set lines 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)\s*$} $line -> ratio]} {
      continue
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$ratio eq "" || $pin eq ""} { utl::error FLW 993 "Antenna ECO: a required ratio without its ratio: $line" }
      incr lines
      if {$required == $limit && $ratio > $threshold - $max_share &&
          (![dict exists $worst $pin] || [dict get $worst $pin] < $ratio)} {
        dict set worst $pin $ratio
      }
      set ratio ""
    }
  }
  close $in
  if {$lines == 0} { utl::error FLW 994 "Antenna ECO: no cumulative ratio read from $report." }
  set found {}
  dict for {pin ratio} $worst {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set mterm_name [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 995 "Antenna ECO: no instance $inst_name." }
    set key [[$inst getMaster] getName]/$mterm_name
    if {[dict exists $shares $key]} { set ratio [expr {$ratio + [dict get $shares $key]}] }
    if {$ratio > $threshold} { lappend found [list $inst_name $mterm_name $ratio] }
  }
  return [lsort -real -decreasing -index 2 $found]
}

set round 0
set added 0
set found [near_limit $reports/${output}_antennas_verbose.rpt $threshold $limit]
while {[llength $found] > 0 && $round < 3} {
  incr round
  utl::info FLW 990 [format "Antenna ECO: %d inputs over %.0f, the worst %.2f at %s/%s, round %d." \
    [llength $found] $threshold [lindex $found 0 2] [lindex $found 0 0] [lindex $found 0 1] $round]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach entry $found {
    lassign $entry inst_name mterm_name ratio
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    set name ant_eco_$added
    while {[$block findInst $name] ne "NULL"} { set name ant_eco_[incr added] }
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr added
  }
  global_connect
  # Only the diodes move: every other cell is locked around legalization.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] &&
        ![string match PAD* [[$inst getMaster] getType]]} {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
  set found [near_limit $reports/${output}_antennas_verbose.rpt $threshold $limit]
}
utl::info FLW 999 [format "Antenna ECO: pin shares read for %d cell inputs, at most %.2f." [dict size $shares] $max_share]
utl::info FLW 996 "Antenna ECO: $added diodes in $round rounds, [llength $found] inputs over $threshold left."
set left [check_antennas -report_file $reports/${output}_antennas.rpt]
if {$left > 0} {
  utl::error FLW 991 "Antenna ECO: $left nets break the antenna rules after the stage."
}
if {[llength $found] > 0} {
  utl::error FLW 997 "Antenna ECO: [llength $found] inputs are still over $threshold after $round rounds."
}
check_placement
orfs_write_db $results/$output.odb
orfs_write_sdc $results/$output.sdc

# Extraction spoils the router's wires for routing again, so it follows the
# write, as in the ECO rounds.
source [file join [file dirname [info script]] corner_spef.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_corner_spefs $results/$output
read_corner_spefs $results/$output
utl::info FLW 992 [format "Antenna ECO: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)." \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/${output}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/${output}_hold_fast.rpt
