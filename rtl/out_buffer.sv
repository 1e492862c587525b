// ============================================================================
// out_buffer.sv
// Coded word buffer between coder and link
// ============================================================================

module out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        word_write,
  input  logic [31:0] word_data,
  output logic [8:0]  word_space,

  output logic        word_ready,
  output logic [31:0] word_out,
  input  logic        word_take,
  output logic        buffer_empty,

  input  logic [15:0] bist_cmd,
  input  logic        bist_select,
  output logic        bist_fail
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The read pointer moves when a read is issued, so a word on its way to
  // word_out no longer counts as stored. A write to the freed slot reaches
  // the macro at least one edge after the read.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] stored;
  logic       write_accept;
  logic       fetch;
  logic [1:0] fetch_pipe;

  assign stored       = write_pointer - read_pointer;
  assign word_space   = 9'd256 - stored;
  assign write_accept = word_write & ~soft_reset;
  assign fetch        = (stored != 9'd0) & (fetch_pipe == 2'b00) & (~word_ready | word_take) & ~soft_reset;

  // A word being written counts, so link_busy has no gap after the last word
  assign buffer_empty = (stored == 9'd0) & (fetch_pipe == 2'b00) & ~word_ready & ~word_write;

  // Pointers and fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_pipe    <= '0;
      word_ready    <= 1'b0;
    end else if (soft_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_pipe    <= '0;
      word_ready    <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 9'd1;
      end
      fetch_pipe <= {fetch_pipe[0], fetch};
      if (fetch_pipe[1]) begin
        word_ready <= 1'b1;
      end else if (word_take) begin
        word_ready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Read data stays in the wrapper's read register until the next read,
  // which is issued only once the word has been taken.
  sram_2p_256x32 u_outbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_en        (write_accept),
    .a_we        (1'b1),
    .a_addr      (write_pointer[7:0]),
    .a_wdata     (word_data),
    .a_rdata     (),
    .b_en        (fetch),
    .b_we        (1'b0),
    .b_addr      (read_pointer[7:0]),
    .b_wdata     (32'd0),
    .b_rdata     (word_out),
    .bist_cmd    (bist_cmd),
    .bist_select (bist_select),
    .bist_fail   (bist_fail),
    .bist_active ()
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!soft_reset) begin
      if (word_write) begin
        assert (stored != 9'd256) else $error("output buffer written while full");
      end
      if (word_take) begin
        assert (word_ready) else $error("output buffer word taken while none is ready");
      end
    end
  end

endmodule
