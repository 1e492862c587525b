// ============================================================================
// cfg_regs.sv
// Configuration and status registers, table loading
// ============================================================================

module cfg_regs #(
  // Part identity read at ADDR_ID; the default is skiff_baq's value
  parameter logic [31:0] CHIP_ID = 32'h5B40_0001
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        cfg_enable,
  output logic        cfg_replica_select,
  output logic [3:0]  cfg_line_blocks,
  output logic [9:0]  cfg_fwd_scale,
  output logic [9:0]  cfg_inv_scale,
  output logic [7:0]  cfg_f1,
  output logic [7:0]  cfg_f2,
  output logic [7:0]  cfg_f3,
  output logic        soft_reset,

  output logic        twiddle_write,
  output logic [1:0]  replica_write,
  output logic [9:0]  table_addr,
  output logic [63:0] table_data,

  input  logic        engine_busy,
  input  logic        link_busy,
  input  logic        line_replica,
  input  logic        line_active,
  input  logic        block_ready,
  input  logic        line_start,
  input  logic        line_done,
  input  logic        overrun,
  input  logic [15:0] block_cycles,
  input  logic [79:0] phase_cycles,
  input  logic [23:0] pass_latency,

  input  logic        bist_running,
  input  logic        bist_refused,

  output logic        status_irq,
  output logic        status_busy,
  output logic        status_error
);

  // Register addresses
  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_CONTROL         = 7'h01;
  localparam logic [6:0] ADDR_LINE_BLOCKS     = 7'h02;
  localparam logic [6:0] ADDR_FFT_SCALE       = 7'h03;
  localparam logic [6:0] ADDR_THRESHOLD       = 7'h04;
  localparam logic [6:0] ADDR_STATUS          = 7'h05;
  localparam logic [6:0] ADDR_OVERRUN_COUNT   = 7'h06;
  localparam logic [6:0] ADDR_TABLE_ADDR      = 7'h07;
  localparam logic [6:0] ADDR_TABLE_DATA      = 7'h08;
  localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h09;
  localparam logic [6:0] ADDR_LINE_COUNT      = 7'h0A;
  localparam logic [6:0] ADDR_BLOCK_CYCLES    = 7'h0B;
  localparam logic [6:0] ADDR_LOAD_CYCLES     = 7'h0C;
  localparam logic [6:0] ADDR_FORWARD_CYCLES  = 7'h0D;
  localparam logic [6:0] ADDR_MULTIPLY_CYCLES = 7'h0E;
  localparam logic [6:0] ADDR_INVERSE_CYCLES  = 7'h0F;
  localparam logic [6:0] ADDR_CODING_CYCLES   = 7'h10;
  localparam logic [6:0] ADDR_PASS_LATENCY    = 7'h11;

  // Target of the table port
  localparam logic [1:0] TARGET_TWIDDLE  = 2'd0;
  localparam logic [1:0] TARGET_REPLICA0 = 2'd1;
  localparam logic [1:0] TARGET_REPLICA1 = 2'd2;

  // Write decode
  logic write_control;
  logic write_line_blocks;
  logic write_fft_scale;
  logic write_threshold;
  logic write_status;
  logic write_overrun_count;
  logic write_table_addr;
  logic write_table_data;
  logic write_irq_enable;

  assign write_control       = reg_write & (reg_addr == ADDR_CONTROL);
  assign write_line_blocks   = reg_write & (reg_addr == ADDR_LINE_BLOCKS);
  assign write_fft_scale     = reg_write & (reg_addr == ADDR_FFT_SCALE);
  assign write_threshold     = reg_write & (reg_addr == ADDR_THRESHOLD);
  assign write_status        = reg_write & (reg_addr == ADDR_STATUS);
  assign write_overrun_count = reg_write & (reg_addr == ADDR_OVERRUN_COUNT);
  assign write_table_addr    = reg_write & (reg_addr == ADDR_TABLE_ADDR);
  assign write_table_data    = reg_write & (reg_addr == ADDR_TABLE_DATA);
  assign write_irq_enable    = reg_write & (reg_addr == ADDR_IRQ_ENABLE);

  // Busy and replica use
  // A line's replica is in use while the line runs, in the cycle between
  // its last block becoming ready and the load of that block starting, and
  // while the engine is busy. A block still in flight from the previous
  // line keeps its replica in use after a new line has latched the other
  // one, so the block's replica is held here from the cycle the engine
  // turns busy.
  logic busy;
  logic engine_busy_prev;
  logic block_replica;
  logic line_in_use;

  assign busy        = cfg_enable | engine_busy | link_busy;
  assign line_in_use = line_active | block_ready | engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_prev <= 1'b0;
      block_replica    <= 1'b0;
    end else begin
      engine_busy_prev <= engine_busy;
      if (!engine_busy_prev) begin
        block_replica <= line_replica;
      end
    end
  end

  // Table port
  logic       table_high;
  logic [9:0] table_word;
  logic [1:0] table_target;
  logic       replica_target;
  logic       replica_in_use;
  logic       word_refused;
  logic       word_accepted;
  logic       word_store;

  assign replica_target = table_target == TARGET_REPLICA1;
  assign replica_in_use = busy & ((replica_target == cfg_replica_select)
                                  | (line_in_use & (replica_target == line_replica))
                                  | (engine_busy & (replica_target == block_replica)));

  always_comb begin
    case (table_target)
      TARGET_TWIDDLE:  word_refused = busy | bist_running;
      TARGET_REPLICA0: word_refused = replica_in_use | bist_running;
      TARGET_REPLICA1: word_refused = replica_in_use | bist_running;
      default:         word_refused = 1'b0;
    endcase
  end

  assign word_store    = write_table_data & table_high;
  assign word_accepted = word_store & ~word_refused & (table_target != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_high    <= 1'b0;
      table_word    <= 10'd0;
      table_target  <= 2'd0;
      twiddle_write <= 1'b0;
      replica_write <= 2'b00;
    end else begin
      twiddle_write <= word_accepted & (table_target == TARGET_TWIDDLE);
      replica_write <= {word_accepted & (table_target == TARGET_REPLICA1),
                        word_accepted & (table_target == TARGET_REPLICA0)};
      if (write_table_addr) begin
        table_high   <= 1'b0;
        table_word   <= reg_wdata[9:0];
        table_target <= reg_wdata[13:12];
      end else if (write_table_data) begin
        table_high <= ~table_high;
        if (word_accepted && table_target == TARGET_TWIDDLE) begin
          table_word <= {2'b00, table_word[7:0] + 8'd1};
        end else if (word_accepted) begin
          table_word <= {1'b0, table_word[8:0] + 9'd1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_table_data && !table_high) begin
      table_data[31:0] <= reg_wdata;
    end
    if (word_store) begin
      table_data[63:32] <= reg_wdata;
      table_addr        <= table_word;
    end
  end

  // Configuration registers
  logic enable_refused;
  logic line_blocks_refused;
  logic control_accepted;

  assign enable_refused      = write_control & reg_wdata[0] & bist_running;
  assign line_blocks_refused = write_line_blocks & ((reg_wdata[3:0] == 4'd0) | (reg_wdata[3:0] > 4'd10));
  assign control_accepted    = write_control & ~enable_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b0;
      cfg_replica_select <= 1'b0;
      cfg_line_blocks    <= 4'd10;
      cfg_fwd_scale      <= 10'h3FF;
      cfg_inv_scale      <= 10'h000;
      cfg_f1             <= 8'd40;
      cfg_f2             <= 8'd84;
      cfg_f3             <= 8'd140;
    end else begin
      if (control_accepted) begin
        cfg_enable         <= reg_wdata[0];
        cfg_replica_select <= reg_wdata[1];
      end
      if (write_line_blocks && !line_blocks_refused) begin
        cfg_line_blocks <= reg_wdata[3:0];
      end
      if (write_fft_scale) begin
        cfg_fwd_scale <= reg_wdata[9:0];
        cfg_inv_scale <= reg_wdata[25:16];
      end
      if (write_threshold) begin
        cfg_f1 <= reg_wdata[7:0];
        cfg_f2 <= reg_wdata[15:8];
        cfg_f3 <= reg_wdata[23:16];
      end
    end
  end

  // Soft reset pulse
  logic [1:0] soft_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      soft_count <= 2'd0;
    end else if (control_accepted && reg_wdata[2]) begin
      soft_reset <= 1'b1;
      soft_count <= 2'd3;
    end else if (soft_count != 2'd0) begin
      soft_count <= soft_count - 2'd1;
    end else begin
      soft_reset <= 1'b0;
    end
  end

  // Sticky status bits
  // An event in the cycle of the clearing write wins, so it is never lost.
  logic refused_event;
  logic refused_bit;
  logic overrun_bit;
  logic line_done_bit;

  assign refused_event = (word_store & word_refused) | enable_refused | line_blocks_refused | bist_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_bit   <= 1'b0;
      overrun_bit   <= 1'b0;
      line_done_bit <= 1'b0;
    end else begin
      refused_bit   <= refused_event | (refused_bit & ~(write_status & reg_wdata[8]));
      overrun_bit   <= overrun | (overrun_bit & ~(write_status & reg_wdata[9]));
      line_done_bit <= line_done | (line_done_bit & ~(write_status & reg_wdata[10]));
    end
  end

  // Counters
  logic [15:0] overrun_count;
  logic [15:0] line_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
      line_count    <= 16'd0;
    end else begin
      if (write_overrun_count) begin
        overrun_count <= {15'd0, overrun};
      end else if (overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (line_start) begin
        line_count <= line_count + 16'd1;
      end
    end
  end

  // Interrupt enables
  logic irq_error;
  logic irq_line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_error     <= 1'b0;
      irq_line_done <= 1'b0;
    end else if (write_irq_enable) begin
      irq_error     <= reg_wdata[0];
      irq_line_done <= reg_wdata[1];
    end
  end

  // Status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy  <= 1'b0;
      status_error <= 1'b0;
      status_irq   <= 1'b0;
    end else begin
      status_busy  <= busy;
      status_error <= refused_bit | overrun_bit;
      status_irq   <= (irq_error & (refused_bit | overrun_bit)) | (irq_line_done & line_done_bit);
    end
  end

  // Read data
  // The word is driven only in the cycle of reg_read, when the SPI slave
  // takes it, so the bus between the two units is quiet between reads.
  logic [31:0] read_word;

  always_comb begin
    case (reg_addr)
      ADDR_ID:              read_word = CHIP_ID;
      ADDR_CONTROL:         read_word = {30'd0, cfg_replica_select, cfg_enable};
      ADDR_LINE_BLOCKS:     read_word = {28'd0, cfg_line_blocks};
      ADDR_FFT_SCALE:       read_word = {6'd0, cfg_inv_scale, 6'd0, cfg_fwd_scale};
      ADDR_THRESHOLD:       read_word = {8'd0, cfg_f3, cfg_f2, cfg_f1};
      ADDR_STATUS:          read_word = {21'd0, line_done_bit, overrun_bit, refused_bit, 6'd0, bist_running, status_busy};
      ADDR_OVERRUN_COUNT:   read_word = {16'd0, overrun_count};
      ADDR_TABLE_ADDR:      read_word = {18'd0, table_target, 2'd0, table_word};
      ADDR_IRQ_ENABLE:      read_word = {30'd0, irq_line_done, irq_error};
      ADDR_LINE_COUNT:      read_word = {16'd0, line_count};
      ADDR_BLOCK_CYCLES:    read_word = {16'd0, block_cycles};
      ADDR_LOAD_CYCLES:     read_word = {16'd0, phase_cycles[15:0]};
      ADDR_FORWARD_CYCLES:  read_word = {16'd0, phase_cycles[31:16]};
      ADDR_MULTIPLY_CYCLES: read_word = {16'd0, phase_cycles[47:32]};
      ADDR_INVERSE_CYCLES:  read_word = {16'd0, phase_cycles[63:48]};
      ADDR_CODING_CYCLES:   read_word = {16'd0, phase_cycles[79:64]};
      ADDR_PASS_LATENCY:    read_word = {8'd0, pass_latency};
      default:              read_word = 32'd0;
    endcase
  end

  assign reg_rdata = reg_read ? read_word : 32'd0;

  // Checks
  // At most one table strobe is raised in a cycle.
  always_ff @(posedge clk) begin
    assert ((twiddle_write & (replica_write != 2'b00)) !== 1'b1 && (replica_write == 2'b11) !== 1'b1);
  end

endmodule
