# ============================================================================
# mbist_skiff_baq.tcl
# Macro table of the MBIST run for skiff_baq
# ============================================================================

# Select bits 4 and 5 belong to working banks 2 and 3, which one butterfly
# does not build. The stuck bits sit at both ends of the address range and
# of the word, at 0 and at 1.
#   bit instance                                      word  bit  value
set macros {
    0  u_core.u_input_ring.u_ring0.u_macro              0    0    1
    1  u_core.u_input_ring.u_ring1.u_macro            511   31    0
    2  u_core.u_bank_array.g_banks.u_bank0.u_macro    165   17    1
    3  u_core.u_bank_array.g_banks.u_bank1.u_macro    346    6    0
    6  u_core.u_replica_store.u_replica0.u_macro      256   63    1
    7  u_core.u_replica_store.u_replica1.u_macro      255    0    0
    8  u_core.u_twiddle_table.u_twiddle.u_macro        90   37    1
    9  u_core.u_baq_stats.u_stats.u_macro             255   31    0
   10  u_core.u_out_buffer.u_outbuf.u_macro             0    1    1
}
set empty_bits {4 5}
