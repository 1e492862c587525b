// ============================================================================
// sram_port.sv
// Request, read data and BIST registers of one macro port
// ============================================================================

module sram_port #(
  parameter int AW = 9,
  parameter int DW = 32,
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          en,
  input  logic          we,
  input  logic [AW-1:0] addr,
  input  logic [DW-1:0] wdata,
  output logic [DW-1:0] rdata,

  input  logic [15:0]   bist_cmd,
  input  logic          bist_select,
  output logic          bist_fail,

  output logic          macro_men,
  output logic          macro_wen,
  output logic          macro_ren,
  output logic [AW-1:0] macro_addr,
  output logic [DW-1:0] macro_din,
  output logic          macro_bist_en,
  output logic          macro_bist_men,
  output logic          macro_bist_wen,
  output logic          macro_bist_ren,
  output logic [AW-1:0] macro_bist_addr,
  output logic [DW-1:0] macro_bist_din,
  input  logic [DW-1:0] macro_dout
);

  // BIST command fields
  // A single-port macro (PORT 2) takes the command on either port value.
  logic       cmd_mode;
  logic       cmd_act;
  logic       cmd_we;
  logic [8:0] cmd_addr;
  logic       cmd_checker;
  logic       cmd_value;
  logic       cmd_clear;
  logic       cmd_in_range;

  assign cmd_mode     = bist_cmd[0] & bist_select;
  assign cmd_act      = bist_cmd[1] & (PORT == 2 || bist_cmd[3] == PORT[0]);
  assign cmd_we       = bist_cmd[2];
  assign cmd_addr     = bist_cmd[12:4];
  assign cmd_checker  = bist_cmd[13];
  assign cmd_value    = bist_cmd[14];
  assign cmd_clear    = bist_cmd[15];
  assign cmd_in_range = 32'(cmd_addr) < (32'd1 << AW);

  // Request registers
  logic          men_q;
  logic          wen_q;
  logic [AW-1:0] addr_q;
  logic [DW-1:0] din_q;
  logic          bist_en_q;

  // The functional request is dropped while BIST owns the port and for one
  // cycle after, because the macro takes no access next to a BIST_EN change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      men_q <= en & ~cmd_mode & ~bist_en_q;
      wen_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q  <= wdata;
  end

  // BIST registers
  logic          bist_men_q;
  logic          bist_we_q;
  logic [AW-1:0] bist_addr_q;
  logic          bist_even_q;
  logic          bist_odd_q;
  logic          bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      bist_men_q   <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q    <= cmd_mode;
      bist_men_q   <= cmd_mode & cmd_act & cmd_in_range;
      bist_we_q    <= cmd_we;
      bist_clear_q <= cmd_mode & cmd_clear;
    end
  end

  // Background bits for even and odd data bits
  always_ff @(posedge clk) begin
    bist_addr_q <= cmd_addr[AW-1:0];
    bist_even_q <= cmd_value ^ (cmd_checker & cmd_addr[0]);
    bist_odd_q  <= cmd_value ^ (cmd_checker & ~cmd_addr[0]);
  end

  // Macro pins
  assign macro_men       = men_q;
  assign macro_wen       = wen_q;
  assign macro_ren       = ~wen_q;
  assign macro_addr      = addr_q;
  assign macro_din       = din_q;
  assign macro_bist_en   = bist_en_q;
  assign macro_bist_men  = bist_men_q;
  assign macro_bist_wen  = bist_we_q;
  assign macro_bist_ren  = ~bist_we_q;
  assign macro_bist_addr = bist_addr_q;
  assign macro_bist_din  = {(DW / 2){bist_odd_q, bist_even_q}};

  // Read data register
  logic          read_q;
  logic [DW-1:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (men_q & ~wen_q) | (bist_men_q & ~bist_we_q);
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

  // Expected word pipeline
  logic       check1_q;
  logic       check2_q;
  logic [1:0] expect1_q;
  logic [1:0] expect2_q;
  logic       fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_q <= 1'b0;
      check2_q <= 1'b0;
    end else begin
      check1_q <= bist_men_q & ~bist_we_q;
      check2_q <= check1_q;
    end
  end

  always_ff @(posedge clk) begin
    expect1_q <= {bist_odd_q, bist_even_q};
    expect2_q <= expect1_q;
  end

  // Sticky compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear_q) begin
      fail_q <= 1'b0;
    end else if (check2_q && rdata_q != {(DW / 2){expect2_q}}) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // Checks
  // A functional access never meets a BIST access on the port.
  always_ff @(posedge clk) begin
    assert ((men_q & bist_men_q) !== 1'b1);
  end

endmodule
