// ============================================================================
// cmul.sv
// Four signed products for the complex multiply
// ============================================================================

// The four products x_re*y_re, x_im*y_im, x_re*y_im and x_im*y_re are formed
// separately and combined by the butterfly. Each product uses the adder-tree
// form of Kamal and Ghannam, High-Speed Multiplication Systems, section II:
// Baugh-Wooley partial products, a carry-save tree of 3:2 compressors, and
// one final carry-propagate adder per product, split over stages 2 and 3.
// The data operand has 17 bits because the forward pass multiplies a - b.

module cmul (
  input  logic        clk,
  input  logic [16:0] x_re,
  input  logic [16:0] x_im,
  input  logic [15:0] y_re,
  input  logic [15:0] y_im,
  output logic [32:0] p_rr,
  output logic [32:0] p_ii,
  output logic [32:0] p_ri,
  output logic [32:0] p_ir
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int XW     = 17;
  localparam int YW     = 16;
  localparam int PW     = XW + YW;
  localparam int ROWS   = YW + 1;
  localparam int LEVELS = 6;
  localparam int LOW    = 17;
  localparam int HIGH   = PW - LOW;

  // Rows left after each tree level, 17 12 8 6 4 3 2
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Baugh-Wooley correction, 2^(PW-1) + 2^(XW-1) + 2^(YW-1)
  localparam logic [PW-1:0] CORRECTION = (PW'(1) << (PW - 1)) | (PW'(1) << (XW - 1)) | (PW'(1) << (YW - 1));

  // Operand pairs
  logic [XW-1:0] multiplicand [4];
  logic [YW-1:0] multiplier   [4];

  assign multiplicand[0] = x_re;
  assign multiplier[0]   = y_re;
  assign multiplicand[1] = x_im;
  assign multiplier[1]   = y_im;
  assign multiplicand[2] = x_re;
  assign multiplier[2]   = y_im;
  assign multiplicand[3] = x_im;
  assign multiplier[3]   = y_re;

  logic [PW-1:0] product [4];

  for (genvar k = 0; k < 4; k++) begin : g_product

    // ------------------------------------------------------------------------
    // Stage 1: partial products and carry-save tree
    // ------------------------------------------------------------------------

    logic [PW-1:0] partial [ROWS];

    // Partial product rows
    for (genvar j = 0; j < YW; j++) begin : g_row
      logic [XW-1:0] bits;

      for (genvar i = 0; i < XW; i++) begin : g_bit
        if ((i == XW - 1) != (j == YW - 1)) begin : g_inverted
          assign bits[i] = ~(multiplicand[k][i] & multiplier[k][j]);
        end else begin : g_plain
          assign bits[i] = multiplicand[k][i] & multiplier[k][j];
        end
      end

      assign partial[j] = PW'(bits) << j;
    end

    assign partial[YW] = CORRECTION;

    // 3:2 compressor levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN     = rows_at(level);
      localparam int GROUPS = IN / 3;

      logic [PW-1:0] in  [IN];
      logic [PW-1:0] out [rows_at(level + 1)];

      if (level == 0) begin : g_first
        assign in = partial;
      end else begin : g_next
        assign in = g_level[level-1].out;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [PW-1:0] a;
        logic [PW-1:0] b;
        logic [PW-1:0] c;
        logic [PW-2:0] majority;

        assign a        = in[3*g];
        assign b        = in[3*g+1];
        assign c        = in[3*g+2];
        assign majority = (a[PW-2:0] & b[PW-2:0]) | (a[PW-2:0] & c[PW-2:0]) | (b[PW-2:0] & c[PW-2:0]);

        assign out[2*g]   = a ^ b ^ c;
        assign out[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign out[r - GROUPS] = in[r];
      end
    end

    logic [PW-1:0] sum1;
    logic [PW-1:0] carry1;

    // The top sum bit of the tree is 1 for every operand pair, so it is a
    // constant and not a register. The assertion below is proved by
    // tests/formal/cmul_top_bit.sby.
    assign sum1[PW-1] = 1'b1;

    always_ff @(posedge clk) begin
      sum1[PW-2:0] <= g_level[LEVELS-1].out[0][PW-2:0];
      carry1       <= g_level[LEVELS-1].out[1];
    end

    always_ff @(posedge clk) begin
      assert (g_level[LEVELS-1].out[0][PW-1])
        else $error("product %0d: top sum bit of the tree is 0", k);
    end

    // ------------------------------------------------------------------------
    // Stage 2: low half of the carry-propagate adder
    // ------------------------------------------------------------------------

    logic [LOW:0]    low_sum;
    logic [LOW-1:0]  low2;
    logic            low_carry2;
    logic [HIGH-1:0] sum2;
    logic [HIGH-1:0] carry2;

    assign low_sum      = {1'b0, sum1[LOW-1:0]} + {1'b0, carry1[LOW-1:0]};
    assign sum2[HIGH-1] = 1'b1;

    always_ff @(posedge clk) begin
      low2           <= low_sum[LOW-1:0];
      low_carry2     <= low_sum[LOW];
      sum2[HIGH-2:0] <= sum1[PW-2:LOW];
      carry2         <= carry1[PW-1:LOW];
    end

    // ------------------------------------------------------------------------
    // Stage 3: high half with the low carry
    // ------------------------------------------------------------------------

    logic [HIGH-1:0] high_sum;

    assign high_sum = sum2 + carry2 + HIGH'(low_carry2);

    always_ff @(posedge clk) begin
      product[k] <= {high_sum, low2};
    end
  end

  assign p_rr = product[0];
  assign p_ii = product[1];
  assign p_ri = product[2];
  assign p_ir = product[3];

endmodule
