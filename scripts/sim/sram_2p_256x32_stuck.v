// ============================================================================
// sram_2p_256x32_stuck.v
// 256x32 two-port macro with one stuck bit
// ============================================================================

// Parameters, pins and core from sram_stuck.v, compiled ahead of this file
module RM_IHPSG13_2P_256x32_c2_bm_bist
  `SRAM_2P_STUCK(8, 32, 8'h00, 0)
endmodule
