// AXI write side: writeback arbitration, write data gathered on two AND-OR chains, and write responses.
module ipte_axi_write
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              port_open,

  // PARTITION WRITEBACKS
  input  logic [NUM_PARTS-1:0]              wb_valid,
  output logic [NUM_PARTS-1:0]              wb_ready,
  input  logic [NUM_PARTS*LCORE_W-1:0]      wb_core,
  input  logic [NUM_PARTS*CHUNK_W-1:0]      wb_chunk,
  input  logic [NUM_PARTS*SLOT_W-1:0]       wb_slot,
  input  logic [NUM_PARTS*DATA_W-1:0]       wb_data,

  // BASE ADDRESSES
  input  logic [NUM_CORES*30-1:0]           core_base,

  // AXI WRITE ADDRESS
  output logic                              axi_awvalid,
  input  logic                              axi_awready,
  output logic [AXI_ID_W-1:0]               axi_awid,
  output logic [ADDR_W-1:0]                 axi_awaddr,

  // AXI WRITE DATA
  output logic                              axi_wvalid,
  input  logic                              axi_wready,
  output logic [DATA_W-1:0]                 axi_wdata,

  // AXI WRITE RESPONSE
  input  logic                              axi_bvalid,
  input  logic [AXI_ID_W-1:0]               axi_bid,
  input  logic [1:0]                        axi_bresp,

  // WRITE RESPONSE BUS
  output logic [NUM_PARTS-1:0]              wb_resp_valid,
  output logic [SLOT_W-1:0]                 wb_resp_slot,

  // ERROR REPORT
  output logic                              err_valid,
  output logic [AXI_ID_W-1:0]               err_id,
  output logic [1:0]                        err_resp,

  output logic                              idle               // no write outstanding or on its way
);

  localparam int HEADER_W      = LCORE_W + CHUNK_W + SLOT_W;
  localparam int ENTRY_W       = HEADER_W + DATA_W;
  localparam int HALF          = NUM_PARTS / 2;
  localparam int COLUMNS       = NUM_PARTS / 2;
  localparam int OUTSTANDING_W = $clog2(NUM_PARTS * WRITE_SLOTS + 1);

  logic [NUM_PARTS*ENTRY_W-1:0] entry;
  logic [NUM_PARTS-1:0]         ready_late;
  logic [NUM_PARTS-1:NUM_PARTS/2]         ready_later;
  logic [NUM_PARTS-1:NUM_PARTS/2]         ready_latest;
  logic [NUM_PARTS-1:0]         blocked;
  logic [NUM_PARTS-1:0]         grant;
  logic                         grant_open;

  logic                         select_valid;
  logic [NUM_PARTS-1:0]         select;
  logic                         select_advance;
  logic [PART_W-1:0]            select_part;
  logic [NUM_PARTS-1:0]         select_near;      // copies of select beside each partition's data

  logic [HALF-1:0]              west_select;
  logic [HALF-1:0]              east_select;
  logic [HALF*ENTRY_W-1:0]      west_entry;
  logic [HALF*ENTRY_W-1:0]      east_entry;
  logic [ENTRY_W-1:0]           west_gathered;
  logic [ENTRY_W-1:0]           east_gathered;

  logic                         issue_valid;
  logic [PART_W-1:0]            issue_part;
  logic [DATA_W-1:0]            issue_data;
  logic                         issue_advance;
  logic                         issue_clk;
  logic [ENTRY_W-1:0]           gathered;
  logic [LCORE_W-1:0]           gathered_core;
  logic [NUM_CORES-1:0]         owner;
  logic [NUM_CORES-1:0]         issue_owner;      // one-hot {partition, core}
  logic [29:0]                  issue_base;
  logic [CHUNK_W-1:0]           issue_chunk;
  logic [SLOT_W-1:0]            issue_slot;

  logic                         address_ready;
  logic                         data_ready;
  logic                         address_valid;
  logic                         data_valid;
  logic                         beat;
  logic                         address_taken;
  logic [OUTSTANDING_W-1:0]     outstanding;

  // WRITEBACK ARBITRATION
  // As on the read side, a partition is masked until its pins can show the effect of wb_ready.
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_request
    assign entry[p*ENTRY_W +: ENTRY_W] = {wb_core[p*LCORE_W +: LCORE_W],
                                          wb_chunk[p*CHUNK_W +: CHUNK_W],
                                          wb_slot[p*SLOT_W +: SLOT_W],
                                          wb_data[p*DATA_W +: DATA_W]};
    if (p < NUM_PARTS / 2) begin : g_south
      assign blocked[p] = (select_valid && select[p]) || wb_ready[p] || ready_late[p];
    end else begin : g_north
      assign blocked[p] = (select_valid && select[p]) || wb_ready[p] || ready_late[p] || ready_later[p]
                          || ready_latest[p];
    end
  end

  assign grant_open = !select_valid || select_advance;

  ipte_rr_arbiter #(
    .N (NUM_PARTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (wb_valid & ~blocked),
    .enable  (grant_open),
    .grant   (grant)
  );

  // SELECT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select       <= '0;
    end else if (grant_open) begin
      select_valid <= grant != '0;
      select       <= grant;
    end
  end

  // The data chains read a copy of select for each partition, each placed beside that partition's writeback
  // pins, because one register cannot drive the gates of all eight partitions across the strip in time.
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_near[p] <= 1'b0;
      end else if (grant_open) begin
        select_near[p] <= grant[p];
      end
    end
  end

  always_comb begin
    select_part = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (select[p]) begin
        select_part = PART_W'(p);
      end
    end
  end

  // WRITE DATA CHAINS
  // One chain for each half of the south strip, each starting at its outer column; partition p and
  // p + 4 share a column.
  for (genvar k = 0; k < COLUMNS / 2; k++) begin : g_column
    localparam int WEST_SOUTH = k;
    localparam int EAST_SOUTH = COLUMNS - 1 - k;

    assign west_select[2*k]     = select_near[WEST_SOUTH];
    assign west_select[2*k+1]   = select_near[WEST_SOUTH + COLUMNS];
    assign east_select[2*k]     = select_near[EAST_SOUTH];
    assign east_select[2*k+1]   = select_near[EAST_SOUTH + COLUMNS];

    assign west_entry[2*k*ENTRY_W +: ENTRY_W]     = entry[WEST_SOUTH*ENTRY_W +: ENTRY_W];
    assign west_entry[(2*k+1)*ENTRY_W +: ENTRY_W] = entry[(WEST_SOUTH+COLUMNS)*ENTRY_W +: ENTRY_W];
    assign east_entry[2*k*ENTRY_W +: ENTRY_W]     = entry[EAST_SOUTH*ENTRY_W +: ENTRY_W];
    assign east_entry[(2*k+1)*ENTRY_W +: ENTRY_W] = entry[(EAST_SOUTH+COLUMNS)*ENTRY_W +: ENTRY_W];
  end

  ipte_gather #(
    .WIDTH (ENTRY_W),
    .N     (HALF)
  ) u_west_chain (
    .select   (west_select),
    .data     (west_entry),
    .gathered (west_gathered)
  );

  ipte_gather #(
    .WIDTH (ENTRY_W),
    .N     (HALF)
  ) u_east_chain (
    .select   (east_select),
    .data     (east_entry),
    .gathered (east_gathered)
  );

  // ISSUE STAGE
  // The writeback is taken from the chains in the cycle that wb_ready is raised, so the partition's
  // data need to stay only until it sees wb_ready.
  assign select_advance = select_valid && (!issue_valid || issue_advance);
  assign issue_advance  = issue_valid && address_ready && data_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      wb_ready     <= '0;
      ready_late   <= '0;
      ready_later  <= '0;
      ready_latest <= '0;
    end else begin
      if (select_advance) begin
        issue_valid <= 1'b1;
      end else if (issue_advance) begin
        issue_valid <= 1'b0;
      end
      wb_ready     <= select_advance ? select : '0;
      ready_late   <= wb_ready;
      ready_later  <= ready_late[NUM_PARTS-1:NUM_PARTS/2];
      ready_latest <= ready_later;
    end
  end

  ipte_icg u_issue_gate (
    .clk       (clk),
    .enable    (select_advance),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  // The owner of the line is kept one-hot, so that the base lookup below is a plain AND-OR.
  assign gathered      = west_gathered | east_gathered;
  assign gathered_core = gathered[ENTRY_W-1 -: LCORE_W];

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_owner
    assign owner[c] = select[c / CORES_PER_PART] && (gathered_core == LCORE_W'(c % CORES_PER_PART));
  end

  always_ff @(posedge issue_clk) begin
    issue_part                 <= select_part;
    issue_owner                <= owner;
    issue_chunk                <= gathered[DATA_W+SLOT_W +: CHUNK_W];
    issue_slot                 <= gathered[DATA_W +: SLOT_W];
    issue_data                 <= gathered[DATA_W-1:0];
  end

  // WRITE ADDRESS AND DATA
  // Both slices take the write in the same cycle and then drain on their own channels.

  ipte_gather #(
    .WIDTH (30),
    .N     (NUM_CORES)
  ) u_base (
    .select   (issue_owner),
    .data     (core_base),
    .gathered (issue_base)
  );

  ipte_skid #(
    .WIDTH (AXI_ID_W + ADDR_W)
  ) u_address (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue_advance),
    .in_ready  (address_ready),
    .in_data   ({1'b0, issue_part, issue_slot, issue_base, issue_chunk, 5'b0}),
    .out_valid (address_valid),
    .out_ready (axi_awready && port_open),
    .out_data  ({axi_awid, axi_awaddr})
  );

  ipte_skid #(
    .WIDTH (DATA_W)
  ) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue_advance),
    .in_ready  (data_ready),
    .in_data   (issue_data),
    .out_valid (data_valid),
    .out_ready (axi_wready && port_open),
    .out_data  (axi_wdata)
  );

  assign axi_awvalid = address_valid && port_open;
  assign axi_wvalid  = data_valid && port_open;

  // WRITE RESPONSES
  assign beat = axi_bvalid && port_open;

  // OUTSTANDING WRITES
  assign address_taken = axi_awvalid && axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      idle        <= 1'b0;
    end else begin
      if (address_taken && !beat) begin
        outstanding <= outstanding + 1'b1;
      end else if (beat && !address_taken) begin
        outstanding <= outstanding - 1'b1;
      end
      idle <= (outstanding == '0) && !select_valid && !issue_valid && !address_valid && !data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_resp_valid <= '0;
      err_valid     <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        wb_resp_valid[p] <= beat && (axi_bid[SLOT_W +: PART_W] == PART_W'(p));
      end
      err_valid <= beat && axi_bresp[1];
    end
  end

  always_ff @(posedge clk) begin
    wb_resp_slot <= axi_bid[SLOT_W-1:0];
    err_id       <= axi_bid;
    err_resp     <= axi_bresp;
  end

endmodule
