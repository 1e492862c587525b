// ============================================================================
// replica_store.sv
// Two replica spectra, two bins a word
// ============================================================================

module replica_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  replica_write,
  input  logic [9:0]  table_addr,
  input  logic [63:0] table_data,

  input  logic        replica_read,
  input  logic        replica_select,
  input  logic [8:0]  replica_addr,
  output logic [63:0] replica_word,

  input  logic [15:0] bist_cmd,
  input  logic [1:0]  bist_select,
  output logic [1:0]  bist_fail
);

  logic [1:0]  read;
  logic [2:0]  select_delay;
  logic [63:0] word0;
  logic [63:0] word1;

  assign read[0] = replica_read && !replica_select;
  assign read[1] = replica_read && replica_select;

  // A host write wins over a multiply read of the same macro. The host may
  // rewrite only the replica that no running line uses.
  sram_1p_512x64 u_replica0 (
    .clk, .rst_n,
    .en(replica_write[0] | read[0]),
    .we(replica_write[0]),
    .addr(replica_write[0] ? table_addr[8:0] : replica_addr),
    .wdata(table_data),
    .rdata(word0),
    .bist_cmd, .bist_select(bist_select[0]), .bist_fail(bist_fail[0])
  );

  sram_1p_512x64 u_replica1 (
    .clk, .rst_n,
    .en(replica_write[1] | read[1]),
    .we(replica_write[1]),
    .addr(replica_write[1] ? table_addr[8:0] : replica_addr),
    .wdata(table_data),
    .rdata(word1),
    .bist_cmd, .bist_select(bist_select[1]), .bist_fail(bist_fail[1])
  );

  // The select follows the read to the wrapper's data three cycles later.
  always_ff @(posedge clk) begin
    select_delay <= {select_delay[1:0], replica_select};
  end

  assign replica_word = select_delay[2] ? word1 : word0;

endmodule
