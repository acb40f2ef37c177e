// AXI read side: fill and loader arbitration, read address, and the fill bus toward the partitions.
module ipte_axi_read
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,       // read address and fill bus registers
  input  logic                              scan_en,
  input  logic                              port_open,

  // PARTITION READ REQUESTS
  input  logic [NUM_PARTS-1:0]              rd_valid,
  output logic [NUM_PARTS-1:0]              rd_ready,
  input  logic [NUM_PARTS*LCORE_W-1:0]      rd_core,
  input  logic [NUM_PARTS*CHUNK_W-1:0]      rd_chunk,
  input  logic [NUM_PARTS*SLOT_W-1:0]       rd_slot,
  input  logic [NUM_PARTS-1:0]              part_behind,

  // CONFIGURATION LOADER
  input  logic                              load_valid,
  input  logic [CFG_ADDR_W-1:0]             load_word,
  output logic                              load_grant,
  input  logic [LOAD_SLOTS*4-1:0]           load_word_high,   // upper word bits by loader slot

  // BASE ADDRESSES
  input  logic [NUM_CORES*30-1:0]           core_base,        // base[39:10] of each core's table
  input  logic [26:0]                       cfg_base,         // cfg_base[39:13]

  // AXI READ ADDRESS
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [AXI_ID_W-1:0]               axi_arid,
  output logic [ADDR_W-1:0]                 axi_araddr,

  // AXI READ DATA
  input  logic                              axi_rvalid,
  input  logic [AXI_ID_W-1:0]               axi_rid,
  input  logic [DATA_W-1:0]                 axi_rdata,
  input  logic [1:0]                        axi_rresp,

  // FILL BUS
  output logic [NUM_PARTS-1:0]              fill_valid,
  output logic [SLOT_W-1:0]                 fill_slot,
  output logic                              fill_err,
  output logic [DATA_W-1:0]                 fill_data,
  output logic                              fill_cfg_valid,
  output logic [CFG_ADDR_W-1:0]             fill_cfg_addr,

  // ERROR REPORT
  output logic                              err_valid,
  output logic [AXI_ID_W-1:0]               err_id,
  output logic [1:0]                        err_resp,

  output logic                              idle               // no read outstanding or on its way
);

  localparam int HEADER_W      = LCORE_W + CHUNK_W + SLOT_W;
  localparam int LOADER        = NUM_PARTS;
  localparam int OUTSTANDING_W = $clog2(NUM_PARTS * FILL_SLOTS + LOAD_SLOTS + 1);

  logic [NUM_PARTS*HEADER_W-1:0] header;
  logic [NUM_PARTS-1:0]          ready_late;
  logic [NUM_PARTS-1:0]          ready_later;
  logic [NUM_PARTS-1:NUM_PARTS/2]          ready_latest;
  logic [NUM_PARTS-1:0]          blocked;
  logic [NUM_PARTS:0]            request;
  logic [NUM_PARTS:0]            request_first;
  logic [NUM_PARTS:0]            grant;
  logic                          grant_open;

  logic                          select_valid;
  logic [NUM_PARTS:0]            select;
  logic [CFG_ADDR_W-1:0]         select_word;
  logic [NUM_PARTS*30-1:0]       select_base;     // base of each partition's requesting core
  logic                          select_advance;

  logic [HEADER_W-1:0]           gathered;
  logic [29:0]                   gathered_base;
  logic [PART_W-1:0]             select_part;

  logic                          address_ready;
  logic [AXI_ID_W-1:0]           next_id;
  logic [ADDR_W-1:0]             next_address;
  logic                          address_valid;

  logic                          beat;
  logic                          beat_error;
  logic                          beat_load;
  logic [LOAD_SLOT_W-1:0]        load_slot;
  logic                          fill_clk;
  logic                          address_taken;
  logic [OUTSTANDING_W-1:0]      outstanding;

  // REQUEST ARBITRATION
  // A partition sees rd_ready through its input register, so its old request stays at the pins for one
  // cycle after the pulse, and every partition is seen behind a return relay, two cycles in all. The north row
  // also sees rd_ready behind a relay, three cycles in all. The request is masked for that long.
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_request
    assign header[p*HEADER_W +: HEADER_W] = {rd_core[p*LCORE_W +: LCORE_W],
                                             rd_chunk[p*CHUNK_W +: CHUNK_W],
                                             rd_slot[p*SLOT_W +: SLOT_W]};
    if (p < NUM_PARTS / 2) begin : g_south
      assign blocked[p] = (select_valid && select[p]) || rd_ready[p] || ready_late[p] || ready_later[p];
    end else begin : g_north
      assign blocked[p] = (select_valid && select[p]) || rd_ready[p] || ready_late[p] || ready_later[p]
                          || ready_latest[p];
    end
  end

  // A partition short of credits, and the loader, go first. Every other partition keeps its turn among the rest,
  // and one that waits long enough runs short of credits in turn.
  assign request_first = {load_valid, rd_valid & ~blocked & part_behind};
  assign request       = (request_first != '0) ? request_first : {load_valid, rd_valid & ~blocked};
  assign grant_open    = !select_valid || select_advance;
  assign load_grant    = grant[LOADER];

  ipte_rr_arbiter #(
    .N (NUM_PARTS + 1)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .enable  (grant_open),
    .grant   (grant)
  );

  // SELECT STAGE
  // Each partition's base is looked up beside the arbitration, so that the address is complete one cycle later.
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

    assign core = rd_core[p*LCORE_W +: LCORE_W];

    always_ff @(posedge clk) begin
      if (grant_open) begin
        select_base[p*30 +: 30] <= core_base[(p*CORES_PER_PART + int'(core))*30 +: 30];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_open) begin
      select_word <= load_word;
    end
  end

  // READ ADDRESS
  // The request fields are gathered from the partition pins in the cycle that rd_ready is raised.
  assign select_advance = select_valid && address_ready;

  ipte_gather #(
    .WIDTH (HEADER_W),
    .N     (NUM_PARTS)
  ) u_gather (
    .select   (select[NUM_PARTS-1:0]),
    .data     (header),
    .gathered (gathered)
  );

  ipte_gather #(
    .WIDTH (30),
    .N     (NUM_PARTS)
  ) u_base (
    .select   (select[NUM_PARTS-1:0]),
    .data     (select_base),
    .gathered (gathered_base)
  );

  always_comb begin
    select_part = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (select[p]) begin
        select_part = PART_W'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready     <= '0;
      ready_late   <= '0;
      ready_later  <= '0;
      ready_latest <= '0;
    end else begin
      rd_ready     <= select_advance ? select[NUM_PARTS-1:0] : '0;
      ready_late   <= rd_ready;
      ready_later  <= ready_late;
      ready_latest <= ready_later[NUM_PARTS-1:NUM_PARTS/2];
    end
  end

  // A loader read takes slot codes 24 to 31 of partition codes 0 and 1, which no fill slot uses
  always_comb begin
    if (select[LOADER]) begin
      next_id      = {2'b00, select_word[3], LOAD_CODE, select_word[2:0]};
      next_address = {cfg_base, select_word, 5'b0};
    end else begin
      next_id      = {select_part, gathered[SLOT_W-1:0]};
      next_address = {gathered_base, gathered[SLOT_W +: CHUNK_W], 5'b0};
    end
  end

  ipte_skid #(
    .WIDTH (AXI_ID_W + ADDR_W)
  ) u_address (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid),
    .in_ready  (address_ready),
    .in_data   ({next_id, next_address}),
    .out_valid (address_valid),
    .out_ready (axi_arready && port_open),
    .out_data  ({axi_arid, axi_araddr})
  );

  assign axi_arvalid = address_valid && port_open;

  // OUTSTANDING READS
  // The fill bus register counts as busy, so that BIST starts only after the column registers have passed on the
  // last word.
  assign address_taken = axi_arvalid && axi_arready;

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
      idle <= (outstanding == '0) && !select_valid && !address_valid && (fill_valid == '0)
              && !fill_cfg_valid;
    end
  end

  // FILL BUS
  // Read data go straight from the port into the bus register; an error response delivers zeros.
  assign beat       = axi_rvalid && port_open;
  assign beat_error = axi_rresp[1];
  assign beat_load  = axi_rid[4:3] == LOAD_CODE;
  assign load_slot  = {axi_rid[5], axi_rid[2:0]};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_valid     <= '0;
      fill_cfg_valid <= 1'b0;
      err_valid      <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        fill_valid[p] <= beat && !beat_load && (axi_rid[SLOT_W +: PART_W] == PART_W'(p));
      end
      fill_cfg_valid <= beat && beat_load;
      err_valid      <= beat && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot     <= axi_rid[SLOT_W-1:0];
    fill_err      <= beat_error;
    fill_cfg_addr <= {load_word_high[load_slot*4 +: 4], load_slot};
    err_id        <= axi_rid;
    err_resp      <= axi_rresp;
  end

  ipte_icg u_fill_gate (
    .clk       (clk),
    .enable    (beat),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= beat_error ? '0 : axi_rdata;
  end

endmodule
