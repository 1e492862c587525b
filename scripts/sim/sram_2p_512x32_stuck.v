// ============================================================================
// sram_2p_512x32_stuck.v
// 512x32 two-port macro with one stuck bit
// ============================================================================

// Parameters, pins and core from sram_stuck.v, compiled ahead of this file
module RM_IHPSG13_2P_512x32_c2_bm_bist
  `SRAM_2P_STUCK(9, 32, 9'h000, 0)
endmodule
