# ============================================================================
# mbist_skiff_baq2.tcl
# Macro table of the MBIST run for skiff_baq2
# ============================================================================

# The four working banks are 256-word macros on select bits 2 to 5, so their
# stuck bits lie below word 256. The stuck bits sit at both ends of the
# address range and of the word, at 0 and at 1.
#   bit instance                                      word  bit  value
set macros {
    0  u_core.u_input_ring.u_ring0.u_macro              0    0    1
    1  u_core.u_input_ring.u_ring1.u_macro            511   31    0
    2  u_core.u_bank_array.g_banks.u_bank0.u_macro    165   17    1
    3  u_core.u_bank_array.g_banks.u_bank1.u_macro    255    6    0
    4  u_core.u_bank_array.g_banks.u_bank2.u_macro      0   31    1
    5  u_core.u_bank_array.g_banks.u_bank3.u_macro    128    0    0
    6  u_core.u_replica_store.u_replica0.u_macro      256   63    1
    7  u_core.u_replica_store.u_replica1.u_macro      255    0    0
    8  u_core.u_twiddle_table.u_twiddle.u_macro        90   37    1
    9  u_core.u_baq_stats.u_stats.u_macro             255   31    0
   10  u_core.u_out_buffer.u_outbuf.u_macro             0    1    1
}
set empty_bits {}
