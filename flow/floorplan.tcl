# ============================================================================
# floorplan.tcl
# Notch, macros, scan registers and tie cells
# ============================================================================

# The notch, the macro lookup, the halos, scan and tie cells are shared with
# the two-butterfly part. ORFS sources this file inside a procedure, and the
# files sourced here run in the same scope.
source [file join [file dirname [info script]] floorplan_start.tcl]

# ----------------------------------------------------------------------------
# Macro arrangement of skiff_baq
# ----------------------------------------------------------------------------

set ring0    [find_macro *u_ring0*]
set ring1    [find_macro *u_ring1*]
set bank0    [find_macro *u_bank0*]
set bank1    [find_macro *u_bank1*]
set replica0 [find_macro *u_replica0*]
set replica1 [find_macro *u_replica1*]
set twiddle  [find_macro *u_twiddle*]
set stats    [find_macro *u_stats*]
set outbuf   [find_macro *u_outbuf*]
if {[dict size $srams] != 9} {
  utl::error FLW 912 "Expected 9 macros, found [dict size $srams]."
}

# Every pin of these macros is on the south edge of the master, so R0 faces
# the pins south and MX faces them north.
set halo 20.0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set notch_left [expr {$notch_x - $core_x0}]
set notch_bottom [expr {$notch_y - $core_y0}]

# Ring column at the southwest, both macros facing the adc_rx channel.
set ring_channel 50.0
place_sram $ring1 0 0 MX
set ring0_y [expr {[height $ring1] + 2 * $halo + $ring_channel}]
place_sram $ring0 0 $ring0_y R0
set ring_top [expr {$ring0_y + [height $ring0]}]

# Statistics and output buffer at the southeast, below the link pads.
set stats_channel 100.0
set pair_x [expr {$core_width - [width $outbuf]}]
place_sram $outbuf $pair_x 0 MX
set stats_y [expr {[height $outbuf] + 2 * $halo + $stats_channel}]
place_sram $stats $pair_x $stats_y R0
set pair_top [expr {$stats_y + [height $stats]}]

# Working banks against the east edge between the statistics pair and the
# notch, the lower one facing up and the upper one facing down into the
# butterfly bar, which takes the height that is left.
set bank_x [expr {$core_width - [width $bank0]}]
set lower_y [expr {$pair_top + 2 * $halo}]
set upper_y [expr {$notch_bottom - [height $bank1]}]
set bar [expr {$upper_y - $lower_y - [height $bank0] - 2 * $halo}]
if {$bar < 150.0} {
  utl::error FLW 913 "Butterfly bar of [format %.1f $bar] um is below 150 um."
}
place_sram $bank0 $bank_x $lower_y MX
place_sram $bank1 $bank_x $upper_y R0

# Replicas and twiddle table against the north edge, west of the banks and
# the notch, above the ring column. The replicas face the channel between
# them and the twiddle table faces south, into the channel that leads to the
# west end of the bar. Macros block Metal2 to Metal4, so the replica and
# twiddle buses run south through the gap left between stack and banks.
set north_channel 40.0
set bus_gap 80.0
set stack_right [expr {min($notch_left, $bank_x - 2 * $halo - $bus_gap)}]
set stack_x [expr {$stack_right - [width $replica0]}]
set replica0_y [expr {$core_height - [height $replica0]}]
set replica1_y [expr {$replica0_y - 2 * $halo - $north_channel - [height $replica1]}]
set twiddle_y [expr {$replica1_y - 2 * $halo - [height $twiddle]}]
place_sram $replica0 $stack_x $replica0_y R0
place_sram $replica1 $stack_x $replica1_y MX
place_sram $twiddle $stack_x $twiddle_y R0
set twiddle_channel [expr {$twiddle_y - $ring_top - 2 * $halo}]
if {$twiddle_channel < 40.0} {
  utl::error FLW 914 "Twiddle channel of [format %.1f $twiddle_channel] um is below 40 um."
}
utl::info FLW 915 [format "Channels: ring %.1f, statistics %.1f, bar %.1f, twiddle %.1f, replica %.1f um." \
  $ring_channel $stats_channel $bar $twiddle_channel $north_channel]

source [file join [file dirname [info script]] floorplan_finish.tcl]
