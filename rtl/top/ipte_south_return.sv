// Relay registers for the memory requests of one south-row partition on their way to the AXI master.
module ipte_south_return
  import ipte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // FROM THE PARTITION
  input  logic                 rd_valid_in,
  input  logic [LCORE_W-1:0]   rd_core_in,
  input  logic [CHUNK_W-1:0]   rd_chunk_in,
  input  logic [SLOT_W-1:0]    rd_slot_in,
  input  logic                 wb_valid_in,

  // TO THE AXI MASTER
  output logic                 rd_valid,
  output logic [LCORE_W-1:0]   rd_core,
  output logic [CHUNK_W-1:0]   rd_chunk,
  output logic [SLOT_W-1:0]    rd_slot,
  output logic                 wb_valid
);

  // CONTROL
  // The writeback entry itself is not relayed: the write master's column register takes it from the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      rd_valid <= rd_valid_in;
      wb_valid <= wb_valid_in;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    rd_core  <= rd_core_in;
    rd_chunk <= rd_chunk_in;
    rd_slot  <= rd_slot_in;
  end

endmodule
