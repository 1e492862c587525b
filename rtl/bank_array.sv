// ============================================================================
// bank_array.sv
// Working banks with read and write crossbars
// ============================================================================

// Port A of every bank takes the result writes and, while coding, a second
// read. Port B takes the operand reads. Lane requests carry a bank index and
// a row, and the read data of a lane is registered four edges after its
// request, so the lanes line up with the coder's reads.

module bank_array #(
  parameter int BUTTERFLIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,

  input  logic [3:0]       read_enable,
  input  logic [3:0][1:0]  read_bank,
  input  logic [3:0][8:0]  read_row,
  output logic [3:0][31:0] read_data,

  input  logic [3:0]       write_enable,
  input  logic [3:0][1:0]  write_bank,
  input  logic [3:0][8:0]  write_row,
  input  logic [3:0][31:0] result_data,
  input  logic             load_select,
  input  logic [63:0]      load_data,
  output logic             write_active,

  input  logic             code_read,
  input  logic [7:0]       code_group,
  output logic [127:0]     code_data,
  output logic             code_data_valid,

  input  logic [15:0]      bist_cmd,
  input  logic [3:0]       bist_select,
  output logic [3:0]       bist_fail
);

  localparam int BANKS = 2 * BUTTERFLIES;

  // --------------------------------------------------------------------------
  // Coding read mapping
  // --------------------------------------------------------------------------

  // Positions 4g and 4g+3 lie in bank P0 at rows 2r and 2r+1, positions 4g+1
  // and 4g+2 in bank P1, so port B reads the even rows and port A the odd.
  logic       group_parity;
  logic [1:0] code_bank0;
  logic [1:0] code_bank1;
  logic [8:0] code_row_even;
  logic [8:0] code_row_odd;

  assign group_parity = ^code_group;

  always_comb begin
    if (BUTTERFLIES == 2) begin
      code_bank0    = {group_parity, code_group[7]};
      code_bank1    = {~group_parity, code_group[7]};
      code_row_even = {1'b0, code_group[6:0], 1'b0};
      code_row_odd  = {1'b0, code_group[6:0], 1'b1};
    end else begin
      code_bank0    = {1'b0, group_parity};
      code_bank1    = {1'b0, ~group_parity};
      code_row_even = {code_group, 1'b0};
      code_row_odd  = {code_group, 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Result crossbar
  // --------------------------------------------------------------------------

  logic [3:0][31:0] lane_data;

  always_comb begin
    lane_data = result_data;
    if (load_select) begin
      lane_data[0] = load_data[31:0];
      lane_data[1] = load_data[63:32];
    end
  end

  logic [BANKS-1:0]       store_enable;
  logic [BANKS-1:0][8:0]  store_row;
  logic [BANKS-1:0][31:0] store_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_store
    logic [3:0]  hit;
    logic [8:0]  row;
    logic [31:0] data;

    always_comb begin
      row  = '0;
      data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        hit[lane] = write_enable[lane] && write_bank[lane] == 2'(b);
        row       = row | ({9{hit[lane]}} & write_row[lane]);
        data      = data | ({32{hit[lane]}} & lane_data[lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_enable[b] <= 1'b0;
      end else if (soft_reset) begin
        store_enable[b] <= 1'b0;
      end else begin
        store_enable[b] <= |hit;
      end
    end

    always_ff @(posedge clk) begin
      store_row[b]  <= row;
      store_data[b] <= data;
    end
  end

  assign write_active = |store_enable;

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]       a_en;
  logic [BANKS-1:0]       a_we;
  logic [BANKS-1:0][8:0]  a_addr;
  logic [BANKS-1:0]       b_en;
  logic [BANKS-1:0][8:0]  b_addr;
  logic [BANKS-1:0][31:0] a_rdata;
  logic [BANKS-1:0][31:0] b_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    logic [3:0] hit;
    logic       code_hit;
    logic [8:0] row;

    assign code_hit = code_read && (code_bank0 == 2'(b) || code_bank1 == 2'(b));

    always_comb begin
      row = '0;
      for (int lane = 0; lane < 4; lane++) begin
        hit[lane] = read_enable[lane] && read_bank[lane] == 2'(b);
        row       = row | ({9{hit[lane]}} & read_row[lane]);
      end
    end

    assign b_en[b]   = (|hit) | code_hit;
    assign b_addr[b] = code_hit ? code_row_even : row;
    assign a_en[b]   = store_enable[b] | code_hit;
    assign a_we[b]   = store_enable[b];
    assign a_addr[b] = store_enable[b] ? store_row[b] : code_row_odd;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  if (BUTTERFLIES == 2) begin : g_banks
    sram_2p_256x32 u_bank0 (
      .clk, .rst_n,
      .a_en(a_en[0]), .a_we(a_we[0]), .a_addr(a_addr[0][7:0]), .a_wdata(store_data[0]), .a_rdata(a_rdata[0]),
      .b_en(b_en[0]), .b_we(1'b0), .b_addr(b_addr[0][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[0]),
      .bist_cmd, .bist_select(bist_select[0]), .bist_fail(bist_fail[0]),
      .bist_active()
    );

    sram_2p_256x32 u_bank1 (
      .clk, .rst_n,
      .a_en(a_en[1]), .a_we(a_we[1]), .a_addr(a_addr[1][7:0]), .a_wdata(store_data[1]), .a_rdata(a_rdata[1]),
      .b_en(b_en[1]), .b_we(1'b0), .b_addr(b_addr[1][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[1]),
      .bist_cmd, .bist_select(bist_select[1]), .bist_fail(bist_fail[1]),
      .bist_active()
    );

    sram_2p_256x32 u_bank2 (
      .clk, .rst_n,
      .a_en(a_en[2]), .a_we(a_we[2]), .a_addr(a_addr[2][7:0]), .a_wdata(store_data[2]), .a_rdata(a_rdata[2]),
      .b_en(b_en[2]), .b_we(1'b0), .b_addr(b_addr[2][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[2]),
      .bist_cmd, .bist_select(bist_select[2]), .bist_fail(bist_fail[2]),
      .bist_active()
    );

    sram_2p_256x32 u_bank3 (
      .clk, .rst_n,
      .a_en(a_en[3]), .a_we(a_we[3]), .a_addr(a_addr[3][7:0]), .a_wdata(store_data[3]), .a_rdata(a_rdata[3]),
      .b_en(b_en[3]), .b_we(1'b0), .b_addr(b_addr[3][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[3]),
      .bist_cmd, .bist_select(bist_select[3]), .bist_fail(bist_fail[3]),
      .bist_active()
    );
  end else begin : g_banks
    sram_2p_512x32 u_bank0 (
      .clk, .rst_n,
      .a_en(a_en[0]), .a_we(a_we[0]), .a_addr(a_addr[0]), .a_wdata(store_data[0]), .a_rdata(a_rdata[0]),
      .b_en(b_en[0]), .b_we(1'b0), .b_addr(b_addr[0]), .b_wdata(32'h0), .b_rdata(b_rdata[0]),
      .bist_cmd, .bist_select(bist_select[0]), .bist_fail(bist_fail[0])
    );

    sram_2p_512x32 u_bank1 (
      .clk, .rst_n,
      .a_en(a_en[1]), .a_we(a_we[1]), .a_addr(a_addr[1]), .a_wdata(store_data[1]), .a_rdata(a_rdata[1]),
      .b_en(b_en[1]), .b_we(1'b0), .b_addr(b_addr[1]), .b_wdata(32'h0), .b_rdata(b_rdata[1]),
      .bist_cmd, .bist_select(bist_select[1]), .bist_fail(bist_fail[1])
    );

    assign bist_fail[3:2] = 2'b00;
  end

  // --------------------------------------------------------------------------
  // Read crossbar
  // --------------------------------------------------------------------------

  // Lane select {port A, bank}, delayed to the cycle of the wrapper's data
  logic [3:0][2:0] select_now;
  logic [3:0][2:0] select_delay [3];
  logic [2:0]      code_delay;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      select_now[lane] = {1'b0, read_bank[lane]};
    end
    if (code_read) begin
      select_now[0] = {1'b0, code_bank0};
      select_now[1] = {1'b0, code_bank1};
      select_now[2] = {1'b1, code_bank1};
      select_now[3] = {1'b1, code_bank0};
    end
  end

  always_ff @(posedge clk) begin
    select_delay[0] <= select_now;
    select_delay[1] <= select_delay[0];
    select_delay[2] <= select_delay[1];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0]  select;
    logic [31:0] data;

    assign select = select_delay[2][lane];

    always_comb begin
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (select[1:0] == 2'(b)) begin
          data = select[2] ? a_rdata[b] : b_rdata[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_data[lane] <= data;
    end
  end

  assign code_data = {read_data[3], read_data[2], read_data[1], read_data[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_delay      <= '0;
      code_data_valid <= 1'b0;
    end else if (soft_reset) begin
      code_delay      <= '0;
      code_data_valid <= 1'b0;
    end else begin
      code_delay      <= {code_delay[1:0], code_read};
      code_data_valid <= code_delay[2];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A write and a read of one row on the two ports at one macro edge give
  // undefined read data.
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    bank_row_conflict: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(a_en[b] && a_we[b] && b_en[b] && a_addr[b] == b_addr[b])
    );
  end

  logic [15:0] read_pair_clash;
  logic [15:0] write_pair_clash;

  for (genvar i = 0; i < 4; i++) begin : g_clash_row
    for (genvar j = 0; j < 4; j++) begin : g_clash_column
      assign read_pair_clash[4*i+j]  = i < j && read_enable[i] && read_enable[j] && read_bank[i] == read_bank[j];
      assign write_pair_clash[4*i+j] = i < j && write_enable[i] && write_enable[j] && write_bank[i] == write_bank[j];
    end
  end

  read_banks_distinct: assert property (@(posedge clk) disable iff (!rst_n) read_pair_clash == '0);
  write_banks_distinct: assert property (@(posedge clk) disable iff (!rst_n) write_pair_clash == '0);
  code_read_alone: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(code_read && (read_enable != '0 || write_enable != '0 || store_enable != '0))
  );

endmodule
