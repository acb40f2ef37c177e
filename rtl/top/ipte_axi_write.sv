// AXI write side: writeback arbitration, write data gathered by column and then on two OR chains, and write responses.
module ipte_axi_write
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,       // address, data and response registers
  input  logic                              scan_en,
  input  logic                              port_open,

  // PARTITION WRITEBACKS
  input  logic [NUM_PARTS-1:0]              wb_valid,
  output logic [NUM_PARTS-1:0]              wb_ready,
  input  logic [NUM_PARTS*LCORE_W-1:0]      wb_core,
  input  logic [NUM_PARTS*CHUNK_W-1:0]      wb_chunk,
  input  logic [NUM_PARTS*SLOT_W-1:0]       wb_slot,
  input  logic [NUM_PARTS*DATA_W-1:0]       wb_data,
  input  logic [NUM_PARTS-1:0]              part_behind,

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

  localparam int ENTRY_W       = 30 + CHUNK_W + SLOT_W + DATA_W;   // {base, chunk, slot, data}
  localparam int COLUMNS       = NUM_PARTS / 2;
  localparam int OUTSTANDING_W = $clog2(NUM_PARTS * WRITE_SLOTS + 1);

  logic [NUM_PARTS*ENTRY_W-1:0] entry;
  logic [NUM_PARTS-1:0]         ready_late;
  logic [NUM_PARTS-1:0]         ready_later;
  logic [NUM_PARTS-1:NUM_PARTS/2]         ready_latest;
  logic [NUM_PARTS-1:0]         blocked;
  logic [NUM_PARTS-1:0]         request;
  logic [NUM_PARTS-1:0]         request_first;
  logic [NUM_PARTS-1:0]         grant;
  logic                         grant_open;

  logic                         select_valid;
  logic [NUM_PARTS-1:0]         select;
  logic                         select_advance;
  logic [PART_W-1:0]            select_part;
  logic [NUM_PARTS-1:0]         select_near;      // copies of select beside each partition's data
  logic [NUM_PARTS*30-1:0]      select_base;      // base of each partition's writing core

  logic                         gather_valid;
  logic                         gather_advance;
  logic [PART_W-1:0]            gather_part;
  logic [COLUMNS-1:0]           column_selected;
  logic [COLUMNS-1:0]           column_loaded;    // column register holds the gathered entry
  logic [ENTRY_W-1:0]           column_entry [COLUMNS];
  logic [ENTRY_W-1:0]           west_gathered;
  logic [ENTRY_W-1:0]           east_gathered;
  logic [ENTRY_W-1:0]           gathered;

  logic                         address_ready;
  logic                         data_ready;
  logic                         address_valid;
  logic                         data_valid;
  logic                         beat;
  logic                         address_taken;
  logic [OUTSTANDING_W-1:0]     outstanding;

  // WRITEBACK ARBITRATION
  // As on the read side, a partition is masked until the request that reaches the arbiter can show the effect of
  // wb_ready. A south partition's wb_valid comes through its return relay, while its entry is read from its pins,
  // which hold it until the partition sees wb_ready.
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_request
    assign entry[p*ENTRY_W +: ENTRY_W] = {select_base[p*30 +: 30],
                                          wb_chunk[p*CHUNK_W +: CHUNK_W],
                                          wb_slot[p*SLOT_W +: SLOT_W],
                                          wb_data[p*DATA_W +: DATA_W]};
    if (p < NUM_PARTS / 2) begin : g_south
      assign blocked[p] = (select_valid && select[p]) || wb_ready[p] || ready_late[p] || ready_later[p];
    end else begin : g_north
      assign blocked[p] = (select_valid && select[p]) || wb_ready[p] || ready_late[p] || ready_later[p]
                          || ready_latest[p];
    end
  end

  // A partition short of credits goes first, as on the read side
  assign request_first = wb_valid & ~blocked & part_behind;
  assign request       = (request_first != '0) ? request_first : wb_valid & ~blocked;
  assign grant_open    = !select_valid || select_advance;

  ipte_rr_arbiter #(
    .N (NUM_PARTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .enable  (grant_open),
    .grant   (grant)
  );

  // SELECT STAGE
  // Each partition's base is looked up beside the arbitration, so that the address is complete in the column
  // registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select       <= '0;
    end else if (grant_open) begin
      select_valid <= grant != '0;
      select       <= grant;
    end
  end

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_base
    logic [LCORE_W-1:0] core;

    assign core = wb_core[p*LCORE_W +: LCORE_W];

    always_ff @(posedge clk) begin
      if (grant_open) begin
        select_base[p*30 +: 30] <= core_base[(p*CORES_PER_PART + int'(core))*30 +: 30];
      end
    end
  end

  // The column registers read a copy of select for each partition, each placed beside that partition's writeback
  // entry, because one register cannot drive the gates of all eight partitions across the strip in time.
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

  // GATHER STAGE
  // Each column register takes the selected entry of its two partitions (p and p + 4) from beside their pins, and
  // holds zeros otherwise, so that the port registers only have to OR the four columns. A column that held the last
  // entry is cleared at the next advance. The registers also load during reset, when every select copy is low, so
  // that they start at zero.
  assign select_advance = select_valid && (!gather_valid || gather_advance);
  assign gather_advance = gather_valid && address_ready && data_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid  <= 1'b0;
      column_loaded <= '0;
    end else begin
      if (select_advance) begin
        gather_valid  <= 1'b1;
        column_loaded <= column_selected;
      end else if (gather_advance) begin
        gather_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_advance) begin
      gather_part <= select_part;
    end
  end

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic [1:0]           pair_select;
    logic [2*ENTRY_W-1:0] pair_entry;
    logic [ENTRY_W-1:0]   pair_gathered;
    logic                 column_clk;
    logic [ENTRY_W-1:0]   held;

    assign pair_select        = {select_near[k + COLUMNS], select_near[k]};
    assign pair_entry         = {entry[(k + COLUMNS)*ENTRY_W +: ENTRY_W], entry[k*ENTRY_W +: ENTRY_W]};
    assign column_selected[k] = select_near[k] || select_near[k + COLUMNS];

    ipte_gather #(
      .WIDTH (ENTRY_W),
      .N     (2)
    ) u_pair (
      .select   (pair_select),
      .data     (pair_entry),
      .gathered (pair_gathered)
    );

    ipte_icg u_gate (
      .clk       (clk),
      .enable    ((select_advance && (column_selected[k] || column_loaded[k])) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      held <= pair_gathered;
    end

    assign column_entry[k] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready     <= '0;
      ready_late   <= '0;
      ready_later  <= '0;
      ready_latest <= '0;
    end else begin
      wb_ready     <= select_advance ? select : '0;
      ready_late   <= wb_ready;
      ready_later  <= ready_late;
      ready_latest <= ready_later[NUM_PARTS-1:NUM_PARTS/2];
    end
  end

  // WRITE ADDRESS AND DATA
  // The column registers are ORed for each half of the south strip, from its outer column in, straight into both
  // port slices, which take the write in the same cycle and then drain on their own channels. The writeback was
  // taken into the column registers in the cycle that wb_ready was raised, so the partition's data need to stay
  // only until it sees wb_ready.
  assign west_gathered = column_entry[0] | column_entry[1];
  assign east_gathered = column_entry[COLUMNS-1] | column_entry[COLUMNS-2];
  assign gathered      = west_gathered | east_gathered;

  ipte_skid #(
    .WIDTH (AXI_ID_W + ADDR_W)
  ) u_address (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gather_advance),
    .in_ready  (address_ready),
    .in_data   ({gather_part, gathered[DATA_W +: SLOT_W], gathered[ENTRY_W-1 -: 30],
                 gathered[DATA_W+SLOT_W +: CHUNK_W], 5'b0}),
    .out_valid (address_valid),
    .out_ready (axi_awready && port_open),
    .out_data  ({axi_awid, axi_awaddr})
  );

  ipte_skid #(
    .WIDTH (DATA_W)
  ) u_data (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (gather_advance),
    .in_ready  (data_ready),
    .in_data   (gathered[DATA_W-1:0]),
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
    if (!port_rst_n) begin
      outstanding <= '0;
      idle        <= 1'b0;
    end else begin
      if (address_taken && !beat) begin
        outstanding <= outstanding + 1'b1;
      end else if (beat && !address_taken) begin
        outstanding <= outstanding - 1'b1;
      end
      idle <= (outstanding == '0) && !select_valid && !gather_valid && !address_valid && !data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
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
