// ============================================================================
// scan_shift_tb.sv
// Scan shift bench of the chip netlist against its scan description
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS    = 8;
  localparam int  LEAD      = 8;

  // Chip ports
  logic        clk      = 1'b0;
  logic [11:0] adc_data = 12'h000;
  logic        setup_test_mode;
  logic        setup_scan_en;
  logic        setup_rst_n;
  logic        setup_jtag_trst_n;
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

  // CHIP_TOP is the top module that the simulation script reads.
  `CHIP_TOP dut (
    .clk          (clk),
    .rst_n        (setup_rst_n),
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
    .jtag_trst_n  (setup_jtag_trst_n),
    .status_irq   (status_irq),
    .status_busy  (status_busy),
    .status_error (status_error),
    .test_mode    (setup_test_mode),
    .scan_en      (setup_scan_en),
    .mon_dose     (mon_dose),
    .mon_temp     (mon_temp),
    .mon_ref      (mon_ref),
    .mon_bias     (mon_bias)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
`include "scan_annotate.svh"
  end

  // Chains and test setup from the description
  string chain_name     [CHAINS];
  int    chain_length   [CHAINS];
  bit    chain_inverted [CHAINS];
  int    chain_in_bit   [CHAINS];
  int    chain_out_bit  [CHAINS];
  int longest;
  int walk_cycles;
  int total_cycles;

  initial begin
`include "scan_chains.svh"
  end

  // Described cells
`include "scan_probes.svh"
  int    cell_chain    [CELLS];
  int    cell_position [CELLS];
  bit    cell_inverted [CELLS];
  string cell_name     [CELLS];

  initial begin
`include "scan_cells.svh"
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
  // left the last register at edge c - 1 and entered the chain at edge c - L,
  // and cell p of a chain holds the bit that entered at edge c - p. Registers
  // start unknown, so a cell or output is compared only once it is filled.
  int  errors      [CHAINS];
  int  seen_at     [CHAINS];
  int  cells       [CHAINS];
  int  cell_errors [CHAINS];
  int  wrong_cells [CHAINS];
  bit  cell_wrong  [CELLS];
  int  failures;
  int  chain;
  int  position;
  bit  expected;
  logic seen;
  bit  chain_in [CHAINS];

  initial begin
    #1;
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (chain_length[n] > longest)
        longest = chain_length[n];
      errors[n]      = 0;
      seen_at[n]     = -1;
      cells[n]       = 0;
      cell_errors[n] = 0;
      wrong_cells[n] = 0;
    end
    for (int k = 0; k < CELLS; k++)
      cells[cell_chain[k]]++;
    walk_cycles  = LEAD + 3 * CHAINS + longest + 8;
    total_cycles = walk_cycles + longest + 64;

    // The test setup holds from time 0, with no reset pulse ahead of it.
    @(negedge clk);

    for (int c = 0; c < total_cycles; c++) begin
      for (int n = 0; n < CHAINS; n++) begin
        seen     = link_data[chain_out_bit[n]];
        expected = stimulus(n, c - chain_length[n]) ^ chain_inverted[n];
        if (seen_at[n] < 0 && seen === ~chain_inverted[n] && c >= chain_length[n] && c > LEAD + 3 * n &&
            c < walk_cycles)
          seen_at[n] = c - (LEAD + 3 * n);
        if (seen !== expected && c >= chain_length[n]) begin
          if (errors[n] < 3)
            $display("BENCH FAIL: %s cycle %0d: expected %b, seen %b", chain_name[n], c, expected, seen);
          errors[n]++;
        end
      end
      for (int k = 0; k < CELLS; k++) begin
        chain    = cell_chain[k];
        position = cell_position[k];
        if (c >= position) begin
          expected = stimulus(chain, c - position) ^ cell_inverted[k];
          if (cell_q[k] !== expected) begin
            if (cell_errors[chain] < 3)
              $display("BENCH FAIL: %s cell %0d (%s) cycle %0d: expected %b, seen %b",
                       chain_name[chain], position, cell_name[k], c, expected, cell_q[k]);
            cell_errors[chain]++;
            if (!cell_wrong[k])
              wrong_cells[chain]++;
            cell_wrong[k] = 1'b1;
          end
        end
      end
      for (int n = 0; n < CHAINS; n++)
        chain_in[n] = stimulus(n, c);
      adc_data[7:0] = 8'h00;
      for (int n = 0; n < CHAINS; n++)
        adc_data[chain_in_bit[n]] = chain_in[n];
      @(negedge clk);
    end

    failures = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (seen_at[n] < 0)
        $display("%s: %0d registers, walking one not seen, %0d output mismatches, %0d of %0d cells wrong in %0d cycles",
                 chain_name[n], chain_length[n], errors[n], wrong_cells[n], cells[n], total_cycles);
      else
        $display("%s: %0d registers, walking one out after %0d cycles, %0d output mismatches, %0d of %0d cells wrong in %0d cycles",
                 chain_name[n], chain_length[n], seen_at[n], errors[n], wrong_cells[n], cells[n], total_cycles);
      if (errors[n] > 0 || seen_at[n] != chain_length[n] || wrong_cells[n] > 0)
        failures++;
    end
    if (failures > 0)
      $display("BENCH FAIL: %0d of %0d chains do not shift as described", failures, CHAINS);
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
