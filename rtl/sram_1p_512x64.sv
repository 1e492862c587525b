// ============================================================================
// sram_1p_512x64.sv
// Wrapper of the 512x64 single-port macro
// ============================================================================

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic [15:0] bist_cmd,
  input  logic        bist_select,
  output logic        bist_fail
);

  // Port registers
  logic        men, wen, ren, bist_en, bist_men, bist_wen, bist_ren;
  logic [8:0]  maddr, bist_addr;
  logic [63:0] din, bist_din, dout;

  sram_port #(.AW(9), .DW(64), .PORT(2)) u_port (
    .clk, .rst_n,
    .en, .we, .addr, .wdata, .rdata,
    .bist_cmd, .bist_select, .bist_fail,
    .macro_men(men), .macro_wen(wen), .macro_ren(ren), .macro_addr(maddr), .macro_din(din),
    .macro_bist_en(bist_en), .macro_bist_men(bist_men), .macro_bist_wen(bist_wen),
    .macro_bist_ren(bist_ren), .macro_bist_addr(bist_addr), .macro_bist_din(bist_din),
    .macro_dout(dout)
  );

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(maddr), .A_DIN(din),
    .A_DLY(1'b1), .A_DOUT(dout), .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM({64{1'b1}})
  );

endmodule
