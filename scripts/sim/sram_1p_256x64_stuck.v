// ============================================================================
// sram_1p_256x64_stuck.v
// 256x64 single-port macro with one stuck bit
// ============================================================================

// Parameters, pins and core from sram_stuck.v, compiled ahead of this file
module RM_IHPSG13_1P_256x64_c2_bm_bist
  `SRAM_1P_STUCK(8, 64, 8'h5A, 37)
endmodule
