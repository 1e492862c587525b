# ============================================================================
# netsim.tcl
# Shared steps of the Icarus simulations
# ============================================================================

namespace eval netsim {
  variable root  [file normalize [file join [file dirname [info script]] .. ..]]
  variable here  [file normalize [file dirname [info script]]]
  variable build [file join $root build netsim]
  variable check ""
  variable started 0
  variable top ""
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc netsim::start {name} {
  variable check $name
  variable started [clock milliseconds]
  variable build
  variable root
  cd $root
  file mkdir $build
}

proc netsim::elapsed {} {
  variable started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc netsim::fail {message} {
  variable check
  puts "$check FAIL: $message ([elapsed])"
  exit 1
}

proc netsim::pass {message} {
  variable check
  puts "$check PASS: $message ([elapsed])"
  exit 0
}

proc netsim::note {message} {
  variable check
  puts "$check: $message"
}

# ----------------------------------------------------------------------------
# Tools and kit files
# ----------------------------------------------------------------------------

proc netsim::tool {name} {
  set path [auto_execok $name]
  if {$path eq ""} {
    fail "$name is not installed"
  }
  return [lindex $path 0]
}

proc netsim::kit_file {relative} {
  global env
  if {![info exists env(PDK_ROOT)] || $env(PDK_ROOT) eq ""} {
    fail "PDK_ROOT is not set"
  }
  set path [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref $relative]
  if {![file readable $path]} {
    fail "kit file $path cannot be read"
  }
  return $path
}

# Kit models, read where the PDK installs them. The SRAM models are taken in
# their timed form, because its 1 ns read delay keeps the read data clear of
# the capturing edge.
proc netsim::kit_models {{skip {}}} {
  set files {}
  foreach relative {
    sg13g2_stdcell/verilog/sg13g2_stdcell.v
    sg13g2_stdcell/verilog/sg13g2_udp.v
    sg13g2_io/verilog/sg13g2_io.v
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  } {
    lappend files [kit_file $relative]
  }
  foreach macro {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
  } {
    if {$macro ni $skip} {
      lappend files [kit_file sg13g2_sram/verilog/$macro.v]
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Commands with a time limit
# ----------------------------------------------------------------------------

proc netsim::run {log seconds args} {
  set status [catch {exec [tool timeout] $seconds {*}$args >& $log} message options]
  set code 0
  if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    } else {
      fail "[lindex $args 0] did not start: $message"
    }
  }
  if {$code == 124} {
    fail "[file tail [lindex $args 0]] timed out after $seconds s (see $log)"
  }
  return $code
}

proc netsim::read_text {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc netsim::write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A database is written out as Verilog by OpenROAD. A Verilog netlist is
# taken as it is.
proc netsim::netlist {design} {
  variable build
  if {$design eq ""} {
    fail "no netlist or database given"
  }
  if {![file readable $design]} {
    fail "$design cannot be read"
  }
  switch -- [file extension $design] {
    .v {
      return [file normalize $design]
    }
    .odb {
      set netlist [file join $build [file rootname [file tail $design]].v]
      set script [file join $build write_netlist.tcl]
      write_text $script "read_db [file normalize $design]\nwrite_verilog $netlist\n"
      file delete $netlist
      set log [file join $build write_netlist.log]
      if {[run $log 120 [tool openroad] -no_splash -exit $script] != 0 || ![file exists $netlist]} {
        fail "OpenROAD did not write a netlist from $design (see $log)"
      }
      return $netlist
    }
    default {
      fail "$design is neither a Verilog netlist nor an OpenROAD database"
    }
  }
}

# The netlist is read into arrays: master of each instance, net on each
# instance pin, and the pins on each net. Bus pins of the macros are skipped.
proc netsim::read_netlist {path} {
  variable master
  variable pin_net
  variable net_pins
  variable ports
  variable top
  array unset master
  array unset pin_net
  array unset net_pins
  set ports {}

  set text [read_text $path]
  set modules 0
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*.*?\*\)} $text {} text
  set count 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} continue

    if {[regexp {^module\s+([^\s(]+)} $statement -> top]} {
      incr modules
      continue
    }
    if {[regexp {^wire\s} $statement]} continue
    if {[regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)$} $statement -> direction range name]} {
      if {$range eq ""} {
        lappend ports $name
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
      continue
    }
    if {[regexp {^assign\s} $statement]} {
      if {![regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} continue
      regsub {^\\} $target {} target
      regsub {^\\} $source {} source
      set instance "assign:$target"
      set master($instance) assign
      set pin_net($instance,X) $target
      set pin_net($instance,A) $source
      lappend net_pins($target) [list $instance X]
      lappend net_pins($source) [list $instance A]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
      fail "unparsed netlist statement: [string range $statement 0 120]"
    }
    regsub {^\\} $instance {} instance
    set master($instance) $cell
    incr count
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}\s]*)\s*\)} $connections] {
      set net [string trim $net]
      regsub {^\\} $net {} net
      if {$net eq ""} continue
      set pin_net($instance,$pin) $net
      lappend net_pins($net) [list $instance $pin]
    }
  }
  if {$modules != 1} {
    fail "$path holds $modules modules, and a flat netlist is needed"
  }
  if {$count == 0} {
    fail "no instances in $path"
  }
  return $count
}

