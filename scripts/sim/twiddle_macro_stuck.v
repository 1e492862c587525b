// ============================================================================
// twiddle_macro_stuck.v
// 256x64 single-port macro with one stuck bit
// ============================================================================

// Behaviour of the kit macro as its datasheet gives it: the BIST port takes
// over while A_BIST_EN is high, writes follow the bit mask, a read with
// write enable returns the written word, and A_DOUT settles 1 ns after the
// clock. With PLANTED set, bit STUCK_BIT of word STUCK_ADDRESS reads
// STUCK_VALUE whatever is written, and the instance reports itself.
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist #(
  parameter       PLANTED       = 0,
  parameter [7:0] STUCK_ADDRESS = 8'h5A,
  parameter       STUCK_BIT     = 37,
  parameter       STUCK_VALUE   = 1'b1
) (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // Port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Array
  reg [63:0] memory [0:255];
  reg [63:0] word;
  reg [63:0] read_data;

  function [63:0] stored(input [7:0] where, input [63:0] value);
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

  always @(posedge clock) begin
    if (enable && write) begin
      word = stored(address, (memory[address] & ~mask) | (data & mask));
      memory[address] <= word;
      if (read)
        read_data <= word;
    end else if (enable && read) begin
      read_data <= stored(address, memory[address]);
    end
  end

  assign #1 A_DOUT = read_data;

endmodule
