// ============================================================================
// jtag_tap.sv
// IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST registers
// ============================================================================

module jtag_tap #(
  // Part identity; the default is skiff_baq's release 1.1 value
  parameter logic [31:0] IDCODE = 32'h25B4_0001
) (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  input  logic        rst_n,
  output logic        jtag_tdo,

  output logic [10:0] mbist_select,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic        mbist_refused,
  input  logic [10:0] mbist_fail
);

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // Instructions
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  // Reset
  // Either reset clears the TAP, so a board that leaves TRST high and TCK
  // stopped still gets a known TAP from rst_n.
  logic tap_rst_n;

  assign tap_rst_n = jtag_trst_n & rst_n;

  // State machine
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= 4'd0;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // MBIST status from the core clock domain
  // Each bit has its own two-stage synchronizer. The engine loads its FAIL
  // register two core cycles before DONE rises and holds it while DONE is
  // set, so every FAIL bit has settled in its synchronizer when DONE can
  // first be captured, and a capture that shows DONE shows the final FAIL
  // bits.
  logic [13:0] status_async;
  logic [13:0] status_sync;

  assign status_async = {mbist_refused, mbist_running, mbist_done, mbist_fail};

  for (genvar i = 0; i < 14; i++) begin : g_status_sync
    sync_2ff u_sync (.clk(jtag_tck), .rst_n(tap_rst_n), .d(status_async[i]), .q(status_sync[i]));
  end

  // Data registers
  // One shift register serves every data register, entered at the bit of
  // the selected length so that TDO always leaves from bit 0.
  logic [31:0] dr_shift;
  logic [11:0] mbist_ctrl;

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift   <= 32'd0;
      mbist_ctrl <= 12'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          mbist_ctrl <= 12'd0;
        end
        CAPTURE_DR: begin
          case (ir)
            IR_IDCODE:       dr_shift <= IDCODE;
            IR_MBIST_CTRL:   dr_shift <= {20'd0, mbist_ctrl};
            IR_MBIST_STATUS: dr_shift <= {18'd0, status_sync};
            default:         dr_shift <= 32'd0;
          endcase
        end
        SHIFT_DR: begin
          case (ir)
            IR_IDCODE:       dr_shift <= {jtag_tdi, dr_shift[31:1]};
            IR_MBIST_CTRL:   dr_shift <= {20'd0, jtag_tdi, dr_shift[11:1]};
            IR_MBIST_STATUS: dr_shift <= {16'd0, jtag_tdi, dr_shift[15:1]};
            default:         dr_shift <= {31'd0, jtag_tdi};
          endcase
        end
        UPDATE_DR: begin
          if (ir == IR_MBIST_CTRL) begin
            mbist_ctrl <= dr_shift[11:0];
          end
        end
        default: ;
      endcase
    end
  end

  assign mbist_select = mbist_ctrl[10:0];
  assign mbist_start  = mbist_ctrl[11];

  // TDO on the falling edge
  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
