// ============================================================================
// skiff_baq2.sv
// Two-butterfly part: chip top with the pad ring and the core
// ============================================================================

/* verilator lint_off PINMISSING */
/* verilator lint_off PINCONNECTEMPTY */

module skiff_baq2 (
`include "skiff_top_ports.svh"
);

  // Two butterflies and four 256x32 working banks, with the function of
  // skiff_baq. The identity is its own: IDCODE version 1, part 0x5B42, and
  // the SPI ID register reads the same part.
  localparam int          BUTTERFLIES = 2;
  localparam logic [31:0] IDCODE      = 32'h15B4_2001;
  localparam logic [31:0] CHIP_ID     = 32'h5B42_0001;

`include "skiff_top_body.svh"

endmodule

/* verilator lint_on PINCONNECTEMPTY */
/* verilator lint_on PINMISSING */
