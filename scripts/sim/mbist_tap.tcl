# ============================================================================
# mbist_tap.tcl
# Memory BIST through the TAP, with a stuck bit in each macro
# ============================================================================

# Usage: tclsh mbist_tap.tcl [-bad] <netlist or database> [work folder]
source [file join [file dirname [info script]] netsim.tcl]
set bad 0
if {[lindex $argv 0] eq "-bad"} {
  set bad 1
  set argv [lrange $argv 1 end]
}
set netsim::build [file normalize [file join $netsim::root build netsim-mbist]]
if {[llength $argv] > 1} {
  set netsim::build [file normalize [lindex $argv 1]]
}
netsim::start MBIST

set netlist [netsim::netlist [lindex $argv 0]]
set instances [netsim::read_netlist $netlist]
netsim::note "netlist $netlist, $instances instances"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The part's table gives each macro its select bit and stuck bit, and names
# the select bits that have no macro.
set table [file join $netsim::here mbist_$netsim::top.tcl]
if {![file readable $table]} {
  netsim::fail "no macro table for $netsim::top ($table)"
}
source $table

set stuck_models {
  RM_IHPSG13_2P_512x32_c2_bm_bist sram_2p_512x32_stuck.v
  RM_IHPSG13_2P_256x32_c2_bm_bist sram_2p_256x32_stuck.v
  RM_IHPSG13_1P_512x64_c2_bm_bist sram_1p_512x64_stuck.v
  RM_IHPSG13_1P_256x64_c2_bm_bist sram_1p_256x64_stuck.v
}

# The netlist must hold exactly the macros of the table
set listed {}
foreach {bit instance word stuck_bit value} $macros {
  if {![info exists netsim::master($instance)]} {
    netsim::fail "macro of select bit $bit ($instance) is not in the netlist"
  }
  set type($bit) $netsim::master($instance)
  if {![dict exists $stuck_models $type($bit)]} {
    netsim::fail "$instance is a $type($bit), which has no stuck model"
  }
  if {![regexp {_(\d+)x(\d+)_} $type($bit) -> words width] || $word >= $words || $stuck_bit >= $width} {
    netsim::fail "stuck bit of select bit $bit (word $word, bit $stuck_bit) lies outside the $type($bit)"
  }
  set name($bit) [lindex [split $instance .] end-1]
  set row($bit) [list $instance $word $stuck_bit $value]
  lappend listed $instance
}
foreach instance [netsim::instances_of RM_IHPSG13_*] {
  if {$instance ni $listed} {
    netsim::fail "macro $instance ($netsim::master($instance)) has no select bit"
  }
}
if {[lsort -integer [concat [array names row] $empty_bits]] ne {0 1 2 3 4 5 6 7 8 9 10}} {
  netsim::fail "the table does not give each of the 11 select bits once"
}

set flops [netsim::annotate_flops [file join $netsim::build mbist_annotate.svh]]

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A case is a name, the select bit whose macro holds the stuck bit, the bit
# whose stuck model is compiled in, and the FAIL bits expected. The stuck
# model replaces every instance of its type, and the defparams of the run
# switch the stuck bit on in the chosen instance only.
# With -bad the stuck bit goes to ring0 while FAIL bit 1 is expected, and the
# twiddle model is compiled without a stuck bit, so both runs must fail.
if {$bad} {
  set cases {
    ring0_for_ring1   0  0  0x002
    twiddle_unplanted {} 8  0x100
  }
} else {
  set cases {good {} {} 0x000}
  foreach bit [lsort -integer [array names row]] {
    lappend cases $name($bit) $bit $bit [format 0x%03x [expr {1 << $bit}]]
  }
}

# ----------------------------------------------------------------------------
# Checks of one case
# ----------------------------------------------------------------------------

# Every line of a compile log must be one of the kit model notes that Icarus
# gives on specify blocks. Anything else, such as a defparam whose scope is
# missing, fails the case.
proc compile_done {case code output} {
  global result seconds_run
  set folder [file join $netsim::build $case]
  netsim::write_text [file join $folder compile.log] $output
  if {$code == 124} {
    lappend result($case) "compile timed out"
    return
  }
  set kit [file normalize $::env(PDK_ROOT)]
  foreach line [split [string trimright $output] "\n"] {
    if {[regexp {^(\S+):\d+: (sorry: ifnone with an edge-sensitive path is not supported\.|warning: Timing checks are not supported\..*)$} $line -> file]
        && [string first $kit [file normalize $file]] == 0} continue
    lappend result($case) "compile: $line"
    break
  }
  if {$code != 0 && [llength $result($case)] == 0} {
    lappend result($case) "compile ended with code $code"
  }
  if {[llength $result($case)] > 0} return

  set expected $::expected_fail($case)
  netsim::queue $seconds_run 1 [list $::vvp -n [file join $folder mbist.vvp] +expect_fail=[format %03x $expected]] \
    [list run_done $case]
}

proc stuck_text {reports} {
  if {[llength $reports] == 0} {
    return "no macro"
  }
  set text {}
  foreach report $reports {
    lassign $report instance word bit value
    lappend text "$instance word $word bit $bit at $value"
  }
  return [join $text " and "]
}

