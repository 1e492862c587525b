# ============================================================================
# scan_shift.tcl
# Scan shift simulation against the scan description
# ============================================================================

# Usage: tclsh scan_shift.tcl <netlist or database> <STIL description> [work folder]
source [file join [file dirname [info script]] netsim.tcl]
set netsim::build [file normalize [file join $netsim::root build netsim-scan]]
if {[llength $argv] > 2} {
  set netsim::build [file normalize [lindex $argv 2]]
}
set design [lindex $argv 0]
set description [file normalize [lindex $argv 1]]
netsim::start SCAN

set netlist [netsim::netlist $design]
set instances [netsim::read_netlist $netlist]
netsim::note "netlist $netlist, $instances instances"

# ----------------------------------------------------------------------------
# Scan description
# ----------------------------------------------------------------------------

# The STIL text is cut into tokens and read into statements. A statement is
# a list of its words, a flag and its block of statements.
proc stil_tokens {text} {
  set pattern {\{\*(?:[^*]|\*+[^*\}])*\*+\}|//[^\n]*|"[^"]*"|'[^']*'|[{};=]|[^\s{};="']+|\S}
  set tokens {}
  foreach token [regexp -all -inline -- $pattern $text] {
    if {[string range $token 0 1] eq "//"} continue
    if {[string range $token 0 1] eq "\{*"} {
      if {[lindex $tokens end] ne "Ann"} {
        netsim::fail "annotation without Ann in the scan description"
      }
      set tokens [lrange $tokens 0 end-1]
      continue
    }
    if {$token in {\" '}} {
      netsim::fail "unclosed quote in the scan description"
    }
    lappend tokens $token
  }
  return $tokens
}

proc stil_block {depth} {
  global stil_tokens stil_at
  set statements {}
  set words {}
  while {$stil_at < [llength $stil_tokens]} {
    set token [lindex $stil_tokens $stil_at]
    incr stil_at
    switch -- $token {
      ";" {
        if {[llength $words] > 0} {
          lappend statements [list $words 0 {}]
        }
        set words {}
      }
      "\{" {
        lappend statements [list $words 1 [stil_block [expr {$depth + 1}]]]
        set words {}
      }
      "\}" {
        if {$depth == 0 || [llength $words] > 0} {
          netsim::fail "unparsed scan description at \"[join $words] \}\""
        }
        return $statements
      }
      default {
        if {[string index $token 0] eq "\""} {
          set token [string range $token 1 end-1]
        }
        lappend words $token
      }
    }
  }
  if {$depth > 0 || [llength $words] > 0} {
    netsim::fail "scan description ends inside a statement"
  }
  return $statements
}

# Only the chains and the test setup are taken. Every statement of a chain
# must be understood.
proc read_description {path} {
  global stil_tokens stil_at
  set stil_tokens [stil_tokens [netsim::read_text $path]]
  set stil_at 0
  set statements [stil_block 0]
  if {[lindex $statements 0 0] ne {STIL 1.0}} {
    netsim::fail "$path does not start with STIL 1.0"
  }
  set chains {}
  set setup {}
  set periods {}
  foreach statement [lrange $statements 1 end] {
    lassign $statement words has_block block
    set keyword [lindex $words 0]
    if {$keyword ni {Header Signals SignalGroups ScanStructures Timing Procedures MacroDefs
                     PatternBurst PatternExec Pattern Include UserKeywords Ann}} {
      netsim::fail "unknown STIL block $keyword"
    }
    if {$keyword eq "ScanStructures"} {
      foreach chain $block {
        lappend chains [read_chain $chain]
      }
    }
    if {$keyword eq "Timing"} {
      foreach table $block {
        foreach item [lindex $table 2] {
          if {[lindex $item 0 0] eq "Period"} {
            lappend periods [lindex $item 0 1]
          }
        }
      }
    }
    if {$keyword eq "MacroDefs"} {
      foreach macro $block {
        if {[lindex $macro 0] ne "test_setup"} continue
        foreach vector [lindex $macro 2] {
          if {[lindex $vector 0] ne "V"} continue
          foreach assignment [lindex $vector 2] {
            lassign [lindex $assignment 0] signal equals value
            if {$equals eq "=" && $value in {0 1}} {
              dict set setup $signal $value
            }
          }
        }
      }
    }
  }
  return [list $chains $setup $periods]
}

proc read_chain {statement} {
  lassign $statement words has_block block
  if {[llength $words] != 2 || [lindex $words 0] ne "ScanChain" || !$has_block} {
    netsim::fail "unparsed statement in ScanStructures: [join $words]"
  }
  set chain [dict create name [lindex $words 1]]
  foreach item $block {
    set values [lrange [lindex $item 0] 1 end]
    set keyword [lindex $item 0 0]
    switch -- $keyword {
      ScanLength - ScanInversion {
        if {[llength $values] != 1 || ![string is digit -strict $values]} {
          netsim::fail "[dict get $chain name]: $keyword [join $values] is not a number"
        }
        dict set chain $keyword [lindex $values 0]
      }
      ScanIn - ScanOut - ScanEnable - ScanMasterClock {
        if {[llength $values] != 1} {
          netsim::fail "[dict get $chain name]: $keyword takes one signal"
        }
        dict set chain $keyword [lindex $values 0]
      }
      ScanCells {
        set flip 0
        set cells {}
        foreach value $values {
          if {$value eq "!"} {
            if {$flip} {
              netsim::fail "[dict get $chain name]: two inversions in a row in ScanCells"
            }
            set flip 1
            continue
          }
          lappend cells [list $value $flip]
          set flip 0
        }
        if {$flip} {
          netsim::fail "[dict get $chain name]: ScanCells ends with an inversion"
        }
        dict set chain ScanCells $cells
      }
      default {
        netsim::fail "[dict get $chain name]: unknown statement $keyword"
      }
    }
  }
  foreach keyword {ScanLength ScanIn ScanOut ScanInversion ScanCells} {
    if {![dict exists $chain $keyword]} {
      netsim::fail "[dict get $chain name] has no $keyword"
    }
  }
  return $chain
}

lassign [read_description $description] described setup periods
set chain_count 8
if {[llength $described] != $chain_count} {
  netsim::fail "$description describes [llength $described] chains, $chain_count needed"
}
foreach signal {test_mode scan_en rst_n jtag_trst_n} {
  if {![dict exists $setup $signal]} {
    netsim::fail "test_setup of $description does not set $signal"
  }
}
if {[llength $periods] == 0 || [lsort -unique $periods] ne {'40ns'}} {
  netsim::fail "the bench shifts at 40 ns, and $description gives periods of [join $periods {, }]"
}
netsim::note "description $description, test setup $setup, period 40 ns"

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

set reset_drivers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [pad_of_port "adc_data\[$chain\]" p2c]
  if {$pad eq ""} {
    netsim::fail "no input pad on adc_data\[$chain\]"
  }
  set net $netsim::pin_net($pad,p2c)
  set cells {}
  set inverted 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {lindex $sink 0}]
      netsim::fail "chain $chain breaks after [llength $cells] registers at net $net: [llength $sinks] scan loads [lrange $names 0 3]"
    }
    lassign [lindex $sinks 0] instance flip
    set inverted [expr {$inverted ^ $flip}]
    if {[string match u_pad_link_data_* $instance]} {
      if {![regexp {^u_pad_link_data_(\d+)$} $instance -> out_bit]} {
        netsim::fail "chain $chain ends at $instance"
      }
      break
    }
    if {[info exists owner($instance)]} {
      netsim::fail "chain $chain loops back to $instance"
    }
    set owner($instance) $chain
    lappend cells [list $instance $flip]
    if {![info exists netsim::pin_net($instance,SCE)] || ![info exists enable_net($netsim::pin_net($instance,SCE))]} {
      netsim::fail "scan enable of $instance (chain $chain) does not come from scan_en"
    }
    if {![info exists netsim::pin_net($instance,Q)]} {
      netsim::fail "$instance (chain $chain) has no Q net"
    }
    set net $netsim::pin_net($instance,Q)
    set loads [reset_loads $net]
    if {$loads > 0} {
      lappend reset_drivers "$instance (chain $chain, position [llength $cells]) drives RESET_B of $loads registers"
    }
  }
  set traced(adc_data\[$chain\]) [list "link_data\[$out_bit\]" $inverted $cells]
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
netsim::note "chains traced from the netlist, [llength $scan_cells] scan registers"
foreach line $reset_drivers {
  netsim::note "note: $line"
}

