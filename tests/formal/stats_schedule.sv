// ============================================================================
// stats_schedule.sv
// Proof harness for the statistics update schedule
// ============================================================================

module stats_schedule (
  input logic clk,
  input logic rst_n,
  input logic soft_reset,
  input logic stat_valid,
  input logic [127:0] stat_sample,
  input logic block_start,
  input logic [3:0] block_index,
  input logic line_parity,
  input logic line_start,
  input logic block_summed
);
  logic [8:0] count;
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n);
    else assume (rst_n);
    // a block starts only between blocks: no feed in progress
    if (block_start) assume (!dut.loop_busy && (count == 9'd0 || count == 9'd256));
  end
  logic [9:0] stat_index;
  logic [23:0] sum_data;
  logic [6:0] prev_count;
  logic bist_fail;
  // feed order by construction: k = 0, 2, ..., 510 after each block_start
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count <= '0;
    else if (block_start || soft_reset) count <= '0;
    else if (stat_valid && count != 9'd256) count <= count + 9'd1;
  assign stat_index = {count[8:0], 1'b0};
  always_comb if (started) begin
    assert (dut.next_index == count && count <= 9'd256);
    // strengthening invariants of the issue schedule
    assert (!dut.group_done || !dut.run_active || dut.run_slot == 3'd7);
    if (dut.run_active) assert (dut.run_entry_b == {dut.run_entry_a[7], dut.run_entry_a[6:0] + (dut.run_has_a ? 7'd8 : 7'd4)});
    if (dut.run_active && dut.run_slot < 3'd6) assert (!(dut.pair_valid && dut.pair_index[3:1] == 3'd7));
    if (dut.run_active && dut.run_slot < 3'd5) assert (!(dut.feed_valid && dut.feed_index[3:1] == 3'd7));
    if (dut.run_active) assert ({1'b0, count[2:0]} <= {1'b0, dut.run_slot} + 4'd3);
  end
  baq_stats dut (.clk, .rst_n, .soft_reset, .stat_valid(stat_valid && count != 9'd256 && !block_start), .stat_index, .stat_sample,
    .block_start, .block_index, .line_parity, .line_start, .block_summed, .sum_read(1'b0), .sum_addr(8'd0),
    .sum_data, .prev_count, .bist_cmd(16'd0), .bist_select(1'b0), .bist_fail);
endmodule