proc run_done {case code output} {
  global result seen row seconds_run
  netsim::write_text [file join $netsim::build $case run.log] $output
  set expected $::expected_fail($case)
  set problems {}
  if {$code == 124} {
    lappend problems "timed out after $seconds_run s"
  } elseif {$code != 0} {
    lappend problems "vvp ended with code $code"
  }

  set status {}
  set stuck {}
  set ended 0
  foreach line [split [string trimright $output] "\n"] {
    if {[regexp {^status ([0-9a-fxz]{4}): FAIL ([0-9a-fxz]{3}), DONE (\S), RUNNING (\S), REFUSED (\S)$} $line -> word fail done running refused]} {
      lappend status [list $fail $done $running $refused]
    } elseif {[regexp {^STUCK mbist_tap_tb\.dut\.(\S+): word (\d+) bit (\d+) reads ([01])$} $line -> instance word bit value]} {
      lappend stuck [list $instance $word $bit $value]
    } elseif {[regexp {^run ended between -?\d+ and -?\d+ core cycles after Update-DR$} $line]} {
      incr ended
    } elseif {[regexp {^BENCH FAIL: (.*)$} $line -> message]} {
      lappend problems "bench: $message"
    } elseif {[regexp {^\S+:\d+: \$finish called at \d+ \(1ps\)$} $line]} {
      continue
    } elseif {$line ne "BENCH PASS"} {
      lappend problems "unparsed line: [string range $line 0 100]"
    }
  }

  # The stuck bit must be reported by the macro of the expected FAIL bit
  set wanted {}
  foreach bit [lsort -integer [array names row]] {
    if {$expected & (1 << $bit)} {
      lappend wanted $row($bit)
    }
  }
  if {$stuck ne $wanted} {
    if {[llength $stuck] == 0} {
      lappend problems "no stuck bit reported"
    } else {
      lappend problems "stuck bit reported in [stuck_text $stuck] where [stuck_text $wanted] is expected"
    }
  }

  set seen($case) ---
  if {[llength $status] != 1 || $ended != 1} {
    lappend problems "[llength $status] status lines and $ended run lines"
  } else {
    lassign [lindex $status 0] fail done running refused
    set seen($case) $fail
    if {![string is xdigit $fail] || [scan $fail %x] != $expected} {
      lappend problems "FAIL $fail where [format %03x $expected] is expected"
    }
    if {"$done$running$refused" ne "100"} {
      lappend problems "DONE $done, RUNNING $running, REFUSED $refused"
    }
  }
  if {[lsearch -glob $problems {bench:*}] < 0 && [lsearch -regexp [split $output \n] {^BENCH PASS$}] < 0} {
    lappend problems "no BENCH PASS"
  }
  lappend result($case) {*}$problems
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A compile counts as two cores, because the preprocessor and the compiler
# run side by side. A run takes about 130 s alone and up to 250 s beside
# seven others on a loaded machine.
set seconds_compile 300
set seconds_run 900
set icarus [netsim::icarus]
set vvp [netsim::tool vvp]
set common [list [file join $netsim::here mbist_tap_tb.sv] [file join $netsim::here bondpad_70x70.v] $netlist]

foreach {case planted model expected} $cases {
  set folder [file join $netsim::build $case]
  file mkdir $folder

  set plant {}
  if {$planted ne ""} {
    lassign $row($planted) instance word stuck_bit value
    foreach {parameter setting} [list PLANTED 1 STUCK_ADDRESS $word STUCK_BIT $stuck_bit STUCK_VALUE $value] {
      append plant [format "defparam dut.\\%s .%-13s = %s;\n" $instance $parameter $setting]
    }
  }
  netsim::write_text [file join $folder mbist_plant.svh] $plant

  if {$model eq ""} {
    set files [concat $common [netsim::kit_models]]
  } else {
    set files [concat $common [list [file join $netsim::here sram_stuck.v] \
                 [file join $netsim::here [dict get $stuck_models $type($model)]]] \
                 [netsim::kit_models $type($model)]]
  }
  set expected_fail($case) [expr {$expected}]
  set result($case) {}
  file delete [file join $folder mbist.vvp] [file join $folder compile.log] [file join $folder run.log]
  netsim::queue $seconds_compile 2 \
    [list $icarus -g2012 -gspecify -o [file join $folder mbist.vvp] -s mbist_tap_tb -DCHIP_TOP=$netsim::top \
       -I $folder -I $netsim::build {*}$files] \
    [list compile_done $case]
}
netsim::drain

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set failed {}
foreach {case planted model expected} $cases {
  if {$planted ne ""} {
    set macro "[lindex $row($planted) 0] ($type($planted))"
  } elseif {$model ne ""} {
    set macro "stuck model of $type($model), no stuck bit planted"
  } else {
    set macro "kit models, no stuck bit"
  }
  if {![info exists seen($case)]} {
    set seen($case) ---
  }
  netsim::note [format "%-17s expected %03x, seen %s  %s" $case [expr {$expected}] $seen($case) $macro]
  if {[llength $result($case)] > 0} {
    netsim::note "  $case: [join $result($case) {; }]"
    lappend failed "$case ([join $result($case) {; }])"
  }
}
if {[llength $failed] > 0} {
  netsim::fail "[llength $failed] of [expr {[llength $cases] / 4}] runs failed: [join $failed {, }]"
}

set named {}
foreach bit [lsort -integer [array names row]] {
  lappend named "bit $bit [lindex $row($bit) 0]"
}
set empty " Every select bit has a macro"
if {[llength $empty_bits] > 0} {
  set empty " Select bits [join $empty_bits { and }] have no macro"
}
netsim::pass "March C- through the TAP passes with no FAIL bit, and a stuck bit sets only its own\
  FAIL bit in each of the [llength $named] macros ([join $named {, }]).$empty ($flops flip-flops annotated)"
