// ============================================================================
// sync_2ff.sv
// Two-stage synchronizer, cleared to zero
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stage0_unused;
  logic stage1_unused;

  sg13g2_dfrbp_1 u_stage0 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (meta),
    .Q_N     (stage0_unused)
  );

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (meta),
    .Q       (q),
    .Q_N     (stage1_unused)
  );

endmodule
