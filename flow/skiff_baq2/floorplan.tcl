# ============================================================================
# floorplan.tcl
# Macro arrangement of skiff_baq2
# ============================================================================

source [file join [file dirname [info script]] .. floorplan_start.tcl]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set ring0    [find_macro *u_ring0*]
set ring1    [find_macro *u_ring1*]
set bank0    [find_macro *u_bank0*]
set bank1    [find_macro *u_bank1*]
set bank2    [find_macro *u_bank2*]
set bank3    [find_macro *u_bank3*]
set replica0 [find_macro *u_replica0*]
set replica1 [find_macro *u_replica1*]
set twiddle  [find_macro *u_twiddle*]
set stats    [find_macro *u_stats*]
set outbuf   [find_macro *u_outbuf*]
if {[dict size $srams] != 11} {
  utl::error FLW 912 "Expected 11 macros, found [dict size $srams]."
}

# R0 faces the pins south and MX faces them north, as in skiff_baq.
set halo 20.0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set notch_bottom [expr {$notch_y - $core_y0}]

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------

# Ring pair at the southwest, facing the adc_rx channel.
set ring_channel 50.0
place_sram $ring1 0 0 MX
set ring0_y [expr {[height $ring1] + 2 * $halo + $ring_channel}]
place_sram $ring0 0 $ring0_y R0
set ring_top [expr {$ring0_y + [height $ring0]}]

# Replica pair against the north edge, facing the replica channel.
set replica_channel 40.0
set replica0_y [expr {$core_height - [height $replica0]}]
set replica1_y [expr {$replica0_y - 2 * $halo - $replica_channel - [height $replica1]}]
place_sram $replica0 0 $replica0_y R0
place_sram $replica1 0 $replica1_y MX

# Banks 0 and 1 face the butterfly bar from below and above.
set bank0_y [expr {$ring_top + 2 * $halo}]
set bank1_y [expr {$replica1_y - 2 * $halo - [height $bank1]}]
place_sram $bank0 0 $bank0_y MX
place_sram $bank1 0 $bank1_y R0

# ----------------------------------------------------------------------------
# East column
# ----------------------------------------------------------------------------

# Statistics pair at the southeast, below the link pads.
set stats_channel 100.0
set pair_x [expr {$core_width - [width $outbuf]}]
place_sram $outbuf $pair_x 0 MX
set stats_y [expr {[height $outbuf] + 2 * $halo + $stats_channel}]
place_sram $stats $pair_x $stats_y R0
set pair_top [expr {$stats_y + [height $stats]}]

# Only four macros can face the bar at this width, so the twiddle table
# stands on the statistics pair and faces a channel of its own under the
# back of bank 2. Its read registers stay as close to the bar as that allows.
set twiddle_channel 40.0
set twiddle_x [expr {$core_width - [width $twiddle]}]
set twiddle_y [expr {$pair_top + 2 * $halo}]
place_sram $twiddle $twiddle_x $twiddle_y MX

# Banks 2 and 3 face the bar from below and above, bank 3 under the notch.
set bank_x [expr {$core_width - [width $bank2]}]
set bank2_y [expr {$twiddle_y + [height $twiddle] + 2 * $halo + $twiddle_channel}]
set bank3_y [expr {$notch_bottom - [height $bank3]}]
place_sram $bank2 $bank_x $bank2_y MX
place_sram $bank3 $bank_x $bank3_y R0

# ----------------------------------------------------------------------------
# Bar and spine
# ----------------------------------------------------------------------------

# The butterflies take the bar between the bank rows. Its two halves differ
# in height, and the spine between the columns joins them. Each half, with
# half the spine, must hold one butterfly and two banks' registers at the
# density of the butterfly channel of skiff_baq. The doubled crossbar buses
# run north to south in the spine, which keeps twice its 80 um bus gap.
proc macro_edge {inst side} {
  set box [$inst getBBox]
  expr {[$box $side] / 1000.0}
}
set west_bar [expr {[macro_edge $bank1 yMin] - [macro_edge $bank0 yMax] - 2 * $halo}]
set east_bar [expr {[macro_edge $bank3 yMin] - [macro_edge $bank2 yMax] - 2 * $halo}]
set spine [expr {[macro_edge $bank2 xMin] - [macro_edge $bank0 xMax] - 2 * $halo}]
set column [expr {[width $bank0] + $halo}]
set west_rows [expr {($column + $spine / 2) * $west_bar}]
set east_rows [expr {$column * $east_bar + $spine / 2 * $west_bar}]
if {min($west_rows, $east_rows) < 329845} {
  utl::error FLW 913 [format "Butterfly bar halves of %.0f and %.0f um2 where each needs 329845 um2." \
    $west_rows $east_rows]
}
if {$spine < 160.0} {
  utl::error FLW 914 [format "Spine of %.1f um is below 160 um." $spine]
}
utl::info FLW 915 [format "Channels: ring %.1f, statistics %.1f, twiddle %.1f, replica %.1f, bar %.1f west and %.1f east, spine %.1f um." \
  $ring_channel $stats_channel $twiddle_channel $replica_channel $west_bar $east_bar $spine]
utl::info FLW 916 [format "Bar halves: %.0f um2 west and %.0f um2 east with half the spine each." $west_rows $east_rows]

# The rows between the replica stack and the notch carry the replica buses
# down to the spine. Left open, they took most of the second butterfly out
# of the bar, and capped at 20% they still held 14% of it (run 022), so
# global placement may fill them to 10% only.
set north_cap 10
set north_x [expr {[macro_edge $replica1 xMax] + $halo}]
set north_y [macro_edge $bank1 yMin]
create_blockage -region [list $north_x $north_y $notch_x $core_y1] -max_density $north_cap

# The twiddle words leave their channel westwards along its rows. Left open,
# the channel took the coder and the rows by its west mouth kept the last
# overflow of global routing (runs 022 and 027), so global placement may
# fill it to 20%, about twice the twiddle read registers.
set twiddle_cap 20
set twiddle_rows [list [expr {[macro_edge $twiddle xMin] - $halo}] [expr {[macro_edge $twiddle yMax] + $halo}] \
                       $core_x1 [expr {[macro_edge $bank2 yMin] - $halo}]]
create_blockage -region $twiddle_rows -max_density $twiddle_cap

source [file join [file dirname [info script]] .. floorplan_finish.tcl]
