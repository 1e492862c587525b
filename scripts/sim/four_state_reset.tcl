# ============================================================================
# four_state_reset.tcl
# Four-state reset simulation of the RTL or a netlist
# ============================================================================

# Usage: tclsh four_state_reset.tcl <rtl, netlist or database> [work folder]
source [file join [file dirname [info script]] netsim.tcl]
if {[llength $argv] > 1} {
  set netsim::build [file normalize [lindex $argv 1]]
}
netsim::start RESET

set design [lindex $argv 0]
set annotations [file join $netsim::build reset_annotate.svh]
set options [list -s four_state_reset_tb -I $netsim::build]

# The RTL takes its files from the design description. Kit cells inside the
# RTL are not annotated.
if {$design eq "rtl"} {
  set text [netsim::read_text design.json]
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    netsim::fail "no file list in design.json"
  }
  set sources [regexp -all -inline {"[^"]+"} $list]
  set sources [lmap source $sources {string trim $source \"}]
  foreach source $sources {
    if {![file readable $source]} {
      netsim::fail "$source from design.json cannot be read"
    }
  }
  if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} {
    netsim::fail "no top in design.json"
  }
  lappend options -gsupported-assertions -DCHIP_TOP=$top
  netsim::write_text $annotations ""
  set what "RTL ([llength $sources] files)"
} else {
  set netlist [netsim::netlist $design]
  set instances [netsim::read_netlist $netlist]
  set flops [netsim::annotate_flops $annotations]
  lappend options -DCHIP_TOP=$netsim::top
  set sources [list [file join $netsim::here bondpad_70x70.v] $netlist]
  set what "netlist [file tail $netlist] ($instances instances, $flops flip-flops annotated)"
}
netsim::note $what

set files [concat [list [file join $netsim::here four_state_reset_tb.sv]] $sources [netsim::kit_models]]
set lines [netsim::simulate four_state_reset $files $options 280]
netsim::note [lsearch -inline $lines "controls *"]
netsim::pass "$what: control outputs known and status_busy low after rst_n alone (4 clk periods)"
