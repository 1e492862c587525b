// ============================================================================
// sram_2p_512x32_stuck.v
// 512x32 two-port macro with one stuck bit
// ============================================================================

// Behaviour of the kit macro as its datasheet gives it: each port has its
// own BIST takeover while its BIST_EN is high, writes follow the bit mask, a
// read with write enable returns the written word, the ports share the array
// without conflict handling, and each DOUT settles 1 ns after its clock.
// With PLANTED set, bit STUCK_BIT of word STUCK_ADDRESS reads STUCK_VALUE on
// both ports whatever is written, and the instance reports itself.
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist #(
  parameter       PLANTED       = 0,
  parameter [8:0] STUCK_ADDRESS = 9'h000,
  parameter       STUCK_BIT     = 0,
  parameter       STUCK_VALUE   = 1'b1
) (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Port A select
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Port B select
  wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Array
  reg [31:0] memory [0:511];
  reg [31:0] word_a;
  reg [31:0] word_b;
  reg [31:0] read_data_a;
  reg [31:0] read_data_b;

  function [31:0] stored(input [8:0] where, input [31:0] value);
    begin
      stored = value;
      if (PLANTED && where == STUCK_ADDRESS)
        stored[STUCK_BIT] = STUCK_VALUE;
    end
  endfunction

  initial begin
    if (PLANTED)
      $display("STUCK %m: word %0d bit %0d reads %0d", STUCK_ADDRESS, STUCK_BIT, STUCK_VALUE);
  end

  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      word_a = stored(address_a, (memory[address_a] & ~mask_a) | (data_a & mask_a));
      memory[address_a] <= word_a;
      if (read_a)
        read_data_a <= word_a;
    end else if (enable_a && read_a) begin
      read_data_a <= stored(address_a, memory[address_a]);
    end
  end

  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      word_b = stored(address_b, (memory[address_b] & ~mask_b) | (data_b & mask_b));
      memory[address_b] <= word_b;
      if (read_b)
        read_data_b <= word_b;
    end else if (enable_b && read_b) begin
      read_data_b <= stored(address_b, memory[address_b]);
    end
  end

  assign #1 A_DOUT = read_data_a;
  assign #1 B_DOUT = read_data_b;

endmodule
