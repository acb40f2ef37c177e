// Relay registers for the outputs of one north-row partition on their way to the south strip.
module ipte_north_return
  import ipte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // FROM THE PARTITION
  input  logic                        msg_credit_in,
  input  logic                        rd_valid_in,
  input  logic [LCORE_W-1:0]          rd_core_in,
  input  logic [CHUNK_W-1:0]          rd_chunk_in,
  input  logic [SLOT_W-1:0]           rd_slot_in,
  input  logic                        wb_valid_in,
  input  logic [LCORE_W-1:0]          wb_core_in,
  input  logic [CHUNK_W-1:0]          wb_chunk_in,
  input  logic [SLOT_W-1:0]           wb_slot_in,
  input  logic [DATA_W-1:0]           wb_data_in,
  input  logic [CORES_PER_PART-1:0]   flush_clean_in,
  input  logic                        bist_busy_in,
  input  logic                        bist_done_in,
  input  logic [4:0]                  bist_fail_in,

  // TO THE SOUTH STRIP
  output logic                        msg_credit,
  output logic                        rd_valid,
  output logic [LCORE_W-1:0]          rd_core,
  output logic [CHUNK_W-1:0]          rd_chunk,
  output logic [SLOT_W-1:0]           rd_slot,
  output logic                        wb_valid,
  output logic [LCORE_W-1:0]          wb_core,
  output logic [CHUNK_W-1:0]          wb_chunk,
  output logic [SLOT_W-1:0]           wb_slot,
  output logic [DATA_W-1:0]           wb_data,
  output logic [CORES_PER_PART-1:0]   flush_clean,
  output logic                        bist_busy,
  output logic                        bist_done,
  output logic [4:0]                  bist_fail
);

  logic wb_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_credit  <= 1'b0;
      rd_valid    <= 1'b0;
      wb_valid    <= 1'b0;
      flush_clean <= '0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
    end else begin
      msg_credit  <= msg_credit_in;
      rd_valid    <= rd_valid_in;
      wb_valid    <= wb_valid_in;
      flush_clean <= flush_clean_in;
      bist_busy   <= bist_busy_in;
      bist_done   <= bist_done_in;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    rd_core   <= rd_core_in;
    rd_chunk  <= rd_chunk_in;
    rd_slot   <= rd_slot_in;
    bist_fail <= bist_fail_in;
  end

  // WRITEBACK
  // Clocked only while a writeback is requested, which the partition holds until it sees wb_ready.
  ipte_icg u_wb_gate (
    .clk       (clk),
    .enable    (wb_valid_in),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_core  <= wb_core_in;
    wb_chunk <= wb_chunk_in;
    wb_slot  <= wb_slot_in;
    wb_data  <= wb_data_in;
  end

endmodule