proc netsim::loads {net} {
  variable net_pins
  if {[info exists net_pins($net)]} {
    return $net_pins($net)
  }
  return {}
}

proc netsim::instances_of {pattern} {
  variable master
  set found {}
  foreach instance [array names master] {
    if {[string match $pattern $master($instance)]} {
      lappend found $instance
    }
  }
  return [lsort $found]
}

# ----------------------------------------------------------------------------
# Flip-flop clock-to-Q delay
# ----------------------------------------------------------------------------

# The kit's cell models have no delays. Icarus then orders the events of one
# clock edge so that a flip-flop a few buffers further down a clock tree can
# take the new Q of its neighbour, and shifted bits are lost. Every
# flip-flop of the kit library (found from the ff groups of the Liberty file)
# is therefore annotated with a 100 ps clock-to-Q delay from SDF. Icarus cannot
# address the flat netlist's dotted instance names from an SDF file, so each
# instance is annotated from its own scope with a one-cell SDF file.
proc netsim::flop_cells {} {
  set liberty [kit_file sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  set cells {}
  set latches {}
  set depth 0
  set cell ""
  set in_test 0
  foreach line [split [read_text $liberty] "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set clock ""
      set outputs {}
      set kind ""
      set pin ""
    }
    if {$cell ne "" && $depth >= 2} {
      if {[regexp {^\s*test_cell\s*\(} $line]} {
        set in_test $depth
      }
      if {!$in_test} {
        if {$depth == 2 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
          set pin $name
        }
        if {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
          lappend outputs $pin
        }
        if {$depth == 2 && [regexp {^\s*ff\s*\(} $line]} {
          set kind ff
        }
        if {$depth == 2 && [regexp {^\s*latch\s*\(} $line] && $kind eq ""} {
          set kind latch
        }
        if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
          set kind gate
        }
        if {$kind eq "ff" && [regexp {^\s*clocked_on\s*:\s*"([^"]+)"} $line -> clock]} {
          set clock [string trim $clock]
        }
      }
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$in_test && $depth <= $in_test} {
      set in_test 0
    }
    if {$cell ne "" && $depth == 1} {
      if {$kind eq "ff"} {
        if {![regexp {^!?\w+$} $clock]} {
          fail "clock of $cell not understood: $clock"
        }
        dict set cells $cell [list $clock [lsort -unique $outputs]]
      } elseif {$kind eq "latch"} {
        lappend latches $cell
      }
      set cell ""
    }
  }
  if {[dict size $cells] == 0} {
    fail "no flip-flops found in $liberty"
  }
  return [list $cells $latches]
}

proc netsim::annotate_flops {include} {
  variable build
  variable master
  lassign [flop_cells] cells latches
  set sdf_dir [file join $build sdf]
  file mkdir $sdf_dir
  set lines {}
  set count 0
  foreach instance [lsort [array names master]] {
    set cell $master($instance)
    if {$cell in $latches} {
      fail "latch cell $cell ($instance) has no clock-to-Q annotation"
    }
    if {![dict exists $cells $cell]} continue
    set sdf [file join $sdf_dir $cell.sdf]
    if {![info exists written($cell)]} {
      set written($cell) 1
      lassign [dict get $cells $cell] clock outputs
      set edge posedge
      if {[string index $clock 0] eq "!"} {
        set edge negedge
        set clock [string range $clock 1 end]
      }
      set paths ""
      foreach output $outputs {
        append paths "\n      (IOPATH ($edge $clock) $output (0.1) (0.1))"
      }
      write_text $sdf "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (TIMESCALE 1ns)\n  (CELL\n    (CELLTYPE \"$cell\")\n    (INSTANCE)\n    (DELAY (ABSOLUTE$paths))))\n"
    }
    lappend lines "  \$sdf_annotate(\"$sdf\", dut.\\$instance );"
    incr count
  }
  write_text $include "[join $lines \n]\n"
  return $count
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Icarus 13 is needed, because earlier releases leave the delayed signals of
# the kit models' timing checks undriven, and every flip-flop stays unknown.
proc netsim::icarus {} {
  set compiler [tool iverilog]
  if {[catch {exec $compiler -V 2>@1} banner] && ![string match "Icarus*" $banner]} {
    fail "$compiler does not run: $banner"
  }
  if {![regexp {version (\d+)\.} $banner -> major] || $major < 13} {
    fail "Icarus Verilog 13 or later is needed, found: [lindex [split $banner \n] 0]"
  }
  return $compiler
}

# The bench prints BENCH PASS as its last line, or BENCH FAIL lines. The
# kit models give notes on specify blocks that Icarus ignores, which are
# kept in the compile log.
proc netsim::compile {name files options} {
  variable build
  set image [file join $build $name.vvp]
  set log [file join $build $name.compile.log]
  file delete $image
  if {[run $log 120 [icarus] -g2012 -gspecify -o $image {*}$options {*}$files] != 0} {
    set lines [split [read_text $log] "\n"]
    set errors [lsearch -all -inline -not [lsearch -all -inline -regexp $lines {error|Error}] {*error(s)*}]
    if {[llength $errors] == 0} {
      set errors [lsearch -all -inline -not [lsearch -all -inline $lines {*sorry*}] {*ifnone*}]
    }
    fail "$name does not compile: [lindex $errors 0] (see $log)"
  }
  return $image
}

# Runs are started as pipes, so that two can go on at once.
proc netsim::launch {image seconds {plusargs {}}} {
  return [open "|[list [tool timeout] $seconds [tool vvp] -n $image {*}$plusargs] 2>@1" r]
}

proc netsim::collect {name channel seconds} {
  variable build
  set log [file join $build $name.log]
  set text [read $channel]
  write_text $log $text
  set code 0
  if {[catch {close $channel} message options]} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] ne "CHILDSTATUS"} {
      fail "$name did not run: $message"
    }
    set code [lindex $error_code 2]
  }
  if {$code == 124} {
    fail "$name timed out after $seconds s (see $log)"
  }
  set lines [lsearch -all -inline -not [split [string trimright $text] "\n"] {*\$finish called*}]
  set problems [lsearch -all -inline -regexp $lines {SDF ERROR|SDF WARNING|BENCH FAIL|Assertion|ERROR}]
  if {$code != 0} {
    fail "$name ended with code $code: [lindex $problems 0] (see $log)"
  }
  if {[llength $problems] > 0} {
    foreach line [lrange $problems 0 7] {
      note $line
    }
    fail "$name: [llength $problems] failure lines (see $log)"
  }
  if {[lindex $lines end] ne "BENCH PASS"} {
    fail "$name did not finish with BENCH PASS (see $log)"
  }
  return $lines
}

