// ============================================================================
// mbist_tap_tb.sv
// Memory BIST run through the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_tap_tb;

  localparam real CLK_NS       = 8.695;
  localparam real TCK_NS       = 100.0;
  localparam int  RUN_CYCLES   = 10300;
  localparam int  RUN_MIN      = RUN_CYCLES * 95 / 100;
  localparam int  RUN_MAX      = RUN_CYCLES * 105 / 100;
  localparam int  POLLS        = 100;

  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [10:0] ALL_MACROS      = 11'h7FF;

  // Chip ports
  logic       clk         = 1'b0;
  logic       rst_n       = 1'b0;
  logic       jtag_tck    = 1'b0;
  logic       jtag_tms    = 1'b1;
  logic       jtag_tdi    = 1'b0;
  logic       jtag_trst_n = 1'b0;
  wire  [7:0] link_data;
  wire        link_clk;
  wire        link_valid;
  wire        spi_miso;
  wire        jtag_tdo;
  wire        status_irq;
  wire        status_busy;
  wire        status_error;
  wire        mon_dose;
  wire        mon_temp;
  wire        mon_ref;
  wire        mon_bias;

  // CHIP_TOP is the top module that the simulation script reads.
  `CHIP_TOP dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (1'b0),
    .adc_data     (12'h000),
    .adc_valid    (1'b0),
    .link_clk     (link_clk),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .spi_sclk     (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_trst_n  (jtag_trst_n),
    .status_irq   (status_irq),
    .status_busy  (status_busy),
    .status_error (status_error),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .mon_dose     (mon_dose),
    .mon_temp     (mon_temp),
    .mon_ref      (mon_ref),
    .mon_bias     (mon_bias)
  );

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
`include "mbist_annotate.svh"
  end

  // Stuck bit of this run
`include "mbist_plant.svh"

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // TAP access
  // TDI and TMS change at the falling TCK edge, and TDO is taken 2 ns
  // before the next falling edge.
  longint rise_cycle;

  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_NS / 2);
    jtag_tck   = 1'b1;
    rise_cycle = cycle;
    #(TCK_NS / 2 - 2.0);
    tdo = jtag_tdo;
    #2.0;
    jtag_tck = 1'b0;
  endtask

  // A scan from Run-Test/Idle back to Run-Test/Idle. The capture cycle is
  // the core cycle of the Capture rising edge, the update cycle that of the
  // edge leaving Update.
  longint capture_cycle;
  longint update_cycle;

  task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic tdo;
    data_out = 32'h0;
    tck_cycle(1'b1, 1'b0, tdo);
    if (instruction)
      tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    capture_cycle = rise_cycle;
    for (int b = 0; b < length; b++) begin
      tck_cycle(b == length - 1, data_in[b], tdo);
      data_out[b] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    update_cycle = rise_cycle;
  endtask

  // Run
  logic [31:0] captured;
  logic [15:0] status;
  logic [10:0] expected_fail;
  longint      start;
  longint      last_running;
  longint      first_done;
  int          errors;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("BENCH FAIL: %s: expected %h, seen %h", what, expected, seen);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = 11'h000;

    // Both resets, then TCK starts
    #(CLK_NS * 8);
    @(negedge clk);
    rst_n       = 1'b1;
    jtag_trst_n = 1'b1;
    #(TCK_NS);
    tck_cycle(1'b1, 1'b0, captured[0]);
    tck_cycle(1'b0, 1'b0, captured[0]);

    // Select every macro, then raise START
    tap_scan(1'b1, 4, {28'h0, IR_MBIST_CTRL}, captured);
    check("IR capture", captured & 32'hF, 32'h5);
    tap_scan(1'b0, 12, {20'h0, 1'b0, ALL_MACROS}, captured);
    tap_scan(1'b0, 12, {20'h0, 1'b1, ALL_MACROS}, captured);
    check("MBIST_CTRL read back", captured & 32'hFFF, {20'h0, 1'b0, ALL_MACROS});
    start = update_cycle;

    // Poll until DONE
    tap_scan(1'b1, 4, {28'h0, IR_MBIST_STATUS}, captured);
    last_running = -1;
    first_done   = -1;
    for (int poll = 0; poll < POLLS && first_done < 0; poll++) begin
      tap_scan(1'b0, 16, 32'h0, captured);
      status = captured[15:0];
      if (^status === 1'bx) begin
        $display("BENCH FAIL: MBIST_STATUS unknown: %b", status);
        errors++;
      end
      if (status[12] === 1'b1)
        last_running = capture_cycle - start;
      if (status[11] === 1'b1)
        first_done = capture_cycle - start;
    end

    if (first_done < 0) begin
      $display("BENCH FAIL: DONE not seen in %0d polls", POLLS);
      errors++;
    end else begin
      $display("status %h: FAIL %h, DONE %b, RUNNING %b, REFUSED %b", status, status[10:0],
               status[11], status[12], status[13]);
      $display("run ended between %0d and %0d core cycles after Update-DR", last_running, first_done);
      check("MBIST_STATUS at DONE", {16'h0, status}, {16'h0, 5'b00001, expected_fail});
      if (last_running < 0) begin
        $display("BENCH FAIL: RUNNING never seen");
        errors++;
      end
      if (first_done < RUN_MIN || last_running > RUN_MAX) begin
        $display("BENCH FAIL: run length outside %0d to %0d cycles", RUN_MIN, RUN_MAX);
        errors++;
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(TCK_NS * 4000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
