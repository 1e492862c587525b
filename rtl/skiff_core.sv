// ============================================================================
// skiff_core.sv
// Core of Skiff-BAQ, every unit behind the pads
// ============================================================================

module skiff_core #(
  parameter int BUTTERFLIES = 2,
  // Part identity, read by the TAP and the SPI ID register
  parameter logic [31:0] IDCODE  = 32'h25B4_0001,
  parameter logic [31:0] CHIP_ID = 32'h5B40_0001
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  input  logic        adc_valid,
  output logic        link_clk,
  output logic [7:0]  link_data,
  output logic        link_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        status_irq,
  output logic        status_busy,
  output logic        status_error,
  input  logic        test_mode,
  input  logic        scan_en
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;
  logic core_rst_sync;

  reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_sync)
  );

  // The synchronizer's registers are scanned, so in test mode the core reset
  // comes from the pin, or shifting through them would reset the chains.
  assign core_rst_n = test_mode ? rst_n : core_rst_sync;

  // ==========================================================================
  // Host interface
  // ==========================================================================

  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic        cfg_enable;
  logic        cfg_replica_select;
  logic [3:0]  cfg_line_blocks;
  logic [9:0]  cfg_fwd_scale;
  logic [9:0]  cfg_inv_scale;
  logic [7:0]  cfg_f1;
  logic [7:0]  cfg_f2;
  logic [7:0]  cfg_f3;
  logic        soft_reset;
  logic        twiddle_write;
  logic [1:0]  replica_write;
  logic [9:0]  table_addr;
  logic [63:0] table_data;

  logic        engine_busy;
  logic        link_busy;
  logic        line_replica;
  logic        line_active;
  logic        block_ready;
  logic        line_start;
  logic        line_done;
  logic        overrun;
  logic [15:0] block_cycles;
  logic [79:0] phase_cycles;
  logic [23:0] pass_latency;
  logic        bist_running;
  logic        bist_run_status;
  logic        bist_refused;

  spi_slave u_spi_slave (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  cfg_regs #(
    .CHIP_ID (CHIP_ID)
  ) u_cfg_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .cfg_enable         (cfg_enable),
    .cfg_replica_select (cfg_replica_select),
    .cfg_line_blocks    (cfg_line_blocks),
    .cfg_fwd_scale      (cfg_fwd_scale),
    .cfg_inv_scale      (cfg_inv_scale),
    .cfg_f1             (cfg_f1),
    .cfg_f2             (cfg_f2),
    .cfg_f3             (cfg_f3),
    .soft_reset         (soft_reset),
    .twiddle_write      (twiddle_write),
    .replica_write      (replica_write),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .engine_busy        (engine_busy),
    .link_busy          (link_busy),
    .line_replica       (line_replica),
    .line_active        (line_active),
    .block_ready        (block_ready),
    .line_start         (line_start),
    .line_done          (line_done),
    .overrun            (overrun),
    .block_cycles       (block_cycles),
    .phase_cycles       (phase_cycles),
    .pass_latency       (pass_latency),
    .bist_running       (bist_running),
    .bist_refused       (bist_refused),
    .status_irq         (status_irq),
    .status_busy        (status_busy),
    .status_error       (status_error)
  );

  // ==========================================================================
  // Test access
  // ==========================================================================

  // Macro order: ring0, ring1, bank0 to bank3, replica0, replica1, twiddle,
  // stats, outbuf
  logic [10:0] mbist_select;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_refused;
  logic [10:0] mbist_fail;
  logic [15:0] bist_cmd;
  logic [10:0] bist_select;
  logic [10:0] bist_fail;

  // The TAP takes the pad reset directly, so that it leaves Test-Logic-Reset
  // only when both resets are released and needs no running clk.
  jtag_tap #(
    .IDCODE (IDCODE)
  ) u_jtag_tap (
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_trst_n   (jtag_trst_n),
    .rst_n         (rst_n),
    .jtag_tdo      (jtag_tdo),
    .mbist_select  (mbist_select),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_running (bist_run_status),
    .mbist_refused (mbist_refused),
    .mbist_fail    (mbist_fail)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mbist_start  (mbist_start),
    .mbist_select (mbist_select),
    .engine_busy  (engine_busy),
    .link_busy    (link_busy),
    .cfg_enable   (cfg_enable),
    .bist_cmd     (bist_cmd),
    .bist_select  (bist_select),
    .bist_fail    (bist_fail),
    .bist_running (bist_running),
    .run_status   (bist_run_status),
    .bist_refused (bist_refused),
    .done         (mbist_done),
    .refused      (mbist_refused),
    .fail         (mbist_fail)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  logic        sample_valid;
  logic        sample_first;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  adc_rx u_adc_rx (
    .adc_clk      (adc_clk),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .rst_n_raw    (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .soft_reset   (soft_reset),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  logic        line_parity;
  logic [7:0]  line_number;
  logic [3:0]  ready_block_index;
  logic        ready_block_last;
  logic        load_start;
  logic        load_read;
  logic [9:0]  load_position;
  logic [63:0] load_data;

  input_ring u_input_ring (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .soft_reset         (soft_reset),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .cfg_enable         (cfg_enable),
    .cfg_replica_select (cfg_replica_select),
    .cfg_line_blocks    (cfg_line_blocks),
    .line_start         (line_start),
    .line_active        (line_active),
    .line_parity        (line_parity),
    .line_number        (line_number),
    .line_replica       (line_replica),
    .block_ready        (block_ready),
    .block_index        (ready_block_index),
    .block_last         (ready_block_last),
    .load_start         (load_start),
    .load_read          (load_read),
    .load_position      (load_position),
    .load_data          (load_data),
    .bist_cmd           (bist_cmd),
    .bist_select        (bist_select[1:0]),
    .bist_fail          (bist_fail[1:0])
  );

  // ==========================================================================
  // Block engine
  // ==========================================================================

  logic [3:0]       read_enable;
  logic [3:0][1:0]  read_bank;
  logic [3:0][8:0]  read_row;
  logic [3:0][31:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][1:0]  write_bank;
  logic [3:0][8:0]  write_row;
  logic [3:0][31:0] result_data;
  logic             load_select;
  logic             write_active;

  logic             twiddle_read;
  logic [7:0]       twiddle_addr;
  logic [63:0]      twiddle_word;
  logic             replica_read;
  logic [8:0]       replica_addr;
  logic             replica_select;
  logic [63:0]      replica_word;

  logic             butterfly_enable;
  logic [1:0]       pass_decode;
  logic             scale_decode;
  logic [1:0]       butterfly_pass;
  logic             butterfly_scale;
  logic [1:0]       coef_replica;
  logic [1:0]       coef_high;

  logic             stat_valid;
  logic [9:0]       stat_index;
  logic [127:0]     stat_sample;
  logic             block_start;
  logic             block_summed;

  logic             code_start;
  logic             code_done;
  logic             code_read;
  logic [7:0]       code_group;
  logic [127:0]     code_data;
  logic             code_data_valid;

  logic [3:0]       block_index;
  logic             block_parity;
  logic [7:0]       block_line_number;
  logic             block_replica;
  logic [7:0]       block_f1;
  logic [7:0]       block_f2;
  logic [7:0]       block_f3;
  logic [9:0]       block_fwd_scale;
  logic [9:0]       block_inv_scale;

  fft_ctrl #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .soft_reset        (soft_reset),
    .cfg_fwd_scale     (cfg_fwd_scale),
    .cfg_inv_scale     (cfg_inv_scale),
    .cfg_f1            (cfg_f1),
    .cfg_f2            (cfg_f2),
    .cfg_f3            (cfg_f3),
    .block_ready       (block_ready),
    .ready_block_index (ready_block_index),
    .ready_block_last  (ready_block_last),
    .ready_line_parity (line_parity),
    .ready_line_number (line_number),
    .ready_replica     (line_replica),
    .load_start        (load_start),
    .load_read         (load_read),
    .load_position     (load_position),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .write_enable      (write_enable),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .load_select       (load_select),
    .write_active      (write_active),
    .twiddle_read      (twiddle_read),
    .twiddle_addr      (twiddle_addr),
    .replica_read      (replica_read),
    .replica_addr      (replica_addr),
    .replica_select    (replica_select),
    .butterfly_enable  (butterfly_enable),
    .butterfly_pass    (pass_decode),
    .butterfly_scale   (scale_decode),
    .coef_replica      (coef_replica),
    .coef_high         (coef_high),
    .result_data       (result_data),
    .stat_valid        (stat_valid),
    .stat_index        (stat_index),
    .stat_sample       (stat_sample),
    .block_start       (block_start),
    .block_summed      (block_summed),
    .code_start        (code_start),
    .code_read         (code_read),
    .code_done         (code_done),
    .block_index       (block_index),
    .block_parity      (block_parity),
    .block_line_number (block_line_number),
    .block_replica     (block_replica),
    .block_f1          (block_f1),
    .block_f2          (block_f2),
    .block_f3          (block_f3),
    .block_fwd_scale   (block_fwd_scale),
    .block_inv_scale   (block_inv_scale),
    .engine_busy       (engine_busy),
    .overrun           (overrun),
    .line_done         (line_done),
    .block_cycles      (block_cycles),
    .phase_cycles      (phase_cycles),
    .pass_latency      (pass_latency)
  );

  bank_array #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_bank_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .result_data     (result_data),
    .load_select     (load_select),
    .load_data       (load_data),
    .write_active    (write_active),
    .code_read       (code_read),
    .code_group      (code_group),
    .code_data       (code_data),
    .code_data_valid (code_data_valid),
    .bist_cmd        (bist_cmd),
    .bist_select     (bist_select[5:2]),
    .bist_fail       (bist_fail[5:2])
  );

  twiddle_table u_twiddle_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .twiddle_write (twiddle_write),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .twiddle_read  (twiddle_read),
    .twiddle_addr  (twiddle_addr),
    .twiddle_word  (twiddle_word),
    .bist_cmd      (bist_cmd),
    .bist_select   (bist_select[8]),
    .bist_fail     (bist_fail[8])
  );

  replica_store u_replica_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .replica_write  (replica_write),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .replica_read   (replica_read),
    .replica_select (replica_select),
    .replica_addr   (replica_addr),
    .replica_word   (replica_word),
    .bist_cmd       (bist_cmd),
    .bist_select    (bist_select[7:6]),
    .bist_fail      (bist_fail[7:6])
  );

  // ==========================================================================
  // Butterflies
  // ==========================================================================

  logic butterfly_clk;

  // Pass and scale register
  //
  // With two butterflies the decode of the stage register reaches both of
  // them across the bar, so it is registered once. The decode changes only
  // when the pipeline has drained, and the first operation of a stage is
  // read in the cycle after, so the butterflies see the same values in
  // every cycle in which they hold an operation.
  if (BUTTERFLIES == 2) begin : g_pass_register
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        butterfly_pass  <= '0;
        butterfly_scale <= 1'b0;
      end else begin
        butterfly_pass  <= pass_decode;
        butterfly_scale <= scale_decode;
      end
    end

    // Reads of the last 11 cycles, which cover the operation delay line
    // from the read to the write of the result. The soft reset drops the
    // operations in flight.
    logic [11:1] recent_reads;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        recent_reads <= '0;
      end else if (soft_reset) begin
        recent_reads <= '0;
      end else begin
        recent_reads <= {recent_reads[10:1], |read_enable};
      end
    end

    pass_register_current: assert property (
      @(posedge clk) disable iff (!core_rst_n || soft_reset)
      recent_reads != '0 |-> butterfly_pass == pass_decode && butterfly_scale == scale_decode
    );
  end else begin : g_pass_register
    assign butterfly_pass  = pass_decode;
    assign butterfly_scale = scale_decode;
  end

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (butterfly_enable),
    .test_enable (scan_en),
    .gated_clk   (butterfly_clk)
  );

  butterfly u_butterfly0 (
    .clk          (butterfly_clk),
    .pass         (butterfly_pass),
    .scale        (butterfly_scale),
    .twiddle_word (twiddle_word),
    .replica_word (replica_word),
    .coef_replica (coef_replica[0]),
    .coef_high    (coef_high[0]),
    .lower_in     (read_data[0]),
    .upper_in     (read_data[1]),
    .lower_out    (result_data[0]),
    .upper_out    (result_data[1])
  );

  if (BUTTERFLIES == 2) begin : g_second
    butterfly u_butterfly1 (
      .clk          (butterfly_clk),
      .pass         (butterfly_pass),
      .scale        (butterfly_scale),
      .twiddle_word (twiddle_word),
      .replica_word (replica_word),
      .coef_replica (coef_replica[1]),
      .coef_high    (coef_high[1]),
      .lower_in     (read_data[2]),
      .upper_in     (read_data[3]),
      .lower_out    (result_data[2]),
      .upper_out    (result_data[3])
    );
  end else begin : g_second
    assign result_data[2] = '0;
    assign result_data[3] = '0;
  end

  // ==========================================================================
  // Statistics, coder and link
  // ==========================================================================

  logic        sum_read;
  logic [7:0]  sum_addr;
  logic [23:0] sum_data;
  logic [6:0]  prev_count;

  baq_stats u_baq_stats (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .soft_reset   (soft_reset),
    .stat_valid   (stat_valid),
    .stat_index   (stat_index),
    .stat_sample  (stat_sample),
    .block_start  (block_start),
    .block_index  (block_index),
    .line_parity  (line_parity),
    .line_start   (line_start),
    .block_summed (block_summed),
    .sum_read     (sum_read),
    .sum_addr     (sum_addr),
    .sum_data     (sum_data),
    .prev_count   (prev_count),
    .bist_cmd     (bist_cmd),
    .bist_select  (bist_select[9]),
    .bist_fail    (bist_fail[9])
  );

  logic        word_write;
  logic [31:0] word_data;
  logic [8:0]  word_space;
  logic        word_ready;
  logic [31:0] word_out;
  logic        word_take;
  logic        buffer_empty;

  baq_coder u_baq_coder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .scan_en         (scan_en),
    .code_start      (code_start),
    .line_parity     (block_parity),
    .line_number     (block_line_number),
    .block_index     (block_index),
    .block_replica   (block_replica),
    .cfg_f1          (block_f1),
    .cfg_f2          (block_f2),
    .cfg_f3          (block_f3),
    .cfg_fwd_scale   (block_fwd_scale),
    .cfg_inv_scale   (block_inv_scale),
    .code_done       (code_done),
    .code_read       (code_read),
    .code_group      (code_group),
    .code_data       (code_data),
    .code_data_valid (code_data_valid),
    .sum_read        (sum_read),
    .sum_addr        (sum_addr),
    .sum_data        (sum_data),
    .prev_count      (prev_count),
    .word_write      (word_write),
    .word_data       (word_data),
    .word_space      (word_space)
  );

  out_buffer u_out_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .soft_reset   (soft_reset),
    .word_write   (word_write),
    .word_data    (word_data),
    .word_space   (word_space),
    .word_ready   (word_ready),
    .word_out     (word_out),
    .word_take    (word_take),
    .buffer_empty (buffer_empty),
    .bist_cmd     (bist_cmd),
    .bist_select  (bist_select[10]),
    .bist_fail    (bist_fail[10])
  );

  logic [7:0] link_byte;

  link_tx u_link_tx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .soft_reset   (soft_reset),
    .word_ready   (word_ready),
    .word_out     (word_out),
    .word_take    (word_take),
    .buffer_empty (buffer_empty),
    .link_clk     (link_clk),
    .link_data    (link_byte),
    .link_valid   (link_valid),
    .link_busy    (link_busy)
  );

  // Scan chain ends are stitched onto scan_out by the flow.
  logic [7:0] scan_out;

  assign scan_out  = 8'h00;
  assign link_data = (test_mode & scan_en) ? scan_out : link_byte;

endmodule
