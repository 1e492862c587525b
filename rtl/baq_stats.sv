// ============================================================================
// baq_stats.sv
// BAQ block magnitude sums for two lines
// ============================================================================

module baq_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,

  input  logic         stat_valid,
  input  logic [9:0]   stat_index,
  input  logic [127:0] stat_sample,
  input  logic         block_start,
  input  logic [3:0]   block_index,
  input  logic         line_parity,
  input  logic         line_start,
  input  logic         block_summed,

  input  logic         sum_read,
  input  logic [7:0]   sum_addr,
  output logic [23:0]  sum_data,
  output logic [6:0]   prev_count,

  input  logic [15:0]  bist_cmd,
  input  logic         bist_select,
  output logic         bist_fail
);

  // ==========================================================================
  // Block context and counts
  // ==========================================================================

  logic       block_parity;
  logic [6:0] block_base;
  logic       block_line_gone;
  logic [6:0] count [2];
  logic       stats_bist;
  logic       count_clear;

  // A BIST run on the statistics macro overwrites the sums that the counts
  // point into, so the counts clear while the port wrapper's BIST enable
  // is set, as they do on a soft reset.
  assign count_clear = soft_reset | stats_bist;

  // The other parity's count is taken at the load start, because the next
  // line can start, and clear that count, while this block is still coded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_parity <= 1'b0;
      block_base   <= '0;
      prev_count   <= '0;
    end else if (soft_reset) begin
      block_parity <= 1'b0;
      block_base   <= '0;
      prev_count   <= '0;
    end else begin
      if (block_start) begin
        block_parity <= line_parity;
        block_base   <= {block_index, 3'b000} + {1'b0, block_index, 2'b00};
      end
      if (count_clear) begin
        prev_count <= '0;
      end else if (block_start) begin
        prev_count <= count[!line_parity];
      end
    end
  end

  // A block belongs to the line that was running at its load start. A later
  // line of the same parity takes that parity's count over, so a line start
  // of the block's parity while the block is in flight keeps the block out
  // of the new line's count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_line_gone <= 1'b0;
    end else if (count_clear || block_start) begin
      block_line_gone <= 1'b0;
    end else if (line_start && line_parity == block_parity) begin
      block_line_gone <= 1'b1;
    end
  end

  // A block adds its 12 entries only if every earlier block of its own line
  // did
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count[0] <= '0;
      count[1] <= '0;
    end else if (count_clear) begin
      count[0] <= '0;
      count[1] <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (line_start && line_parity == parity[0]) begin
          count[parity] <= '0;
        end else if (block_summed && !block_line_gone && block_parity == parity[0] &&
                     count[parity] == block_base) begin
          count[parity] <= count[parity] + 7'd12;
        end
      end
    end
  end

  // ==========================================================================
  // Magnitudes and pair sums
  // ==========================================================================

  function automatic logic [16:0] magnitude(input logic [31:0] word);
    logic [15:0] re_size;
    logic [15:0] im_size;
    re_size = word[31] ? 16'(-word[31:16]) : word[31:16];
    im_size = word[15] ? 16'(-word[15:0]) : word[15:0];
    return {1'b0, re_size} + {1'b0, im_size};
  endfunction

  logic        feed_valid;
  logic [8:1]  feed_index;
  logic [16:0] size [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= stat_valid & ~soft_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid) begin
      feed_index <= stat_index[8:1];
      for (int lane = 0; lane < 4; lane++) begin
        size[lane] <= magnitude(stat_sample[32 * lane +: 32]);
      end
    end
  end

  // Pair sums, stream A from lanes 0 and 1, stream B from lanes 2 and 3
  logic        pair_valid;
  logic [8:1]  pair_index;
  logic [17:0] pair_a;
  logic [17:0] pair_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= feed_valid & ~soft_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      pair_index <= feed_index;
      pair_a     <= {1'b0, size[0]} + {1'b0, size[1]};
      pair_b     <= {1'b0, size[2]} + {1'b0, size[3]};
    end
  end

  // ==========================================================================
  // Update values
  // ==========================================================================

  // Eight feeds (k[3:1] = 0 to 7) form a group, and two feeds make one
  // update, so a group gives four updates to each stream.
  logic [2:0]  feed_slot;
  logic [17:0] half_a;
  logic [17:0] half_b;
  logic [18:0] update_a [4];
  logic [18:0] update_b [4];

  assign feed_slot = pair_index[3:1];

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (!feed_slot[0]) begin
        half_a <= pair_a;
        half_b <= pair_b;
      end else begin
        update_a[feed_slot[2:1]] <= {1'b0, half_a} + {1'b0, pair_a};
        update_b[feed_slot[2:1]] <= {1'b0, half_b} + {1'b0, pair_b};
      end
    end
  end

  // Group entries. The first group of a BAQ block (k[5:4] = 0) opens its
  // runs with an update that replaces the stored sum.
  logic       group_done;
  logic [7:0] group_entry_a;
  logic [7:0] group_entry_b;
  logic       group_has_a;
  logic       group_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= 1'b0;
    end else begin
      group_done <= pair_valid & (feed_slot == 3'd7) & ~soft_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && feed_slot == 3'd7) begin
      group_entry_a <= {block_parity, block_base + {5'd0, pair_index[7:6]}};
      group_entry_b <= {block_parity, block_base + {4'd0, pair_index[8:6]} + 7'd4};
      group_has_a   <= pair_index[8];
      group_first   <= pair_index[5:4] == 2'b00;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Slots 0 to 3 issue stream A from update_a and slots 4 to 7 stream B.
  // The next group can rewrite update_b[0] at the end of slot 0, so stream
  // B is issued from a copy taken at that edge.
  logic        run_active;
  logic [2:0]  run_slot;
  logic [7:0]  run_entry_a;
  logic [7:0]  run_entry_b;
  logic        run_has_a;
  logic        run_first;
  logic [18:0] run_b [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_slot   <= '0;
    end else if (soft_reset) begin
      run_active <= 1'b0;
      run_slot   <= '0;
    end else if (group_done) begin
      run_active <= 1'b1;
      run_slot   <= '0;
    end else if (run_active) begin
      run_active <= run_slot != 3'd7;
      run_slot   <= run_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      run_entry_a <= group_entry_a;
      run_entry_b <= group_entry_b;
      run_has_a   <= group_has_a;
      run_first   <= group_first;
    end
    if (run_active && run_slot == 3'd0) begin
      for (int slot = 0; slot < 4; slot++) begin
        run_b[slot] <= update_b[slot];
      end
    end
  end

  // Current slot
  logic        issue_valid;
  logic [7:0]  issue_entry;
  logic [18:0] issue_value;
  logic        issue_first;
  logic        issue_forward;

  // Update pipeline (u1 issued one cycle ago, u3 three)
  logic        u1_valid,   u2_valid,   u3_valid;
  logic [7:0]  u1_entry,   u2_entry,   u3_entry;
  logic [18:0] u1_value,   u2_value,   u3_value;
  logic        u1_first,   u2_first,   u3_first;
  logic        u1_forward, u2_forward, u3_forward;

  assign issue_valid   = run_active & (run_slot[2] | run_has_a);
  assign issue_entry   = run_slot[2] ? run_entry_b : run_entry_a;
  assign issue_value   = run_slot[2] ? run_b[run_slot[1:0]] : update_a[run_slot[1:0]];
  assign issue_first   = run_first & (run_slot[1:0] == 2'd0);
  assign issue_forward = u1_valid & (u1_entry == issue_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
    end else if (soft_reset) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
    end else begin
      u1_valid <= issue_valid;
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_entry   <= issue_entry;
    u1_value   <= issue_value;
    u1_first   <= issue_first;
    u1_forward <= issue_forward;
    u2_entry   <= u1_entry;
    u2_value   <= u1_value;
    u2_first   <= u1_first;
    u2_forward <= u1_forward;
    u3_entry   <= u2_entry;
    u3_value   <= u2_value;
    u3_first   <= u2_first;
    u3_forward <= u2_forward;
  end

  // ==========================================================================
  // Read, add, write
  // ==========================================================================

  logic        coder_read;
  logic [7:0]  coder_addr;
  logic        loop_read;
  logic [31:0] read_word;
  logic [23:0] sum_base;
  logic [23:0] sum_next;
  logic [23:0] write_sum;

  // Coder requests take one register more than loop reads, which gives the
  // coder port its latency of three edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coder_read <= 1'b0;
    end else begin
      coder_read <= sum_read & ~soft_reset;
    end
  end

  always_ff @(posedge clk) begin
    coder_addr <= sum_addr;
  end

  // Only an update that neither replaces nor forwards reads the macro
  assign loop_read = issue_valid & ~issue_first & ~issue_forward;

  assign sum_base = u3_first   ? 24'd0 :
                    u3_forward ? write_sum :
                                 read_word[23:0];
  assign sum_next = sum_base + {5'd0, u3_value};

  // Write-data copy for forwarding
  always_ff @(posedge clk) begin
    if (u3_valid) begin
      write_sum <= sum_next;
    end
  end

  assign sum_data = read_word[23:0];

  sram_2p_256x32 u_stats (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_en        (u3_valid),
    .a_we        (1'b1),
    .a_addr      (u3_entry),
    .a_wdata     ({8'd0, sum_next}),
    .a_rdata     (),
    .b_en        (loop_read | coder_read),
    .b_we        (1'b0),
    .b_addr      (coder_read ? coder_addr : issue_entry),
    .b_wdata     (32'd0),
    .b_rdata     (read_word),
    .bist_cmd    (bist_cmd),
    .bist_select (bist_select),
    .bist_fail   (bist_fail),
    .bist_active (stats_bist)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [8:0] next_index;
  logic       loop_busy;

  // Feed order and loop activity
  assign loop_busy = feed_valid | pair_valid | group_done | run_active |
                     u1_valid | u2_valid | u3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (block_start || soft_reset) begin
      next_index <= '0;
    end else if (stat_valid) begin
      next_index <= stat_index[9:1] + 9'd1;
    end
  end

  // An update that does not forward reads the macro, so the previous
  // update of its entry must be at least four cycles back, or the read
  // meets that update's write at the same edge or before it.
  always_ff @(posedge clk) begin
    if (!soft_reset) begin
      if (issue_valid && !issue_forward) begin
        assert (!(u2_valid && u2_entry == issue_entry))
          else $error("stats entry %h updated at distance 2", issue_entry);
        assert (!(u3_valid && u3_entry == issue_entry))
          else $error("stats entry %h updated at distance 3", issue_entry);
      end
      if (stat_valid) begin
        assert (stat_index == {next_index, 1'b0} && stat_index < 10'd512)
          else $error("stats feed out of order at %0d", stat_index);
      end
      if (sum_read) begin
        assert (!loop_busy) else $error("coder read while the loop runs");
      end
    end
  end

endmodule
