// ============================================================================
// bondpad_70x70.v
// Bond pad of the pad ring, no function
// ============================================================================

// The flow places the bond pads as cells, and the kit has no Verilog view of
// them, so the netlist needs this empty module to elaborate.
module bondpad_70x70 (
  inout pad
);
endmodule
