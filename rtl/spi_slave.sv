// ============================================================================
// spi_slave.sv
// Mode 0 SPI slave oversampled on the core clock
// ============================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Input synchronizers
  // They run through reset, so that the pin levels are known when reset
  // ends and a frame can start in the first cycle after it.
  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  sync_2ff u_sync_sclk (.clk, .rst_n(1'b1), .d(spi_sclk), .q(sclk_sync));
  sync_2ff u_sync_cs_n (.clk, .rst_n(1'b1), .d(spi_cs_n), .q(cs_n_sync));
  sync_2ff u_sync_mosi (.clk, .rst_n(1'b1), .d(spi_mosi), .q(mosi_sync));

  // Edge detection
  // The chip select history resets low, so a frame that was already open
  // when reset ended is ignored until chip select has been high again.
  logic sclk_prev;
  logic cs_n_prev;
  logic sclk_rise;
  logic frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_prev <= 1'b0;
      cs_n_prev <= 1'b0;
    end else begin
      sclk_prev <= sclk_sync;
      cs_n_prev <= cs_n_sync;
    end
  end

  assign sclk_rise   = sclk_sync & ~sclk_prev;
  assign frame_start = cs_n_prev & ~cs_n_sync;

  // Frame state
  logic        active;
  logic        command_done;
  logic        write_frame;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic        word_end;
  logic        command_end;

  assign command_end = ~command_done & (bit_count == 5'd7);
  assign word_end    = command_done & (bit_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      command_done <= 1'b0;
      write_frame  <= 1'b0;
      bit_count    <= 5'd0;
    end else if (cs_n_sync) begin
      active       <= 1'b0;
      command_done <= 1'b0;
      bit_count    <= 5'd0;
    end else if (frame_start) begin
      active       <= 1'b1;
      command_done <= 1'b0;
      bit_count    <= 5'd0;
    end else if (active && sclk_rise) begin
      if (command_end) begin
        command_done <= 1'b1;
        write_frame  <= shift_in[6];
        bit_count    <= 5'd0;
      end else begin
        bit_count <= bit_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && sclk_rise) begin
      shift_in <= {shift_in[29:0], mosi_sync};
    end
  end

  // Register requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
      reg_addr  <= 7'd0;
    end else begin
      reg_write <= active & sclk_rise & word_end & write_frame & ~cs_n_sync;
      reg_read  <= active & sclk_rise & ~cs_n_sync & ((command_end & ~shift_in[6]) | (word_end & ~write_frame));
      if (active && sclk_rise && command_end) begin
        reg_addr <= {shift_in[5:0], mosi_sync};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && sclk_rise && word_end) begin
      reg_wdata <= {shift_in[30:0], mosi_sync};
    end
  end

  // Read data path
  // The read word is loaded one cycle after the request and every later bit
  // moves on the same delayed cycle, so spi_miso changes four to six clk
  // cycles after the SCLK pin rises, counting the synchronizer.
  logic        shift_step;
  logic        read_phase;
  logic [31:0] shift_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_step <= 1'b0;
      read_phase <= 1'b0;
      spi_miso   <= 1'b0;
    end else begin
      shift_step <= active & sclk_rise & command_done & ~write_frame & ~word_end;
      if (cs_n_sync) begin
        read_phase <= 1'b0;
      end else if (reg_read) begin
        read_phase <= 1'b1;
      end
      spi_miso <= read_phase & ~cs_n_sync & shift_out[31];
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read) begin
      shift_out <= reg_rdata;
    end else if (shift_step) begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  // Checks
  // A word is either written or read, never both.
  always_ff @(posedge clk) begin
    assert ((reg_write & reg_read) !== 1'b1);
  end

endmodule
