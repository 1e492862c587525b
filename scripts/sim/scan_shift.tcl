# ============================================================================
# scan_shift.tcl
# Scan shift simulation through every chain
# ============================================================================

source [file join [file dirname [info script]] netsim.tcl]
netsim::start SCAN

set design [lindex $argv 0]
set netlist [netsim::netlist $design]
set instances [netsim::read_netlist $netlist]
netsim::note "netlist $netlist, $instances instances"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Buffers and inverters pass a scan path, and so does a two-input mux from
# its A1 input, which is how the chain ends reach the link pads.
proc pass_through {instance pin} {
  set cell $netsim::master($instance)
  if {$pin eq "A" && [regexp {^(sg13g2_buf_|sg13g2_dlygate|assign$)} $cell]} {
    return [list X 0]
  }
  if {$pin eq "A" && [regexp {^sg13g2_inv_} $cell]} {
    return [list Y 1]
  }
  if {$pin eq "A1" && [regexp {^sg13g2_mux2_} $cell]} {
    return [list X 0]
  }
  return {}
}

proc pad_of_port {port pin} {
  foreach sink [netsim::loads $port] {
    lassign $sink instance pad_pin
    if {$pad_pin eq "pad" && [info exists netsim::pin_net($instance,$pin)]} {
      return $instance
    }
  }
  return ""
}

# Every scan-in pin, and every link pad input, that the net reaches through
# pass cells, with the inversion on the way.
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen($net) 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach sink [netsim::loads $net] {
      lassign $sink instance pin
      if {$pin eq "SCD"} {
        lappend found [list $instance $inverted]
        continue
      }
      if {$pin eq "c2p" && [string match u_pad_link_data_* $instance]} {
        lappend found [list $instance $inverted]
        continue
      }
      set through [pass_through $instance $pin]
      if {$through eq ""} continue
      lassign $through output flip
      if {![info exists netsim::pin_net($instance,$output)]} continue
      set next $netsim::pin_net($instance,$output)
      if {[info exists seen($next)]} continue
      set seen($next) 1
      lappend queue [list $next [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}

# Nets that carry scan_en, through buffers
set enable_pad [pad_of_port scan_en p2c]
if {$enable_pad eq ""} {
  netsim::fail "no input pad on scan_en"
}
set queue [list $netsim::pin_net($enable_pad,p2c)]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists enable_net($net)]} continue
  set enable_net($net) 1
  foreach sink [netsim::loads $net] {
    lassign $sink instance pin
    if {$pin eq "A" && [regexp {^(sg13g2_buf_|assign$)} $netsim::master($instance)]} {
      lappend queue $netsim::pin_net($instance,X)
    }
  }
}

# Async resets driven from the chains themselves, reported to explain a fail
proc reset_loads {net} {
  set loads 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach sink [netsim::loads $net] {
      lassign $sink instance pin
      if {$pin eq "RESET_B"} {
        incr loads
      } elseif {[regexp {^(sg13g2_buf_|sg13g2_inv_)} $netsim::master($instance)] && $pin eq "A"} {
        foreach output {X Y} {
          if {[info exists netsim::pin_net($instance,$output)]} {
            lappend queue $netsim::pin_net($instance,$output)
          }
        }
      }
    }
  }
  return $loads
}

set chain_count 8
set lengths {}
set inversions {}
set traced {}
set reset_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [pad_of_port "adc_data\[$chain\]" p2c]
  if {$pad eq ""} {
    netsim::fail "no input pad on adc_data\[$chain\]"
  }
  set net $netsim::pin_net($pad,p2c)
  set length 0
  set inverted 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {lindex $sink 0}]
      netsim::fail "chain $chain breaks after $length registers at net $net: [llength $sinks] scan loads [lrange $names 0 3]"
    }
    lassign [lindex $sinks 0] instance flip
    set inverted [expr {$inverted ^ $flip}]
    if {[string match u_pad_link_data_* $instance]} {
      if {$instance ne "u_pad_link_data_$chain"} {
        netsim::fail "chain $chain ends at $instance"
      }
      break
    }
    if {[info exists owner($instance)]} {
      netsim::fail "chain $chain loops back to $instance"
    }
    set owner($instance) $chain
    incr length
    if {![info exists netsim::pin_net($instance,SCE)] || ![info exists enable_net($netsim::pin_net($instance,SCE))]} {
      netsim::fail "scan enable of $instance (chain $chain) does not come from scan_en"
    }
    if {![info exists netsim::pin_net($instance,Q)]} {
      netsim::fail "$instance (chain $chain) has no Q net"
    }
    set net $netsim::pin_net($instance,Q)
    set loads [reset_loads $net]
    if {$loads > 0} {
      lappend reset_drivers "$instance (chain $chain, position $length) drives RESET_B of $loads registers"
    }
  }
  lappend lengths $length
  lappend inversions $inverted
}

set scan_cells [netsim::instances_of sg13g2_sdf*]
set missing {}
foreach instance $scan_cells {
  if {![info exists owner($instance)]} {
    lappend missing $instance
  }
}
if {[llength $missing] > 0} {
  netsim::fail "[llength $missing] scan registers lie on no chain, first [lindex $missing 0]"
}
netsim::note "chains traced, lengths [join $lengths { }], [llength $scan_cells] scan registers"
foreach line $reset_drivers {
  netsim::note "note: $line"
}

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

set text ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  append text "chain_length\[$chain\] = [lindex $lengths $chain];\n"
  append text "chain_inverted\[$chain\] = [lindex $inversions $chain];\n"
}
netsim::write_text [file join $netsim::build scan_chains.svh] $text

set annotations [file join $netsim::build scan_annotate.svh]
set flops [netsim::annotate_flops $annotations]

set files [concat [list [file join $netsim::here scan_shift_tb.sv] [file join $netsim::here bondpad_70x70.v] $netlist] [netsim::kit_models]]
set options [list -s scan_shift_tb -I $netsim::build]
set lines [netsim::simulate scan_shift $files $options 280]
foreach line [lsearch -all -inline $lines "chain *"] {
  netsim::note $line
}
netsim::pass "8 chains of [join $lengths {, }] registers shift 0011 and a walking one unchanged at 25 MHz ($flops flip-flops annotated)"
