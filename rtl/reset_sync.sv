// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic meta;
  logic stage0_unused;
  logic stage1_unused;

  sg13g2_dfrbp_1 u_stage0 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (1'b1),
    .Q       (meta),
    .Q_N     (stage0_unused)
  );

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (meta),
    .Q       (rst_n_sync),
    .Q_N     (stage1_unused)
  );

endmodule
