# ============================================================================
# scan_shift_bad.tcl
# Scan shift run on altered copies of the description
# ============================================================================

# Usage: tclsh scan_shift_bad.tcl <netlist or database> <STIL description> [work folder]
source [file join [file dirname [info script]] netsim.tcl]
set netsim::build [file normalize [file join $netsim::root build netsim-scan bad]]
if {[llength $argv] > 2} {
  set netsim::build [file normalize [lindex $argv 2]]
}
set design [lindex $argv 0]
set description [file normalize [lindex $argv 1]]
netsim::start "SCAN BAD"

set netlist [netsim::netlist $design]
set lines [split [netsim::read_text $description] "\n"]

proc chain_line {lines chain pattern} {
  set start [lsearch -exact $lines "    ScanChain \"$chain\" \{"]
  if {$start < 0} {
    netsim::fail "no $chain in the description"
  }
  set found [lsearch -start $start -regexp $lines $pattern]
  if {$found < 0} {
    netsim::fail "no line $pattern in $chain"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Altered copies
# ----------------------------------------------------------------------------

# Two neighbouring cells in the middle of chain2 are swapped, which is the
# smallest change of order.
set cells [chain_line $lines chain2 {^\s+ScanCells$}]
set first [expr {$cells + 100}]
set second [expr {$first + 1}]
set cell {^\s+!?\s+"[^"]+"$}
if {![regexp $cell [lindex $lines $first]] || ![regexp $cell [lindex $lines $second]]} {
  netsim::fail "cells 100 and 101 of chain2 not found"
}
set swapped [lreplace $lines $first $second [lindex $lines $second] [lindex $lines $first]]
netsim::write_text [file join $netsim::build swap.stil] [join $swapped "\n"]

set at [chain_line $lines chain5 {^\s+ScanLength\s+\d+;$}]
regexp {(\d+);} [lindex $lines $at] -> length
set longer [lreplace $lines $at $at [regsub {\d+;} [lindex $lines $at] "[expr {$length + 1}];"]]
netsim::write_text [file join $netsim::build length.stil] [join $longer "\n"]

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each copy must fail in the comparison with the netlist and in the bench
# itself, on the altered chain only.
set script [file join $netsim::here scan_shift.tcl]
set cases {
  swap   chain2 {cells differ in name or inversion}
  length chain5 {ScanLength}
}
foreach {name chain reason} $cases {
  set folder [file join $netsim::build $name]
  file mkdir $folder
  set run($name) [open "|[list [netsim::tool tclsh] $script $netlist [file join $netsim::build $name.stil] $folder] 2>@1" r]
}

set failed {}
foreach {name chain reason} $cases {
  set output [read $run($name)]
  netsim::write_text [file join $netsim::build $name.log] $output
  set code 0
  if {[catch {close $run($name)} message options]} {
    set code [lindex [dict get $options -errorcode] 2]
  }
  set differs [regexp -line "description differs from the netlist: $chain: .*$reason" $output]
  set bench [regexp -line "BENCH FAIL: $chain " $output]
  set others [regexp -all -line {BENCH FAIL: chain\d} $output]
  set own [regexp -all -line "BENCH FAIL: $chain " $output]
  netsim::note "$name: exit code $code, description difference [expr {$differs ? "seen" : "not seen"}],\
    [expr {$bench ? "bench fails on $chain" : "bench does not fail on $chain"}]"
  foreach line [lsearch -all -inline -regexp [split $output "\n"] {differs|BENCH FAIL|SCAN FAIL}] {
    netsim::note "  $line"
  }
  if {$code != 1 || !$differs || !$bench || $others != $own} {
    lappend failed $name
  }
}
if {[llength $failed] > 0} {
  netsim::fail "sim-scan did not fail as expected on: [join $failed {, }] (see $netsim::build)"
}
netsim::pass "sim-scan fails on the swapped cells of chain2 and on the ScanLength of chain5"