proc netsim::simulate {name files options seconds {plusargs {}}} {
  set image [compile $name $files $options]
  return [collect $name [launch $image $seconds $plusargs] $seconds]
}

# ----------------------------------------------------------------------------
# Parallel jobs
# ----------------------------------------------------------------------------

# A queued job is a command with a time limit, the cores it takes and a
# callback, which is called with the exit code and the output once the job
# ends and may queue more jobs. Jobs start in queue order while their cores
# fit within job_cores, which NETSIM_CORES can lower on a shared machine.
namespace eval netsim {
  variable job_cores [expr {[info exists ::env(NETSIM_CORES)] ? $::env(NETSIM_CORES) : 8}]
  variable job_queue {}
  variable job_running {}
}

proc netsim::queue {seconds cores command callback} {
  variable job_queue
  lappend job_queue [list $seconds $cores $command $callback]
}

proc netsim::job_start {} {
  variable job_cores
  variable job_queue
  variable job_running
  variable job_output
  variable job_taken
  while {[llength $job_queue] > 0} {
    lassign [lindex $job_queue 0] seconds cores command callback
    set busy 0
    foreach channel $job_running {
      incr busy $job_taken($channel)
    }
    if {$busy + $cores > $job_cores} break

    set job_queue [lrange $job_queue 1 end]
    set channel [open "|[list [tool timeout] $seconds {*}$command] 2>@1" r]
    fconfigure $channel -blocking 0
    set job_output($channel) ""
    set job_taken($channel) $cores
    lappend job_running $channel
    fileevent $channel readable [list netsim::job_read $channel $callback]
  }
}

proc netsim::job_read {channel callback} {
  variable job_running
  variable job_output
  variable job_taken
  append job_output($channel) [read $channel]
  if {![eof $channel]} return

  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel} message options]} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    } else {
      set code -1
      append job_output($channel) "\n$message"
    }
  }
  set output $job_output($channel)
  unset job_output($channel) job_taken($channel)
  set job_running [lsearch -all -inline -not -exact $job_running $channel]
  if {[catch {{*}$callback $code $output} message]} {
    job_stop
    fail "job callback failed: $message"
  }
  job_start
}

# Ends the running jobs through their own timeout processes, which pass the
# signal on to the tool.
proc netsim::job_stop {} {
  variable job_running
  variable job_queue
  set job_queue {}
  foreach channel $job_running {
    foreach process [pid $channel] {
      catch {exec kill $process}
    }
  }
  set job_running {}
}

proc netsim::drain {} {
  variable job_running
  job_start
  while {[llength $job_running] > 0} {
    vwait netsim::job_running
  }
}
