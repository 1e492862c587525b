# ============================================================================
# scan_description.tcl
# STIL scan description traced from a database
# ============================================================================

# Usage: SCAN_ODB=<odb> SCAN_STIL=<stil> openroad -no_splash -exit scan_description.tcl
proc stop {message} {
  puts "SCAN DESCRIPTION FAIL: $message"
  exit 1
}

foreach name {SCAN_ODB SCAN_STIL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(SCAN_ODB)
set output $::env(SCAN_STIL)
file delete $output
if {![file readable $database]} {
  stop "$database cannot be read"
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Buffers and inverters pass a scan path, and so does the chain-end mux from
# its A1 input.
proc pass_through {cell pin} {
  if {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} $cell]} {
    return {X 0}
  }
  if {$pin eq "A" && [string match sg13g2_inv_* $cell]} {
    return {Y 1}
  }
  if {$pin eq "A1" && [string match sg13g2_mux2_* $cell]} {
    return {X 0}
  }
  return {}
}

proc pad_of_port {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [$inst findITerm $pin] ne "NULL"} {
      return $inst
    }
  }
  stop "no pad with pin $pin on port $port"
}

# Scan inputs and link_data pads that a net reaches through pass cells, each
# with the inversion on the way
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen([$net getId]) 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "c2p" && [string match u_pad_link_data_* [$inst getName]])} {
        lappend found [list $inst $inverted]
        continue
      }
      set through [pass_through $cell $pin]
      if {$through eq ""} continue
      lassign $through output flip
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL" || [info exists seen([$next getId])]} continue
      set seen([$next getId]) 1
      lappend queue [list $next [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set owner([$inst getName]) ""
  }
}

set chain_count 8
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "adc_data\[$chain\]"
  set scan_out "link_data\[$chain\]"
  set tail [pad_of_port $block $scan_out c2p]
  set net [[[pad_of_port $block $scan_in p2c] findITerm p2c] getNet]
  if {$net eq "NULL"} {
    stop "the pad of $scan_in drives no net"
  }
  set cells {}
  set inverted 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load [lrange $loads 0 3] {[lindex $load 0] getName}]
      stop "chain $chain breaks after [llength $cells] cells at net [$net getName]: [llength $loads] scan loads $names"
    }
    lassign [lindex $loads 0] inst flip
    set inverted [expr {$inverted ^ $flip}]
    set name [$inst getName]
    if {[string match u_pad_link_data_* $name]} {
      if {$inst ne $tail} {
        stop "chain $chain ends at $name, not at the pad of $scan_out"
      }
      break
    }
    if {![info exists owner($name)]} {
      stop "chain $chain reaches $name, which is not a scan flop"
    }
    if {$owner($name) ne ""} {
      stop "$name is reached by chain $owner($name) and again by chain $chain"
    }
    set owner($name) $chain

    # The database escapes the brackets of a flat name, and the netlist
    # written from it does not, so the cells are named as in the netlist.
    lappend cells [list [regsub -all {\\(.)} $name {\1}] $flip]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      stop "$name (chain $chain) has no Q net"
    }
  }
  lappend chains [list $scan_in $scan_out $inverted $cells]
}

set missing {}
foreach name [lsort [array names owner]] {
  if {$owner($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] of [array size owner] scan flops are on no chain, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# STIL
# ----------------------------------------------------------------------------

proc quoted {names} {
  return [join [lmap name $names {format {"%s"} $name}] " + "]
}

set test_pins {clk rst_n test_mode scan_en jtag_trst_n}
set scan_inputs [lmap chain $chains {lindex $chain 0}]
set scan_outputs [lmap chain $chains {lindex $chain 1}]

# jtag_trst_n is held low because the TAP is not scanned. Held in
# Test-Logic-Reset, its outputs into the core stay at their reset values.
set setup {"test_mode" = 1; "scan_en" = 1; "rst_n" = 1; "jtag_trst_n" = 0;}

set text "STIL 1.0;\n\n"
append text "Header {\n"
append text "    Title \"[$block getName] scan description\";\n"
append text "    Source \"$database\";\n"
append text "    Ann {* Written by scripts/views/scan_description.tcl. *}\n"
append text "}\n\n"

append text "Signals {\n"
foreach name $test_pins {
  append text [format "    %-15s In;\n" "\"$name\""]
}
foreach name $scan_inputs {
  append text [format "    %-15s In { ScanIn; }\n" "\"$name\""]
}
foreach name $scan_outputs {
  append text [format "    %-15s Out { ScanOut; }\n" "\"$name\""]
}
append text "}\n\n"

append text "SignalGroups {\n"
append text "    \"test_pins\"    = '[quoted $test_pins]';\n"
append text "    \"scan_inputs\"  = '[quoted $scan_inputs]';\n"
append text "    \"scan_outputs\" = '[quoted $scan_outputs]';\n"
append text "    \"all_inputs\"   = '\"test_pins\" + \"scan_inputs\"';\n"
append text "    \"all_outputs\"  = '\"scan_outputs\"';\n"
append text "}\n\n"

append text "ScanStructures {\n"
set index 0
foreach chain $chains {
  lassign $chain scan_in scan_out inverted cells
  append text "    ScanChain \"chain$index\" {\n"
  append text "        ScanLength      [llength $cells];\n"
  append text "        ScanIn          \"$scan_in\";\n"
  append text "        ScanOut         \"$scan_out\";\n"
  append text "        ScanInversion   $inverted;\n"
  append text "        ScanEnable      \"scan_en\";\n"
  append text "        ScanMasterClock \"clk\";\n"
  append text "        ScanCells\n"
  foreach cell $cells {
    lassign $cell name flip
    append text "            [expr {$flip ? "!" : " "}] \"$name\"\n"
  }
  append text "        ;\n"
  append text "    }\n"
  incr index
}
append text "}\n\n"

# Inputs change at the falling clk edge that starts the period, clk rises at
# 20 ns, and the outputs are strobed 10 ns into the next period.
append text "Timing {\n"
append text "    WaveformTable \"shift\" {\n"
append text "        Period '40ns';\n"
append text "        Waveforms {\n"
append text "            \"all_inputs\"  { 01  { '0ns' D/U; } }\n"
append text "            \"clk\"         { P   { '0ns' D; '20ns' U; } }\n"
append text "            \"all_outputs\" { LHX { '0ns' X; '10ns' L/H/X; } }\n"
append text "        }\n"
append text "    }\n"
append text "}\n\n"

append text "Procedures {\n"
append text "    \"load_unload\" {\n"
append text "        W \"shift\";\n"
append text "        C { $setup \"clk\" = 0; \"all_outputs\" = \\r$chain_count X; }\n"
append text "        Shift { V { \"clk\" = P; \"scan_inputs\" = \\r$chain_count #; \"scan_outputs\" = \\r$chain_count #; } }\n"
append text "    }\n"
append text "}\n\n"

append text "MacroDefs {\n"
append text "    \"test_setup\" {\n"
append text "        W \"shift\";\n"
append text "        V { $setup \"clk\" = 0; \"scan_inputs\" = \\r$chain_count 0; \"all_outputs\" = \\r$chain_count X; }\n"
append text "    }\n"
append text "}\n"

set channel [open $output.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $output.tmp $output

set lengths [lmap chain $chains {llength [lindex $chain 3]}]
puts "SCAN DESCRIPTION: $output, $chain_count chains of [join $lengths {, }] cells, [array size owner] scan flops"
