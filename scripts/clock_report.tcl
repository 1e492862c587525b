# ============================================================================
# clock_report.tcl
# Clock slew, arrival spread and SRAM lead of a routed database
# ============================================================================

# One corner and one mode a session, because with several corners loaded
# the timer mixes their latencies.
set root [file dirname [file dirname [file normalize [info script]]]]
set name "$::env(CLOCK_MODE)/$::env(CLOCK_CORNER)"
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.150}]

foreach variable {CLOCK_LIBS CLOCK_ODB CLOCK_SDC CLOCK_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  clock/$name  $variable is not set"
    exit 1
  }
}
foreach path [concat $::env(CLOCK_LIBS) $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)] {
  if {![file readable $path]} {
    puts "FAIL  clock/$name  $path cannot be read"
    exit 1
  }
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]
source [file join $root flow clock_slew.tcl]

set block [ord::get_db_block]

proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# ----------------------------------------------------------------------------
# Register clock slew
# ----------------------------------------------------------------------------

lassign [worst_clock_slew] worst count
if {$count == 0} {
  puts "FAIL  slew/$name  no register clock pin found"
  exit 1
}
set status [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%-5s slew/%s  worst %.1f ps of %d register clock pins (at most %.0f ps)" \
  $status $name [expr {1000 * $worst}] $count [expr {1000 * $limit}]]

# ----------------------------------------------------------------------------
# Register arrivals and SRAM lead
# ----------------------------------------------------------------------------

# The core tree starts at clk_core and passes buffers, inverters and the
# clock gates. Registers behind the gates count towards the mean.
set pending [list [$block findNet clk_core]]
set seen {}
set arrivals {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set value [arrival $iterm]
      if {$value ne ""} { lappend arrivals $value }
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
              [string match sg13g2_slgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
if {[llength $arrivals] == 0} {
  puts "FAIL  arrival/$name  no register on the clk_core tree"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "INFO  arrival/%s  %d registers from %.3f to %.3f ns, mean %.3f ns" $name [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set leads {}
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set value [arrival $iterm]
    if {$value eq ""} {
      puts "FAIL  lead/$name  [$inst getName]/[[$iterm getMTerm] getName] has no arrival"
      exit 1
    }
    lappend leads [expr {$mean - $value}]
  }
  if {[llength $leads] == 0} continue
  puts [format "INFO  lead/%s  %s %.3f to %.3f ns ahead of the register mean on %d clock pins" $name \
    [$inst getName] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
}
exit [expr {$status eq "PASS" ? 0 : 1}]
