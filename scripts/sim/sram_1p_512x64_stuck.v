// ============================================================================
// sram_1p_512x64_stuck.v
// 512x64 single-port macro with one stuck bit
// ============================================================================

// Parameters, pins and core from sram_stuck.v, compiled ahead of this file
module RM_IHPSG13_1P_512x64_c2_bm_bist
  `SRAM_1P_STUCK(9, 64, 9'h100, 63)
endmodule
