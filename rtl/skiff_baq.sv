// ============================================================================
// skiff_baq.sv
// Chip top with the pad ring and the core, one butterfly
// ============================================================================

/* verilator lint_off PINMISSING */
/* verilator lint_off PINCONNECTEMPTY */

module skiff_baq (
`include "skiff_top_ports.svh"
);

  // One butterfly and two 512x32 working banks. The identity is IDCODE
  // version 2, part 0x5B40, that of release 1.1, which release 1.2 keeps.
  localparam int          BUTTERFLIES = 1;
  localparam logic [31:0] IDCODE      = 32'h25B4_0001;
  localparam logic [31:0] CHIP_ID     = 32'h5B40_0001;

`include "skiff_top_body.svh"

endmodule

/* verilator lint_on PINCONNECTEMPTY */
/* verilator lint_on PINMISSING */
