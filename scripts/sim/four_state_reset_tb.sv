// ============================================================================
// four_state_reset_tb.sv
// Known control outputs after rst_n from unknown state
// ============================================================================

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CLK_NS       = 8.695;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 2000;

  // Chip ports
  // Every input but rst_n holds its idle level from time 0. TCK and adc_clk
  // stay stopped and jtag_trst_n high, so rst_n alone must clear the chip.
  logic       clk   = 1'b0;
  logic       rst_n;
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
    .jtag_tck     (1'b0),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .jtag_trst_n  (1'b1),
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
`include "reset_annotate.svh"
  end

  // Controls
  wire [14:0] controls = {status_irq, status_busy, status_error, spi_miso, jtag_tdo,
                          link_clk, link_valid, link_data};

  function automatic string unknown_names(input logic [14:0] value);
    string list;
    list = "";
    if (value[14] !== 1'b0 && value[14] !== 1'b1) list = {list, " status_irq"};
    if (value[13] !== 1'b0 && value[13] !== 1'b1) list = {list, " status_busy"};
    if (value[12] !== 1'b0 && value[12] !== 1'b1) list = {list, " status_error"};
    if (value[11] !== 1'b0 && value[11] !== 1'b1) list = {list, " spi_miso"};
    if (value[10] !== 1'b0 && value[10] !== 1'b1) list = {list, " jtag_tdo"};
    if (value[9] !== 1'b0 && value[9] !== 1'b1)   list = {list, " link_clk"};
    if (value[8] !== 1'b0 && value[8] !== 1'b1)   list = {list, " link_valid"};
    for (int b = 7; b >= 0; b--)
      if (value[b] !== 1'b0 && value[b] !== 1'b1)
        list = {list, $sformatf(" link_data[%0d]", b)};
    return list;
  endfunction

  // Reset and checks
  // rst_n is asserted at time 0, from unknown, and released at the falling
  // clk edge that ends its minimum length. Outputs are sampled at every
  // falling edge from the last one of the reset on, and any change to an
  // unknown level is caught between samples.
  int errors   = 0;
  bit watching = 1'b0;

  always @(controls) begin
    if (watching && ^controls === 1'bx) begin
      if (errors < 5)
        $display("BENCH FAIL: at %0.3f ns unknown:%s", $realtime, unknown_names(controls));
      errors++;
    end
  end

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) @(negedge clk);

    watching = 1'b1;
    if (^controls === 1'bx) begin
      $display("BENCH FAIL: in the last cycle of rst_n unknown:%s", unknown_names(controls));
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < CHECK_CYCLES; c++) begin
      @(negedge clk);
      if (^controls === 1'bx) begin
        if (errors < 5)
          $display("BENCH FAIL: %0d cycles after rst_n unknown:%s", c + 1, unknown_names(controls));
        errors++;
      end
      if (status_busy !== 1'b0) begin
        if (errors < 5)
          $display("BENCH FAIL: status_busy is %b %0d cycles after rst_n", status_busy, c + 1);
        errors++;
      end
    end

    $display("controls known from the last cycle of rst_n to %0d cycles after it", CHECK_CYCLES);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_NS * (CHECK_CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
