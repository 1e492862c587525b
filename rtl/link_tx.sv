// ============================================================================
// link_tx.sv
// Byte serializer and forwarded link clock
// ============================================================================

module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        word_ready,
  input  logic [31:0] word_out,
  output logic        word_take,
  input  logic        buffer_empty,

  output logic        link_clk,
  output logic [7:0]  link_data,
  output logic        link_valid,
  output logic        link_busy
);

  // ==========================================================================
  // Link clock
  // ==========================================================================

  // link_clk is high in phases 0 and 1, and bytes launch at the edge that
  // enters phase 1. The soft reset leaves the phase alone, so the forwarded
  // clock never has a short pulse.
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       launch;

  assign phase_next = phase + 2'd1;
  assign launch     = phase_next == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= 2'd3;
      link_clk <= 1'b0;
    end else begin
      phase    <= phase_next;
      link_clk <= ~phase_next[1];
    end
  end

  // ==========================================================================
  // Bytes
  // ==========================================================================

  // Remaining bytes of the word
  logic [23:0] rest;
  logic [1:0]  rest_count;
  logic        rest_valid;

  assign word_take = launch & ~rest_valid & word_ready & ~soft_reset;
  assign link_busy = ~buffer_empty | rest_valid | link_valid;

  // A soft reset idles the outputs at the next launch edge rather than at
  // once, to keep them in phase with link_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= 1'b0;
      rest_count <= '0;
      link_valid <= 1'b0;
      link_data  <= '0;
    end else begin
      if (soft_reset) begin
        rest_valid <= 1'b0;
        rest_count <= '0;
      end
      if (launch) begin
        if (rest_valid && !soft_reset) begin
          link_valid <= 1'b1;
          link_data  <= rest[23:16];
          rest_count <= rest_count - 2'd1;
          rest_valid <= rest_count != 2'd1;
        end else if (word_take) begin
          link_valid <= 1'b1;
          link_data  <= word_out[31:24];
          rest_count <= 2'd3;
          rest_valid <= 1'b1;
        end else begin
          link_valid <= 1'b0;
          link_data  <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch && rest_valid) begin
      rest <= {rest[15:0], 8'd0};
    end else if (word_take) begin
      rest <= word_out[23:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs and link_clk of the last cycles
  logic       checking;
  logic [7:0] seen_data;
  logic       seen_valid;
  logic [1:0] seen_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking   <= 1'b0;
      seen_data  <= '0;
      seen_valid <= 1'b0;
      seen_clock <= '0;
    end else begin
      checking   <= 1'b1;
      seen_data  <= link_data;
      seen_valid <= link_valid;
      seen_clock <= {seen_clock[0], link_clk};
    end
  end

  // Outputs change only at the edge one cycle after link_clk rises
  always_ff @(posedge clk) begin
    if (checking) begin
      if (link_data != seen_data || link_valid != seen_valid) begin
        assert (seen_clock == 2'b01) else $error("link output changed off its launch edge");
      end
      assert (link_valid || link_data == 8'd0) else $error("link data not zero while idle");
    end
  end

endmodule
