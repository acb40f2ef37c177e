// Pending-cache partition serving eight cores.
module ipte_part
  import ipte_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,      // synchronised by the top

  // MESSAGES
  input  logic                             msg_valid,
  input  logic [PMSG_W-1:0]                msg_data,        // {clear, core[2:0], id[12:0]}
  output logic                             msg_credit,      // one pulse per queue entry freed

  // FILL READ REQUESTS
  output logic                             rd_valid,
  input  logic                             rd_ready,
  output logic [LCORE_W-1:0]               rd_core,
  output logic [CHUNK_W-1:0]               rd_chunk,
  output logic [SLOT_W-1:0]                rd_slot,

  // FILL AND CONFIGURATION DATA
  input  logic                             fill_valid,      // read data for this partition
  input  logic [SLOT_W-1:0]                fill_slot,
  input  logic                             fill_err,
  input  logic [DATA_W-1:0]                fill_data,       // shared with configuration data
  input  logic                             fill_cfg_valid,  // configuration word on fill_data
  input  logic [CFG_ADDR_W-1:0]            fill_cfg_addr,
  input  logic                             fill_cfg_busy,   // configuration load in progress

  // WRITEBACKS
  output logic                             wb_valid,
  input  logic                             wb_ready,
  output logic [LCORE_W-1:0]               wb_core,
  output logic [CHUNK_W-1:0]               wb_chunk,
  output logic [SLOT_W-1:0]                wb_slot,
  output logic [DATA_W-1:0]                wb_data,
  input  logic                             wb_resp_valid,   // write response for this partition
  input  logic [SLOT_W-1:0]                wb_resp_slot,

  // OFFERS
  input  logic [CORES_PER_PART-1:0]        cpu_enable,      // core's table enabled
  output logic [CORES_PER_PART*OFFER_W-1:0] cpu_offer,
  output logic [CORES_PER_PART-1:0]        cpu_epoch,

  // ACCEPTS
  input  logic [CORES_PER_PART-1:0]        acc_valid,
  input  logic [CORES_PER_PART*ID_W-1:0]   acc_id,

  // FLUSH
  input  logic [CORES_PER_PART-1:0]        flush_wt,        // write-through
  output logic [CORES_PER_PART-1:0]        flush_clean,     // nothing dirty, queued or outstanding

  // MEMORY BIST
  input  logic                             bist_start,
  output logic                             bist_busy,
  output logic                             bist_done,
  output logic [4:0]                       bist_fail,       // {cfg3, cfg2, cfg1, cfg0, pending}

  // SCAN
  input  logic                             scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]      scan_in,
  output logic [PART_SCAN_CHAINS-1:0]      scan_out
);

endmodule
