// ============================================================================
// adc_rx.sv
// ADC DDR capture and clock-crossing FIFO
// ============================================================================

module adc_rx (
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  input  logic        adc_valid,
  input  logic        rst_n_raw,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  output logic        sample_valid,
  output logic        sample_first,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q
);

  // ==========================================================================
  // ADC domain clocks and reset
  // ==========================================================================

  // In test mode every ADC-domain register runs on the rising edge of clk.
  // The falling-edge registers get their mux after the inversion, so no
  // scan path has half a cycle.
  logic adc_clk_inv;
  logic rise_clk;
  logic fall_clk;
  logic adc_rst_sync;
  logic adc_rst_n;

  assign adc_clk_inv = ~adc_clk;

  clock_mux u_rise_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (rise_clk)
  );

  clock_mux u_fall_mux (
    .clk0    (adc_clk_inv),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fall_clk)
  );

  reset_sync u_reset_sync_adc (
    .clk        (rise_clk),
    .rst_n      (rst_n_raw),
    .rst_n_sync (adc_rst_sync)
  );

  // The pad reset bypasses the synchronizer in test mode, so that shifting
  // through its second stage cannot reset the domain.
  assign adc_rst_n = test_mode ? rst_n_raw : adc_rst_sync;

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Pad registers: I and valid on the falling edge, Q on the next rising
  // edge. The valid bits reset high, so a run that is under way when the
  // reset ends is not taken as a line start.
  logic [11:0] fall_i;
  logic        fall_valid;
  logic [11:0] rise_q;
  logic [11:0] held_i;
  logic        held_valid;
  logic        last_valid;
  logic        armed;
  logic        line_first;
  logic        keep;

  // Falling edge
  always_ff @(posedge fall_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      fall_i     <= '0;
      fall_valid <= 1'b1;
    end else begin
      fall_i     <= adc_data;
      fall_valid <= adc_valid;
    end
  end

  // Rising edge, with I and valid moved over
  always_ff @(posedge rise_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      rise_q     <= '0;
      held_i     <= '0;
      held_valid <= 1'b1;
      last_valid <= 1'b1;
      armed      <= 1'b0;
    end else begin
      rise_q     <= adc_data;
      held_i     <= fall_i;
      held_valid <= fall_valid;
      last_valid <= held_valid;
      if (line_first) begin
        armed <= 1'b1;
      end
    end
  end

  // Line start and samples kept
  assign line_first = held_valid & ~last_valid;
  assign keep       = held_valid & (armed | line_first);

  // ==========================================================================
  // FIFO write side
  // ==========================================================================

  logic [24:0] entry [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        not_empty;

  assign write_binary_next = write_binary + 4'd1;
  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  // A sample that finds the FIFO full is dropped. The core reads faster
  // than the rated sample rate, so this happens only above that rate.
  always_ff @(posedge rise_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (keep && !full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Entries
  always_ff @(posedge rise_clk) begin
    if (keep && !full) begin
      entry[write_binary[2:0]] <= {line_first, held_i, rise_q};
    end
  end

  // Read pointer into the ADC domain
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (rise_clk),
      .rst_n (adc_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  // ==========================================================================
  // FIFO read side
  // ==========================================================================

  assign read_binary_next = read_binary + 4'd1;
  assign not_empty        = read_gray != write_gray_sync;

  // Write pointer into clk
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  // Entries are read and dropped during the soft reset, so both pointers
  // stay in step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary  <= '0;
      read_gray    <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= not_empty & ~soft_reset;
      if (not_empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (not_empty) begin
      {sample_first, sample_i, sample_q} <= entry[read_binary[2:0]];
    end
  end

endmodule