# ----------------------------------------------------------------------------
# Description against the trace
# ----------------------------------------------------------------------------

# A difference is listed and the simulation still runs on the described
# chains, so that it is seen whether the shift shows the difference too.
set differences {}
proc differ {chain message} {
  global differences
  lappend differences "[dict get $chain name]: $message"
}

foreach chain $described {
  set name [dict get $chain name]
  set scan_in [dict get $chain ScanIn]
  set scan_out [dict get $chain ScanOut]
  set length [dict get $chain ScanLength]
  set cells [dict get $chain ScanCells]
  if {[llength $cells] != $length} {
    differ $chain "ScanLength $length, but [llength $cells] ScanCells"
  }
  if {[info exists described_in($scan_in)]} {
    differ $chain "ScanIn $scan_in is also the scan input of $described_in($scan_in)"
  }
  set described_in($scan_in) $name
  if {![info exists traced($scan_in)]} {
    differ $chain "ScanIn $scan_in is not a scan input of the netlist"
    continue
  }
  lassign $traced($scan_in) traced_out traced_inversion traced_cells
  if {$scan_out ne $traced_out} {
    differ $chain "ScanOut $scan_out, traced $traced_out"
  }
  if {$length != [llength $traced_cells]} {
    differ $chain "ScanLength $length, traced [llength $traced_cells]"
  }
  if {[dict get $chain ScanInversion] != $traced_inversion} {
    differ $chain "ScanInversion [dict get $chain ScanInversion], traced $traced_inversion"
  }
  set wrong {}
  set count [expr {max([llength $cells], [llength $traced_cells])}]
  for {set position 0} {$position < $count} {incr position} {
    if {[lindex $cells $position] ne [lindex $traced_cells $position]} {
      lappend wrong [expr {$position + 1}]
    }
  }
  if {[llength $wrong] > 0} {
    set first [expr {[lindex $wrong 0] - 1}]
    differ $chain "[llength $wrong] cells differ in name or inversion, first at position\
      [lindex $wrong 0] (described [lindex $cells $first], traced [lindex $traced_cells $first])"
  }
  if {[dict exists $chain ScanEnable] && [dict get $chain ScanEnable] ne "scan_en"} {
    differ $chain "ScanEnable [dict get $chain ScanEnable], the netlist uses scan_en"
  }
}
foreach scan_in [lsort [array names traced]] {
  if {![info exists described_in($scan_in)]} {
    lappend differences "chain from $scan_in is not described"
  }
}
foreach line $differences {
  netsim::note "description differs from the netlist: $line"
}
if {[llength $differences] == 0} {
  netsim::note "description equals the traced chains: ports, lengths, cells in order and inversions"
}

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# The bench shifts the described chains and probes Q of every described cell
# that the netlist holds, with the inversion from the scan input to it.
set text ""
foreach signal {test_mode scan_en rst_n jtag_trst_n} {
  append text "setup_$signal = 1'b[dict get $setup $signal];\n"
}
set index 0
set probes ""
set probe_cells ""
set probe 0
foreach chain $described {
  foreach {key port} {ScanIn adc_data ScanOut link_data} {
    if {![regexp "^${port}\\\[(\[0-7\])\\\]\$" [dict get $chain $key] -> bit]} {
      netsim::fail "[dict get $chain name]: $key [dict get $chain $key] is not a scan pin of the bench"
    }
    set pin_bit($key) $bit
  }
  append text "chain_name\[$index\] = \"[dict get $chain name]\";\n"
  append text "chain_length\[$index\] = [dict get $chain ScanLength];\n"
  append text "chain_inverted\[$index\] = [dict get $chain ScanInversion];\n"
  append text "chain_in_bit\[$index\] = $pin_bit(ScanIn);\n"
  append text "chain_out_bit\[$index\] = $pin_bit(ScanOut);\n"
  set position 0
  set inverted 0
  foreach cell [dict get $chain ScanCells] {
    lassign $cell instance flip
    incr position
    set inverted [expr {$inverted ^ $flip}]
    if {![info exists netsim::master($instance)] || ![string match sg13g2_sdf* $netsim::master($instance)]} {
      differ $chain "$instance is not a scan register of the netlist"
      netsim::note "description differs from the netlist: [lindex $differences end]"
      continue
    }
    append probes "assign cell_q\[$probe\] = dut.\\$instance .Q;\n"
    append probe_cells "cell_chain\[$probe\] = $index; cell_position\[$probe\] = $position;\
      cell_inverted\[$probe\] = $inverted; cell_name\[$probe\] = \"$instance\";\n"
    incr probe
  }
  incr index
}
netsim::write_text [file join $netsim::build scan_chains.svh] $text
netsim::write_text [file join $netsim::build scan_probes.svh] \
  "localparam int CELLS = $probe;\nwire \[CELLS-1:0\] cell_q;\n$probes"
netsim::write_text [file join $netsim::build scan_cells.svh] $probe_cells

set annotations [file join $netsim::build scan_annotate.svh]
set flops [netsim::annotate_flops $annotations]

set files [concat [list [file join $netsim::here scan_shift_tb.sv] [file join $netsim::here bondpad_70x70.v] $netlist] [netsim::kit_models]]
set options [list -s scan_shift_tb -I $netsim::build -DCHIP_TOP=$netsim::top]
set lines [netsim::simulate scan_shift $files $options 280]
foreach line [lsearch -all -inline $lines "chain*"] {
  netsim::note $line
}
if {[llength $differences] > 0} {
  netsim::fail "[llength $differences] differences between $description and the netlist"
}
set lengths [lmap chain $described {dict get $chain ScanLength}]
netsim::pass "8 described chains of [join $lengths {, }] registers shift 0011 and a walking one\
  through every described cell in order at 25 MHz ($probe cells probed, $flops flip-flops annotated)"
