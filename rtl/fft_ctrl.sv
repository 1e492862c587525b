// ============================================================================
// fft_ctrl.sv
// Block sequencer, bank mapping and phase counters
// ============================================================================

// Word n lies in bank {parity(n), n[9]} at row n[8:1] with two butterflies,
// and in bank parity(n) at row n[9:1] with one. Lanes 0 and 1 are the lower
// and upper word of butterfly 0, lanes 2 and 3 those of butterfly 1.

module fft_ctrl #(
  parameter int BUTTERFLIES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              soft_reset,

  input  logic [9:0]        cfg_fwd_scale,
  input  logic [9:0]        cfg_inv_scale,
  input  logic [7:0]        cfg_f1,
  input  logic [7:0]        cfg_f2,
  input  logic [7:0]        cfg_f3,

  input  logic              block_ready,
  input  logic [3:0]        ready_block_index,
  input  logic              ready_block_last,
  input  logic              ready_line_parity,
  input  logic [7:0]        ready_line_number,
  input  logic              ready_replica,
  output logic              load_start,
  output logic              load_read,
  output logic [9:0]        load_position,

  output logic [3:0]        read_enable,
  output logic [3:0][1:0]   read_bank,
  output logic [3:0][8:0]   read_row,
  output logic [3:0]        write_enable,
  output logic [3:0][1:0]   write_bank,
  output logic [3:0][8:0]   write_row,
  output logic              load_select,
  input  logic              write_active,

  output logic              twiddle_read,
  output logic [7:0]        twiddle_addr,
  output logic              replica_read,
  output logic [8:0]        replica_addr,
  output logic              replica_select,

  output logic              butterfly_enable,
  output logic [1:0]        butterfly_pass,
  output logic              butterfly_scale,
  output logic [1:0]        coef_replica,
  output logic [1:0]        coef_high,
  input  logic [3:0][31:0]  result_data,

  output logic              stat_valid,
  output logic [9:0]        stat_index,
  output logic [127:0]      stat_sample,
  output logic              block_start,
  output logic              block_summed,

  output logic              code_start,
  input  logic              code_read,
  input  logic              code_done,

  output logic [3:0]        block_index,
  output logic              block_parity,
  output logic [7:0]        block_line_number,
  output logic              block_replica,
  output logic [7:0]        block_f1,
  output logic [7:0]        block_f2,
  output logic [7:0]        block_f3,
  output logic [9:0]        block_fwd_scale,
  output logic [9:0]        block_inv_scale,

  output logic              engine_busy,
  output logic              overrun,
  output logic              line_done,
  output logic [15:0]       block_cycles,
  output logic [79:0]       phase_cycles,
  output logic [23:0]       pass_latency
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] LOAD     = 3'd1;
  localparam logic [2:0] FORWARD  = 3'd2;
  localparam logic [2:0] MULTIPLY = 3'd3;
  localparam logic [2:0] INVERSE  = 3'd4;
  localparam logic [2:0] CODING   = 3'd5;

  localparam logic [1:0] PASS_FORWARD  = 2'd1;
  localparam logic [1:0] PASS_MULTIPLY = 2'd2;
  localparam logic [1:0] PASS_INVERSE  = 2'd3;

  localparam logic [9:0] LOAD_LAST      = 10'd511;
  localparam logic [9:0] STAGE_LAST     = BUTTERFLIES == 2 ? 10'd255 : 10'd511;
  localparam logic [9:0] MULTIPLY_LAST  = BUTTERFLIES == 2 ? 10'd511 : 10'd1023;

  // Ring data reaches the write lanes at tap 4, butterfly results at tap 11.
  localparam int LOAD_TAP   = 4;
  localparam int RESULT_TAP = 11;

  // Coding starts in the cycle after the last inverse write reaches the macro.
  localparam logic [3:0] CODE_DELAY = 4'd1;

  // --------------------------------------------------------------------------
  // Lane positions and bank mapping
  // --------------------------------------------------------------------------

  function automatic logic [9:0] insert_zero(input logic [8:0] value, input logic [3:0] bit_index);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      if (i < int'(bit_index)) begin
        result[i] = value[i];
      end else if (i == int'(bit_index)) begin
        result[i] = 1'b0;
      end else begin
        result[i] = value[i-1];
      end
    end
    return result;
  endfunction

  // Four positions and their enables, lane 3 in the top bits
  function automatic logic [43:0] lanes(input logic [2:0] phase_value, input logic [3:0] stage_value, input logic [9:0] op_value);
    logic [9:0] base;
    logic [9:0] span;
    logic [9:0] position [4];
    logic [3:0] enable;

    base     = '0;
    span     = 10'd1 << stage_value;
    enable   = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      position[i] = '0;
    end

    if (phase_value == LOAD) begin
      position[0] = {op_value[8:0], 1'b0};
      position[1] = {op_value[8:0], 1'b1};
      enable      = 4'b0011;
    end else if (phase_value == MULTIPLY) begin
      if (BUTTERFLIES == 2) begin
        position[0] = {op_value[8:0], 1'b0};
        position[2] = {op_value[8:0], 1'b1};
        enable      = 4'b0101;
      end else begin
        position[0] = op_value;
        enable      = 4'b0001;
      end
    end else if (phase_value == FORWARD || phase_value == INVERSE) begin
      if (BUTTERFLIES == 2) begin
        if (stage_value == 4'd9) begin
          base        = {1'b0, op_value[7:0], 1'b0};
          position[0] = base;
          position[1] = base | 10'd512;
          position[2] = base | 10'd1;
          position[3] = base | 10'd513;
        end else begin
          base        = insert_zero({1'b0, op_value[7:0]}, stage_value);
          position[0] = base;
          position[1] = base | span;
          position[2] = base | 10'd512;
          position[3] = base | 10'd512 | span;
        end
        enable = 4'b1111;
      end else begin
        base        = insert_zero(op_value[8:0], stage_value);
        position[0] = base;
        position[1] = base | span;
        enable      = 4'b0011;
      end
    end

    return {enable, position[3], position[2], position[1], position[0]};
  endfunction

  // Bank in the top two bits, row below
  function automatic logic [10:0] locate(input logic [9:0] position);
    if (BUTTERFLIES == 2) begin
      return {^position, position[9], 1'b0, position[8:1]};
    end else begin
      return {1'b0, ^position, position[9:1]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  logic [2:0] phase;
  logic [3:0] stage;
  logic       issuing;
  logic [9:0] op;
  logic [5:0] pending;
  logic [3:0] code_wait;
  logic       coding;
  logic       step_tag;

  logic [9:0] last_op;
  logic       issue;
  logic [5:0] pending_next;
  logic       drained;
  logic       accept;

  always_comb begin
    case (phase)
      LOAD:     last_op = LOAD_LAST;
      MULTIPLY: last_op = MULTIPLY_LAST;
      default:  last_op = STAGE_LAST;
    endcase
  end

  assign issue        = issuing;
  assign pending_next = pending + 6'(issue) - 6'(write_active);
  assign drained      = !issuing && pending_next == '0;
  assign accept       = block_ready && phase == IDLE;
  assign load_start   = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= IDLE;
      stage            <= '0;
      issuing          <= 1'b0;
      op               <= '0;
      pending          <= '0;
      code_wait        <= '0;
      coding           <= 1'b0;
      step_tag         <= 1'b0;
      butterfly_enable <= 1'b0;
    end else if (soft_reset) begin
      phase            <= IDLE;
      stage            <= '0;
      issuing          <= 1'b0;
      op               <= '0;
      pending          <= '0;
      code_wait        <= '0;
      coding           <= 1'b0;
      step_tag         <= 1'b0;
      butterfly_enable <= 1'b0;
    end else begin
      pending <= pending_next;

      if (issuing) begin
        op <= op + 10'd1;
        if (op == last_op) begin
          issuing <= 1'b0;
        end
      end

      case (phase)
        IDLE: begin
          if (accept) begin
            phase    <= LOAD;
            issuing  <= 1'b1;
            op       <= '0;
            step_tag <= ~step_tag;
          end
        end

        LOAD: begin
          if (drained) begin
            phase            <= FORWARD;
            stage            <= 4'd9;
            issuing          <= 1'b1;
            op               <= '0;
            step_tag         <= ~step_tag;
            butterfly_enable <= 1'b1;
          end
        end

        FORWARD: begin
          if (drained) begin
            issuing  <= 1'b1;
            op       <= '0;
            step_tag <= ~step_tag;
            if (stage == 4'd0) begin
              phase <= MULTIPLY;
            end else begin
              stage <= stage - 4'd1;
            end
          end
        end

        MULTIPLY: begin
          if (drained) begin
            phase    <= INVERSE;
            stage    <= 4'd0;
            issuing  <= 1'b1;
            op       <= '0;
            step_tag <= ~step_tag;
          end
        end

        INVERSE: begin
          if (drained) begin
            if (stage == 4'd9) begin
              phase            <= CODING;
              code_wait        <= CODE_DELAY;
              butterfly_enable <= 1'b0;
            end else begin
              stage    <= stage + 4'd1;
              issuing  <= 1'b1;
              op       <= '0;
              step_tag <= ~step_tag;
            end
          end
        end

        CODING: begin
          if (code_wait != '0) begin
            code_wait <= code_wait - 4'd1;
          end
          if (code_wait == 4'd1) begin
            coding <= 1'b1;
          end
          if (coding && code_done) begin
            phase  <= IDLE;
            coding <= 1'b0;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign engine_busy = phase != IDLE;

  // --------------------------------------------------------------------------
  // Block context, latched at load start
  // --------------------------------------------------------------------------

  logic [9:0] fwd_scale;
  logic [9:0] inv_scale;
  logic       block_last;

  assign block_fwd_scale = fwd_scale;
  assign block_inv_scale = inv_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_scale         <= '0;
      inv_scale         <= '0;
      block_f1          <= '0;
      block_f2          <= '0;
      block_f3          <= '0;
      block_index       <= '0;
      block_parity      <= 1'b0;
      block_line_number <= '0;
      block_replica     <= 1'b0;
      block_last        <= 1'b0;
    end else if (accept) begin
      fwd_scale         <= cfg_fwd_scale;
      inv_scale         <= cfg_inv_scale;
      block_f1          <= cfg_f1;
      block_f2          <= cfg_f2;
      block_f3          <= cfg_f3;
      block_index       <= ready_block_index;
      block_parity      <= ready_line_parity;
      block_line_number <= ready_line_number;
      block_replica     <= ready_replica;
      block_last        <= ready_block_last;
    end
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  logic [43:0] read_lanes;
  logic        transform;

  assign transform  = phase == FORWARD || phase == INVERSE;
  assign read_lanes = lanes(phase, stage, op);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_enable[lane]              = issuing && (transform || phase == MULTIPLY) && read_lanes[40 + lane];
      {read_bank[lane], read_row[lane]} = locate(read_lanes[10*lane +: 10]);
    end
  end

  assign load_read     = issuing && phase == LOAD;
  assign load_position = {op[8:0], 1'b0};

  // Twiddle e = (n mod 2^s) * 2^(9-s) sits in word e/2, half e[0]. Below
  // stage 9, e is even and its word is the low s bits of the operation
  // index moved to the top of the address.
  always_comb begin
    if (stage == 4'd9) begin
      twiddle_addr = BUTTERFLIES == 2 ? op[7:0] : op[8:1];
    end else begin
      twiddle_addr = 8'(op[7:0] << (4'd8 - stage));
    end
  end

  assign twiddle_read   = issuing && transform;
  assign replica_read   = issuing && phase == MULTIPLY;
  assign replica_addr   = BUTTERFLIES == 2 ? op[8:0] : op[9:1];
  assign replica_select = block_replica;

  // --------------------------------------------------------------------------
  // Operation delay line
  // --------------------------------------------------------------------------

  // Load operations and butterfly operations have their own valid chains,
  // because a load write leaves at tap 4 and must not reappear at tap 11.
  logic [RESULT_TAP:1]  tap_valid;
  logic [LOAD_TAP:1]    load_valid;
  logic [9:0]           tap_op  [1:RESULT_TAP];
  logic [RESULT_TAP:1]  tap_tag;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid  <= '0;
      load_valid <= '0;
    end else if (soft_reset) begin
      tap_valid  <= '0;
      load_valid <= '0;
    end else begin
      tap_valid  <= {tap_valid[RESULT_TAP-1:1], issue && phase != LOAD};
      load_valid <= {load_valid[LOAD_TAP-1:1], issue && phase == LOAD};
    end
  end

  always_ff @(posedge clk) begin
    tap_tag <= {tap_tag[RESULT_TAP-1:1], step_tag};
    tap_op[1] <= op;
    for (int t = 2; t <= RESULT_TAP; t++) begin
      tap_op[t] <= tap_op[t-1];
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient select at tap 3
  // --------------------------------------------------------------------------

  logic coef_odd;

  assign coef_odd = tap_op[3][0];

  always_comb begin
    coef_replica = {2{phase == MULTIPLY}};
    if (BUTTERFLIES == 2) begin
      coef_high = phase == MULTIPLY ? 2'b10 : {stage == 4'd9, 1'b0};
    end else if (phase == MULTIPLY) begin
      coef_high = {1'b0, coef_odd};
    end else begin
      coef_high = {1'b0, stage == 4'd9 && coef_odd};
    end
  end

  always_comb begin
    case (phase)
      FORWARD:  butterfly_pass = PASS_FORWARD;
      MULTIPLY: butterfly_pass = PASS_MULTIPLY;
      INVERSE:  butterfly_pass = PASS_INVERSE;
      default:  butterfly_pass = 2'd0;
    endcase
    if (phase == FORWARD) begin
      butterfly_scale = fwd_scale[stage];
    end else if (phase == INVERSE) begin
      butterfly_scale = inv_scale[stage];
    end else begin
      butterfly_scale = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write requests
  // --------------------------------------------------------------------------

  logic        write_valid;
  logic [9:0]  write_op;
  logic        write_tag;
  logic [43:0] write_lanes;

  assign load_select = phase == LOAD;
  assign write_valid = load_select ? load_valid[LOAD_TAP] : tap_valid[RESULT_TAP];
  assign write_op    = load_select ? tap_op[LOAD_TAP] : tap_op[RESULT_TAP];
  assign write_tag   = load_select ? tap_tag[LOAD_TAP] : tap_tag[RESULT_TAP];
  assign write_lanes = lanes(phase, stage, write_op);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_enable[lane]               = write_valid && write_lanes[40 + lane];
      {write_bank[lane], write_row[lane]} = locate(write_lanes[10*lane +: 10]);
    end
  end

  // --------------------------------------------------------------------------
  // Statistics feed in the last inverse stage
  // --------------------------------------------------------------------------

  logic        last_stage;
  logic        stat_op;
  logic        stat_last;

  assign last_stage = phase == INVERSE && stage == 4'd9;
  assign stat_op    = last_stage && tap_valid[RESULT_TAP];

  if (BUTTERFLIES == 2) begin : g_stat_two
    assign stat_valid  = stat_op;
    assign stat_index  = {write_op[8:0], 1'b0};
    assign stat_sample = {result_data[3], result_data[1], result_data[2], result_data[0]};
    assign stat_last   = write_op[7:0] == 8'd255;
  end else begin : g_stat_one
    logic [63:0] held;

    // Operations k and k+1 are collected and sent together.
    always_ff @(posedge clk) begin
      if (stat_op && !write_op[0]) begin
        held <= {result_data[1], result_data[0]};
      end
    end

    assign stat_valid  = stat_op && write_op[0];
    assign stat_index  = {write_op[9:1], 1'b0};
    assign stat_sample = {result_data[1], held[63:32], result_data[0], held[31:0]};
    assign stat_last   = write_op[8:0] == 9'd511;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_summed <= 1'b0;
      block_start  <= 1'b0;
      overrun      <= 1'b0;
      code_start   <= 1'b0;
      line_done    <= 1'b0;
    end else if (soft_reset) begin
      block_summed <= 1'b0;
      block_start  <= 1'b0;
      overrun      <= 1'b0;
      code_start   <= 1'b0;
      line_done    <= 1'b0;
    end else begin
      block_summed <= stat_valid && stat_last;
      block_start  <= accept;
      overrun      <= block_ready && phase != IDLE;
      code_start   <= phase == CODING && code_wait == 4'd1;
      line_done    <= coding && code_done && block_last;
    end
  end

  // --------------------------------------------------------------------------
  // Phase counters and pass latency
  // --------------------------------------------------------------------------

  logic [15:0] timer;
  logic [15:0] mark_forward;
  logic [15:0] mark_multiply;
  logic [15:0] mark_inverse;
  logic [15:0] mark_coding;
  logic        coding_seen;
  logic [7:0]  latency_count;
  logic        latency_open;
  logic [7:0]  latency_forward;
  logic [7:0]  latency_multiply;
  logic [7:0]  latency_inverse;
  logic        enter_forward;
  logic        enter_multiply;
  logic        enter_inverse;

  assign enter_forward  = phase == LOAD && drained;
  assign enter_multiply = phase == FORWARD && drained && stage == 4'd0;
  assign enter_inverse  = phase == MULTIPLY && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer            <= '0;
      mark_forward     <= '0;
      mark_multiply    <= '0;
      mark_inverse     <= '0;
      mark_coding      <= '0;
      coding_seen      <= 1'b0;
      latency_count    <= '0;
      latency_open     <= 1'b0;
      latency_forward  <= '0;
      latency_multiply <= '0;
      latency_inverse  <= '0;
      block_cycles     <= '0;
      phase_cycles     <= '0;
      pass_latency     <= '0;
    end else if (soft_reset) begin
      timer            <= '0;
      coding_seen      <= 1'b0;
      latency_open     <= 1'b0;
    end else begin
      // Cycles since load start, saturating
      if (accept) begin
        timer <= '0;
      end else if (timer != 16'hffff) begin
        timer <= timer + 16'd1;
      end

      if (enter_forward) begin
        mark_forward <= timer + 16'd1;
      end
      if (enter_multiply) begin
        mark_multiply <= timer + 16'd1;
      end
      if (enter_inverse) begin
        mark_inverse <= timer + 16'd1;
      end

      if (accept) begin
        coding_seen <= 1'b0;
      end else if (coding && code_read && !coding_seen) begin
        coding_seen <= 1'b1;
        mark_coding <= timer;
      end

      // Latency of the first stage of each pass
      if (enter_forward || enter_multiply || enter_inverse) begin
        latency_count <= '0;
        latency_open  <= 1'b1;
      end else if (latency_open) begin
        latency_count <= latency_count + 8'd1;
        if (write_active) begin
          latency_open <= 1'b0;
          case (phase)
            FORWARD:  latency_forward  <= latency_count;
            MULTIPLY: latency_multiply <= latency_count;
            default:  latency_inverse  <= latency_count;
          endcase
        end
      end

      if (coding && code_done) begin
        block_cycles         <= timer;
        phase_cycles[15:0]   <= mark_forward;
        phase_cycles[31:16]  <= mark_multiply - mark_forward;
        phase_cycles[47:32]  <= mark_inverse - mark_multiply;
        phase_cycles[63:48]  <= mark_coding - mark_inverse;
        phase_cycles[79:64]  <= timer - mark_coding;
        pass_latency         <= {latency_inverse, latency_multiply, latency_forward};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every write of a stage precedes the first read of the next stage.
  logic presented_tag;
  logic read_tag;

  always_ff @(posedge clk) begin
    presented_tag <= write_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= 1'b0;
    end else if (issuing) begin
      read_tag <= step_tag;
    end
  end

  stage_turnaround: assert property (
    @(posedge clk) disable iff (!rst_n || soft_reset)
    !(write_active && presented_tag != (issuing ? step_tag : read_tag))
  );

  pending_bounds: assert property (
    @(posedge clk) disable iff (!rst_n || soft_reset)
    !(pending == '0 && write_active) && pending < 6'd32
  );

endmodule
