// ============================================================================
// butterfly.sv
// Radix-2 butterfly around the complex multiplier
// ============================================================================

// The pass and scale inputs are levels that change only between stages,
// while the pipeline is empty, so they are not carried along the pipeline.

module butterfly (
  input  logic        clk,

  input  logic [1:0]  pass,
  input  logic        scale,

  input  logic [63:0] twiddle_word,
  input  logic [63:0] replica_word,
  input  logic        coef_replica,
  input  logic        coef_high,

  input  logic [31:0] lower_in,
  input  logic [31:0] upper_in,

  output logic [31:0] lower_out,
  output logic [31:0] upper_out
);

  localparam logic [1:0] PASS_FORWARD  = 2'd1;
  localparam logic [1:0] PASS_MULTIPLY = 2'd2;
  localparam logic [1:0] PASS_INVERSE  = 2'd3;

  localparam int XW = 35;

  logic forward;
  logic inverse;

  assign forward = pass == PASS_FORWARD;
  assign inverse = pass == PASS_INVERSE;

  // --------------------------------------------------------------------------
  // Coefficient select
  // --------------------------------------------------------------------------

  logic [31:0] coef;

  always_ff @(posedge clk) begin
    case ({coef_replica, coef_high})
      2'b00:   coef <= twiddle_word[31:0];
      2'b01:   coef <= twiddle_word[63:32];
      2'b10:   coef <= replica_word[31:0];
      default: coef <= replica_word[63:32];
    endcase
  end

  // --------------------------------------------------------------------------
  // Pre-adder
  // --------------------------------------------------------------------------

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = lower_in[31:16];
  assign a_im = lower_in[15:0];
  assign b_re = upper_in[31:16];
  assign b_im = upper_in[15:0];

  // The multiplier takes a - b (forward), b (inverse) or a (multiply), and
  // the lower path carries a + b (forward) or a (inverse).
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [16:0] lower_re;
  logic signed [16:0] lower_im;
  logic        [15:0] y_re;
  logic        [15:0] y_im;

  always_ff @(posedge clk) begin
    if (forward) begin
      x_re     <= 17'(a_re) - 17'(b_re);
      x_im     <= 17'(a_im) - 17'(b_im);
      lower_re <= 17'(a_re) + 17'(b_re);
      lower_im <= 17'(a_im) + 17'(b_im);
    end else if (inverse) begin
      x_re     <= 17'(b_re);
      x_im     <= 17'(b_im);
      lower_re <= 17'(a_re);
      lower_im <= 17'(a_im);
    end else begin
      x_re     <= 17'(a_re);
      x_im     <= 17'(a_im);
      lower_re <= 17'(a_re);
      lower_im <= 17'(a_im);
    end
    y_re <= coef[31:16];
    y_im <= coef[15:0];
  end

  // --------------------------------------------------------------------------
  // Multiplier, three stages
  // --------------------------------------------------------------------------

  logic signed [32:0] p_rr;
  logic signed [32:0] p_ii;
  logic signed [32:0] p_ri;
  logic signed [32:0] p_ir;

  cmul u_cmul (
    .clk  (clk),
    .x_re (x_re),
    .x_im (x_im),
    .y_re (y_re),
    .y_im (y_im),
    .p_rr (p_rr),
    .p_ii (p_ii),
    .p_ri (p_ri),
    .p_ir (p_ir)
  );

  // Lower path delay
  logic signed [16:0] delay_re [4];
  logic signed [16:0] delay_im [4];

  always_ff @(posedge clk) begin
    delay_re[0] <= lower_re;
    delay_im[0] <= lower_im;
    for (int i = 1; i < 4; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Real and imaginary combine
  // --------------------------------------------------------------------------

  // The inverse pass multiplies by conj(W), which only changes the signs of
  // the cross terms here.
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  always_ff @(posedge clk) begin
    if (inverse) begin
      product_re <= 34'(p_rr) + 34'(p_ii);
      product_im <= 34'(p_ir) - 34'(p_ri);
    end else begin
      product_re <= 34'(p_rr) - 34'(p_ii);
      product_im <= 34'(p_ri) + 34'(p_ir);
    end
  end

  // --------------------------------------------------------------------------
  // Post-adder
  // --------------------------------------------------------------------------

  logic signed [XW-1:0] shifted_re;
  logic signed [XW-1:0] shifted_im;
  logic signed [XW-1:0] sum_lower_re;
  logic signed [XW-1:0] sum_lower_im;
  logic signed [XW-1:0] sum_upper_re;
  logic signed [XW-1:0] sum_upper_im;

  assign shifted_re = XW'(delay_re[3]) <<< 14;
  assign shifted_im = XW'(delay_im[3]) <<< 14;

  always_ff @(posedge clk) begin
    if (inverse) begin
      sum_lower_re <= shifted_re + XW'(product_re);
      sum_lower_im <= shifted_im + XW'(product_im);
      sum_upper_re <= shifted_re - XW'(product_re);
      sum_upper_im <= shifted_im - XW'(product_im);
    end else if (forward) begin
      sum_lower_re <= XW'(delay_re[3]);
      sum_lower_im <= XW'(delay_im[3]);
      sum_upper_re <= XW'(product_re);
      sum_upper_im <= XW'(product_im);
    end else begin
      sum_lower_re <= XW'(product_re);
      sum_lower_im <= XW'(product_im);
      sum_upper_re <= XW'(product_re);
      sum_upper_im <= XW'(product_im);
    end
  end

  // --------------------------------------------------------------------------
  // Scale and round
  // --------------------------------------------------------------------------

  // The lower forward result is shifted by f alone. Every other result is
  // shifted by 14 + f, or by 14 in the multiply pass.
  logic [1:0] shift_lower;
  logic [1:0] shift_upper;

  always_comb begin
    if (forward) begin
      shift_lower = {1'b0, scale};
    end else if (inverse) begin
      shift_lower = {1'b1, scale};
    end else begin
      shift_lower = 2'b10;
    end
    shift_upper = {1'b1, scale & ~(pass == PASS_MULTIPLY)};
  end

  logic [63:0] rounded;

  for (genvar c = 0; c < 4; c++) begin : g_round
    logic signed [XW-1:0] value;
    logic        [1:0]    shift;
    logic signed [21:0]   quotient;
    logic                 half;
    logic signed [21:0]   total;
    logic                 fits;

    if (c == 0) begin : g_upper_im
      assign value = sum_upper_im;
      assign shift = shift_upper;
    end else if (c == 1) begin : g_upper_re
      assign value = sum_upper_re;
      assign shift = shift_upper;
    end else if (c == 2) begin : g_lower_im
      assign value = sum_lower_im;
      assign shift = shift_lower;
    end else begin : g_lower_re
      assign value = sum_lower_re;
      assign shift = shift_lower;
    end

    // Shifts 0 and 1 only see the 18-bit sum a + b.
    always_comb begin
      case (shift)
        2'd0: begin
          quotient = value[21:0];
          half     = 1'b0;
        end
        2'd1: begin
          quotient = value[22:1];
          half     = value[0];
        end
        2'd2: begin
          quotient = {value[XW-1], value[XW-1:14]};
          half     = value[13];
        end
        default: begin
          quotient = {{2{value[XW-1]}}, value[XW-1:15]};
          half     = value[14];
        end
      endcase
    end

    assign total = quotient + 22'(half);
    assign fits  = total[21:15] == {7{total[15]}};

    always_comb begin
      if (fits) begin
        rounded[16*c +: 16] = total[15:0];
      end else if (total[21]) begin
        rounded[16*c +: 16] = 16'h8000;
      end else begin
        rounded[16*c +: 16] = 16'h7fff;
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_out <= rounded[31:0];
    lower_out <= rounded[63:32];
  end

endmodule
