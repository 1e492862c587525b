// ============================================================================
// sram_2p_256x32.sv
// Wrapper of the 256x32 two-port macro
// ============================================================================

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  input  logic [15:0] bist_cmd,
  input  logic        bist_select,
  output logic        bist_fail,
  output logic        bist_active
);

  // Port registers
  logic        a_men, a_wen, a_ren, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren, a_fail;
  logic        b_men, b_wen, b_ren, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren, b_fail;
  logic [7:0]  a_maddr, a_bist_addr, b_maddr, b_bist_addr;
  logic [31:0] a_din, a_bist_din, a_dout, b_din, b_bist_din, b_dout;

  sram_port #(.AW(8), .DW(32), .PORT(0)) u_port_a (
    .clk, .rst_n,
    .en(a_en), .we(a_we), .addr(a_addr), .wdata(a_wdata), .rdata(a_rdata),
    .bist_cmd, .bist_select, .bist_fail(a_fail),
    .macro_men(a_men), .macro_wen(a_wen), .macro_ren(a_ren), .macro_addr(a_maddr), .macro_din(a_din),
    .macro_bist_en(a_bist_en), .macro_bist_men(a_bist_men), .macro_bist_wen(a_bist_wen),
    .macro_bist_ren(a_bist_ren), .macro_bist_addr(a_bist_addr), .macro_bist_din(a_bist_din),
    .macro_dout(a_dout)
  );

  sram_port #(.AW(8), .DW(32), .PORT(1)) u_port_b (
    .clk, .rst_n,
    .en(b_en), .we(b_we), .addr(b_addr), .wdata(b_wdata), .rdata(b_rdata),
    .bist_cmd, .bist_select, .bist_fail(b_fail),
    .macro_men(b_men), .macro_wen(b_wen), .macro_ren(b_ren), .macro_addr(b_maddr), .macro_din(b_din),
    .macro_bist_en(b_bist_en), .macro_bist_men(b_bist_men), .macro_bist_wen(b_bist_wen),
    .macro_bist_ren(b_bist_ren), .macro_bist_addr(b_bist_addr), .macro_bist_din(b_bist_din),
    .macro_dout(b_dout)
  );

  assign bist_fail   = a_fail | b_fail;
  assign bist_active = a_bist_en;

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_maddr), .A_DIN(a_din),
    .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din), .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_maddr), .B_DIN(b_din),
    .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men), .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din), .B_BIST_BM({32{1'b1}})
  );

endmodule
