// ============================================================================
// baq_coder.sv
// BAQ thresholds, 3-bit codes and frame packing
// ============================================================================

module baq_coder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         scan_en,

  input  logic         code_start,
  input  logic         line_parity,
  input  logic [7:0]   line_number,
  input  logic [3:0]   block_index,
  input  logic         block_replica,
  input  logic [7:0]   cfg_f1,
  input  logic [7:0]   cfg_f2,
  input  logic [7:0]   cfg_f3,
  input  logic [9:0]   cfg_fwd_scale,
  input  logic [9:0]   cfg_inv_scale,
  output logic         code_done,

  output logic         code_read,
  output logic [7:0]   code_group,
  input  logic [127:0] code_data,
  input  logic         code_data_valid,

  output logic         sum_read,
  output logic [7:0]   sum_addr,
  input  logic [23:0]  sum_data,
  input  logic [6:0]   prev_count,

  output logic         word_write,
  output logic [31:0]  word_data,
  input  logic [8:0]   word_space
);

  // Cycles before the first sum read. The statistics loop writes its last
  // entry 15 cycles after its last feed, and the first read must reach the
  // macro after that write. With 14, code_start can come as early as the
  // cycle of the last feed.
  localparam int WAIT_CYCLES  = 14;

  // Free words needed to issue a group. At most eight groups, or six code
  // words and one scale word, lie between a read request and its buffer
  // write.
  localparam int SPACE_MARGIN = 12;

  localparam logic [7:0] SYNC_BYTE   = 8'hA5;
  localparam logic [7:0] FIRST_GROUP = 8'd64;
  localparam logic [7:0] LAST_GROUP  = 8'd255;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic busy;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (code_start | busy | soft_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Start, wait and header
  // ==========================================================================

  logic       start;
  logic [3:0] wait_count;
  logic       ready;
  logic       header_sent;
  logic       config_sent;
  logic [6:0] block_base;
  logic [3:0] prev_used;
  logic [7:0] prev_excess;
  logic       space_ok;
  logic       last_word;

  assign start       = code_start & ~busy;
  assign ready       = busy & (wait_count == 4'd0);
  assign space_ok    = word_space >= 9'(SPACE_MARGIN);
  assign prev_excess = {1'b0, prev_count} - {1'b0, block_base};

  // Busy until the cycle after the last word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      wait_count <= '0;
      code_done  <= 1'b0;
    end else if (soft_reset) begin
      busy       <= 1'b0;
      wait_count <= '0;
      code_done  <= 1'b0;
    end else begin
      code_done <= last_word;
      if (start) begin
        busy       <= 1'b1;
        wait_count <= 4'(WAIT_CYCLES);
      end else begin
        if (wait_count != 4'd0) begin
          wait_count <= wait_count - 4'd1;
        end
        if (code_done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Previous sums used, 0 to 12
  always_ff @(posedge gated_clk) begin
    if (start) begin
      block_base <= {block_index, 3'b000} + {1'b0, block_index, 2'b00};
    end
    if (prev_excess[7] || prev_excess == 8'd0) begin
      prev_used <= 4'd0;
    end else if (prev_excess >= 8'd12) begin
      prev_used <= 4'd12;
    end else begin
      prev_used <= prev_excess[3:0];
    end
  end

  // ==========================================================================
  // Threshold engine
  // ==========================================================================

  // Steps of one BAQ block
  localparam logic [3:0] STEP_CURRENT = 4'd5;
  localparam logic [3:0] STEP_TOTAL   = 4'd6;
  localparam logic [3:0] STEP_TRIPLE  = 4'd7;
  localparam logic [3:0] STEP_STORE   = 4'd12;

  logic        engine_run;
  logic [3:0]  engine_step;
  logic [3:0]  engine_block;
  logic [6:0]  engine_entry;
  logic        engine_prev;
  logic [23:0] sum_current;
  logic [23:0] sum_total;
  logic [25:0] sum_triple;
  logic [23:0] product [3];
  logic [7:0]  factor [3];
  logic [1:0]  digit [3];
  logic [25:0] partial [3];
  logic [1:0]  digit_index;

  // Threshold sets, double buffered by BAQ block parity
  logic             set_valid [2];
  logic [3:0]       set_group [2];
  logic [2:0][17:0] set_bound [2];
  logic [23:0]      set_sum [2];
  logic             set_free;
  logic             store;
  logic             release_set;
  logic             release_slot;

  assign factor[0]   = cfg_f1;
  assign factor[1]   = cfg_f2;
  assign factor[2]   = cfg_f3;
  assign digit_index = 2'(engine_step - 4'd8);
  assign set_free    = !set_valid[engine_block[0]];
  assign store       = engine_run & ready & (engine_step == STEP_STORE) & set_free;
  assign engine_prev = engine_entry < prev_count;

  // Radix-4 partial sums, all three factors at once
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      digit[i] = factor[i][2 * digit_index +: 2];
      case (digit[i])
        2'd0:    partial[i] = 26'(product[i]);
        2'd1:    partial[i] = 26'(product[i]) + 26'(sum_total);
        2'd2:    partial[i] = 26'(product[i]) + {1'b0, sum_total, 1'b0};
        default: partial[i] = 26'(product[i]) + sum_triple;
      endcase
    end
  end

  // Engine sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_run   <= 1'b0;
      engine_step  <= '0;
      engine_block <= '0;
      sum_read     <= 1'b0;
    end else if (soft_reset) begin
      engine_run   <= 1'b0;
      engine_step  <= '0;
      engine_block <= '0;
      sum_read     <= 1'b0;
    end else begin
      sum_read <= 1'b0;
      if (start) begin
        engine_run   <= 1'b1;
        engine_step  <= '0;
        engine_block <= '0;
      end else if (engine_run && ready) begin
        if (store) begin
          engine_step  <= '0;
          engine_block <= engine_block + 4'd1;
          engine_run   <= engine_block != 4'd11;
        end else if (engine_step != STEP_STORE) begin
          engine_step <= engine_step + 4'd1;
          sum_read    <= engine_step < 4'd2;
        end
      end
    end
  end

  // Sums and products
  always_ff @(posedge gated_clk) begin
    if (start) begin
      engine_entry <= {block_index, 3'b000} + {1'b0, block_index, 2'b00};
    end else if (store) begin
      engine_entry <= engine_entry + 7'd1;
    end
    sum_addr <= {line_parity ^ engine_step[0], engine_entry};
    if (engine_step == STEP_CURRENT) begin
      sum_current <= sum_data;
    end
    if (engine_step == STEP_TOTAL) begin
      sum_total <= sum_current + (engine_prev ? sum_data : sum_current);
    end
    if (engine_step == STEP_TRIPLE) begin
      sum_triple <= {2'b00, sum_total} + {1'b0, sum_total, 1'b0};
      for (int i = 0; i < 3; i++) begin
        product[i] <= '0;
      end
    end
    if (engine_step[3] && engine_step != STEP_STORE) begin
      for (int i = 0; i < 3; i++) begin
        product[i] <= partial[i][25:2];
      end
    end
  end

  // After four steps a product holds floor(S * F / 256), so T = product / 64.
  // A set stores 2T - 1, as {T - 1, 1}, for the compare of the codes.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid[0] <= 1'b0;
      set_valid[1] <= 1'b0;
    end else if (soft_reset) begin
      set_valid[0] <= 1'b0;
      set_valid[1] <= 1'b0;
    end else begin
      if (release_set) begin
        set_valid[release_slot] <= 1'b0;
      end
      if (store) begin
        set_valid[engine_block[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store) begin
      set_group[engine_block[0]] <= engine_block + 4'd4;
      set_sum[engine_block[0]]   <= sum_total;
      for (int i = 0; i < 3; i++) begin
        set_bound[engine_block[0]][i] <= product[i][22:6] == 17'd0 ? 18'd0 : {product[i][22:6] - 17'd1, 1'b1};
      end
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // Group g holds positions 4g to 4g+3 and belongs to BAQ block g/16 - 4,
  // so bit 4 of the group picks the threshold set.
  logic [7:0] issue_group;
  logic       issue_done;
  logic       issue_ok;

  assign issue_ok = ready & config_sent & ~issue_done & space_ok &
                    set_valid[issue_group[4]] & (set_group[issue_group[4]] == issue_group[7:4]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_read   <= 1'b0;
      issue_group <= FIRST_GROUP;
      issue_done  <= 1'b0;
    end else if (soft_reset || start) begin
      code_read   <= 1'b0;
      issue_group <= FIRST_GROUP;
      issue_done  <= 1'b0;
    end else begin
      code_read <= issue_ok;
      if (issue_ok) begin
        issue_group <= issue_group + 8'd1;
        issue_done  <= issue_group == LAST_GROUP;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_ok) begin
      code_group <= issue_group;
    end
  end

  // ==========================================================================
  // Codes
  // ==========================================================================

  logic [7:0]  return_group;
  logic        data_accept;
  logic        code_valid;
  logic [23:0] code_bits;
  logic [23:0] sample_codes;
  logic        return_slot;
  logic        code_slot;

  // Data is taken only for reads still outstanding. A read issued just
  // before a soft reset can return after it and is dropped here.
  assign data_accept  = code_data_valid & (return_group != issue_group);
  assign return_slot  = return_group[4];
  assign release_set  = data_accept & (return_group[3:0] == 4'd15);
  assign release_slot = return_slot;

  // Code of one component. With size the one's complement magnitude
  // (|x| - 1 for negative x), |x| >= T exactly when {size, sign} >= 2T - 1,
  // so one compare serves both signs.
  function automatic logic [2:0] component_code(
    input logic [15:0]      x,
    input logic [2:0][17:0] bound
  );
    logic [14:0] size;
    logic        reach [3];
    size = x[15] ? ~x[14:0] : x[14:0];
    for (int i = 0; i < 3; i++) begin
      reach[i] = {2'b00, size, x[15]} >= bound[i];
    end
    if (reach[2]) begin
      return {x[15], 2'd3};
    end else if (reach[1]) begin
      return {x[15], 2'd2};
    end else if (reach[0]) begin
      return {x[15], 2'd1};
    end
    return {x[15], 2'd0};
  endfunction

  // Four samples, first sample in the top bits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sample_codes[23 - 6 * lane -: 3] = component_code(code_data[32 * lane + 16 +: 16], set_bound[return_slot]);
      sample_codes[20 - 6 * lane -: 3] = component_code(code_data[32 * lane +: 16], set_bound[return_slot]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_group <= FIRST_GROUP;
      code_valid   <= 1'b0;
    end else if (soft_reset || start) begin
      return_group <= FIRST_GROUP;
      code_valid   <= 1'b0;
    end else begin
      code_valid <= data_accept;
      if (data_accept) begin
        return_group <= return_group + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_accept) begin
      code_bits <= sample_codes;
      code_slot <= return_slot;
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  // Four groups of 24 bits make three words: a word leaves after the second,
  // third and fourth group of every four. The first group of a BAQ block
  // leaves its slot to the block's scale word.
  logic [1:0]  pack_phase;
  logic [7:0]  pack_count;
  logic [23:0] carry;
  logic        scale_slot;
  logic [3:0]  fwd_halvings;
  logic [3:0]  inv_halvings;

  assign scale_slot = pack_count[3:0] == 4'd0;

  always_comb begin
    fwd_halvings = '0;
    inv_halvings = '0;
    for (int i = 0; i < 10; i++) begin
      fwd_halvings = fwd_halvings + 4'(cfg_fwd_scale[i]);
      inv_halvings = inv_halvings + 4'(cfg_inv_scale[i]);
    end
  end

  assign last_word = code_valid & (pack_count == 8'd191);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_phase  <= '0;
      pack_count  <= '0;
      header_sent <= 1'b0;
      config_sent <= 1'b0;
      word_write  <= 1'b0;
    end else if (soft_reset || start) begin
      pack_phase  <= '0;
      pack_count  <= '0;
      header_sent <= 1'b0;
      config_sent <= 1'b0;
      word_write  <= 1'b0;
    end else begin
      word_write <= 1'b0;
      if (ready && !header_sent && space_ok) begin
        header_sent <= 1'b1;
        word_write  <= 1'b1;
      end
      if (header_sent && !config_sent) begin
        config_sent <= 1'b1;
        word_write  <= 1'b1;
      end
      if (code_valid) begin
        pack_phase <= pack_phase + 2'd1;
        pack_count <= pack_count + 8'd1;
        word_write <= pack_phase != 2'd0 || scale_slot;
      end
    end
  end

  // Header and configuration words, then scale and code words
  always_ff @(posedge gated_clk) begin
    if (ready && !header_sent) begin
      word_data <= {SYNC_BYTE, line_number, block_index, 3'b000, block_replica, 4'd0, prev_used};
    end
    if (header_sent && !config_sent) begin
      word_data <= {cfg_f1, cfg_f2, cfg_f3, fwd_halvings, inv_halvings};
    end
    if (code_valid) begin
      case (pack_phase)
        2'd0: begin
          carry <= code_bits;
          if (scale_slot) begin
            word_data <= {pack_count[7:4], 4'd0, set_sum[code_slot]};
          end
        end
        2'd1: begin
          word_data   <= {carry, code_bits[23:16]};
          carry[15:0] <= code_bits[15:0];
        end
        2'd2: begin
          word_data  <= {carry[15:0], code_bits[23:8]};
          carry[7:0] <= code_bits[7:0];
        end
        default: begin
          word_data <= {carry[7:0], code_bits};
        end
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!soft_reset) begin
      if (code_start) begin
        assert (!busy) else $error("code_start while coding");
      end
      if (data_accept) begin
        assert (busy && set_valid[return_slot] && set_group[return_slot] == return_group[7:4])
          else $error("coded group %0d without its thresholds", return_group);
      end
    end
  end

endmodule
