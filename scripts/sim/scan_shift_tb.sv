// ============================================================================
// scan_shift_tb.sv
// Scan shift bench of the chip netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS    = 8;
  localparam int  LEAD      = 8;

  // Chip ports
  logic        clk      = 1'b0;
  logic        rst_n    = 1'b0;
  logic [11:0] adc_data = 12'h000;
  wire  [7:0]  link_data;
  wire         link_clk;
  wire         link_valid;
  wire         spi_miso;
  wire         jtag_tdo;
  wire         status_irq;
  wire         status_busy;
  wire         status_error;
  wire         mon_dose;
  wire         mon_temp;
  wire         mon_ref;
  wire         mon_bias;

  skiff_baq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (1'b0),
    .adc_data     (adc_data),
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
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .mon_dose     (mon_dose),
    .mon_temp     (mon_temp),
    .mon_ref      (mon_ref),
    .mon_bias     (mon_bias)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
`include "scan_annotate.svh"
  end

  // Chains from the trace
  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  int longest;
  int walk_cycles;
  int total_cycles;

  initial begin
`include "scan_chains.svh"
  end

  // Stimulus
  // Each chain gets a walking one, staggered by chain so that two swapped
  // chains cannot pass, and then 0011 repeated, shifted by one bit a chain.
  function automatic bit stimulus(input int chain, input int cycle);
    if (cycle < walk_cycles)
      return cycle == LEAD + 3 * chain;
    return ((cycle + chain) >> 1) & 1;
  endfunction

  // Shift and compare
  // Inputs change at the falling edge. The output seen before rising edge c
  // left the last register at edge c - 1 and entered the chain at edge c - L.
  // Registers without a reset start unknown, so the first L outputs of a
  // chain are not compared.
  int  errors   [CHAINS];
  int  seen_at  [CHAINS];
  int  failures;
  bit  expected;
  bit  chain_in [CHAINS];

  initial begin
    #1;
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (chain_length[n] > longest)
        longest = chain_length[n];
      errors[n]  = 0;
      seen_at[n] = -1;
    end
    walk_cycles  = LEAD + 3 * CHAINS + longest + 8;
    total_cycles = walk_cycles + longest + 64;

    // Reset in shift mode
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < total_cycles; c++) begin
      for (int n = 0; n < CHAINS; n++) begin
        expected = stimulus(n, c - chain_length[n]) ^ chain_inverted[n];
        if (seen_at[n] < 0 && link_data[n] === ~chain_inverted[n] && c > LEAD + 3 * n && c < walk_cycles)
          seen_at[n] = c - (LEAD + 3 * n);
        if (link_data[n] !== expected && c >= chain_length[n]) begin
          if (errors[n] < 3)
            $display("BENCH FAIL: chain %0d cycle %0d: expected %b, seen %b", n, c, expected, link_data[n]);
          errors[n]++;
        end
        chain_in[n] = stimulus(n, c);
      end
      adc_data[7:0] = {chain_in[7], chain_in[6], chain_in[5], chain_in[4],
                       chain_in[3], chain_in[2], chain_in[1], chain_in[0]};
      @(negedge clk);
    end

    failures = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (seen_at[n] < 0)
        $display("chain %0d: %0d registers, walking one not seen, %0d mismatches in %0d cycles",
                 n, chain_length[n], errors[n], total_cycles);
      else
        $display("chain %0d: %0d registers, walking one out after %0d cycles, %0d mismatches in %0d cycles",
                 n, chain_length[n], seen_at[n], errors[n], total_cycles);
      if (errors[n] > 0 || seen_at[n] != chain_length[n])
        failures++;
    end
    if (failures > 0)
      $display("BENCH FAIL: %0d of %0d chains do not shift as traced", failures, CHAINS);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
