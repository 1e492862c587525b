# ============================================================================
# gpl_post.tcl
# Coefficient select beside the butterfly, scan chains
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Coefficient select
# ----------------------------------------------------------------------------

# Global placement put the coefficient mux of the butterfly in the replica
# channel, next to the replica read registers, so its select from fft_ctrl
# ran north past the replica and twiddle macros and its outputs ran back
# south to the coefficient registers (run 012). Every gate that the fft_ctrl
# registers reach in the fan-in of those registers is moved here onto the
# registers that it feeds, and detailed placement settles it there. The
# replica words then cross the macros once, from register and replica_store
# outputs that the resizer can buffer.
proc is_start {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match PAD* [$master getType]] ||
        [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]}
}

# Each butterfly has 32 coefficient registers. The second butterfly of the
# two-butterfly part stands in a generate block (u_core.g_second.u_butterfly1),
# so the pattern allows a level between u_core and the butterfly, and the
# part's configuration gives the count in COEF_REGISTERS (32 by default).
# Fewer registers than that means a butterfly that the pattern missed, whose
# coefficient select the placer would then be left to place.
set coef_expected [expr {[info exists ::env(COEF_REGISTERS)] ? $::env(COEF_REGISTERS) : 32}]
set coef_registers {}
foreach inst [$block getInsts] {
  if {[string match u_core.*u_butterfly*.coef* [$inst getName]] && [is_start $inst]} {
    lappend coef_registers $inst
  }
}
if {[llength $coef_registers] != $coef_expected} {
  utl::error FLW 934 "Found [llength $coef_registers] butterfly coefficient registers where the part has $coef_expected."
}

# Fan-in of each register, kept per register so that a gate goes to the
# registers that it feeds.
set cone {}
set select_nets {}
foreach register $coef_registers {
  set pending [list [[$register findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_start $inst]} {
        if {[string match u_core.u_fft_ctrl.* [$inst getName]]} { dict set select_nets [$net getName] $net }
        continue
      }
      dict lappend cone [$inst getName] $register
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
}

# Gates reached from the fft_ctrl registers within that fan-in.
set selected {}
set pending [dict values $select_nets]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $cone [$inst getName]] || [dict exists $selected [$inst getName]]} continue
    dict set selected [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

set moved_length 0.0
dict for {name inst} $selected {
  set registers [lsort -unique [dict get $cone $name]]
  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  set x [expr {round($x / [llength $registers])}]
  set y [expr {round($y / [llength $registers])}]
  lassign [$inst getLocation] old_x old_y
  set moved_length [expr {$moved_length + hypot($x - $old_x, $y - $old_y) / $dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 935 [format "Coefficient select: %d gates moved onto %d registers, %.0f um on average." \
  [dict size $selected] [llength $coef_registers] \
  [expr {[dict size $selected] ? $moved_length / [dict size $selected] : 0}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
