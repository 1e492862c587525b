// ============================================================================
// sram_stuck.v
// Shared core and templates of the stuck-bit macros
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Core
// ----------------------------------------------------------------------------

// Port 0 stands for the kit's port A and port 1 for port B. Each input pairs
// the pin of normal operation (index 0) with its BIST pin (index 1). Both
// ports reach the one array with no conflict handling, as in the kit's
// datasheet.
module sram_stuck_core #(
  parameter                    PORTS         = 1,
  parameter                    ADDRESS_BITS  = 9,
  parameter                    DATA_BITS     = 32,
  parameter                    PLANTED       = 0,
  parameter [ADDRESS_BITS-1:0] STUCK_ADDRESS = 0,
  parameter                    STUCK_BIT     = 0,
  parameter                    STUCK_VALUE   = 1'b1
) (
  input  [PORTS-1:0]                        bist,
  input  [PORTS-1:0][1:0]                   clock,
  input  [PORTS-1:0][1:0]                   enable,
  input  [PORTS-1:0][1:0]                   write,
  input  [PORTS-1:0][1:0]                   read,
  input  [PORTS-1:0][1:0][ADDRESS_BITS-1:0] address,
  input  [PORTS-1:0][1:0][DATA_BITS-1:0]    data,
  input  [PORTS-1:0][1:0][DATA_BITS-1:0]    mask,
  output [PORTS-1:0][DATA_BITS-1:0]         data_out
);

  reg [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS) - 1];

  // The stuck bit is forced on every word written and read, so that no write
  // can clear it.
  function [DATA_BITS-1:0] stored(input [ADDRESS_BITS-1:0] where, input [DATA_BITS-1:0] value);
    begin
      stored = value;
      if (PLANTED && where == STUCK_ADDRESS)
        stored[STUCK_BIT] = STUCK_VALUE;
    end
  endfunction

  genvar port;
  for (port = 0; port < PORTS; port = port + 1) begin : g_port

    // BIST takeover
    wire                    port_clock   = bist[port] ? clock[port][1]   : clock[port][0];
    wire                    port_enable  = bist[port] ? enable[port][1]  : enable[port][0];
    wire                    port_write   = bist[port] ? write[port][1]   : write[port][0];
    wire                    port_read    = bist[port] ? read[port][1]    : read[port][0];
    wire [ADDRESS_BITS-1:0] port_address = bist[port] ? address[port][1] : address[port][0];
    wire [DATA_BITS-1:0]    port_data    = bist[port] ? data[port][1]    : data[port][0];
    wire [DATA_BITS-1:0]    port_mask    = bist[port] ? mask[port][1]    : mask[port][0];

    // Masked write, read through on write
    reg [DATA_BITS-1:0] word;
    reg [DATA_BITS-1:0] read_data;

    always @(posedge port_clock) begin
      if (port_enable && port_write) begin
        word = stored(port_address, (memory[port_address] & ~port_mask) | (port_data & port_mask));
        memory[port_address] <= word;
        if (port_read)
          read_data <= word;
      end else if (port_enable && port_read) begin
        read_data <= stored(port_address, memory[port_address]);
      end
    end

    // Read data 1 ns after the clock, as in the kit's timed models
    assign #1 data_out[port] = read_data;
  end

endmodule

// ----------------------------------------------------------------------------
// Macro templates
// ----------------------------------------------------------------------------

// Each stuck model replaces one kit macro and is compiled alone beside the
// kit's other models, so every macro keeps its own file. The templates below
// give such a file its parameters, pins and core in one line.

`define SRAM_STUCK_PARAMETERS(address_bits, default_address, default_bit) \
  parameter                    PLANTED       = 0,                         \
  parameter [address_bits-1:0] STUCK_ADDRESS = default_address,           \
  parameter                    STUCK_BIT     = default_bit,               \
  parameter                    STUCK_VALUE   = 1'b1

// Access pins, once for normal operation and once for BIST
`define SRAM_STUCK_ACCESS(prefix, address_bits, data_bits) \
  input                    prefix``CLK,                    \
  input                    prefix``MEN,                    \
  input                    prefix``WEN,                    \
  input                    prefix``REN,                    \
  input [address_bits-1:0] prefix``ADDR,                   \
  input [data_bits-1:0]    prefix``DIN,                    \
  input [data_bits-1:0]    prefix``BM

