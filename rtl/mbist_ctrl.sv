// ============================================================================
// mbist_ctrl.sv
// March C- engine for every macro
// ============================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mbist_start,
  input  logic [10:0] mbist_select,

  input  logic        engine_busy,
  input  logic        link_busy,
  input  logic        cfg_enable,

  output logic [15:0] bist_cmd,
  output logic [10:0] bist_select,
  input  logic [10:0] bist_fail,

  output logic        bist_running,
  output logic        run_status,
  output logic        bist_refused,
  output logic        done,
  output logic        refused,
  output logic [10:0] fail
);

  // Start and select from the TCK domain
  logic        start_sync;
  logic [10:0] select_sync;

  sync_2ff u_sync_start (.clk, .rst_n, .d(mbist_start), .q(start_sync));

  for (genvar i = 0; i < 11; i++) begin : g_select_sync
    sync_2ff u_sync (.clk, .rst_n, .d(mbist_select[i]), .q(select_sync[i]));
  end

  // Start edge after reset
  // The synchronizers read low for two cycles after reset whatever the TAP
  // holds, so a low start counts only once they have settled.
  logic [2:0] settle;
  logic       low_seen;
  logic       start_prev;
  logic       start_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle     <= 3'd0;
      low_seen   <= 1'b0;
      start_prev <= 1'b0;
    end else begin
      settle     <= {settle[1:0], 1'b1};
      low_seen   <= low_seen | (settle[2] & ~start_sync);
      start_prev <= start_sync;
    end
  end

  assign start_rise = low_seen & start_sync & ~start_prev;

  // Start decision
  // SELECT stands in the TAP before START rises (integration notes, section
  // 8.3), so the select synchronizers hold the mask written with START when
  // the start edge is seen. The mask is taken at that edge, with the start,
  // so that a TAP reset that clears SELECT after the start has entered its
  // synchronizer cannot change the mask of the run.
  // Host writes are refused from the cycle in which a start is taken, so an
  // ENABLE write and a start that meet are never both taken, and a start
  // refused for a busy chip refuses no host write.
  logic chip_busy;
  logic pending;
  logic running;
  logic go;
  logic finish;
  logic seq_active;
  logic seq_active_prev;
  logic fail_load;
  logic [10:0] start_select;

  assign chip_busy = engine_busy | link_busy | cfg_enable;
  assign go        = pending & ~chip_busy & ~running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      running         <= 1'b0;
      seq_active_prev <= 1'b0;
      bist_refused    <= 1'b0;
      done            <= 1'b0;
      refused         <= 1'b0;
      fail            <= 11'd0;
      bist_select     <= 11'd0;
      start_select    <= 11'd0;
    end else begin
      pending         <= start_rise;
      if (start_rise) begin
        start_select <= select_sync;
      end
      seq_active_prev <= seq_active;
      bist_refused    <= pending & ~go;
      if (go) begin
        running     <= 1'b1;
        done        <= 1'b0;
        refused     <= 1'b0;
        fail        <= 11'd0;
        bist_select <= start_select;
      end else if (pending) begin
        refused <= 1'b1;
      end
      if (fail_load) begin
        fail <= bist_fail & bist_select;
      end
      if (finish) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign bist_running = go | running;

  // The TAP synchronizes the run state, so it sees the register alone
  assign run_status = running;
  assign finish       = seq_active_prev & ~seq_active;

  // Clock gate of the sequencer
  logic seq_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (go | seq_active),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // Sequencer states
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_LEAD,
    SEQ_RUN,
    SEQ_TAIL,
    SEQ_EXIT
  } seq_state_t;

  seq_state_t seq_state;
  logic [1:0] wait_count;
  logic       pass;
  logic [2:0] element;
  logic       op;
  logic [8:0] addr;

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic single_op;
  logic down;
  logic next_down;
  logic read_value;
  logic op_write;
  logic op_value;
  logic last_addr;
  logic last_op;

  assign single_op  = (element == 3'd0) | (element == 3'd5);
  assign down       = (element == 3'd3) | (element == 3'd4);
  assign next_down  = (element == 3'd2) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign op_write   = (element == 3'd0) | op;
  assign op_value   = op ? ~read_value : read_value;
  assign last_addr  = down ? (addr == 9'd0) : (addr == 9'd511);
  assign last_op    = single_op | op;

  // Command fields: [0] mode, [1] act, [2] we, [3] port, [12:4] addr,
  // [13] background, [14] value, [15] clear
  logic [15:0] cmd_run;

  assign cmd_run = {1'b0, op_value, pass, addr, pass, op_write, 1'b1, 1'b1};

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state  <= SEQ_IDLE;
      seq_active <= 1'b0;
      wait_count <= 2'd0;
      pass       <= 1'b0;
      element    <= 3'd0;
      op         <= 1'b0;
      addr       <= 9'd0;
      bist_cmd   <= 16'd0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (go) begin
            seq_state  <= SEQ_LEAD;
            seq_active <= 1'b1;
            wait_count <= 2'd1;
            pass       <= 1'b0;
            element    <= 3'd0;
            op         <= 1'b0;
            addr       <= 9'd0;
            bist_cmd   <= 16'h8001;
          end
        end

        SEQ_LEAD: begin
          bist_cmd <= 16'h0001;
          if (wait_count == 2'd0) begin
            seq_state <= SEQ_RUN;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        SEQ_RUN: begin
          bist_cmd <= cmd_run;
          if (!last_op) begin
            op <= 1'b1;
          end else begin
            op <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 9'd1 : addr + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              addr    <= next_down ? 9'd511 : 9'd0;
            end else if (!pass) begin
              pass    <= 1'b1;
              element <= 3'd0;
              addr    <= 9'd0;
            end else begin
              seq_state  <= SEQ_TAIL;
              wait_count <= 2'd3;
            end
          end
        end

        SEQ_TAIL: begin
          bist_cmd <= 16'h0001;
          if (wait_count == 2'd0) begin
            seq_state  <= SEQ_EXIT;
            wait_count <= 2'd1;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        SEQ_EXIT: begin
          bist_cmd <= 16'h0000;
          if (wait_count == 2'd0) begin
            seq_state  <= SEQ_IDLE;
            seq_active <= 1'b0;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        default: begin
          seq_state  <= SEQ_IDLE;
          seq_active <= 1'b0;
        end
      endcase
    end
  end

  // The wrappers' fail flags are final once the tail has passed the last
  // read to the compare. FAIL is loaded from them at the first exit edge,
  // two edges before DONE rises, so that every FAIL bit stands still while
  // the TAP's synchronizers take DONE, and a capture that shows DONE shows
  // the final FAIL bits.
  assign fail_load = seq_active & (seq_state == SEQ_EXIT) & (wait_count == 2'd1);

  // Checks
  // A macro access is never issued without BIST mode.
  always_ff @(posedge clk) begin
    assert ((bist_cmd[1] & ~bist_cmd[0]) !== 1'b1);
  end

  // FAIL does not change in the two cycles before DONE rises, and the
  // wrappers' flags have not changed since FAIL was loaded from them.
  logic [10:0] fail_prev;

  always_ff @(posedge clk) begin
    fail_prev <= fail;
  end

  always_ff @(posedge clk) begin
    if (rst_n && finish) begin
      fail_before_done: assert (fail == fail_prev && !fail_load)
        else $error("MBIST FAIL changed in the two cycles before DONE rises");
      fail_flags_final: assert (fail == (bist_fail & bist_select))
        else $error("MBIST fail flags changed after FAIL was loaded");
    end
  end

endmodule
