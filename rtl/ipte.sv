// Interrupt pending-table engine: eight partitions, memory master, ingress, CPU interface and register ring.
module ipte
  import ipte_pkg::*;
#(
  parameter logic [5:0] RING_NODE = 6'd0
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // MESSAGE INGRESS
  input  logic                         msg_valid,
  output logic                         msg_ready,
  input  logic [31:0]                  msg_data,

  // AXI4 MASTER: READ ADDRESS
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [AXI_ID_W-1:0]          axi_arid,
  output logic [ADDR_W-1:0]            axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,

  // AXI4 MASTER: READ DATA
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [AXI_ID_W-1:0]          axi_rid,
  input  logic [DATA_W-1:0]            axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,

  // AXI4 MASTER: WRITE ADDRESS
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [AXI_ID_W-1:0]          axi_awid,
  output logic [ADDR_W-1:0]            axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,

  // AXI4 MASTER: WRITE DATA
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [DATA_W-1:0]            axi_wdata,
  output logic [DATA_W/8-1:0]          axi_wstrb,
  output logic                         axi_wlast,

  // AXI4 MASTER: WRITE RESPONSE
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [AXI_ID_W-1:0]          axi_bid,
  input  logic [1:0]                   axi_bresp,

  // CPU INTERFACE
  output logic [NUM_CORES*OFFER_W-1:0] cpu_offer,
  input  logic [NUM_CORES*2-1:0]       cpu_resp,

  // REGISTER RING
  input  logic                         ring_in_valid,
  input  logic [63:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [63:0]                  ring_out_data,

  // TEST
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int NORTH = NUM_PARTS / 2;        // partitions 4 to 7 form the north row

  // RESETS
  logic                                 ingress_open;
  logic                                 read_open;
  logic                                 write_open;
  logic                                 core_up;
  logic                                 ingress_rst_n;
  logic                                 read_rst_n;
  logic                                 read_port_rst_n;
  logic                                 write_rst_n;
  logic                                 write_port_rst_n;
  logic                                 loader_rst_n;
  logic                                 flush_rst_n;
  logic                                 bist_rst_n;
  logic                                 regfile_rst_n;
  logic [NUM_PARTS-1:0]                 base_rst_n;
  logic [NORTH-1:0]                     column_rst_n;
  logic [NUM_PARTS-1:0]                 cpu_rst_n;
  logic [NUM_PARTS-1:0]                 part_rst_n;
  logic                                 ring_rst_n_sync;

  // CONTROL AND STATUS
  logic                                 enable;
  logic                                 cfg_start;
  logic                                 bist_start;
  logic [NUM_CORES-1:0]                 core_enable;
  logic [NUM_CORES-1:0]                 sleep;
  logic [26:0]                          cfg_base;
  logic [NUM_CORES*30-1:0]              core_base;
  logic                                 drop;
  logic                                 read_err_valid;
  logic [AXI_ID_W-1:0]                  read_err_id;
  logic [1:0]                           read_err_resp;
  logic                                 write_err_valid;
  logic [AXI_ID_W-1:0]                  write_err_id;
  logic [1:0]                           write_err_resp;
  logic                                 read_idle;
  logic                                 write_idle;
  logic                                 bist_allowed;

  // MESSAGES
  logic [NUM_PARTS-1:0]                 dispatch_valid;
  logic [PMSG_W-1:0]                    dispatch_data;
  logic [NUM_PARTS-1:0]                 msg_credit;
  logic [NUM_PARTS-1:0]                 part_behind;        // a partition short of credits
  logic [NUM_CORES-1:0]                 hold;
  logic [NUM_CORES-1:0]                 sleep_rise;
  logic [NUM_CORES-1:0]                 early_waiting;
  logic                                 early_leave;

  // READS AND FILLS
  logic [NUM_PARTS-1:0]                 rd_valid;
  logic [NUM_PARTS-1:0]                 rd_ready;
  logic [NUM_PARTS*LCORE_W-1:0]         rd_core;
  logic [NUM_PARTS*CHUNK_W-1:0]         rd_chunk;
  logic [NUM_PARTS*SLOT_W-1:0]          rd_slot;
  logic [NUM_PARTS-1:0]                 fill_valid;
  logic [SLOT_W-1:0]                    fill_slot;
  logic                                 fill_err;
  logic [DATA_W-1:0]                    fill_data;
  logic                                 fill_cfg_valid;
  logic [CFG_ADDR_W-1:0]                fill_cfg_addr;
  logic                                 cfg_busy;
  logic                                 load_valid;
  logic [CFG_ADDR_W-1:0]                load_word;
  logic                                 load_grant;
  logic [LOAD_SLOTS*4-1:0]              load_word_high;

  // WRITEBACKS
  logic [NUM_PARTS-1:0]                 wb_valid;
  logic [NUM_PARTS-1:0]                 wb_ready;
  logic [NUM_PARTS*LCORE_W-1:0]         wb_core;
  logic [NUM_PARTS*CHUNK_W-1:0]         wb_chunk;
  logic [NUM_PARTS*SLOT_W-1:0]          wb_slot;
  logic [NUM_PARTS*DATA_W-1:0]          wb_data;
  logic [NUM_PARTS-1:0]                 wb_resp_valid;
  logic [SLOT_W-1:0]                    wb_resp_slot;

  // OFFERS, ACCEPTS AND FLUSH
  logic [NUM_CORES*OFFER_W-1:0]         part_offer;
  logic [NUM_CORES-1:0]                 part_epoch;
  logic [NUM_CORES-1:0]                 acc_valid;
  logic [NUM_CORES*ID_W-1:0]            acc_id;
  logic [NUM_CORES-1:0]                 flush_wt;
  logic [NUM_CORES-1:0]                 flush_clean;
  logic [NUM_CORES-1:0]                 flushed;

  // BIST
  logic                                 bist_part_start;
  logic [NUM_PARTS-1:0]                 bist_busy;
  logic [NUM_PARTS-1:0]                 bist_done;
  logic [NUM_PARTS*5-1:0]               bist_fail;
  logic                                 bist_running;
  logic                                 bist_finished;
  logic [NUM_PARTS*5-1:0]               bist_result;

  // RING HANDSHAKE
  logic                                 ring_up;
  logic                                 ring_request;
  logic                                 ring_write;
  logic [15:0]                          ring_address;
  logic [31:0]                          ring_wdata;
  logic                                 ring_ack;
  logic                                 ring_bad_address;
  logic [31:0]                          ring_rdata;
  logic                                 ring_valid;

  // COLUMN FILL REGISTERS
  logic                                 column_fill_south  [NORTH];
  logic                                 column_fill_north  [NORTH];
  logic [SLOT_W-1:0]                    column_fill_slot   [NORTH];
  logic                                 column_fill_err    [NORTH];
  logic [DATA_W-1:0]                    column_fill_data   [NORTH];
  logic                                 column_cfg_valid   [NORTH];
  logic [CFG_ADDR_W-1:0]                column_cfg_addr    [NORTH];
  logic                                 column_cfg_busy    [NORTH];

  // PARTITION OUTPUTS, AHEAD OF THE RETURN RELAYS
  logic                                 south_rd_valid     [NORTH];
  logic [LCORE_W-1:0]                   south_rd_core      [NORTH];
  logic [CHUNK_W-1:0]                   south_rd_chunk     [NORTH];
  logic [SLOT_W-1:0]                    south_rd_slot      [NORTH];
  logic                                 south_wb_valid     [NORTH];
  logic                                 north_msg_credit   [NORTH];
  logic                                 north_rd_valid     [NORTH];
  logic [LCORE_W-1:0]                   north_rd_core      [NORTH];
  logic [CHUNK_W-1:0]                   north_rd_chunk     [NORTH];
  logic [SLOT_W-1:0]                    north_rd_slot      [NORTH];
  logic                                 north_wb_valid     [NORTH];
  logic [LCORE_W-1:0]                   north_wb_core      [NORTH];
  logic [CHUNK_W-1:0]                   north_wb_chunk     [NORTH];
  logic [SLOT_W-1:0]                    north_wb_slot      [NORTH];
  logic [DATA_W-1:0]                    north_wb_data      [NORTH];
  logic [CORES_PER_PART-1:0]            north_flush_clean  [NORTH];
  logic                                 north_bist_busy    [NORTH];
  logic                                 north_bist_done    [NORTH];
  logic [4:0]                           north_bist_fail    [NORTH];

  // NORTH ROW RELAY OUTPUTS
  logic                                 relay_msg_valid      [NORTH];
  logic [PMSG_W-1:0]                    relay_msg_data       [NORTH];
  logic                                 relay_rd_ready       [NORTH];
  logic                                 relay_fill_valid     [NORTH];
  logic [SLOT_W-1:0]                    relay_fill_slot      [NORTH];
  logic                                 relay_fill_err       [NORTH];
  logic [DATA_W-1:0]                    relay_fill_data      [NORTH];
  logic                                 relay_fill_cfg_valid [NORTH];
  logic [CFG_ADDR_W-1:0]                relay_fill_cfg_addr  [NORTH];
  logic                                 relay_fill_cfg_busy  [NORTH];
  logic                                 relay_wb_ready       [NORTH];
  logic                                 relay_wb_resp_valid  [NORTH];
  logic [SLOT_W-1:0]                    relay_wb_resp_slot   [NORTH];
  logic [CORES_PER_PART-1:0]            relay_cpu_enable     [NORTH];
  logic [CORES_PER_PART-1:0]            relay_flush_wt       [NORTH];
  logic                                 relay_bist_start     [NORTH];

  // RESET
  ipte_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_pin_n   (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_pin_n   (ring_rst_n),
    .test_mode        (test_mode),
    .ingress_open     (ingress_open),
    .read_open        (read_open),
    .write_open       (write_open),
    .core_up          (core_up),
    .ingress_rst_n    (ingress_rst_n),
    .read_rst_n       (read_rst_n),
    .read_port_rst_n  (read_port_rst_n),
    .write_rst_n      (write_rst_n),
    .write_port_rst_n (write_port_rst_n),
    .loader_rst_n     (loader_rst_n),
    .flush_rst_n      (flush_rst_n),
    .bist_rst_n       (bist_rst_n),
    .regfile_rst_n    (regfile_rst_n),
    .base_rst_n       (base_rst_n),
    .column_rst_n     (column_rst_n),
    .cpu_rst_n        (cpu_rst_n),
    .part_rst_n       (part_rst_n),
    .ring_rst_n       (ring_rst_n_sync)
  );

  // INGRESS
  ipte_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .port_open       (ingress_open),
    .enable          (enable),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_data        (msg_data),
    .hold            (hold),
    .sleep_rise      (sleep_rise),
    .early_waiting   (early_waiting),
    .early_leave     (early_leave),
    .part_msg_valid  (dispatch_valid),
    .part_msg_data   (dispatch_data),
    .part_msg_credit (msg_credit),
    .part_behind     (part_behind),
    .drop            (drop)
  );

  // AXI MASTER
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = AXI_SIZE_32B;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = AXI_SIZE_32B;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_wstrb   = '1;
  assign axi_wlast   = 1'b1;
  assign axi_rready  = read_open;
  assign axi_bready  = write_open;

  ipte_axi_read u_axi_read (
    .clk            (core_clk),
    .rst_n          (read_rst_n),
    .port_rst_n     (read_port_rst_n),
    .scan_en        (scan_en),
    .port_open      (read_open),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_core        (rd_core),
    .rd_chunk       (rd_chunk),
    .rd_slot        (rd_slot),
    .part_behind    (part_behind),
    .load_valid     (load_valid),
    .load_word      (load_word),
    .load_grant     (load_grant),
    .load_word_high (load_word_high),
    .core_base      (core_base),
    .cfg_base       (cfg_base),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_err       (fill_err),
    .fill_data      (fill_data),
    .fill_cfg_valid (fill_cfg_valid),
    .fill_cfg_addr  (fill_cfg_addr),
    .err_valid      (read_err_valid),
    .err_id         (read_err_id),
    .err_resp       (read_err_resp),
    .idle           (read_idle)
  );

  ipte_axi_write u_axi_write (
    .clk           (core_clk),
    .rst_n         (write_rst_n),
    .port_rst_n    (write_port_rst_n),
    .scan_en       (scan_en),
    .port_open     (write_open),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_core       (wb_core),
    .wb_chunk      (wb_chunk),
    .wb_slot       (wb_slot),
    .wb_data       (wb_data),
    .part_behind   (part_behind),
    .core_base     (core_base),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_bvalid    (axi_bvalid),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .wb_resp_valid (wb_resp_valid),
    .wb_resp_slot  (wb_resp_slot),
    .err_valid     (write_err_valid),
    .err_id        (write_err_id),
    .err_resp      (write_err_resp),
    .idle          (write_idle)
  );

  // CONFIGURATION LOADER
  ipte_cfg_loader u_cfg_loader (
    .clk            (core_clk),
    .rst_n          (loader_rst_n),
    .start          (cfg_start),
    .load_valid     (load_valid),
    .load_word      (load_word),
    .load_grant     (load_grant),
    .load_word_high (load_word_high),
    .fill_cfg_valid (fill_cfg_valid),
    .fill_cfg_addr  (fill_cfg_addr),
    .busy           (cfg_busy)
  );

  // FLUSH SEQUENCER
  ipte_flush u_flush (
    .clk           (core_clk),
    .rst_n         (flush_rst_n),
    .sleep         (sleep),
    .part_clean    (flush_clean),
    .early_waiting (early_waiting),
    .early_leave   (early_leave),
    .sleep_rise    (sleep_rise),
    .flush_wt      (flush_wt),
    .hold          (hold),
    .flushed       (flushed)
  );

  // BIST SEQUENCER
  ipte_bist_seq u_bist_seq (
    .clk        (core_clk),
    .rst_n      (bist_rst_n),
    .start      (bist_start),
    .part_start (bist_part_start),
    .part_busy  (bist_busy),
    .part_done  (bist_done),
    .part_fail  (bist_fail),
    .busy       (bist_running),
    .done       (bist_finished),
    .fail       (bist_result)
  );

  // REGISTER FILE
  assign bist_allowed = read_idle && write_idle && (rd_valid == '0) && (wb_valid == '0);

  ipte_regfile u_regfile (
    .clk              (core_clk),
    .rst_n            (regfile_rst_n),
    .base_rst_n       (base_rst_n),
    .scan_en          (scan_en),
    .ring_request     (ring_request),
    .ring_up          (ring_up),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_wdata       (ring_wdata),
    .ring_ack         (ring_ack),
    .ring_bad_address (ring_bad_address),
    .ring_rdata       (ring_rdata),
    .enable           (enable),
    .cfg_start        (cfg_start),
    .bist_start       (bist_start),
    .core_enable      (core_enable),
    .sleep            (sleep),
    .cfg_base         (cfg_base),
    .core_base        (core_base),
    .cfg_busy         (cfg_busy),
    .bist_busy        (bist_running),
    .bist_allowed     (bist_allowed),
    .bist_done        (bist_finished),
    .bist_fail        (bist_result),
    .flushed          (flushed),
    .drop             (drop),
    .read_err_valid   (read_err_valid),
    .read_err_id      (read_err_id),
    .read_err_resp    (read_err_resp),
    .write_err_valid  (write_err_valid),
    .write_err_id     (write_err_id),
    .write_err_resp   (write_err_resp)
  );

  // RING NODE
  ipte_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n_sync),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid),
    .ring_out_data  (ring_out_data),
    .ring_up        (ring_up),
    .request        (ring_request),
    .write          (ring_write),
    .address        (ring_address),
    .wdata          (ring_wdata),
    .core_up        (core_up),
    .ack            (ring_ack),
    .bad_address    (ring_bad_address),
    .rdata          (ring_rdata)
  );

  assign ring_out_valid = ring_valid && ring_rst_n_sync;

  // CPU INTERFACE
  ipte_cpu_if u_cpu_if (
    .clk        (core_clk),
    .rst_n      (cpu_rst_n),
    .part_offer (part_offer),
    .part_epoch (part_epoch),
    .allow      ({NUM_CORES{enable}} & core_enable & ~sleep),
    .cpu_offer  (cpu_offer),
    .cpu_resp   (cpu_resp),
    .acc_valid  (acc_valid),
    .acc_id     (acc_id)
  );

  // COLUMN FILL REGISTERS
  // One copy of the fill bus for each column, feeding its south partition and its north relay.
  for (genvar c = 0; c < NORTH; c++) begin : g_column
    ipte_column_fill u_fill (
      .clk            (core_clk),
      .rst_n          (column_rst_n[c]),
      .scan_en        (scan_en),
      .south_valid_in (fill_valid[c]),
      .north_valid_in (fill_valid[NORTH + c]),
      .slot_in        (fill_slot),
      .err_in         (fill_err),
      .data_in        (fill_data),
      .cfg_valid_in   (fill_cfg_valid),
      .cfg_addr_in    (fill_cfg_addr),
      .cfg_busy_in    (cfg_busy),
      .south_valid    (column_fill_south[c]),
      .north_valid    (column_fill_north[c]),
      .slot           (column_fill_slot[c]),
      .err            (column_fill_err[c]),
      .data           (column_fill_data[c]),
      .cfg_valid      (column_cfg_valid[c]),
      .cfg_addr       (column_cfg_addr[c]),
      .cfg_busy       (column_cfg_busy[c])
    );
  end

  // SOUTH ROW RETURN RELAYS
  // The memory requests of each south partition are registered once in the strip below it.
  for (genvar r = 0; r < NORTH; r++) begin : g_south
    ipte_south_return u_return (
      .clk         (core_clk),
      .rst_n       (column_rst_n[r]),
      .rd_valid_in (south_rd_valid[r]),
      .rd_core_in  (south_rd_core[r]),
      .rd_chunk_in (south_rd_chunk[r]),
      .rd_slot_in  (south_rd_slot[r]),
      .wb_valid_in (south_wb_valid[r]),
      .rd_valid    (rd_valid[r]),
      .rd_core     (rd_core[r*LCORE_W +: LCORE_W]),
      .rd_chunk    (rd_chunk[r*CHUNK_W +: CHUNK_W]),
      .rd_slot     (rd_slot[r*SLOT_W +: SLOT_W]),
      .wb_valid    (wb_valid[r])
    );
  end

  // NORTH ROW RELAYS
  for (genvar r = 0; r < NORTH; r++) begin : g_north
    ipte_north_relay u_relay (
      .clk               (core_clk),
      .rst_n             (column_rst_n[r]),
      .scan_en           (scan_en),
      .msg_valid_in      (dispatch_valid[NORTH + r]),
      .msg_data_in       (dispatch_data),
      .rd_ready_in       (rd_ready[NORTH + r]),
      .fill_valid_in     (column_fill_north[r]),
      .fill_slot_in      (column_fill_slot[r]),
      .fill_err_in       (column_fill_err[r]),
      .fill_data_in      (column_fill_data[r]),
      .fill_cfg_valid_in (column_cfg_valid[r]),
      .fill_cfg_addr_in  (column_cfg_addr[r]),
      .fill_cfg_busy_in  (column_cfg_busy[r]),
      .wb_ready_in       (wb_ready[NORTH + r]),
      .wb_resp_valid_in  (wb_resp_valid[NORTH + r]),
      .wb_resp_slot_in   (wb_resp_slot),
      .cpu_enable_in     (core_enable[(NORTH + r)*CORES_PER_PART +: CORES_PER_PART]),
      .flush_wt_in       (flush_wt[(NORTH + r)*CORES_PER_PART +: CORES_PER_PART]),
      .bist_start_in     (bist_part_start),
      .msg_valid         (relay_msg_valid[r]),
      .msg_data          (relay_msg_data[r]),
      .rd_ready          (relay_rd_ready[r]),
      .fill_valid        (relay_fill_valid[r]),
      .fill_slot         (relay_fill_slot[r]),
      .fill_err          (relay_fill_err[r]),
      .fill_data         (relay_fill_data[r]),
      .fill_cfg_valid    (relay_fill_cfg_valid[r]),
      .fill_cfg_addr     (relay_fill_cfg_addr[r]),
      .fill_cfg_busy     (relay_fill_cfg_busy[r]),
      .wb_ready          (relay_wb_ready[r]),
      .wb_resp_valid     (relay_wb_resp_valid[r]),
      .wb_resp_slot      (relay_wb_resp_slot[r]),
      .cpu_enable        (relay_cpu_enable[r]),
      .flush_wt          (relay_flush_wt[r]),
      .bist_start        (relay_bist_start[r])
    );

    ipte_north_return u_return (
      .clk            (core_clk),
      .rst_n          (column_rst_n[r]),
      .scan_en        (scan_en),
      .msg_credit_in  (north_msg_credit[r]),
      .rd_valid_in    (north_rd_valid[r]),
      .rd_core_in     (north_rd_core[r]),
      .rd_chunk_in    (north_rd_chunk[r]),
      .rd_slot_in     (north_rd_slot[r]),
      .wb_valid_in    (north_wb_valid[r]),
      .wb_core_in     (north_wb_core[r]),
      .wb_chunk_in    (north_wb_chunk[r]),
      .wb_slot_in     (north_wb_slot[r]),
      .wb_data_in     (north_wb_data[r]),
      .flush_clean_in (north_flush_clean[r]),
      .bist_busy_in   (north_bist_busy[r]),
      .bist_done_in   (north_bist_done[r]),
      .bist_fail_in   (north_bist_fail[r]),
      .msg_credit     (msg_credit[NORTH + r]),
      .rd_valid       (rd_valid[NORTH + r]),
      .rd_core        (rd_core[(NORTH + r)*LCORE_W +: LCORE_W]),
      .rd_chunk       (rd_chunk[(NORTH + r)*CHUNK_W +: CHUNK_W]),
      .rd_slot        (rd_slot[(NORTH + r)*SLOT_W +: SLOT_W]),
      .wb_valid       (wb_valid[NORTH + r]),
      .wb_core        (wb_core[(NORTH + r)*LCORE_W +: LCORE_W]),
      .wb_chunk       (wb_chunk[(NORTH + r)*CHUNK_W +: CHUNK_W]),
      .wb_slot        (wb_slot[(NORTH + r)*SLOT_W +: SLOT_W]),
      .wb_data        (wb_data[(NORTH + r)*DATA_W +: DATA_W]),
      .flush_clean    (flush_clean[(NORTH + r)*CORES_PER_PART +: CORES_PER_PART]),
      .bist_busy      (bist_busy[NORTH + r]),
      .bist_done      (bist_done[NORTH + r]),
      .bist_fail      (bist_fail[(NORTH + r)*5 +: 5])
    );
  end

  // PARTITIONS
  // South row 0 to 3 west to east, north row 4 to 7 west to east. The north row's inputs come from the relays,
  // and its outputs toward the south strip pass through the return relays. The south row's memory requests pass
  // through return relays of their own.
  ipte_part u_part_0 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[0]),
    .msg_valid      (dispatch_valid[0]),
    .msg_data       (dispatch_data),
    .msg_credit     (msg_credit[0]),
    .rd_valid       (south_rd_valid[0]),
    .rd_ready       (rd_ready[0]),
    .rd_core        (south_rd_core[0]),
    .rd_chunk       (south_rd_chunk[0]),
    .rd_slot        (south_rd_slot[0]),
    .fill_valid     (column_fill_south[0]),
    .fill_slot      (column_fill_slot[0]),
    .fill_err       (column_fill_err[0]),
    .fill_data      (column_fill_data[0]),
    .fill_cfg_valid (column_cfg_valid[0]),
    .fill_cfg_addr  (column_cfg_addr[0]),
    .fill_cfg_busy  (column_cfg_busy[0]),
    .wb_valid       (south_wb_valid[0]),
    .wb_ready       (wb_ready[0]),
    .wb_core        (wb_core[0 +: LCORE_W]),
    .wb_chunk       (wb_chunk[0 +: CHUNK_W]),
    .wb_slot        (wb_slot[0 +: SLOT_W]),
    .wb_data        (wb_data[0 +: DATA_W]),
    .wb_resp_valid  (wb_resp_valid[0]),
    .wb_resp_slot   (wb_resp_slot),
    .cpu_enable     (core_enable[0 +: CORES_PER_PART]),
    .cpu_offer      (part_offer[0 +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[0 +: CORES_PER_PART]),
    .acc_valid      (acc_valid[0 +: CORES_PER_PART]),
    .acc_id         (acc_id[0 +: CORES_PER_PART*ID_W]),
    .flush_wt       (flush_wt[0 +: CORES_PER_PART]),
    .flush_clean    (flush_clean[0 +: CORES_PER_PART]),
    .bist_start     (bist_part_start),
    .bist_busy      (bist_busy[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0 +: 5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_1 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[1]),
    .msg_valid      (dispatch_valid[1]),
    .msg_data       (dispatch_data),
    .msg_credit     (msg_credit[1]),
    .rd_valid       (south_rd_valid[1]),
    .rd_ready       (rd_ready[1]),
    .rd_core        (south_rd_core[1]),
    .rd_chunk       (south_rd_chunk[1]),
    .rd_slot        (south_rd_slot[1]),
    .fill_valid     (column_fill_south[1]),
    .fill_slot      (column_fill_slot[1]),
    .fill_err       (column_fill_err[1]),
    .fill_data      (column_fill_data[1]),
    .fill_cfg_valid (column_cfg_valid[1]),
    .fill_cfg_addr  (column_cfg_addr[1]),
    .fill_cfg_busy  (column_cfg_busy[1]),
    .wb_valid       (south_wb_valid[1]),
    .wb_ready       (wb_ready[1]),
    .wb_core        (wb_core[LCORE_W +: LCORE_W]),
    .wb_chunk       (wb_chunk[CHUNK_W +: CHUNK_W]),
    .wb_slot        (wb_slot[SLOT_W +: SLOT_W]),
    .wb_data        (wb_data[DATA_W +: DATA_W]),
    .wb_resp_valid  (wb_resp_valid[1]),
    .wb_resp_slot   (wb_resp_slot),
    .cpu_enable     (core_enable[CORES_PER_PART +: CORES_PER_PART]),
    .cpu_offer      (part_offer[CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (flush_wt[CORES_PER_PART +: CORES_PER_PART]),
    .flush_clean    (flush_clean[CORES_PER_PART +: CORES_PER_PART]),
    .bist_start     (bist_part_start),
    .bist_busy      (bist_busy[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[5 +: 5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_2 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[2]),
    .msg_valid      (dispatch_valid[2]),
    .msg_data       (dispatch_data),
    .msg_credit     (msg_credit[2]),
    .rd_valid       (south_rd_valid[2]),
    .rd_ready       (rd_ready[2]),
    .rd_core        (south_rd_core[2]),
    .rd_chunk       (south_rd_chunk[2]),
    .rd_slot        (south_rd_slot[2]),
    .fill_valid     (column_fill_south[2]),
    .fill_slot      (column_fill_slot[2]),
    .fill_err       (column_fill_err[2]),
    .fill_data      (column_fill_data[2]),
    .fill_cfg_valid (column_cfg_valid[2]),
    .fill_cfg_addr  (column_cfg_addr[2]),
    .fill_cfg_busy  (column_cfg_busy[2]),
    .wb_valid       (south_wb_valid[2]),
    .wb_ready       (wb_ready[2]),
    .wb_core        (wb_core[2*LCORE_W +: LCORE_W]),
    .wb_chunk       (wb_chunk[2*CHUNK_W +: CHUNK_W]),
    .wb_slot        (wb_slot[2*SLOT_W +: SLOT_W]),
    .wb_data        (wb_data[2*DATA_W +: DATA_W]),
    .wb_resp_valid  (wb_resp_valid[2]),
    .wb_resp_slot   (wb_resp_slot),
    .cpu_enable     (core_enable[2*CORES_PER_PART +: CORES_PER_PART]),
    .cpu_offer      (part_offer[2*CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[2*CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[2*CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[2*CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (flush_wt[2*CORES_PER_PART +: CORES_PER_PART]),
    .flush_clean    (flush_clean[2*CORES_PER_PART +: CORES_PER_PART]),
    .bist_start     (bist_part_start),
    .bist_busy      (bist_busy[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2*5 +: 5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_3 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[3]),
    .msg_valid      (dispatch_valid[3]),
    .msg_data       (dispatch_data),
    .msg_credit     (msg_credit[3]),
    .rd_valid       (south_rd_valid[3]),
    .rd_ready       (rd_ready[3]),
    .rd_core        (south_rd_core[3]),
    .rd_chunk       (south_rd_chunk[3]),
    .rd_slot        (south_rd_slot[3]),
    .fill_valid     (column_fill_south[3]),
    .fill_slot      (column_fill_slot[3]),
    .fill_err       (column_fill_err[3]),
    .fill_data      (column_fill_data[3]),
    .fill_cfg_valid (column_cfg_valid[3]),
    .fill_cfg_addr  (column_cfg_addr[3]),
    .fill_cfg_busy  (column_cfg_busy[3]),
    .wb_valid       (south_wb_valid[3]),
    .wb_ready       (wb_ready[3]),
    .wb_core        (wb_core[3*LCORE_W +: LCORE_W]),
    .wb_chunk       (wb_chunk[3*CHUNK_W +: CHUNK_W]),
    .wb_slot        (wb_slot[3*SLOT_W +: SLOT_W]),
    .wb_data        (wb_data[3*DATA_W +: DATA_W]),
    .wb_resp_valid  (wb_resp_valid[3]),
    .wb_resp_slot   (wb_resp_slot),
    .cpu_enable     (core_enable[3*CORES_PER_PART +: CORES_PER_PART]),
    .cpu_offer      (part_offer[3*CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[3*CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[3*CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[3*CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (flush_wt[3*CORES_PER_PART +: CORES_PER_PART]),
    .flush_clean    (flush_clean[3*CORES_PER_PART +: CORES_PER_PART]),
    .bist_start     (bist_part_start),
    .bist_busy      (bist_busy[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3*5 +: 5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_4 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[4]),
    .msg_valid      (relay_msg_valid[0]),
    .msg_data       (relay_msg_data[0]),
    .msg_credit     (north_msg_credit[0]),
    .rd_valid       (north_rd_valid[0]),
    .rd_ready       (relay_rd_ready[0]),
    .rd_core        (north_rd_core[0]),
    .rd_chunk       (north_rd_chunk[0]),
    .rd_slot        (north_rd_slot[0]),
    .fill_valid     (relay_fill_valid[0]),
    .fill_slot      (relay_fill_slot[0]),
    .fill_err       (relay_fill_err[0]),
    .fill_data      (relay_fill_data[0]),
    .fill_cfg_valid (relay_fill_cfg_valid[0]),
    .fill_cfg_addr  (relay_fill_cfg_addr[0]),
    .fill_cfg_busy  (relay_fill_cfg_busy[0]),
    .wb_valid       (north_wb_valid[0]),
    .wb_ready       (relay_wb_ready[0]),
    .wb_core        (north_wb_core[0]),
    .wb_chunk       (north_wb_chunk[0]),
    .wb_slot        (north_wb_slot[0]),
    .wb_data        (north_wb_data[0]),
    .wb_resp_valid  (relay_wb_resp_valid[0]),
    .wb_resp_slot   (relay_wb_resp_slot[0]),
    .cpu_enable     (relay_cpu_enable[0]),
    .cpu_offer      (part_offer[4*CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[4*CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[4*CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[4*CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (relay_flush_wt[0]),
    .flush_clean    (north_flush_clean[0]),
    .bist_start     (relay_bist_start[0]),
    .bist_busy      (north_bist_busy[0]),
    .bist_done      (north_bist_done[0]),
    .bist_fail      (north_bist_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_5 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[5]),
    .msg_valid      (relay_msg_valid[1]),
    .msg_data       (relay_msg_data[1]),
    .msg_credit     (north_msg_credit[1]),
    .rd_valid       (north_rd_valid[1]),
    .rd_ready       (relay_rd_ready[1]),
    .rd_core        (north_rd_core[1]),
    .rd_chunk       (north_rd_chunk[1]),
    .rd_slot        (north_rd_slot[1]),
    .fill_valid     (relay_fill_valid[1]),
    .fill_slot      (relay_fill_slot[1]),
    .fill_err       (relay_fill_err[1]),
    .fill_data      (relay_fill_data[1]),
    .fill_cfg_valid (relay_fill_cfg_valid[1]),
    .fill_cfg_addr  (relay_fill_cfg_addr[1]),
    .fill_cfg_busy  (relay_fill_cfg_busy[1]),
    .wb_valid       (north_wb_valid[1]),
    .wb_ready       (relay_wb_ready[1]),
    .wb_core        (north_wb_core[1]),
    .wb_chunk       (north_wb_chunk[1]),
    .wb_slot        (north_wb_slot[1]),
    .wb_data        (north_wb_data[1]),
    .wb_resp_valid  (relay_wb_resp_valid[1]),
    .wb_resp_slot   (relay_wb_resp_slot[1]),
    .cpu_enable     (relay_cpu_enable[1]),
    .cpu_offer      (part_offer[5*CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[5*CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[5*CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[5*CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (relay_flush_wt[1]),
    .flush_clean    (north_flush_clean[1]),
    .bist_start     (relay_bist_start[1]),
    .bist_busy      (north_bist_busy[1]),
    .bist_done      (north_bist_done[1]),
    .bist_fail      (north_bist_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_6 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[6]),
    .msg_valid      (relay_msg_valid[2]),
    .msg_data       (relay_msg_data[2]),
    .msg_credit     (north_msg_credit[2]),
    .rd_valid       (north_rd_valid[2]),
    .rd_ready       (relay_rd_ready[2]),
    .rd_core        (north_rd_core[2]),
    .rd_chunk       (north_rd_chunk[2]),
    .rd_slot        (north_rd_slot[2]),
    .fill_valid     (relay_fill_valid[2]),
    .fill_slot      (relay_fill_slot[2]),
    .fill_err       (relay_fill_err[2]),
    .fill_data      (relay_fill_data[2]),
    .fill_cfg_valid (relay_fill_cfg_valid[2]),
    .fill_cfg_addr  (relay_fill_cfg_addr[2]),
    .fill_cfg_busy  (relay_fill_cfg_busy[2]),
    .wb_valid       (north_wb_valid[2]),
    .wb_ready       (relay_wb_ready[2]),
    .wb_core        (north_wb_core[2]),
    .wb_chunk       (north_wb_chunk[2]),
    .wb_slot        (north_wb_slot[2]),
    .wb_data        (north_wb_data[2]),
    .wb_resp_valid  (relay_wb_resp_valid[2]),
    .wb_resp_slot   (relay_wb_resp_slot[2]),
    .cpu_enable     (relay_cpu_enable[2]),
    .cpu_offer      (part_offer[6*CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[6*CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[6*CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[6*CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (relay_flush_wt[2]),
    .flush_clean    (north_flush_clean[2]),
    .bist_start     (relay_bist_start[2]),
    .bist_busy      (north_bist_busy[2]),
    .bist_done      (north_bist_done[2]),
    .bist_fail      (north_bist_fail[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ipte_part u_part_7 (
    .core_clk       (core_clk),
    .core_rst_n     (part_rst_n[7]),
    .msg_valid      (relay_msg_valid[3]),
    .msg_data       (relay_msg_data[3]),
    .msg_credit     (north_msg_credit[3]),
    .rd_valid       (north_rd_valid[3]),
    .rd_ready       (relay_rd_ready[3]),
    .rd_core        (north_rd_core[3]),
    .rd_chunk       (north_rd_chunk[3]),
    .rd_slot        (north_rd_slot[3]),
    .fill_valid     (relay_fill_valid[3]),
    .fill_slot      (relay_fill_slot[3]),
    .fill_err       (relay_fill_err[3]),
    .fill_data      (relay_fill_data[3]),
    .fill_cfg_valid (relay_fill_cfg_valid[3]),
    .fill_cfg_addr  (relay_fill_cfg_addr[3]),
    .fill_cfg_busy  (relay_fill_cfg_busy[3]),
    .wb_valid       (north_wb_valid[3]),
    .wb_ready       (relay_wb_ready[3]),
    .wb_core        (north_wb_core[3]),
    .wb_chunk       (north_wb_chunk[3]),
    .wb_slot        (north_wb_slot[3]),
    .wb_data        (north_wb_data[3]),
    .wb_resp_valid  (relay_wb_resp_valid[3]),
    .wb_resp_slot   (relay_wb_resp_slot[3]),
    .cpu_enable     (relay_cpu_enable[3]),
    .cpu_offer      (part_offer[7*CORES_PER_PART*OFFER_W +: CORES_PER_PART*OFFER_W]),
    .cpu_epoch      (part_epoch[7*CORES_PER_PART +: CORES_PER_PART]),
    .acc_valid      (acc_valid[7*CORES_PER_PART +: CORES_PER_PART]),
    .acc_id         (acc_id[7*CORES_PER_PART*ID_W +: CORES_PER_PART*ID_W]),
    .flush_wt       (relay_flush_wt[3]),
    .flush_clean    (north_flush_clean[3]),
    .bist_start     (relay_bist_start[3]),
    .bist_busy      (north_bist_busy[3]),
    .bist_done      (north_bist_done[3]),
    .bist_fail      (north_bist_fail[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // SCAN
  // The top's own chains (three core, one ring) are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:NUM_PARTS*PART_SCAN_CHAINS] = '0;

endmodule