`define SRAM_STUCK_PINS(port, address_bits, data_bits)       \
  `SRAM_STUCK_ACCESS(port``_, address_bits, data_bits),      \
  `SRAM_STUCK_ACCESS(port``_BIST_, address_bits, data_bits), \
  input                    port``_BIST_EN,                   \
  input                    port``_DLY,                       \
  output [data_bits-1:0]   port``_DOUT

// Keep the STUCK line as it is, because mbist_tap.tcl matches it against the
// planted instance
`define SRAM_STUCK_REPORT                                                                      \
  initial begin                                                                                \
    if (PLANTED)                                                                               \
      $display("STUCK %m: word %0d bit %0d reads %0d", STUCK_ADDRESS, STUCK_BIT, STUCK_VALUE); \
  end

// Core instance of a macro
`define SRAM_STUCK_CORE(ports, address_bits, data_bits) \
  sram_stuck_core #(                                    \
    .PORTS         (ports),                             \
    .ADDRESS_BITS  (address_bits),                      \
    .DATA_BITS     (data_bits),                         \
    .PLANTED       (PLANTED),                           \
    .STUCK_ADDRESS (STUCK_ADDRESS),                     \
    .STUCK_BIT     (STUCK_BIT),                         \
    .STUCK_VALUE   (STUCK_VALUE)                        \
  ) core

// Single port
`define SRAM_1P_STUCK(address_bits, data_bits, default_address, default_bit) \
  #(`SRAM_STUCK_PARAMETERS(address_bits, default_address, default_bit)) (    \
    `SRAM_STUCK_PINS(A, address_bits, data_bits)                             \
  );                                                                         \
  `SRAM_STUCK_REPORT                                                         \
  `SRAM_STUCK_CORE(1, address_bits, data_bits) (                             \
    .bist     (A_BIST_EN),                                                   \
    .clock    ({A_BIST_CLK,  A_CLK}),                                        \
    .enable   ({A_BIST_MEN,  A_MEN}),                                        \
    .write    ({A_BIST_WEN,  A_WEN}),                                        \
    .read     ({A_BIST_REN,  A_REN}),                                        \
    .address  ({A_BIST_ADDR, A_ADDR}),                                       \
    .data     ({A_BIST_DIN,  A_DIN}),                                        \
    .mask     ({A_BIST_BM,   A_BM}),                                         \
    .data_out (A_DOUT)                                                       \
  );

// Two ports
`define SRAM_2P_STUCK(address_bits, data_bits, default_address, default_bit) \
  #(`SRAM_STUCK_PARAMETERS(address_bits, default_address, default_bit)) (    \
    `SRAM_STUCK_PINS(A, address_bits, data_bits),                            \
    `SRAM_STUCK_PINS(B, address_bits, data_bits)                             \
  );                                                                         \
  `SRAM_STUCK_REPORT                                                         \
  `SRAM_STUCK_CORE(2, address_bits, data_bits) (                             \
    .bist     ({B_BIST_EN, A_BIST_EN}),                                      \
    .clock    ({B_BIST_CLK,  B_CLK,  A_BIST_CLK,  A_CLK}),                   \
    .enable   ({B_BIST_MEN,  B_MEN,  A_BIST_MEN,  A_MEN}),                   \
    .write    ({B_BIST_WEN,  B_WEN,  A_BIST_WEN,  A_WEN}),                   \
    .read     ({B_BIST_REN,  B_REN,  A_BIST_REN,  A_REN}),                   \
    .address  ({B_BIST_ADDR, B_ADDR, A_BIST_ADDR, A_ADDR}),                  \
    .data     ({B_BIST_DIN,  B_DIN,  A_BIST_DIN,  A_DIN}),                   \
    .mask     ({B_BIST_BM,   B_BM,   A_BIST_BM,   A_BM}),                    \
    .data_out ({B_DOUT, A_DOUT})                                             \
  );
