module ipte_tb_memory
  import ipte_pkg::*;
  import ipte_tb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [AXI_ID_W-1:0]   axi_arid,
  input  logic [ADDR_W-1:0]     axi_araddr,
  input  logic [7:0]            axi_arlen,
  input  logic [2:0]            axi_arsize,
  input  logic [1:0]            axi_arburst,

  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [AXI_ID_W-1:0]   axi_rid,
  output logic [DATA_W-1:0]     axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,

  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [DATA_W-1:0]     axi_wdata,
  input  logic [DATA_W/8-1:0]   axi_wstrb,
  input  logic                  axi_wlast,

  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [AXI_ID_W-1:0]   axi_bid,
  output logic [1:0]            axi_bresp
);

  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef struct {
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   address;
    int                  index;       // table word, or configuration word for the loader
    int                  due;
    beat_t               data;
  } transfer_t;

  // SETTINGS
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  int ready_percent;
  int read_error_permille;
  int write_error_permille;
  int error_read_index;                // next fill of this table word is answered with error_resp
  int error_cfg_word;                  // next loader read of this word is answered with error_resp
  int error_write_index;               // next write of this table word is answered with error_resp
  logic [1:0] error_resp;
  bit hold_reads;                      // read data wait while set, except for pass_read_index and read_passed words
  int pass_read_index;
  bit read_passed [TABLE_WORDS];       // held reads of this table word are answered too
  bit hold_writes;                     // awready and wready stay low while set
  bit hold_responses;                  // write responses wait while set
  bit response_held [TABLE_WORDS];     // a write of this table word waits for its response while set

  // STATE
  transfer_t reads [$];
  transfer_t writes [$];
  transfer_t addresses [$];            // write addresses waiting for their data
  beat_t     data_beats [$];
  bit        r_busy;
  bit        b_busy;
  transfer_t r_now;
  transfer_t b_now;

  // RECORDS FOR THE TESTS
  int read_count;
  int write_count;
  int loader_reads;
  int loader_outstanding;
  bit loader_words [CFG_WORDS];
  int fill_time [TABLE_WORDS];         // cycle in which the last fill of each word was answered
  int read_time [TABLE_WORDS];         // cycle of the first fill read of each word since the bench cleared it
  int first_error_kind;                // 0 none, 1 read, 2 write
  logic [AXI_ID_W-1:0] first_error_id;
  bit open_seen;                       // rready and bready seen high since the last reset
  int reset_edges;                     // edges sampled since the core reset pin fell
  bit trace;

  // Previous handshake state for the stability checks
  logic ar_waiting;
  logic [AXI_ID_W+ADDR_W-1:0] ar_held;
  logic aw_waiting;
  logic [AXI_ID_W+ADDR_W-1:0] aw_held;
  logic w_waiting;
  logic [DATA_W-1:0] w_held;

  initial begin
    read_latency_min = 90;
    read_latency_max = 110;
    write_latency_min = 90;
    write_latency_max = 110;
    ready_percent = 100;
    read_error_permille = 0;
    write_error_permille = 0;
    error_read_index = -1;
    error_cfg_word = -1;
    error_write_index = -1;
    error_resp = SLVERR;
    hold_reads = 1'b0;
    pass_read_index = -1;
    hold_writes = 1'b0;
    hold_responses = 1'b0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      response_held[i] = 1'b0;
    end
    trace = $test$plusargs("trace_axi");
    first_error_kind = 0;
    first_error_id = '0;
    reset_edges = 0;
    read_count = 0;
    write_count = 0;
    loader_reads = 0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      fill_time[i] = LONG_AGO;
      read_time[i] = LONG_AGO;
      read_passed[i] = 1'b0;
    end
    drop_all();
  end

  function automatic void drop_all();
    reads.delete();
    writes.delete();
    addresses.delete();
    data_beats.delete();
    r_busy = 1'b0;
    b_busy = 1'b0;
    axi_rvalid = 1'b0;
    axi_bvalid = 1'b0;
    axi_arready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b1;
    axi_bid = '0;
    axi_bresp = '0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    loader_outstanding = 0;
    open_seen = 1'b0;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && addresses.size() == 0 && data_beats.size() == 0 && !r_busy && !b_busy;
  endfunction

  function automatic void start_load();
    loader_reads = 0;
    for (int w = 0; w < CFG_WORDS; w++) begin
      loader_words[w] = 1'b0;
    end
  endfunction

  function automatic int latency(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit write_outstanding(logic [ADDR_W-1:0] address);
    foreach (writes[i]) begin
      if (writes[i].address == address) return 1'b1;
    end
    foreach (addresses[i]) begin
      if (addresses[i].address == address) return 1'b1;
    end
    return b_busy && b_now.address == address;
  endfunction

  function automatic bit read_outstanding(logic [ADDR_W-1:0] address);
    foreach (reads[i]) begin
      if (reads[i].address == address) return 1'b1;
    end
    return r_busy && r_now.address == address;
  endfunction

  // Table word of the outstanding write with ID {part, slot}, or -1
  function automatic int slot_write(int part, int slot);
    logic [AXI_ID_W-1:0] id = {PART_W'(part), SLOT_W'(slot)};
    foreach (writes[i]) begin
      if (writes[i].id == id) return writes[i].index;
    end
    foreach (addresses[i]) begin
      if (addresses[i].id == id) return addresses[i].index;
    end
    return b_busy && b_now.id == id ? b_now.index : -1;
  endfunction

  function automatic bit index_read_outstanding(int index);
    foreach (reads[i]) begin
      if (!loader_id(reads[i].id) && reads[i].index == index) return 1'b1;
    end
    return r_busy && !loader_id(r_now.id) && r_now.index == index;
  endfunction

  function automatic void record_error(int kind, logic [AXI_ID_W-1:0] id);
    if (first_error_kind == 0) begin
      first_error_kind = kind;
      first_error_id = id;
    end
  endfunction

  // READ REQUESTS
  function automatic void take_read();
    transfer_t request;
    request.id = axi_arid;
    request.address = axi_araddr;
    request.due = cycle + latency(read_latency_min, read_latency_max);
    request.data = '0;
    if (axi_arlen != 8'd0 || axi_arsize != AXI_SIZE_32B || axi_arburst != AXI_BURST_INCR || axi_araddr[4:0] != '0) begin
      fail($sformatf("read of %h: burst len %0d size %0d type %0d, expected one aligned 32-byte INCR beat", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    end
    foreach (reads[i]) begin
      if (reads[i].id == axi_arid) fail($sformatf("read ID %h issued again while its earlier read is outstanding", axi_arid));
    end
    if (r_busy && r_now.id == axi_arid) begin
      fail($sformatf("read ID %h issued again while its earlier read is outstanding", axi_arid));
    end
    if (loader_id(axi_arid)) begin
      request.index = cfg_index(axi_araddr);
      if (request.index < 0 || axi_arid[7:6] != 2'd0) begin
        fail($sformatf("loader read ID %h of %h, expected ID {00, slot[3], 11, slot[2:0]} within the configuration table", axi_arid, axi_araddr));
      end else begin
        if (loader_words[request.index]) fail($sformatf("configuration word %0d read twice in one load", request.index));
        loader_words[request.index] = 1'b1;
      end
      loader_reads++;
      loader_outstanding++;
      if (loader_outstanding > 16) fail($sformatf("%0d loader reads outstanding, at most 16 allowed", loader_outstanding));
    end else begin
      request.index = table_index(axi_araddr);
      if (request.index < 0) begin
        fail($sformatf("fill read of %h, which is in no core's table", axi_araddr));
      end else if (request.index / CHUNKS / CORES_PER_PART != int'(axi_arid[7:5]) || int'(axi_arid[4:0]) >= FILL_SLOTS) begin
        fail($sformatf("fill read of core %0d chunk %0d carries ID %h (partition %0d slot %0d)", request.index / CHUNKS, request.index % CHUNKS, axi_arid, axi_arid[7:5], axi_arid[4:0]));
      end
      if (write_outstanding(axi_araddr)) begin
        fail($sformatf("fill read of core %0d chunk %0d issued while a write of the chunk has no response", request.index / CHUNKS, request.index % CHUNKS));
      end
      if (request.index >= 0 && read_time[request.index] == LONG_AGO) read_time[request.index] = cycle;
    end
    reads.push_back(request);
    read_count++;
    if (trace && loader_id(axi_arid)) $display("cycle %0d: read %h id %h, configuration word %0d", cycle, axi_araddr, axi_arid, request.index);
    if (trace && !loader_id(axi_arid)) $display("cycle %0d: read %h id %h, core %0d chunk %0d", cycle, axi_araddr, axi_arid, request.index / CHUNKS, request.index % CHUNKS);
  endfunction

  // WRITE REQUESTS
  function automatic void take_write_address();
    transfer_t request;
    request.id = axi_awid;
    request.address = axi_awaddr;
    request.index = table_index(axi_awaddr);
    request.due = cycle;                // the latency counts from the address handshake
    request.data = '0;
    if (axi_awlen != 8'd0 || axi_awsize != AXI_SIZE_32B || axi_awburst != AXI_BURST_INCR || axi_awaddr[4:0] != '0) begin
      fail($sformatf("write of %h: burst len %0d size %0d type %0d, expected one aligned 32-byte INCR beat", axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
    end
    if (request.index < 0) begin
      fail($sformatf("write of %h, which is in no core's table", axi_awaddr));
    end else begin
      if (request.index / CHUNKS / CORES_PER_PART != int'(axi_awid[7:5]) || int'(axi_awid[4:0]) >= WRITE_SLOTS) begin
        fail($sformatf("write of core %0d chunk %0d carries ID %h", request.index / CHUNKS, request.index % CHUNKS, axi_awid));
      end
      if (write_outstanding(axi_awaddr)) begin
        fail($sformatf("write of core %0d chunk %0d issued while an earlier write of it has no response", request.index / CHUNKS, request.index % CHUNKS));
      end
      if (read_outstanding(axi_awaddr)) begin
        fail($sformatf("write of core %0d chunk %0d issued while a fill of it is outstanding", request.index / CHUNKS, request.index % CHUNKS));
      end
    end
    foreach (writes[i]) begin
      if (writes[i].id == axi_awid) fail($sformatf("write ID %h issued again while its earlier write is outstanding", axi_awid));
    end
    foreach (addresses[i]) begin
      if (addresses[i].id == axi_awid) fail($sformatf("write ID %h issued again while its earlier write is outstanding", axi_awid));
    end
    if (b_busy && b_now.id == axi_awid) begin
      fail($sformatf("write ID %h issued again while its earlier write is outstanding", axi_awid));
    end
    addresses.push_back(request);
  endfunction

  function automatic void take_write_data();
    if (axi_wstrb != '1 || !axi_wlast) begin
      fail($sformatf("write beat with strobes %h and last %0d, expected all strobes and last", axi_wstrb, axi_wlast));
    end
    data_beats.push_back(axi_wdata);
  endfunction

  function automatic void pair_writes();
    transfer_t request;
    while (addresses.size() > 0 && data_beats.size() > 0) begin
      request = addresses.pop_front();
      request.data = data_beats.pop_front();
      request.due += latency(write_latency_min, write_latency_max);
      writes.push_back(request);
      write_count++;
      if (trace) $display("cycle %0d: write %h id %h, core %0d chunk %0d, data %h", cycle, request.address, request.id, request.index / CHUNKS, request.index % CHUNKS, request.data);
    end
  endfunction

  // RESPONSES
  function automatic int pick(ref transfer_t list [$], input bit write_list = 1'b0);
    int ready [$];
    bit older;
    foreach (list[i]) begin
      if (list[i].due <= cycle && !(write_list && list[i].index >= 0 && response_held[list[i].index])) begin
        older = 1'b0;
        for (int j = 0; j < i; j++) begin
          if (list[j].id == list[i].id) older = 1'b1;
        end
        if (!older) ready.push_back(i);
      end
    end
    if (ready.size() == 0) return -1;
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  // Held reads stay queued, so that on release every due read is answered in consecutive cycles
  function automatic int pick_read();
    if (!hold_reads) return pick(reads);
    foreach (reads[i]) begin
      if (!loader_id(reads[i].id) && reads[i].index >= 0 && (reads[i].index == pass_read_index || read_passed[reads[i].index])
          && reads[i].due <= cycle) return i;
    end
    return -1;
  endfunction

  function automatic void present_read();
    int chosen = pick_read();
    logic [1:0] resp = AXI_OKAY;
    if (chosen < 0) return;
    r_now = reads[chosen];
    reads.delete(chosen);
    if (loader_id(r_now.id)) begin
      if (r_now.index == error_cfg_word || (read_error_permille > 0 && $urandom_range(999) < read_error_permille)) begin
        resp = error_resp;
        error_cfg_word = -1;
      end
      axi_rdata = r_now.index >= 0 ? cfg_mem[r_now.index] : '0;
      if (resp != AXI_OKAY && r_now.index >= 0) cfg_word_failed(r_now.index);
    end else begin
      if (r_now.index >= 0 && (r_now.index == error_read_index || (read_error_permille > 0 && $urandom_range(999) < read_error_permille))) begin
        resp = error_resp;
        error_read_index = -1;
      end
      axi_rdata = r_now.index >= 0 ? table_mem[r_now.index] : '0;
      if (r_now.index >= 0) begin
        fill_time[r_now.index] = cycle;
        if (resp != AXI_OKAY) fill_failed(r_now.index);
        else diverged[r_now.index / CHUNKS][r_now.index % CHUNKS] = '0;
      end
    end
    if (resp != AXI_OKAY) begin
      axi_rdata = {8{$urandom()}};
      record_error(1, r_now.id);
    end
    if (trace && !loader_id(r_now.id)) $display("cycle %0d: read data id %h, core %0d chunk %0d, resp %0d", cycle, r_now.id, r_now.index / CHUNKS, r_now.index % CHUNKS, resp);
    axi_rid = r_now.id;
    axi_rresp = resp;
    axi_rlast = 1'b1;
    axi_rvalid = 1'b1;
    r_busy = 1'b1;
  endfunction

  // Held write responses stay queued, as held reads do
  function automatic void present_write_response();
    int chosen = hold_responses ? -1 : pick(writes, 1'b1);
    logic [1:0] resp = AXI_OKAY;
    if (chosen < 0) return;
    b_now = writes[chosen];
    writes.delete(chosen);
    if (b_now.index >= 0) begin
      if (b_now.index == error_write_index || (write_error_permille > 0 && $urandom_range(999) < write_error_permille)) begin
        resp = error_resp;
        error_write_index = -1;
        write_failed(b_now.index, b_now.data);
        record_error(2, b_now.id);
      end else begin
        table_mem[b_now.index] = b_now.data;
        diverged[b_now.index / CHUNKS][b_now.index % CHUNKS] = '0;
      end
    end
    if (trace) $display("cycle %0d: write response id %h, core %0d chunk %0d, resp %0d", cycle, b_now.id, b_now.index / CHUNKS, b_now.index % CHUNKS, resp);
    axi_bid = b_now.id;
    axi_bresp = resp;
    axi_bvalid = 1'b1;
    b_busy = 1'b1;
  endfunction

  // SAMPLING AT THE CLOCK EDGE
  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (!core_rst_n) begin
      if ((axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) && (reset_edges > 1 || !core_power_on)) begin
        fail($sformatf("AXI port open during core reset: arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d", axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      end
      drop_all();
    end else begin
      if (axi_rready && axi_bready) begin
        open_seen = 1'b1;
      end else if (open_seen) begin
        fail($sformatf("rready %0d bready %0d: both must stay high while the core domain is out of reset", axi_rready, axi_bready));
      end

      // stability of requests held without ready
      if (ar_waiting && (!axi_arvalid || ar_held != {axi_arid, axi_araddr})) fail("read request changed or withdrawn before arready");
      if (aw_waiting && (!axi_awvalid || aw_held != {axi_awid, axi_awaddr})) fail("write request changed or withdrawn before awready");
      if (w_waiting && (!axi_wvalid || w_held != axi_wdata)) fail("write data changed or withdrawn before wready");
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held = {axi_arid, axi_araddr};
      aw_waiting = axi_awvalid && !axi_awready;
      aw_held = {axi_awid, axi_awaddr};
      w_waiting = axi_wvalid && !axi_wready;
      w_held = axi_wdata;

      // completed responses, then new requests, so that a request in the cycle of a response still sees it outstanding
      if (axi_arvalid && axi_arready) take_read();
      if (axi_awvalid && axi_awready) take_write_address();
      if (axi_wvalid && axi_wready) take_write_data();
      pair_writes();
      if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rvalid || axi_bvalid) begin
        memory_active_at = cycle;
      end
      if (axi_rvalid && axi_rready) begin
        r_busy = 1'b0;
        if (loader_id(r_now.id)) loader_outstanding--;
      end
      if (axi_bvalid && axi_bready) begin
        b_busy = 1'b0;
      end
    end
  end

  // DRIVING AT THE FALLING EDGE
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (!r_busy) begin
        axi_rvalid = 1'b0;
        present_read();
      end
      if (!b_busy) begin
        axi_bvalid = 1'b0;
        present_write_response();
      end
      axi_arready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
      axi_awready = !hold_writes && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
      axi_wready = !hold_writes && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    end
  end

  // The interconnect shares the core reset, so nothing stays outstanding across it
  always @(negedge core_rst_n) begin
    drop_all();
  end

endmodule
