// ============================================================================
// input_ring.sv
// Sample ring, line and block framing, block load
// ============================================================================

// The write pointer runs on across lines, so the next sample always lands on
// the oldest word of the last ready block, which the load reads first.

module input_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,

  input  logic        cfg_enable,
  input  logic        cfg_replica_select,
  input  logic [3:0]  cfg_line_blocks,

  output logic        line_start,
  output logic        line_active,
  output logic        line_parity,
  output logic [7:0]  line_number,
  output logic        line_replica,

  output logic        block_ready,
  output logic [3:0]  block_index,
  output logic        block_last,

  input  logic        load_start,
  input  logic        load_read,
  input  logic [9:0]  load_position,
  output logic [63:0] load_data,

  input  logic [15:0] bist_cmd,
  input  logic [1:0]  bist_select,
  output logic [1:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Line framing
  // --------------------------------------------------------------------------

  logic [9:0] write_pointer;
  logic [9:0] sample_count;
  logic [3:0] block_count;
  logic [3:0] line_blocks;
  logic [7:0] next_number;
  logic [9:0] ready_base;

  logic       new_line;
  logic       take_sample;
  logic [9:0] write_position;
  logic       block_complete;

  assign new_line       = sample_valid && sample_first && cfg_enable && !soft_reset;
  assign take_sample    = new_line || (sample_valid && !sample_first && line_active && cfg_enable && !soft_reset);
  assign block_complete = take_sample && !new_line && sample_count == 10'd767;

  // Lines start at an even ring position, so a load reads both macros at one row.
  always_comb begin
    if (new_line) begin
      write_position = write_pointer + 10'(write_pointer[0]);
    end else begin
      write_position = write_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      sample_count  <= '0;
      block_count   <= '0;
      line_blocks   <= 4'd1;
      line_active   <= 1'b0;
      line_replica  <= 1'b0;
      line_start    <= 1'b0;
      block_ready   <= 1'b0;
      block_index   <= '0;
      block_last    <= 1'b0;
      ready_base    <= '0;
    end else if (soft_reset) begin
      write_pointer <= '0;
      sample_count  <= '0;
      block_count   <= '0;
      line_active   <= 1'b0;
      line_start    <= 1'b0;
      block_ready   <= 1'b0;
    end else begin
      line_start  <= new_line;
      block_ready <= block_complete;

      if (take_sample) begin
        write_pointer <= write_position + 10'd1;
      end

      if (new_line) begin
        line_active  <= 1'b1;
        line_blocks  <= cfg_line_blocks;
        line_replica <= cfg_replica_select;
        sample_count <= 10'd1;
        block_count  <= '0;
      end else if (sample_valid && sample_first) begin
        line_active <= 1'b0;
      end else if (take_sample) begin
        if (block_complete) begin
          sample_count <= '0;
          block_count  <= block_count + 4'd1;
          block_index  <= block_count;
          block_last   <= block_count + 4'd1 == line_blocks;
          ready_base   <= write_position + 10'd1;
          if (block_count + 4'd1 == line_blocks) begin
            line_active <= 1'b0;
          end
        end else begin
          sample_count <= sample_count + 10'd1;
        end
      end

      if (!cfg_enable) begin
        line_active <= 1'b0;
      end
    end
  end

  // Line numbers count from rst_n only, as LINE_COUNT does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= '0;
      line_number <= '0;
      line_parity <= 1'b0;
    end else if (new_line) begin
      next_number <= next_number + 8'd1;
      line_number <= next_number;
      line_parity <= next_number[0];
    end
  end

  // --------------------------------------------------------------------------
  // Load
  // --------------------------------------------------------------------------

  logic [9:0]  load_base;
  logic        load_zero;
  logic [8:0]  read_row;
  logic [2:0]  zero_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_base <= '0;
      load_zero <= 1'b0;
    end else if (load_start) begin
      load_base <= ready_base;
      load_zero <= block_index == 4'd0;
    end
  end

  assign read_row = load_base[9:1] + load_position[9:1];

  // Block 0 of a line takes zeros in place of the 256 samples before the line.
  always_ff @(posedge clk) begin
    zero_delay <= {zero_delay[1:0], load_zero && load_position < 10'd256};
  end

  // --------------------------------------------------------------------------
  // Ring macros
  // --------------------------------------------------------------------------

  logic [31:0] sample_word;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  assign sample_word = {8'h00, sample_i, sample_q};

  sram_2p_512x32 u_ring0 (
    .clk, .rst_n,
    .a_en(take_sample && !write_position[0]), .a_we(1'b1), .a_addr(write_position[9:1]),
    .a_wdata(sample_word), .a_rdata(),
    .b_en(load_read), .b_we(1'b0), .b_addr(read_row), .b_wdata(32'h0), .b_rdata(even_word),
    .bist_cmd, .bist_select(bist_select[0]), .bist_fail(bist_fail[0])
  );

  sram_2p_512x32 u_ring1 (
    .clk, .rst_n,
    .a_en(take_sample && write_position[0]), .a_we(1'b1), .a_addr(write_position[9:1]),
    .a_wdata(sample_word), .a_rdata(),
    .b_en(load_read), .b_we(1'b0), .b_addr(read_row), .b_wdata(32'h0), .b_rdata(odd_word),
    .bist_cmd, .bist_select(bist_select[1]), .bist_fail(bist_fail[1])
  );

  // Working format, re = I * 4 and im = Q * 4
  function automatic logic [31:0] widen(input logic [23:0] word);
    return {{2{word[23]}}, word[23:12], 2'b00, {2{word[11]}}, word[11:0], 2'b00};
  endfunction

  always_ff @(posedge clk) begin
    if (zero_delay[2]) begin
      load_data <= '0;
    end else begin
      load_data <= {widen(odd_word[23:0]), widen(even_word[23:0])};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every word of the block is read before a new sample overwrites it. The
  // soft reset ends the load in flight, as it clears the sequencer.
  logic        loading;
  logic [10:0] requested;
  logic [9:0]  write_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading   <= 1'b0;
      requested <= '0;
    end else if (soft_reset) begin
      loading   <= 1'b0;
      requested <= '0;
    end else if (load_start) begin
      loading   <= 1'b1;
      requested <= '0;
    end else if (load_read) begin
      requested <= requested + 11'd2;
      if (requested == 11'd1022) begin
        loading <= 1'b0;
      end
    end
  end

  assign write_offset = write_position - load_base;

  ring_read_first: assert property (
    @(posedge clk) disable iff (!rst_n || soft_reset)
    !(take_sample && loading && 11'(write_offset) >= requested)
  );

  ring_row_conflict: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(take_sample && load_read && write_position[9:1] == read_row)
  );

  even_base: assert property (@(posedge clk) disable iff (!rst_n) !load_start || !ready_base[0]);

endmodule
