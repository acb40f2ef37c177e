module ipte_tb;
  import ipte_pkg::*;
  import ipte_tb_pkg::*;

  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;     // minimum lengths of the specification
  localparam int RING_RESET_CYCLES = 4;
  localparam int FLUSH_BOUND = 600;          // SLEEP write to FLUSHED, memory answering within 120 cycles
  localparam int PORTS_OPEN_BOUND = 64;      // core reset release to rready and bready high
  localparam int WATCHDOG_CYCLES = 100_000;  // the directed run, the longest, takes about 85,000
  // A message that hits makes no memory traffic, so quiet memory does not show that the partition queues are empty.
  // A step that holds fills or writes next waits this long after the last message, which covers a full queue.
  localparam int DRAIN_CYCLES = 100;

  // CLOCKS AND RESETS
  real core_period;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  bit verbose;

  // DESIGN PORTS
  logic                         msg_valid;
  logic                         msg_ready;
  logic [31:0]                  msg_data;
  logic                         axi_arvalid;
  logic                         axi_arready;
  logic [AXI_ID_W-1:0]          axi_arid;
  logic [ADDR_W-1:0]            axi_araddr;
  logic [7:0]                   axi_arlen;
  logic [2:0]                   axi_arsize;
  logic [1:0]                   axi_arburst;
  logic                         axi_rvalid;
  logic                         axi_rready;
  logic [AXI_ID_W-1:0]          axi_rid;
  logic [DATA_W-1:0]            axi_rdata;
  logic [1:0]                   axi_rresp;
  logic                         axi_rlast;
  logic                         axi_awvalid;
  logic                         axi_awready;
  logic [AXI_ID_W-1:0]          axi_awid;
  logic [ADDR_W-1:0]            axi_awaddr;
  logic [7:0]                   axi_awlen;
  logic [2:0]                   axi_awsize;
  logic [1:0]                   axi_awburst;
  logic                         axi_wvalid;
  logic                         axi_wready;
  logic [DATA_W-1:0]            axi_wdata;
  logic [DATA_W/8-1:0]          axi_wstrb;
  logic                         axi_wlast;
  logic                         axi_bvalid;
  logic                         axi_bready;
  logic [AXI_ID_W-1:0]          axi_bid;
  logic [1:0]                   axi_bresp;
  logic [NUM_CORES*OFFER_W-1:0] cpu_offer;
  logic [NUM_CORES*2-1:0]       cpu_resp;
  logic                         ring_in_valid;
  logic [63:0]                  ring_in_data;
  logic                         ring_out_valid;
  logic [63:0]                  ring_out_data;
  logic                         test_mode;
  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  ipte dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready),
    .msg_data       (msg_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .cpu_offer      (cpu_offer),
    .cpu_resp       (cpu_resp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ipte_tb_memory memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  ipte_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  ipte_tb_cores cores (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cpu_offer  (cpu_offer),
    .cpu_resp   (cpu_resp)
  );

  ipte_tb_ingress ingress (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .msg_valid  (msg_valid),
    .msg_ready  (msg_ready),
    .msg_data   (msg_data)
  );

  // CLOCK GENERATORS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 1'b0;
    cycle = 0;
    forever begin
      #(core_period / 2.0);
      cycle++;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.1 + $urandom_range(4800) / 1000.0);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: the test did not end within %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  // HELPERS
  function automatic logic [31:0] message(logic [1:0] op, int core, int id);
    return {op, 6'(core), 11'd0, 13'(id)};
  endfunction

  // Edge of the last read data of a configuration load
  int loader_last_beat;

  always @(posedge core_clk) begin
    if (axi_rvalid && axi_rready && loader_id(axi_rid)) loader_last_beat = cycle;
  end

  function automatic offer_t offer_of(int core);
    return cpu_offer[OFFER_W*core +: OFFER_W];
  endfunction

  function automatic offer_t offer_word(int id);
    return {1'b1, 6'(priority_of(id)), 13'(id)};
  endfunction

  function automatic void phase(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // REGISTERS
  // Offers that the write allows may appear before its response, and those it forbids may stand until a little after
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic enable_after = engine_enable;
    logic [NUM_CORES-1:0] enabled_after = core_enable;
    logic [NUM_CORES-1:0] sleep_after = core_sleep;
    case (address)
      REG_CTRL: enable_after = data[0];
      REG_CORE_EN_LO: enabled_after[31:0] = data;
      REG_CORE_EN_HI: enabled_after[63:32] = data;
      REG_SLEEP_LO: sleep_after[31:0] = data;
      REG_SLEEP_HI: sleep_after[63:32] = data;
      default:       ;
    endcase
    engine_enable |= enable_after;
    core_enable |= enabled_after;
    core_sleep &= sleep_after;
    registers_changed(OFFER_AFTER_WRITE);
    ring.write(address, data);
    engine_enable = enable_after;
    core_enable = enabled_after;
    core_sleep = sleep_after;
    registers_changed(OFFER_AFTER_WRITE);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ring.read(address, data);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic write_cores(logic [15:0] low, logic [NUM_CORES-1:0] value);
    reg_write(low, value[31:0]);
    reg_write(low + 16'd4, value[63:32]);
  endtask

  task automatic read_cores(logic [15:0] low, output logic [NUM_CORES-1:0] value);
    logic [31:0] data;
    reg_read(low, data);
    value[31:0] = data;
    reg_read(low + 16'd4, data);
    value[63:32] = data;
  endtask

  // MEMORY LAYOUT AND SET-UP
  localparam logic [NUM_CORES-1:0] SOME_CORES = 64'h8421_1248_8421_1248;   // two cores a partition
  logic [NUM_CORES-1:0] active;                                          // cores with a table in memory
  function automatic void choose_bases();
    for (int c = 0; c < NUM_CORES; c++) begin
      core_base[c] = {(c % 8 == 5) ? 8'h2a : 8'h00, 32'h4000_0000 + 32'((c * 37) % 64) * 32'h400};
    end
    cfg_base = 40'h7f_1234_6000;
  endfunction

  // Only the tables of active cores are placed, so that a bring-up costs few ring writes; an access to any other
  // table goes to address 0 and is caught by the memory model
  task automatic program_bases();
    for (int c = 0; c < NUM_CORES; c++) begin
      if (active[c]) begin
        reg_write(REG_CORE_BASE + 16'(8 * c), core_base[c][31:0]);
        if (core_base[c][39:32] != 8'h00) reg_write(REG_CORE_BASE + 16'(8 * c + 4), {24'd0, core_base[c][39:32]});
      end
    end
    reg_write(REG_CFG_BASE_LO, cfg_base[31:0]);
    reg_write(REG_CFG_BASE_HI, {24'd0, cfg_base[39:32]});
  endtask

  function automatic void load_files(string config_file, string table_file);
    for (int i = 0; i < TABLE_WORDS; i++) table_mem[i] = '0;
    $readmemh(config_file, cfg_mem);
    if (table_file != "") $readmemh(table_file, table_mem);
  endfunction

  // Random pending IDs in chunks_used chunks of every core, the chunks picked at random
  function automatic void random_tables(int chunks_used, int ids_per_chunk);
    for (int i = 0; i < TABLE_WORDS; i++) table_mem[i] = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      int order [CHUNKS];
      for (int k = 0; k < CHUNKS; k++) order[k] = k;
      order.shuffle();
      for (int j = 0; j < chunks_used; j++) begin
        for (int i = 0; i < ids_per_chunk; i++) table_mem[CHUNKS * c + order[j]][$urandom_range(CHUNK_BITS - 1)] = 1'b1;
      end
    end
  endfunction

  // Runs a configuration load of the words in cfg_mem and waits for its end
  task automatic load_configuration_body(string what);
    logic [31:0] status;
    int start = cycle;
    // offers may follow either configuration until the load has ended
    memory.start_load();
    use_configuration(1'b1);
    cfg_mixed_until = NEVER;
    reg_write(REG_CTRL, {30'd0, 1'b1, engine_enable});
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 40000) begin
        fail($sformatf("%s: configuration load still busy after %0d cycles", what, cycle - start));
        break;
      end
    end while (status[0]);
    for (int w = 0; w < CFG_WORDS; w++) begin
      if (cfg_mem[w] != '0 && !memory.loader_words[w]) begin
        fail($sformatf("%s: configuration word %0d was never read", what, w));
        break;
      end
    end
    if (memory.loader_reads != CFG_WORDS) begin
      fail($sformatf("%s: %0d loader reads for one load, expected %0d", what, memory.loader_reads, CFG_WORDS));
    end
    // summaries made before the end of the load may still stand in the pipeline for a few cycles
    cfg_mixed_until = cycle + 64;
  endtask

  // From reset to a working engine: bases, configuration, tables enabled and examined, engine enabled. The load and
  // the examination of every chunk run with a short memory latency to save time.
  task automatic bring_up(logic [NUM_CORES-1:0] cores_used, logic [NUM_CORES-1:0] enabled_cores);
    int latency_min = memory.read_latency_min;
    int latency_max = memory.read_latency_max;
    active = cores_used;
    model_from_memory();
    program_bases();
    memory.read_latency_min = 8;
    memory.read_latency_max = 16;
    load_configuration("bring-up");
    for (int id = 0; id < IDS; id++) cfg_old[id] = cfg_now[id];
    write_cores(REG_CORE_EN_LO, enabled_cores & cores_used);
    wait_quiet(-100, 30000, "examination of the tables after enable");
    memory.read_latency_min = latency_min;
    memory.read_latency_max = latency_max;
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic setup(string config_file, string table_file, logic [NUM_CORES-1:0] cores_used = '1);
    load_files(config_file, table_file);
    bring_up(cores_used, cores_used);
  endtask

  // RESETS
  // The pin falls at a random point of a cycle, but not within 50 ps of a clock edge
  function automatic real off_edge(real period);
    int point = $urandom_range(50, 849);
    return period * (point < 450 ? point : point + 100) / 1000.0;
  endfunction

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(off_edge(core_period));
    if (verbose) $display("cycle %0d, ring cycle %0d, %0.3f ns: core reset for %0d cycles", cycle, ring.ring_cycle, $realtime, cycles);
    core_rst_n = 1'b0;
    engine_enable = 1'b0;
    core_enable = '0;
    core_sleep = '0;
    registers_changed(6);
    #(core_period * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(off_edge(RING_PERIOD));
    if (verbose) $display("cycle %0d, ring cycle %0d, %0.3f ns: ring reset for %0d ring cycles", cycle, ring.ring_cycle, $realtime, cycles);
    ring_rst_n = 1'b0;
    #(RING_PERIOD * cycles);
    ring_rst_n = 1'b1;
  endtask

  // After a core reset: ports open in bounded time, then the engine is brought up again from memory
  task automatic after_core_reset(string what, logic [NUM_CORES-1:0] cores_used = SOME_CORES);
    int start = cycle;
    while (!(axi_rready && axi_bready)) begin
      @(posedge core_clk);
      if (cycle - start > PORTS_OPEN_BOUND) begin
        fail($sformatf("%s: rready and bready still low %0d cycles after the core reset", what, cycle - start));
        break;
      end
    end
    bring_up(cores_used, cores_used);
  endtask

  // QUIET AND SETTLED STATE
  // Waits until memory has been idle for quiet cycles, and with a positive quiet no message waits either
  task automatic wait_quiet_body(int quiet, int timeout, string what);
    int start = cycle;
    int calm = 0;
    bit messages = quiet > 0;
    if (quiet < 0) quiet = -quiet;
    while (calm < quiet) begin
      @(posedge core_clk);
      calm = ((ingress.empty() || !messages) && memory.idle() && !axi_arvalid && !axi_awvalid && !axi_wvalid) ? calm + 1 : 0;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: engine not quiet after %0d cycles (messages queued %0d, memory idle %0d)", what, timeout, ingress.words.size(), memory.idle()));
        return;
      end
    end
  endtask

  // Every core must settle on the offer that the model gives
  task automatic settle_body(string what, int timeout);
    int start = cycle;
    int stable = 0;
    bit good;
    string verdict;
    wait_quiet_body(8, timeout, what);
    while (stable < 48) begin
      @(negedge core_clk);
      good = memory.idle() && ingress.empty();
      for (int c = 0; c < NUM_CORES && good; c++) begin
        if (settled_verdict(c, offer_of(c), 1'b0) != "") good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
      if (cycle - start > timeout) begin
        int shown = 0;
        for (int c = 0; c < NUM_CORES; c++) begin
          verdict = settled_verdict(c, offer_of(c), 1'b0);
          if (verdict != "" && shown < 6) begin
            fail($sformatf("%s: not settled: %s", what, verdict));
            shown++;
          end
        end
        if (shown == 0) fail($sformatf("%s: engine never quiet for long enough", what));
        return;
      end
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      void'(settled_verdict(c, offer_of(c), 1'b1));
    end
  endtask

  // Cycles from the edge counted as from until every core shows its settled offer, which it must then keep for 48
  // cycles. Nothing else may change the model meanwhile.
  task automatic wait_exact_offers(int from, int timeout, string what, output int took);
    int stable = 0;
    bit good;
    took = -1;
    while (stable < 48) begin
      @(negedge core_clk);
      good = 1'b1;
      for (int c = 0; c < NUM_CORES && good; c++) begin
        if (settled_verdict(c, offer_of(c), 1'b0) != "") good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
      if (cycle - from > timeout) begin
        fail($sformatf("%s: offers not settled %0d cycles after the start", what, timeout));
        return;
      end
    end
    took = cycle - 47 - from;
  endtask

  // One core settles on the model's offer
  task automatic settle_core_body(int core, string what, int timeout);
    int start = cycle;
    int stable = 0;
    while (stable < 24) begin
      @(negedge core_clk);
      stable = (memory.idle() && ingress.empty() && settled_verdict(core, offer_of(core), 1'b0) == "") ? stable + 1 : 0;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %s", what, settled_verdict(core, offer_of(core), 1'b0)));
        return;
      end
    end
    void'(settled_verdict(core, offer_of(core), 1'b1));
  endtask

  // Settled offers against the reference model's file
  task automatic check_offer_file_body(string file, string what);
    logic [31:0] expected [NUM_CORES];
    offer_t seen;
    $readmemh(file, expected);
    for (int c = 0; c < NUM_CORES; c++) begin
      seen = offer_of(c);
      if (!offer_allowed(c)) continue;
      if (expected[c][OFFER_W] ? seen != expected[c][OFFER_W-1:0]
                               : (seen[OFFER_W-1] != expected[c][OFFER_W-1] || seen[OFFER_W-2:ID_W] != expected[c][OFFER_W-2:ID_W])) begin
        fail($sformatf("%s: core %0d offered %s, the reference model gives %s", what, c, offer_text(seen), offer_text(expected[c][OFFER_W-1:0])));
      end
    end
  endtask

  // Memory against the reference model's file
  task automatic check_image_file_body(string file, string what);
    beat_t expected [TABLE_WORDS];
    int shown = 0;
    for (int i = 0; i < TABLE_WORDS; i++) expected[i] = '0;
    $readmemh(file, expected);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (expected[i] != table_mem[i] && shown < 4) begin
        fail($sformatf("%s: memory of core %0d chunk %0d is %h, the reference model gives %h", what, i / CHUNKS, i % CHUNKS, table_mem[i], expected[i]));
        shown++;
      end
    end
  endtask

  // FLUSH
  // Sets SLEEP for the cores, waits for FLUSHED, compares memory with the model and clears SLEEP again
  task automatic flush_cores_body(logic [NUM_CORES-1:0] which, string what, int bound);
    logic [NUM_CORES-1:0] flushed;
    int start;
    write_cores(REG_SLEEP_LO, core_sleep | which);
    start = cycle;
    do begin
      read_cores(REG_FLUSHED_LO, flushed);
      if (cycle - start > bound) begin
        fail($sformatf("%s: FLUSHED %h after %0d cycles, expected %h", what, flushed, cycle - start, which));
        break;
      end
    end while ((flushed & which) != which);
    wait_quiet_body(100, 5000, what);
    for (int c = 0; c < NUM_CORES; c++) begin
      if (which[c]) begin
        void'(compare_memory(c, 1'b1));
        adopt_memory(c);
      end
    end
    write_cores(REG_SLEEP_LO, core_sleep & ~which);
  endtask

  task automatic final_flush(string what);
    cores.set_all(cores.IGNORE);
    settle({what, ", before the final flush"});
    flush_cores(active, {what, ", final flush"});
  endtask

  // TRAFFIC
  task automatic play_trace_body(string file);
    logic [47:0] entries [8193];
    for (int i = 0; i < 8193; i++) entries[i] = '0;
    $readmemh(file, entries);
    for (int i = 1; i <= int'(entries[0]); i++) begin
      ingress.push(entries[i][31:0], int'(entries[i][47:32]));
    end
  endtask

  // Random sets and clears over the working set of chunks of each active core
  function automatic void push_random(int count, int idle_percent, int clear_percent, int drop_permille = 0,
                                      int chunks_used = 12);
    for (int i = 0; i < count; i++) begin
      int core;
      int id;
      logic [31:0] word;
      do core = $urandom_range(NUM_CORES - 1); while (!active[core]);
      id = CHUNK_BITS * working[core][$urandom_range(chunks_used - 1)] + $urandom_range(CHUNK_BITS - 1);
      word = message($urandom_range(99) < clear_percent ? OP_CLEAR : OP_SET, core, id);
      if ($urandom_range(999) < drop_permille) begin
        if ($urandom_range(1)) word[31:30] = 2'($urandom_range(2, 3));
        else word[23:13] = 11'd1 << $urandom_range(10);
      end
      ingress.push(word, $urandom_range(99) < idle_percent ? $urandom_range(1, 4) : 0);
    end
  endfunction


  // SERVICES
  // The long helpers run in one process and are called through a request, so that the simulator compiles each of
  // them once rather than into every test that calls it.
  typedef enum int {
    SERVE_LOAD, SERVE_QUIET, SERVE_SETTLE, SERVE_SETTLE_CORE, SERVE_OFFER_FILE, SERVE_IMAGE_FILE, SERVE_FLUSH, SERVE_TRACE
  } service_t;

  service_t service;
  string service_text;
  string service_file;
  int service_first;
  int service_second;
  logic [NUM_CORES-1:0] service_cores;
  int requested;
  int finished;

  initial begin
    requested = 0;
    finished = 0;
    forever begin
      while (finished == requested) @(posedge core_clk);
      case (service)
        SERVE_LOAD:        load_configuration_body(service_text);
        SERVE_QUIET:       wait_quiet_body(service_first, service_second, service_text);
        SERVE_SETTLE:      settle_body(service_text, service_first);
        SERVE_SETTLE_CORE: settle_core_body(service_first, service_text, service_second);
        SERVE_OFFER_FILE:  check_offer_file_body(service_file, service_text);
        SERVE_IMAGE_FILE:  check_image_file_body(service_file, service_text);
        SERVE_FLUSH:       flush_cores_body(service_cores, service_text, service_first);
        default:           play_trace_body(service_file);
      endcase
      finished++;
    end
  end

  task automatic serve(service_t kind, string text, int first = 0, int second = 0, logic [NUM_CORES-1:0] which = '0, string file = "");
    service = kind;
    service_text = text;
    service_first = first;
    service_second = second;
    service_cores = which;
    service_file = file;
    requested++;
    while (finished != requested) @(posedge core_clk);
  endtask

  task automatic load_configuration(string what);
    serve(SERVE_LOAD, what);
  endtask

  task automatic wait_quiet(int quiet, int timeout, string what);
    serve(SERVE_QUIET, what, quiet, timeout);
  endtask

  task automatic settle(string what, int timeout = 10000);
    serve(SERVE_SETTLE, what, timeout);
  endtask

  task automatic settle_core(int core, string what, int timeout = 3000);
    serve(SERVE_SETTLE_CORE, what, core, timeout);
  endtask

  task automatic check_offer_file(string file, string what);
    serve(SERVE_OFFER_FILE, what, 0, 0, '0, file);
  endtask

  task automatic check_image_file(string file, string what);
    serve(SERVE_IMAGE_FILE, what, 0, 0, '0, file);
  endtask

  task automatic flush_cores(logic [NUM_CORES-1:0] which, string what, int bound = 20000);
    serve(SERVE_FLUSH, what, bound, 0, which);
  endtask

  task automatic play_trace(string file);
    serve(SERVE_TRACE, "", 0, 0, '0, file);
  endtask

  // TESTS
  `include "ipte_tb_tests.svh"
  `include "ipte_tb_directed.svh"
  `include "ipte_tb_part_cases.svh"

  // The expected offers depend on the lines a core has, so the cases must have been made for this package
  function automatic void check_cases();
    logic [7:0] made_for [1];
    made_for[0] = '0;
    $readmemh("tests/cases/lines_per_core.hex", made_for);
    if (int'(made_for[0]) != LINES_PER_CORE) begin
      fail($sformatf("tests/cases were generated for LINES_PER_CORE %0d, the package has %0d: run python3 tests/gen_cases.py", made_for[0], LINES_PER_CORE));
    end
  endfunction

  // RUN
  initial begin
    string test;
    int seed;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_power_on = 1'b1;
    ring_power_on = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    memory_active_at = 0;
    dropped = 0;
    messages = 0;
    accepts = 0;
    engine_enable = 1'b0;
    core_enable = '0;
    core_sleep = '0;
    cfg_mixed_until = 0;
    for (int c = 0; c < NUM_CORES; c++) quiet_from[c] = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    check_cases();
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    choose_bases();
    active = '0;
    choose_working_sets();
    for (int i = 0; i < TABLE_WORDS; i++) table_mem[i] = '0;
    for (int w = 0; w < CFG_WORDS; w++) cfg_mem[w] = '0;
    model_from_memory();
    use_configuration(1'b0);

    // power-on reset of both domains
    #(40 * core_period);
    ring_rst_n = 1'b1;
    ring_power_on = 1'b0;
    #(3.3);
    core_rst_n = 1'b1;
    core_power_on = 1'b0;
    wait_cycles(40);

    $display("test %s", test);
    case (test)
      "workload":    test_workload();
      "latency":     test_latency();
      "scan":        test_scan();
      "miss":        test_miss();
      "flush":       test_flush();
      "config":      test_config();
      "ring":        test_ring();
      "axi_error":   test_axi_error();
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "reset_both":  test_reset_both();
      "directed":    test_directed();
      "clock_gates": test_clock_gates();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    $display("messages %0d, dropped %0d, accepts %0d, releases %0d, reads %0d, writes %0d, cycles %0d",
             messages, dropped, accepts, cores.releases, memory.read_count, memory.write_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
