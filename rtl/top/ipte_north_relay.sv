// Relay registers for the inputs of one north-row partition, placed before the wires cross the south row.
module ipte_north_relay
  import ipte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // FROM THE SOUTH STRIP
  input  logic                        msg_valid_in,
  input  logic [PMSG_W-1:0]           msg_data_in,
  input  logic                        rd_ready_in,
  input  logic                        fill_valid_in,
  input  logic [SLOT_W-1:0]           fill_slot_in,
  input  logic                        fill_err_in,
  input  logic [DATA_W-1:0]           fill_data_in,
  input  logic                        fill_cfg_valid_in,
  input  logic [CFG_ADDR_W-1:0]       fill_cfg_addr_in,
  input  logic                        fill_cfg_busy_in,
  input  logic                        wb_ready_in,
  input  logic                        wb_resp_valid_in,
  input  logic [SLOT_W-1:0]           wb_resp_slot_in,
  input  logic [CORES_PER_PART-1:0]   cpu_enable_in,
  input  logic [CORES_PER_PART-1:0]   flush_wt_in,
  input  logic                        bist_start_in,

  // TO THE PARTITION
  output logic                        msg_valid,
  output logic [PMSG_W-1:0]           msg_data,
  output logic                        rd_ready,
  output logic                        fill_valid,
  output logic [SLOT_W-1:0]           fill_slot,
  output logic                        fill_err,
  output logic [DATA_W-1:0]           fill_data,
  output logic                        fill_cfg_valid,
  output logic [CFG_ADDR_W-1:0]       fill_cfg_addr,
  output logic                        fill_cfg_busy,
  output logic                        wb_ready,
  output logic                        wb_resp_valid,
  output logic [SLOT_W-1:0]           wb_resp_slot,
  output logic [CORES_PER_PART-1:0]   cpu_enable,
  output logic [CORES_PER_PART-1:0]   flush_wt,
  output logic                        bist_start
);

  logic data_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid      <= 1'b0;
      rd_ready       <= 1'b0;
      fill_valid     <= 1'b0;
      fill_cfg_valid <= 1'b0;
      fill_cfg_busy  <= 1'b0;
      wb_ready       <= 1'b0;
      wb_resp_valid  <= 1'b0;
      cpu_enable     <= '0;
      flush_wt       <= '0;
      bist_start     <= 1'b0;
    end else begin
      msg_valid      <= msg_valid_in;
      rd_ready       <= rd_ready_in;
      fill_valid     <= fill_valid_in;
      fill_cfg_valid <= fill_cfg_valid_in;
      fill_cfg_busy  <= fill_cfg_busy_in;
      wb_ready       <= wb_ready_in;
      wb_resp_valid  <= wb_resp_valid_in;
      cpu_enable     <= cpu_enable_in;
      flush_wt       <= flush_wt_in;
      bist_start     <= bist_start_in;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    msg_data      <= msg_data_in;
    fill_slot     <= fill_slot_in;
    fill_err      <= fill_err_in;
    fill_cfg_addr <= fill_cfg_addr_in;
    wb_resp_slot  <= wb_resp_slot_in;
  end

  // FILL DATA
  // Clocked only when a word is on the bus for this partition.
  ipte_icg u_data_gate (
    .clk       (clk),
    .enable    (fill_valid_in || fill_cfg_valid_in),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_data <= fill_data_in;
  end

endmodule
