// ============================================================================
// twiddle_table.sv
// Twiddle factor macro, two twiddles a word
// ============================================================================

module twiddle_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        twiddle_write,
  input  logic [9:0]  table_addr,
  input  logic [63:0] table_data,

  input  logic        twiddle_read,
  input  logic [7:0]  twiddle_addr,
  output logic [63:0] twiddle_word,

  input  logic [15:0] bist_cmd,
  input  logic        bist_select,
  output logic        bist_fail
);

  // Host writes are refused while the engine runs, so they never meet a read.
  sram_1p_256x64 u_twiddle (
    .clk, .rst_n,
    .en(twiddle_write | twiddle_read),
    .we(twiddle_write),
    .addr(twiddle_write ? table_addr[7:0] : twiddle_addr),
    .wdata(table_data),
    .rdata(twiddle_word),
    .bist_cmd, .bist_select, .bist_fail
  );

  host_write_alone: assert property (@(posedge clk) disable iff (!rst_n) !(twiddle_write && twiddle_read));

endmodule
