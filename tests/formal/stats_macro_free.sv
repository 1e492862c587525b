// ============================================================================
// stats_macro_free.sv
// Statistics macro wrapper with free read data
// ============================================================================

module sram_2p_256x32 (
  input logic clk, rst_n, a_en, a_we, input logic [7:0] a_addr, input logic [31:0] a_wdata, output logic [31:0] a_rdata,
  input logic b_en, b_we, input logic [7:0] b_addr, input logic [31:0] b_wdata, output logic [31:0] b_rdata,
  input logic [15:0] bist_cmd, input logic bist_select, output logic bist_fail, output logic bist_active);
  (* anyseq *) logic [31:0] free_a, free_b;
  (* anyseq *) logic free_bist;
  assign a_rdata = free_a;
  assign b_rdata = free_b;
  assign bist_fail = 1'b0;
  assign bist_active = free_bist;
endmodule
