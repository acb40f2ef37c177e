// WORKLOAD: THE POWER VIRUS
// Message i goes to partition p = i mod 8 and core 8p + (i / 8 mod 8), and each core takes all 32 of its chunks in
// rotation from a random one. A core comes back to a chunk only after 31 others, far more than it has lines, so every
// message misses and evicts a dirty line. The tables in memory hold dense pending bits in every chunk, with nine IDs
// in ten enabled, so every line has something to scan and every core is offered and accepts. Memory is ready every
// cycle and gives the R and B handshakes 120 cycles after the AR and AW handshakes.
localparam int VIRUS_WARM_UP = 4000;
localparam int VIRUS_WINDOW = 12000;
localparam int VIRUS_MESSAGES = VIRUS_WARM_UP + VIRUS_WINDOW + 200;   // the queue never runs dry in the window
localparam int VIRUS_LATENCY = 120;
localparam int ACCEPT_GAP_BOUND = LINES_PER_CORE < 8 ? 800 : 400;   // cycles between applied accepts of a core under full load

task automatic test_workload();
  int next_chunk [NUM_CORES];
  int last_accept [NUM_CORES];
  int first;
  int first_accept;
  int counted;
  int stalled;
  int window_start;
  int gap_worst = 0;
  int gap_core = -1;
  real rate;
  real from_ns;
  memory.ready_percent = 100;
  memory.read_latency_min = VIRUS_LATENCY;
  memory.read_latency_max = VIRUS_LATENCY;
  memory.write_latency_min = VIRUS_LATENCY;
  memory.write_latency_max = VIRUS_LATENCY;
  setup("tests/cases/cfg_virus.hex", "tests/cases/mem_virus.hex");
  cores.set_all(cores.ACCEPT);

  for (int c = 0; c < NUM_CORES; c++) next_chunk[c] = $urandom_range(CHUNKS - 1);
  for (int i = 0; i < VIRUS_MESSAGES; i++) begin
    int part = i % NUM_PARTS;
    int core = CORES_PER_PART * part + (i / NUM_PARTS) % CORES_PER_PART;
    int chunk = next_chunk[core];
    next_chunk[core] = (next_chunk[core] + 1) % CHUNKS;
    ingress.push(message($urandom_range(99) < 20 ? OP_CLEAR : OP_SET, core, CHUNK_BITS * chunk + $urandom_range(CHUNK_BITS - 1)));
  end

  phase("warm-up");
  wait_cycles(VIRUS_WARM_UP);

  phase("steady-state window");
  first = ingress.sent;
  first_accept = cores.accepted.size();
  stalled = ingress.stalled;
  ingress.stalls.delete();
  window_start = cycle;
  from_ns = $realtime;
  wait_cycles(VIRUS_WINDOW);
  counted = ingress.sent - first;
  stalled = ingress.stalled - stalled;
  rate = 1000.0 * counted / VIRUS_WINDOW;
  $display("FIGURE virus_from_ns %0d", int'(from_ns));
  $display("FIGURE virus_to_ns %0d", int'($realtime));
  $display("FIGURE msgs_per_kcycle %0.1f", rate);
  $display("FIGURE virus_stall_cycles %0d", stalled);
  if (ingress.words.size() == 0) fail("workload: the message queue ran dry in the window");

  // The window's ends count as accepts, so a core never served in it shows the whole window
  for (int c = 0; c < NUM_CORES; c++) last_accept[c] = window_start;
  for (int i = first_accept; i < cores.accepted.size(); i++) begin
    int c = cores.accepted[i].core;
    if (cores.accepted[i].when > cycle) break;
    if (cores.accepted[i].when - last_accept[c] > gap_worst) begin
      gap_worst = cores.accepted[i].when - last_accept[c];
      gap_core = c;
    end
    last_accept[c] = cores.accepted[i].when;
  end
  for (int c = 0; c < NUM_CORES; c++) begin
    if (cycle - last_accept[c] > gap_worst) begin
      gap_worst = cycle - last_accept[c];
      gap_core = c;
    end
  end
  $display("FIGURE virus_accept_gap_cycles %0d", gap_worst);
  if (rate < 1000.0 || stalled > 0) begin
    fail($sformatf("workload: %0d messages in %0d cycles, expected one a cycle; msg_ready low in %0d cycles, first at cycle %0d",
                   counted, VIRUS_WINDOW, stalled, ingress.stalls.size() > 0 ? ingress.stalls[0] : -1));
  end
  if (gap_worst > ACCEPT_GAP_BOUND) begin
    fail($sformatf("workload: core %0d went %0d cycles without an applied accept, at most %0d allowed", gap_core, gap_worst,
                   ACCEPT_GAP_BOUND));
  end

  // with every core accepting, the dense tables would keep the engine busy for tens of thousands of cycles
  cores.set_all(cores.IGNORE);
  wait_quiet(100, 40000, "workload drain");
  settle("after the workload");
  final_flush("workload");
endtask

// LATENCY, BACK-TO-BACK ACCEPTS, OFFERS AROUND AN ACCEPT, RELEASE AND BOUNDED ACCEPT WAIT
task automatic test_latency();
  int worst = 0;
  int worst_row [2] = '{0, 0};
  int reoffer_worst = 0;
  int wait_worst = 0;
  memory.read_latency_min = 20;
  memory.read_latency_max = 40;
  memory.write_latency_min = 20;
  memory.write_latency_max = 40;
  setup("tests/cases/cfg_main.hex", "");
  cores.set_all(cores.IGNORE);

  phase("hit latency on every partition, both rows");
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int local_core = 1; local_core < CORES_PER_PART; local_core += 5) begin
      int core = CORES_PER_PART * part + local_core;
      int chunk = $urandom_range(CHUNKS - 1);
      int worse = random_id(chunk, 40, 63);
      int better_id = random_id(chunk, 0, 20);
      int accepted_at;
      int start;
      int latency;
      ingress.push(message(OP_SET, core, worse));
      settle_core(core, "latency: first set of the line");
      if (verbose) $display("latency: core %0d offered %s after the set of ID %0d, model %s", core, offer_text(offer_of(core)), worse, best_text(core));
      wait_cycles(40);
      ingress.push(message(OP_SET, core, better_id));
      start = ingress.sent;
      while (ingress.sent == start) @(posedge core_clk);
      accepted_at = ingress.last_sent;
      start = cycle;
      while (cores.seen[core] != offer_word(better_id)) begin
        @(posedge core_clk);
        #0.01;
        if (cycle - start > 200) begin
          fail($sformatf("latency: core %0d never offered ID %0d after its set on a hit, offer is %s", core, better_id, offer_text(cores.seen[core])));
          break;
        end
      end
      latency = cores.stretch_start[core] - 1 - accepted_at;
      $display("hit latency partition %0d core %0d: %0d cycles", part, core, latency);
      if (latency > worst) worst = latency;
      if (latency > worst_row[part / 4]) worst_row[part / 4] = latency;
    end
  end
  $display("FIGURE hit_latency_south_cycles %0d", worst_row[0]);
  $display("FIGURE hit_latency_north_cycles %0d", worst_row[1]);
  $display("FIGURE hit_latency_cycles %0d", worst);

  phase("back-to-back accepts: each accept must take the model's best, in order");
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 3;
    for (int chunk_pick = 0; chunk_pick < 2; chunk_pick++) begin
      int chunk = (part * 7 + chunk_pick * 13) % CHUNKS;
      for (int i = 0; i < 5; i++) ingress.push(message(OP_SET, core, random_id(chunk)));
    end
  end
  settle("latency: before back-to-back accepts");
  begin
    int expected [NUM_CORES][$];
    int first = cores.accepted.size();
    for (int part = 0; part < NUM_PARTS; part++) begin
      int core = CORES_PER_PART * part + 3;
      reference::ranked_ids(core, expected[core]);
      cores.mode[core] = cores.ACCEPT;
    end
    wait_cycles(600);
    for (int i = first; i < cores.accepted.size(); i++) begin
      int core = cores.accepted[i].core;
      if (expected[core].size() == 0 || expected[core][0] != cores.accepted[i].id) begin
        fail($sformatf("back-to-back accepts: core %0d accepted ID %0d, expected ID %0d next", core, cores.accepted[i].id,
                       expected[core].size() > 0 ? expected[core][0] : -1));
      end else begin
        void'(expected[core].pop_front());
      end
    end
    for (int part = 0; part < NUM_PARTS; part++) begin
      int core = CORES_PER_PART * part + 3;
      if (expected[core].size() > 0) fail($sformatf("back-to-back accepts: core %0d never accepted ID %0d", core, expected[core][0]));
      cores.mode[core] = cores.IGNORE;
    end
    for (int i = first + 1; i < cores.accepted.size(); i++) begin
      for (int j = i - 1; j >= first; j--) begin
        if (cores.accepted[j].core == cores.accepted[i].core) begin
          if (cores.accepted[i].when - cores.accepted[j].when > reoffer_worst) reoffer_worst = cores.accepted[i].when - cores.accepted[j].when;
          break;
        end
      end
    end
    $display("FIGURE accept_to_accept_cycles %0d", reoffer_worst);
  end

  phase("offers changing as fast as sets can change them, while the core accepts");
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 5;
    ingress.push(message(OP_SET, core, random_id(2 * part, 60, 63)));
    ingress.push(message(OP_SET, core, random_id(2 * part + 1, 60, 63)));
  end
  settle("offers around an accept: lines cached");
  for (int part = 0; part < NUM_PARTS; part++) begin
    cores.mode[CORES_PER_PART * part + 5] = cores.ACCEPT;
  end
  for (int level = 59; level >= 0; level -= 2) begin
    for (int part = 0; part < NUM_PARTS; part++) begin
      int core = CORES_PER_PART * part + 5;
      int id = random_id(2 * part + (level / 2) % 2, level - 1, level);
      if (id >= 0 && !is_pending(core, id)) ingress.push(message(OP_SET, core, id));
    end
  end
  wait_quiet(50, 5000, "offers around an accept");
  wait_cycles(600);
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 5;
    if (stale[core]) refresh_best(core);
    if (best_valid[core]) fail($sformatf("offers around an accept: core %0d still holds %s after accepting every offer", core, best_text(core)));
    cores.mode[core] = cores.IGNORE;
  end

  phase("release: the offer disappears for RELEASE_BLANK cycles and comes back, and the bit stays pending");
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 7;
    for (int i = 0; i < 3; i++) ingress.push(message(OP_SET, core, random_id((part + 5 * i) % CHUNKS)));
  end
  settle("release: before");
  begin
    int first = cores.releases;
    for (int part = 0; part < NUM_PARTS; part++) cores.mode[CORES_PER_PART * part + 7] = cores.RELEASE;
    wait_cycles(400);
    for (int part = 0; part < NUM_PARTS; part++) cores.mode[CORES_PER_PART * part + 7] = cores.IGNORE;
    if (cores.releases - first < 8 * 20) fail($sformatf("release: only %0d releases in 400 cycles on 8 cores", cores.releases - first));
    settle("release: offers after releasing");
  end

  phase("bounded accept wait: full-rate messages into one partition whose cores accept every offer");
  begin
    int part = 2;
    int first = cores.accepted.size();
    int last_offer [NUM_CORES];
    for (int local_core = 0; local_core < CORES_PER_PART; local_core++) begin
      int core = CORES_PER_PART * part + local_core;
      for (int i = 0; i < 24; i++) ingress.push(message(OP_SET, core, random_id(local_core * 4 + i % 2, 0, 63)));
    end
    settle("bounded accept wait: before");
    for (int local_core = 0; local_core < CORES_PER_PART; local_core++) begin
      int core = CORES_PER_PART * part + local_core;
      cores.mode[core] = cores.ACCEPT;
    end
    for (int i = 0; i < 600; i++) begin
      int local_core = $urandom_range(CORES_PER_PART - 1);
      int core = CORES_PER_PART * part + local_core;
      int id = CHUNK_BITS * (local_core * 4 + 2 + i % 2) + $urandom_range(CHUNK_BITS - 1);
      ingress.push(message($urandom_range(3) == 0 ? OP_CLEAR : OP_SET, core, id));
    end
    wait_quiet(50, 20000, "bounded accept wait");
    for (int i = first; i < cores.accepted.size(); i++) begin
      int core = cores.accepted[i].core;
      for (int j = i + 1; j < cores.accepted.size(); j++) begin
        if (cores.accepted[j].core == core) begin
          if (cores.accepted[j].when - cores.accepted[i].when > wait_worst) wait_worst = cores.accepted[j].when - cores.accepted[i].when;
          break;
        end
      end
    end
    $display("FIGURE accept_wait_cycles %0d", wait_worst);
    if (wait_worst > 400) fail($sformatf("bounded accept wait: %0d cycles between accepts of one core under full message load", wait_worst));
    for (int local_core = 0; local_core < CORES_PER_PART; local_core++) cores.mode[CORES_PER_PART * part + local_core] = cores.IGNORE;
  end

  case_accept_under_fill();
  case_fills_back_to_back();
  part_cases();

  final_flush("latency");
endtask

// SCANNER: SETS, CLEARS AND ACCEPTS IN EVERY CYCLE OF A RESCAN; SPILLED BEST ID; TABLES IN MEMORY AFTER ENABLE
// Four lines in four partitions (core 8k of partition k) each hold four IDs on words 2 to 5. Clearing the best ID
// starts a rescan, and a second message follows j cycles later: a set of a better ID on word 0 (kind 0) or word 7
// (kind 1), a clear of the new running best (kind 2), or a clear of another ID (kind 3).
function automatic logic [31:0] second_message(sweep_line_t line, int kind, bit undo);
  case (kind)
    0: return message(undo ? OP_CLEAR : OP_SET, line.core, line.word_zero);
    1: return message(undo ? OP_CLEAR : OP_SET, line.core, line.word_seven);
    2: return message(undo ? OP_SET : OP_CLEAR, line.core, line.best[1]);
    default: return message(undo ? OP_SET : OP_CLEAR, line.core, line.best[3]);
  endcase
endfunction

// Each kind's clear at cycle t0 + kind, its second message j cycles later, all on one schedule
task automatic sweep_step(sweep_line_t lines [4], int kinds, int j);
  logic [31:0] at [int];
  int last = -1;
  for (int kind = 0; kind < 4; kind++) begin
    if (kinds[kind]) begin
      at[kind] = message(OP_CLEAR, lines[kind].core, lines[kind].best[0]);
      at[kind + j] = second_message(lines[kind], kind, 1'b0);
    end
  end
  foreach (at[t]) begin
    ingress.push(at[t], last < 0 ? 0 : t - last - 1);
    last = t;
  end
  wait_quiet(4, 2000, "scan sweep");
  for (int kind = 0; kind < 4; kind++) begin
    if (kinds[kind]) settle_core(lines[kind].core, $sformatf("scan: kind %0d, second message %0d cycles after the clear of the best ID", kind, j));
  end
  for (int kind = 0; kind < 4; kind++) begin
    if (kinds[kind]) begin
      ingress.push(message(OP_SET, lines[kind].core, lines[kind].best[0]));
      ingress.push(second_message(lines[kind], kind, 1'b1));
    end
  end
  wait_quiet(4, 2000, "scan sweep");
  for (int kind = 0; kind < 4; kind++) begin
    if (kinds[kind]) settle_core(lines[kind].core, $sformatf("scan: kind %0d offset %0d restored", kind, j));
  end
endtask

task automatic test_scan();
  sweep_line_t lines [4];
  int rescan = 0;
  memory.read_latency_min = 30;
  memory.read_latency_max = 60;
  memory.write_latency_min = 30;
  memory.write_latency_max = 60;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");
  cores.set_all(cores.IGNORE);

  phase("pending bits left in memory are offered once the tables are enabled");
  settle("tables in memory after enable");
  check_offer_file("tests/cases/offers_preload.hex", "tables in memory after enable");

  phase("the best ID of a core in a chunk that may be spilled, then every pending ID offered in turn");
  play_trace("tests/cases/trace_spill.hex");
  settle("spilled best ID");
  check_offer_file("tests/cases/offers_spill.hex", "spilled best ID");
  cores.patience = 60;
  for (int part = 0; part < NUM_PARTS; part++) cores.mode[CORES_PER_PART * part + 4] = cores.PATIENT;
  begin
    int start = cycle;
    bit left;
    cores.settled = 1'b1;
    do begin
      wait_cycles(100);
      left = 1'b0;
      for (int part = 0; part < NUM_PARTS; part++) begin
        int c = CORES_PER_PART * part + 4;
        if (stale[c]) refresh_best(c);
        if (best_valid[c]) left = 1'b1;
      end
    end while (left && cycle - start < 12000);
    cores.settled = 1'b0;
    if (left) fail("spilled best ID: pending IDs of the spilling cores were not all offered within 12000 cycles");
    for (int part = 0; part < NUM_PARTS; part++) cores.mode[CORES_PER_PART * part + 4] = cores.IGNORE;
  end

  phase("the sweep lines");
  for (int kind = 0; kind < 4; kind++) begin
    if (!find_sweep_line(CORES_PER_PART * kind, 3 * kind, lines[kind])) begin
      fail("scan: no chunk of the configuration suits the rescan sweep");
      return;
    end
    for (int i = 0; i < 4; i++) ingress.push(message(OP_SET, lines[kind].core, lines[kind].best[i]));
  end
  settle("scan: sweep lines set up");

  phase("length of the rescan that the clear of the best ID starts");
  ingress.push(message(OP_CLEAR, lines[0].core, lines[0].best[0]));
  begin
    int start = ingress.sent;
    while (ingress.sent == start) @(posedge core_clk);
    start = ingress.last_sent;
    while (cores.seen[lines[0].core] != offer_word(lines[0].best[1]) && cycle - start < 500) @(posedge core_clk);
    rescan = cycle - start;
    $display("rescan after the clear of the best ID: offer again after %0d cycles", rescan);
  end
  ingress.push(message(OP_SET, lines[0].core, lines[0].best[0]));
  settle_core(lines[0].core, "scan: line restored");

  phase("offsets below 4 would put two messages in one cycle, so those kinds go one at a time");
  for (int j = 1; j <= rescan + 2; j++) begin
    if (j < 4) begin
      for (int kind = 0; kind < 4; kind++) sweep_step(lines, 1 << kind, j);
    end else begin
      sweep_step(lines, 4'b1111, j);
    end
  end

  phase("accept of an ID set during the rescan that follows a fill");
  for (int kind = 0; kind < 4; kind++) cores.mode[lines[kind].core] = cores.ACCEPT;
  for (int j = 0; j < 24; j += 3) begin
    int starts [4];
    for (int kind = 0; kind < 4; kind++) begin
      int fresh_chunk = (lines[kind].chunk + 1 + j / 3) % CHUNKS;
      starts[kind] = memory.fill_time[lines[kind].core * CHUNKS + fresh_chunk];
      ingress.push(message(OP_SET, lines[kind].core, random_id(fresh_chunk, 40, 63)));
    end
    for (int kind = 0; kind < 4; kind++) begin
      int fresh_chunk = (lines[kind].chunk + 1 + j / 3) % CHUNKS;
      int index = lines[kind].core * CHUNKS + fresh_chunk;
      int start = cycle;
      // a chunk still cached as an empty line takes the set as a hit, which needs no wait
      while (memory.fill_time[index] == starts[kind] && cycle - start < 300) @(posedge core_clk);
      ingress.push(message(OP_SET, lines[kind].core, random_id(fresh_chunk, 0, 20)), j);
    end
    wait_quiet(30, 3000, "scan: accept during the rescan after a fill");
    wait_cycles(120);
    for (int kind = 0; kind < 4; kind++) begin
      if (has_enabled_pending(lines[kind].core, lines[kind].chunk)) begin
        fail($sformatf("scan: core %0d still has IDs pending outside its sweep line while accepting every offer", lines[kind].core));
      end
    end
  end
  for (int kind = 0; kind < 4; kind++) cores.mode[lines[kind].core] = cores.IGNORE;

  case_scan_yields();
  case_fill_back_settle();

  final_flush("scan");
endtask

// Every chunk of every core holds pending IDs, and the tables are enabled on empty lines with memory answering in 120
// cycles, so every partition has 256 chunks of unknown priority to fill back. Fewer lines a core drop more
// fill-backs, so every value below 8 takes the longer bound.
localparam int FILL_BACK_SETTLE_BOUND = (LINES_PER_CORE < 8) ? 36000 : 16000;

task automatic case_fill_back_settle();
  string what = "offers after the tables are enabled with every chunk pending";
  int ids_per_chunk;
  int start;
  int took;
  phase(what);
  if (!$value$plusargs("settle_ids=%d", ids_per_chunk)) ids_per_chunk = 3;

  // a core reset empties every line, and the tables come back with CORE_EN still clear
  core_reset(CORE_RESET_CYCLES);
  start = cycle;
  while (!(axi_rready && axi_bready) && cycle - start < PORTS_OPEN_BOUND) @(posedge core_clk);
  load_files("tests/cases/cfg_main.hex", "");
  random_tables(CHUNKS, ids_per_chunk);
  bring_up('1, '0);
  cores.set_all(cores.IGNORE);
  memory.read_latency_min = 120;
  memory.read_latency_max = 120;
  memory.write_latency_min = 120;
  memory.write_latency_max = 120;

  start = cycle;
  write_cores(REG_CORE_EN_LO, '1);
  wait_exact_offers(start, 40000, what, took);
  $display("FIGURE fill_back_settle_cycles %0d", took);
  if (took > FILL_BACK_SETTLE_BOUND) begin
    fail($sformatf("%s: offers settled %0d cycles after the CORE_EN write, at most %0d allowed", what, took, FILL_BACK_SETTLE_BOUND));
  end
  memory.read_latency_min = 30;
  memory.read_latency_max = 60;
  memory.write_latency_min = 30;
  memory.write_latency_max = 60;
endtask

// MISSES, EVICTION, WRITE-THROUGH AND PAIRS OF MESSAGES TO ONE UNCACHED CHUNK
task automatic test_miss();
  int first;
  memory.read_latency_min = 40;
  memory.read_latency_max = 160;
  memory.write_latency_min = 40;
  memory.write_latency_max = 200;
  memory.ready_percent = 90;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");

  phase("random misses and evictions; cores release or ignore, so the result is fixed");
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 0;
  cores.noise_percent = 2;
  play_trace("tests/cases/trace_mix.hex");
  wait_quiet(50, 40000, "random misses");
  cores.set_all(cores.IGNORE);
  settle("random misses");
  check_offer_file("tests/cases/offers_mix.hex", "random misses");
  flush_cores('1, "random misses");
  check_image_file("tests/cases/image_mix.hex", "random misses");

  phase("one core a partition cycles through one chunk more than it has lines, writes answered late");
  memory.write_latency_min = 150;
  memory.write_latency_max = 400;
  play_trace("tests/cases/trace_evict.hex");
  settle("repeated eviction");
  check_offer_file("tests/cases/offers_evict.hex", "repeated eviction");
  flush_cores('1, "repeated eviction");
  check_image_file("tests/cases/image_evict.hex", "repeated eviction");

  phase("pairs of messages to one uncached chunk inside full-rate traffic: the rate must hold");
  memory.read_latency_min = 90;
  memory.read_latency_max = 110;
  memory.write_latency_min = 90;
  memory.write_latency_max = 110;
  memory.ready_percent = 100;
  play_trace("tests/cases/trace_pairs.hex");
  first = ingress.sent;
  while (ingress.sent - first < 800) @(posedge core_clk);
  first = ingress.sent;
  ingress.stalls.delete();
  wait_cycles(1500);
  $display("FIGURE pairs_msgs_per_kcycle %0.1f", (ingress.sent - first) / 1.5);
  if (ingress.sent - first < 1500) begin
    fail($sformatf("pairs to one uncached chunk: %0d messages in 1500 cycles, expected one a cycle; msg_ready low at cycle %0d first",
                   ingress.sent - first, ingress.stalls.size() > 0 ? ingress.stalls[0] : -1));
  end
  settle("pairs to one uncached chunk");
  check_offer_file("tests/cases/offers_pairs.hex", "pairs to one uncached chunk");
  flush_cores('1, "pairs to one uncached chunk");
  check_image_file("tests/cases/image_pairs.hex", "pairs to one uncached chunk");

  case_queued_writeback();
  case_spill_on_fill();
  case_victim_before_replay();

  final_flush("miss");
endtask

// FLUSH UNDER TRAFFIC
task automatic test_flush();
  int worst = 0;
  memory.read_latency_min = 60;
  memory.read_latency_max = 120;
  memory.write_latency_min = 60;
  memory.write_latency_max = 120;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 60;

  for (int turn = 0; turn < 3; turn++) begin
    int core = CORES_PER_PART * ((3 * turn) % NUM_PARTS) + (turn % CORES_PER_PART);
    int requested;
    int answered;
    int logged_from;
    logic [NUM_CORES-1:0] flushed;
    // background traffic with a set to the flushing core every 8 cycles
    for (int i = 0; i < 900; i++) begin
      if (i % 8 == 0) begin
        ingress.push(message(OP_SET, core, CHUNK_BITS * working[core][$urandom_range(11)] + $urandom_range(CHUNK_BITS - 1)));
      end else begin
        push_random(1, 10, 25, 0);
      end
    end
    wait_cycles(300);
    cores.mode[core] = cores.IGNORE;
    wait_cycles(20);
    ingress.logging = 1'b1;
    logged_from = ingress.log_word.size();
    requested = cycle;
    write_cores(REG_SLEEP_LO, core_sleep | (64'd1 << core));
    answered = cycle;
    do begin
      int asked = cycle;
      read_cores(REG_FLUSHED_LO, flushed);
      if (!flushed[core] && asked - answered > FLUSH_BOUND) begin
        fail($sformatf("flush of core %0d not complete %0d cycles after the SLEEP write", core, asked - answered));
        break;
      end
    end while (!flushed[core]);
    if (cycle - requested > worst) worst = cycle - requested;
    check_flushed_memory(core, logged_from);
    ingress.logging = 1'b0;
    ingress.log_word.delete();

    // write-through while asleep: memory follows every message once the traffic stops
    wait_quiet(100, 30000, "flush: traffic after the flush");
    void'(compare_memory(core, 1'b1));
    adopt_memory(core);
    write_cores(REG_SLEEP_LO, core_sleep & ~(64'd1 << core));
    read_cores(REG_FLUSHED_LO, flushed);
    if (flushed[core]) fail($sformatf("FLUSHED of core %0d still set after SLEEP was cleared", core));
    cores.mode[core] = cores.RANDOM;
  end
  $display("FIGURE flush_cycles_max %0d", worst);

  phase("SLEEP cleared before the flush completes: the hold ends and the traffic goes on");
  memory.write_latency_min = 300;
  memory.write_latency_max = 400;
  begin
    int core = 13;
    logic [NUM_CORES-1:0] flushed;
    for (int i = 0; i < 40; i++) ingress.push(message(OP_SET, core, CHUNK_BITS * working[core][i % 12] + $urandom_range(CHUNK_BITS - 1)));
    push_random(600, 0, 25, 0);
    wait_cycles(100);
    write_cores(REG_SLEEP_LO, core_sleep | (64'd1 << core));
    write_cores(REG_SLEEP_LO, core_sleep & ~(64'd1 << core));
    read_cores(REG_FLUSHED_LO, flushed);
    if (flushed[core]) fail($sformatf("FLUSHED of core %0d set after SLEEP was cleared during the flush", core));
    wait_quiet(50, 30000, "flush: SLEEP cleared during the flush");
  end
  memory.write_latency_min = 60;
  memory.write_latency_max = 120;

  phase("write-through and eviction on one chunk, writes reordered across IDs");
  memory.write_latency_min = 20;
  memory.write_latency_max = 400;
  begin
    logic [NUM_CORES-1:0] sleepers = '0;
    for (int part = 0; part < NUM_PARTS; part++) sleepers[CORES_PER_PART * part + 6] = 1'b1;
    write_cores(REG_SLEEP_LO, sleepers);
    wait_cycles(1500);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 16; i++) begin
        for (int part = 0; part < NUM_PARTS; part++) begin
          int core = CORES_PER_PART * part + 6;
          ingress.push(message(i % 4 == 3 ? OP_CLEAR : OP_SET, core, CHUNK_BITS * working[core][0] + $urandom_range(CHUNK_BITS - 1)), 1);
        end
      end
      for (int i = 1; i <= LINES_PER_CORE + 1; i++) begin
        for (int part = 0; part < NUM_PARTS; part++) begin
          int core = CORES_PER_PART * part + 6;
          ingress.push(message(OP_SET, core, CHUNK_BITS * working[core][i] + $urandom_range(CHUNK_BITS - 1)));
        end
      end
    end
    wait_quiet(100, 20000, "write-through and eviction");
    for (int part = 0; part < NUM_PARTS; part++) begin
      void'(compare_memory(CORES_PER_PART * part + 6, 1'b1));
      adopt_memory(CORES_PER_PART * part + 6);
    end
    write_cores(REG_SLEEP_LO, '0);
  end

  memory.write_latency_min = 60;
  memory.write_latency_max = 120;

  phase("every core flushed at once under traffic");
  push_random(1200, 0, 25, 0);
  wait_cycles(400);
  flush_cores('1, "flush of every core under traffic");

  case_flush_under_fill_back();
  final_flush("flush");
endtask

// The tables are enabled under full-rate traffic, so every chunk that is not cached is marked spilled and read back,
// with memory answering in one cycle. After FILL_BACK_CYCLES local core 4 of every partition gets three sets outside
// the chunks of the traffic, which are likely to miss, and then SLEEP. Each partition flushes one core, and the
// flushes must end within the bound while the other cores' messages keep flowing.
localparam int FILL_BACK_CYCLES = 900;

task automatic case_flush_under_fill_back();
  string what = "flush while the tables are read back";
  logic [NUM_CORES-1:0] sleepers = '0;
  logic [NUM_CORES-1:0] flushed;
  int start;
  int stalled;
  int answered;
  bit traffic = 1'b1;
  bit asleep = 1'b0;
  phase(what);
  for (int part = 0; part < NUM_PARTS; part++) sleepers[CORES_PER_PART * part + 4] = 1'b1;

  // a core reset empties every line, and the tables come back with CORE_EN still clear
  core_reset(CORE_RESET_CYCLES);
  start = cycle;
  while (!(axi_rready && axi_bready) && cycle - start < PORTS_OPEN_BOUND) @(posedge core_clk);
  load_files("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");
  bring_up('1, '0);
  cores.set_all(cores.RANDOM);
  memory.read_latency_min = 1;
  memory.read_latency_max = 1;
  memory.write_latency_min = 1;
  memory.write_latency_max = 1;

  fork
    // one message a cycle over four chunks of every core, none for the sleepers once they are asleep
    while (traffic) begin
      while (ingress.words.size() < 4) begin
        int core;
        do core = $urandom_range(NUM_CORES - 1); while (asleep && sleepers[core]);
        ingress.push(message($urandom_range(99) < 25 ? OP_CLEAR : OP_SET, core,
                             CHUNK_BITS * working[core][$urandom_range(3)] + $urandom_range(CHUNK_BITS - 1)));
      end
      @(posedge core_clk);
    end
    begin
      start = cycle;
      stalled = ingress.stalled;
      write_cores(REG_CORE_EN_LO, '1);
      wait_cycles(FILL_BACK_CYCLES - (cycle - start));
      $display("FIGURE fill_back_stall_cycles %0d", ingress.stalled - stalled);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (sleepers[c]) begin
          for (int i = 4; i < 7; i++) ingress.push(message(OP_SET, c, CHUNK_BITS * working[c][i] + $urandom_range(CHUNK_BITS - 1)));
        end
      end
      asleep = 1'b1;
      write_cores(REG_SLEEP_LO, core_sleep | sleepers);
      answered = cycle;
      do begin
        int asked = cycle;
        read_cores(REG_FLUSHED_LO, flushed);
        if ((flushed & sleepers) != sleepers && asked - answered > FLUSH_BOUND) begin
          fail($sformatf("%s: FLUSHED %h %0d cycles after the SLEEP write, expected %h", what, flushed, asked - answered, sleepers));
          break;
        end
      end while ((flushed & sleepers) != sleepers);
      $display("FIGURE fill_back_flush_cycles %0d", cycle - answered);
      traffic = 1'b0;
    end
  join

  wait_quiet(100, 30000, what);
  for (int c = 0; c < NUM_CORES; c++) begin
    if (sleepers[c]) begin
      void'(compare_memory(c, 1'b1));
      adopt_memory(c);
    end
  end
  write_cores(REG_SLEEP_LO, core_sleep & ~sleepers);
  memory.read_latency_min = 60;
  memory.read_latency_max = 120;
  memory.write_latency_min = 60;
  memory.write_latency_max = 120;
endtask

// Memory of a core at FLUSHED against the model. Every message taken before the SLEEP write was sent must be in
// memory. An ID that a later message of the core touched may hold any value, since those messages are written
// through in any order once the hold ends.
task automatic check_flushed_memory(int core, int logged_from);
  beat_t touched [CHUNKS];
  beat_t wrong;
  int count = 0;
  for (int k = 0; k < CHUNKS; k++) touched[k] = '0;
  for (int i = logged_from; i < ingress.log_word.size(); i++) begin
    logic [31:0] word = ingress.log_word[i];
    if (int'(word[29:24]) == core && !word[31] && word[23:13] == '0) touched[word[12:8]][word[7:0]] = 1'b1;
  end
  for (int k = 0; k < CHUNKS; k++) begin
    wrong = (table_mem[core * CHUNKS + k] ^ pend[core][k]) & ~unsure[core][k] & ~touched[k];
    for (int b = 0; b < CHUNK_BITS; b++) begin
      if (wrong[b]) begin
        count++;
        if (count <= 4) fail($sformatf("flush of core %0d: at FLUSHED memory holds %0d for ID %0d, the model %0d, and no later message touched it",
                                       core, table_mem[core * CHUNKS + k][b], CHUNK_BITS * k + b, pend[core][k][b]));
      end
    end
  end
endtask

// CONFIGURATION LOAD UNDER MISS TRAFFIC WITH READ DATA OUT OF ORDER
task automatic test_config();
  memory.read_latency_min = 30;
  memory.read_latency_max = 250;
  memory.write_latency_min = 30;
  memory.write_latency_max = 250;
  memory.ready_percent = 90;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 60;

  push_random(2000, 0, 25, 0);
  wait_cycles(500);
  $readmemh("tests/cases/cfg_alt.hex", cfg_mem);
  fork
    load_configuration("load under traffic");
    begin
      // a second start while the load runs is ignored, which the count of 256 loader reads shows
      wait_cycles(300);
      ring.write(REG_CTRL, 32'd3);
    end
  join
  wait_quiet(50, 40000, "configuration load under traffic");
  cores.set_all(cores.IGNORE);
  settle("after the configuration load");

  phase("back to the first configuration, with the loader alone");
  $readmemh("tests/cases/cfg_main.hex", cfg_mem);
  memory.read_latency_min = 10;
  memory.read_latency_max = 40;
  load_configuration("second load");
  settle("after the second configuration load");
  cores.set_all(cores.RANDOM);
  push_random(800, 10, 25, 0);
  wait_quiet(50, 30000, "traffic after the second load");

  case_clear_at_load_start();
  case_rescan_after_load();
  final_flush("config");
endtask

// Every line of every core holds a pending chunk and no chunk is spilled, so a load leaves the scanner 64 lines a
// partition and nothing else. fill_cfg_busy falls at the north row's pins 3 edges after the load's last read data,
// the last summary is written 520 cycles later and the north edge shows it 4 cycles after that.
localparam int RESCAN_BOUND = 527;

task automatic case_rescan_after_load();
  string what = "offers after a load that leaves every line of every core to rescan";
  int start;
  int took;
  phase(what);
  core_reset(CORE_RESET_CYCLES);
  start = cycle;
  while (!(axi_rready && axi_bready) && cycle - start < PORTS_OPEN_BOUND) @(posedge core_clk);
  load_files("tests/cases/cfg_main.hex", "");
  random_tables(LINES_PER_CORE, 3);
  bring_up('1, '1);
  cores.set_all(cores.IGNORE);
  settle(what);

  $readmemh("tests/cases/cfg_alt.hex", cfg_mem);
  load_configuration(what);
  wait_exact_offers(loader_last_beat, 5000, what, took);
  $display("FIGURE load_rescan_cycles %0d", took);
  if (took > RESCAN_BOUND) begin
    fail($sformatf("%s: offers settled %0d cycles after the last read data of the load, at most %0d allowed", what, took, RESCAN_BOUND));
  end
endtask

// A configuration load started at a falling ring edge, and the cycles from that edge to the loader's first read.
// The ring clock is exactly five core cycles, so the delay is the same for every load of a run.
task automatic load_from_ring_edge(string what, output int delay);
  int edge_cycle;
  @(negedge ring_clk);
  edge_cycle = cycle;
  delay = -1;
  fork
    load_configuration(what);
    begin
      while (!(axi_arvalid && loader_id(axi_arid))) @(posedge core_clk);
      delay = cycle - edge_cycle;
    end
  join
endtask

// Clears of a line's running best, one for each read-modify-write the line can take, straddle the cycle in which a
// configuration load starts, so that one of them restarts the scan of the line as the load aborts it. The first
// clear flags the line, and the others follow once its scan has started, because a line under read-modify-write
// is not copied. The core then misses on twice as many chunks as it has lines while the load runs, so the line
// holds another chunk when the load ends. Every offer is checked, and the aborted scan must not write its result
// into the line. The clears start one cycle later in each turn, over two periods of the read-modify-write rate,
// and each turn takes another partition.
localparam int KILL_CLEARS = 16;
localparam int KILL_GAP = 6;                 // the first clear flags the line, and its scan starts in this gap
localparam int KILL_LEAD = 27;               // cycles from the second clear's message to the loader's first read

task automatic case_clear_at_load_start();
  string what = "a clear of a line's running best in the cycle in which a configuration load starts";
  int delay;
  int turns_run = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  memory.read_latency_min = 30;
  memory.read_latency_max = 40;
  load_from_ring_edge(what, delay);
  $display("%s: loader's first read %0d cycles after the ring edge", what, delay);
  settle(what);

  for (int turn = 0; turn < 6; turn++) begin
    int core = CORES_PER_PART * turn + 3;
    int chunk = (5 * turn + 7) % CHUNKS;
    int word_zero [$];
    int edge_cycle;
    int measured;
    for (int b = 0; b < 32; b++) if (cfg_now[CHUNK_BITS * chunk + b][0]) word_zero.push_back(CHUNK_BITS * chunk + b);
    word_zero.sort() with (priority_of(item) * IDS + item);
    if (word_zero.size() <= KILL_CLEARS) continue;

    // the line holds word zero's enabled IDs, and those after the cleared ones stay pending
    foreach (word_zero[i]) ingress.push(message(OP_SET, core, word_zero[i]));
    wait_quiet(DRAIN_CYCLES, 5000, what);
    settle_core(core, what);

    // the load starts at a later falling ring edge when the loader's delay is shorter than the lead
    @(negedge ring_clk);
    begin
      int lead = KILL_LEAD + KILL_GAP + 1;
      int edges = delay < lead ? (lead - delay + 4) / 5 : 0;
      int gap = delay + 5 * edges - lead + turn % 6;
      for (int i = 0; i < KILL_CLEARS; i++) ingress.push(message(OP_CLEAR, core, word_zero[i]), i == 0 ? gap : (i == 1 ? KILL_GAP : 0));
      for (int i = 0; i < 2 * LINES_PER_CORE; i++) begin
        int fresh = (chunk + 1 + i) % CHUNKS;
        int id = -1;
        for (int b = CHUNK_BITS - 1; b >= CHUNK_BITS / 2 && id < 0; b--) if (cfg_now[CHUNK_BITS * fresh + b][0]) id = CHUNK_BITS * fresh + b;
        if (id >= 0) ingress.push(message(OP_SET, core, id));
      end
      repeat (edges) @(negedge ring_clk);
    end
    edge_cycle = cycle;
    fork
      load_configuration(what);
      begin
        while (!(axi_arvalid && loader_id(axi_arid))) @(posedge core_clk);
        measured = cycle - edge_cycle;
      end
    join
    if (measured != delay) $display("%s: turn %0d, loader's first read %0d cycles after the edge", what, turn, measured);
    wait_quiet(DRAIN_CYCLES, 20000, what);
    settle_core(core, $sformatf("%s, turn %0d", what, turn));
    turns_run++;
    empty_core(core, what);
  end
  if (turns_run < 4) fail($sformatf("%s: only %0d turns found a chunk with enough enabled IDs in word zero", what, turns_run));
  memory.read_latency_min = 10;
  memory.read_latency_max = 40;
endtask

// REGISTER RING AND MEMORY BIST
task automatic test_ring();
  logic [31:0] data;
  logic [63:0] answer;
  bit got;
  logic [15:0] unknown [7] = '{16'h0024, 16'h003c, 16'h0058, 16'h00fc, 16'h0300, 16'h1000, 16'h0006};
  int start;

  phase("reset values");
  expect_reg(REG_ID, '1, ENGINE_ID, "reset value");
  expect_reg(REG_CTRL, '1, 32'd0, "reset value of CTRL");
  expect_reg(REG_STATUS, '1, 32'd0, "reset value of STATUS");
  expect_reg(REG_CFG_BASE_LO, '1, 32'd0, "reset value of CFG_BASE_LO");
  expect_reg(REG_CFG_BASE_HI, '1, 32'd0, "reset value of CFG_BASE_HI");
  expect_reg(REG_DROPPED, '1, 32'd0, "reset value of DROPPED");
  expect_reg(REG_AXI_ERR, '1, 32'd0, "reset value of AXI_ERR");
  expect_reg(REG_BIST_FAIL, '1, 32'd0, "reset value of BIST_FAIL");
  expect_reg(REG_BIST_FAIL_HI, '1, 32'd0, "reset value of BIST_FAIL_HI");
  expect_reg(REG_CORE_EN_LO, '1, 32'd0, "reset value of CORE_EN_LO");
  expect_reg(REG_CORE_EN_HI, '1, 32'd0, "reset value of CORE_EN_HI");
  expect_reg(REG_SLEEP_LO, '1, 32'd0, "reset value of SLEEP_LO");
  expect_reg(REG_SLEEP_HI, '1, 32'd0, "reset value of SLEEP_HI");
  expect_reg(REG_FLUSHED_LO, '1, 32'd0, "reset value of FLUSHED_LO");
  expect_reg(REG_FLUSHED_HI, '1, 32'd0, "reset value of FLUSHED_HI");
  for (int c = 3; c < NUM_CORES; c += 9) begin
    expect_reg(REG_CORE_BASE + 16'(8 * c), '1, 32'd0, $sformatf("reset value of BASE_LO[%0d]", c));
    expect_reg(REG_CORE_BASE + 16'(8 * c + 4), '1, 32'd0, $sformatf("reset value of BASE_HI[%0d]", c));
  end

  phase("addresses that hold no register");
  foreach (unknown[i]) begin
    ring.access(FLIT_READ, unknown[i], 32'h0, answer, got);
    if (!got || answer[63:60] != FLIT_ERROR || answer[7:0] != RING_ERR_ADDRESS) begin
      fail($sformatf("read of address %h answered by %h, expected ERROR code 3", unknown[i], answer));
    end
    ring.access(FLIT_WRITE, unknown[i], 32'hffff_ffff, answer, got);
    if (!got || answer[63:60] != FLIT_ERROR || answer[7:0] != RING_ERR_ADDRESS) begin
      fail($sformatf("write of address %h answered by %h, expected ERROR code 3", unknown[i], answer));
    end
  end

  phase("fields of the read-write registers; writes to read-only ones are ignored");
  reg_write(REG_CFG_BASE_LO, 32'hffff_ffff);
  expect_reg(REG_CFG_BASE_LO, '1, 32'hffff_e000, "CFG_BASE_LO field");
  reg_write(REG_CFG_BASE_HI, 32'hffff_ffff);
  expect_reg(REG_CFG_BASE_HI, '1, 32'h0000_00ff, "CFG_BASE_HI field");
  reg_write(REG_CORE_BASE + 16'd8 * 16'd37, 32'hffff_ffff);
  expect_reg(REG_CORE_BASE + 16'd8 * 16'd37, '1, 32'hffff_fc00, "BASE_LO field");
  reg_write(REG_CORE_BASE + 16'd8 * 16'd37 + 16'd4, 32'hffff_ffff);
  expect_reg(REG_CORE_BASE + 16'd8 * 16'd37 + 16'd4, '1, 32'h0000_00ff, "BASE_HI field");
  reg_write(REG_CTRL, 32'hffff_fff9);
  expect_reg(REG_CTRL, '1, 32'h0000_0001, "CTRL fields");
  reg_write(REG_CTRL, 32'd0);
  reg_write(REG_ID, 32'h1234_5678);
  expect_reg(REG_ID, '1, ENGINE_ID, "ID after a write");
  reg_write(REG_STATUS, 32'hffff_ffff);
  expect_reg(REG_STATUS, '1, 32'd0, "STATUS after a write");
  reg_write(REG_BIST_FAIL, 32'hffff_ffff);
  expect_reg(REG_BIST_FAIL, '1, 32'd0, "BIST_FAIL after a write");
  reg_write(REG_BIST_FAIL_HI, 32'hffff_ffff);
  expect_reg(REG_BIST_FAIL_HI, '1, 32'd0, "BIST_FAIL_HI after a write");
  reg_write(REG_FLUSHED_LO, 32'hffff_ffff);
  expect_reg(REG_FLUSHED_LO, '1, 32'd0, "FLUSHED_LO after a write");
  reg_write(REG_FLUSHED_HI, 32'hffff_ffff);
  expect_reg(REG_FLUSHED_HI, '1, 32'd0, "FLUSHED_HI after a write");

  // The values lie outside every table of the bench, so that an access through a base left over would be caught
  phase("every BASE_LO register keeps its own value, and reading it changes nothing");
  for (int c = 0; c < NUM_CORES; c++) reg_write(REG_CORE_BASE + 16'(8 * c), 32'hc000_0000 | 32'(c) * 32'h0001_3c00);
  for (int pass = 1; pass <= 2; pass++) begin
    for (int c = 0; c < NUM_CORES; c++) begin
      expect_reg(REG_CORE_BASE + 16'(8 * c), '1, 32'hc000_0000 | 32'(c) * 32'h0001_3c00, $sformatf("BASE_LO[%0d], read %0d", c, pass));
    end
  end

  phase("working engine");
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex", SOME_CORES);
  for (int c = 0; c < NUM_CORES; c++) begin
    if (SOME_CORES[c] && c % 4 == 1) begin
      expect_reg(REG_CORE_BASE + 16'(8 * c), '1, core_base[c][31:0], $sformatf("BASE_LO[%0d]", c));
      expect_reg(REG_CORE_BASE + 16'(8 * c + 4), '1, {24'd0, core_base[c][39:32]}, $sformatf("BASE_HI[%0d]", c));
    end
  end
  expect_reg(REG_CORE_EN_LO, '1, SOME_CORES[31:0], "CORE_EN_LO");
  expect_reg(REG_CORE_EN_HI, '1, SOME_CORES[63:32], "CORE_EN_HI");
  expect_reg(REG_CTRL, '1, 32'd1, "CTRL");
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 50;

  phase("two requests back to back: the second is refused at once");
  ring.send_queue.push_back(ring.flit(FLIT_READ, 6'd0, 6'd20, REG_ID, 32'd0));
  ring.send_queue.push_back(ring.flit(FLIT_READ, 6'd0, 6'd21, REG_CTRL, 32'd0));
  ring.answers.delete();
  start = cycle;
  while (ring.answers.size() < 2 && cycle - start < 1000) @(posedge ring_clk);
  if (ring.answers.size() < 2) begin
    fail("two ring requests back to back: expected an ERROR code 2 and a response");
  end else begin
    if (ring.answers[0][63:60] != FLIT_ERROR || ring.answers[0][53:48] != 6'd21 || ring.answers[0][7:0] != RING_ERR_BUSY) begin
      fail($sformatf("second of two ring requests answered by %h, expected ERROR code 2 at once", ring.answers[0]));
    end
    if (ring.answers[1][63:60] != FLIT_READ_RESP || ring.answers[1][53:48] != 6'd20 || ring.answers[1][31:0] != ENGINE_ID) begin
      fail($sformatf("first of two ring requests answered by %h, expected the ID", ring.answers[1]));
    end
  end
  ring.answers.delete();

  phase("dense foreign traffic: responses wait for an empty slot");
  ring.foreign_percent = 90;
  for (int i = 0; i < 4; i++) expect_reg(REG_ID, '1, ENGINE_ID, "ID under dense ring traffic");
  ring.foreign_percent = 20;

  phase("dropped messages are counted; a write clears the count");
  cores.set_all(cores.IGNORE);
  begin
    int counted = dropped;
    logic [31:0] count;
    expect_reg(REG_DROPPED, '1, 32'd0, "DROPPED before dropped messages");
    for (int i = 0; i < 12; i++) begin
      logic [31:0] word = message(OP_SET, $urandom_range(63), $urandom_range(IDS - 1));
      if (i % 3 == 0) word[31:30] = 2'b10;
      else if (i % 3 == 1) word[31:30] = 2'b11;
      else word[23:13] = 11'd1 << (i % 11);
      ingress.push(word);
      push_random(3, 0, 25, 0);
    end
    wait_quiet(20, 5000, "dropped messages");
    expect_reg(REG_DROPPED, '1, 32'(dropped - counted), "DROPPED count");
    reg_write(REG_DROPPED, 32'd0);
    expect_reg(REG_DROPPED, '1, 32'd0, "DROPPED after a write");
  end

  phase("core enable and sleep vectors");
  write_cores(REG_CORE_EN_LO, SOME_CORES & 64'h5a5a_a5a5_0ff0_f00f);
  expect_reg(REG_CORE_EN_LO, '1, SOME_CORES[31:0] & 32'h0ff0_f00f, "CORE_EN_LO pattern");
  expect_reg(REG_CORE_EN_HI, '1, SOME_CORES[63:32] & 32'h5a5a_a5a5, "CORE_EN_HI pattern");
  write_cores(REG_CORE_EN_LO, SOME_CORES);

  phase("BIST is ignored while the engine is enabled and while a configuration load runs");
  reg_write(REG_CTRL, 32'd5);
  expect_reg(REG_STATUS, 32'h6, 32'h0, "BIST start while enabled is ignored");
  memory.start_load();
  reg_write(REG_CTRL, 32'd2);
  engine_enable = 1'b0;
  registers_changed(OFFER_AFTER_WRITE);
  reg_write(REG_CTRL, 32'd4);
  expect_reg(REG_STATUS, 32'h6, 32'h0, "BIST start during a configuration load is ignored");
  do reg_read(REG_STATUS, data); while (data[0]);
  cfg_mixed_until = cycle + 64;
  reg_write(REG_CTRL, 32'd1);
  settle("before BIST");

  phase("BIST of all 40 SRAMs, after every core is flushed and the engine disabled");
  flush_cores(active, "flush before BIST");
  write_cores(REG_SLEEP_LO, active);
  reg_write(REG_CTRL, 32'd0);
  write_cores(REG_CORE_EN_LO, '0);
  wait_quiet(20, 5000, "before BIST");
  start = cycle;
  reg_write(REG_CTRL, 32'd4);
  expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.bist_busy after the start");

  // enable and cfg_load are ignored while BIST runs
  memory.start_load();
  ring.write(REG_CTRL, 32'd3);
  expect_reg(REG_CTRL, '1, 32'd0, "CTRL written while BIST runs");
  do begin
    reg_read(REG_STATUS, data);
    if (cycle - start > 200000) begin
      fail("BIST not done within 200000 cycles");
      break;
    end
  end while (!data[2]);
  $display("FIGURE bist_cycles %0d", cycle - start);
  if (memory.loader_reads != 0) fail($sformatf("%0d loader reads after a cfg_load written while BIST ran", memory.loader_reads));
  if (data[3] || data[1]) fail($sformatf("STATUS %h after BIST, expected done without failure", data));
  expect_reg(REG_BIST_FAIL, '1, 32'd0, "BIST_FAIL after BIST");
  expect_reg(REG_BIST_FAIL_HI, '1, 32'd0, "BIST_FAIL_HI after BIST");

  phase("the tables are examined again once enabled, and the engine works as before");
  load_configuration("after BIST");
  write_cores(REG_SLEEP_LO, '0);
  write_cores(REG_CORE_EN_LO, active);
  reg_write(REG_CTRL, 32'd1);
  cores.set_all(cores.IGNORE);
  settle("tables offered after BIST");
  cores.set_all(cores.RANDOM);
  push_random(800, 10, 25, 0);
  wait_quiet(50, 20000, "traffic after BIST");
  final_flush("ring");
endtask

// CLOCK GATES UNDER SCAN ENABLE
// In the RTL, scan_en only forces every clock gate open, so each gated register takes its input in that cycle. Those
// that the ring reads back are checked: every core base and the enable and sleep masks take the register file's
// last write data. On a stitched netlist the same cycle shifts the chains, so this test runs from an extra bench of
// the RTL and not in the netlist simulations.
task automatic test_clock_gates();
  logic [31:0] value = $urandom() | 32'h0000_0401;
  int core = $urandom_range(NUM_CORES - 1);
  int start;

  // The pulse also loads the enable masks, which start examinations of tables that memory does not hold, so no
  // read is accepted until the core reset below
  phase("scan_en high for one cycle while the engine is idle");
  memory.ready_percent = 0;
  reg_write(REG_CFG_BASE_LO, value);
  wait_cycles(20);

  // Away from a ring edge, so that the ring node's held request stays as it is
  @(posedge ring_clk);
  @(negedge core_clk);
  scan_en = 1'b1;
  @(negedge core_clk);
  scan_en = 1'b0;

  phase("the gated registers that the ring reads hold the last write data");
  for (int c = 0; c < NUM_CORES; c++) begin
    expect_reg(REG_CORE_BASE + 16'(8 * c), '1, {value[31:10], 10'd0}, $sformatf("BASE_LO[%0d] after scan_en", c));
    expect_reg(REG_CORE_BASE + 16'(8 * c + 4), '1, {24'd0, value[7:0]}, $sformatf("BASE_HI[%0d] after scan_en", c));
  end
  expect_reg(REG_CORE_EN_LO, '1, value, "CORE_EN_LO after scan_en");
  expect_reg(REG_CORE_EN_HI, '1, value, "CORE_EN_HI after scan_en");
  expect_reg(REG_SLEEP_LO, '1, value, "SLEEP_LO after scan_en");
  expect_reg(REG_SLEEP_HI, '1, value, "SLEEP_HI after scan_en");

  phase("a core reset returns them to zero");
  core_reset(CORE_RESET_CYCLES);
  start = cycle;
  while (!(axi_rready && axi_bready) && cycle - start < PORTS_OPEN_BOUND) @(posedge core_clk);
  memory.ready_percent = 100;
  expect_reg(REG_CORE_EN_LO, '1, 32'd0, "CORE_EN_LO after the core reset");
  expect_reg(REG_SLEEP_LO, '1, 32'd0, "SLEEP_LO after the core reset");
  expect_reg(REG_CORE_BASE + 16'(8 * core + 4), '1, 32'd0, $sformatf("BASE_HI[%0d] after the core reset", core));
endtask

// AXI ERROR RESPONSES
task automatic wait_injected_write(int timeout);
  int start = cycle;
  while (memory.error_write_index >= 0 && cycle - start < timeout) @(posedge core_clk);
endtask

task automatic test_axi_error();
  logic [31:0] data;
  int core = 9;                        // memory holds pending bits of this core in a few chunks
  int chunk = -1;
  int id;
  int core_written = 17;
  memory.read_latency_min = 20;
  memory.read_latency_max = 60;
  memory.write_latency_min = 20;
  memory.write_latency_max = 60;
  load_files("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");
  bring_up('1, ~((64'd1 << core) | (64'd1 << core_written)));
  cores.set_all(cores.IGNORE);

  phase("a failed fill brings nothing pending from memory");
  for (int k = 0; k < CHUNKS && chunk < 0; k++) if (table_mem[core * CHUNKS + k] != '0) chunk = k;
  id = random_id(chunk);
  memory.error_resp = 2'b10;
  memory.error_read_index = core * CHUNKS + chunk;
  memory.first_error_kind = 0;
  ingress.push(message(OP_SET, core, id));
  wait_quiet(20, 5000, "failed fill");
  flush_cores(64'd1 << core, "failed fill");
  if (table_mem[core * CHUNKS + chunk] != (beat_t'(1) << (id % CHUNK_BITS))) begin
    fail($sformatf("failed fill: chunk %0d of core %0d holds %h after the flush, expected only ID %0d", chunk, core, table_mem[core * CHUNKS + chunk], id));
  end
  reg_read(REG_AXI_ERR, data);
  if (data != {1'b1, 1'b0, 20'd0, 2'b10, memory.first_error_id}) begin
    fail($sformatf("AXI_ERR %h after a failed fill, expected valid, read, SLVERR, ID %h", data, memory.first_error_id));
  end
  expect_reg(REG_STATUS, 32'h10, 32'h10, "STATUS.axi_error after a failed fill");

  phase("a failed write leaves memory as it was and is not recorded over the first error");
  begin
    int k = 5;
    beat_t unchanged = table_mem[core_written * CHUNKS + k];
    memory.error_resp = 2'b11;
    memory.error_write_index = core_written * CHUNKS + k;
    ingress.push(message(OP_SET, core_written, CHUNK_BITS * k + 3));
    wait_quiet(20, 5000, "failed write");
    write_cores(REG_SLEEP_LO, 64'd1 << core_written);
    wait_injected_write(2000);
    wait_quiet(20, 5000, "failed write");
    if (memory.error_write_index >= 0) begin
      fail("failed write: the flush never wrote the chunk");
    end else if (table_mem[core_written * CHUNKS + k] != unchanged) begin
      fail("failed write: memory changed although the write was answered with DECERR");
    end
    reg_read(REG_AXI_ERR, data);
    if (data[31] != 1'b1 || data[30] != 1'b0) fail($sformatf("AXI_ERR %h, expected the first error (a read) to stay", data));
  end
  expect_reg(REG_FLUSHED_LO, 32'd1 << core_written, 32'd1 << core_written, "FLUSHED after a failed write");

  phase("clearing AXI_ERR, then a new error is recorded");
  reg_write(REG_AXI_ERR, 32'h8000_0000);
  expect_reg(REG_AXI_ERR, 32'h8000_0000, 32'h0, "AXI_ERR after clearing");
  expect_reg(REG_STATUS, 32'h10, 32'h0, "STATUS.axi_error after clearing");
  memory.first_error_kind = 0;
  memory.error_resp = 2'b10;
  memory.error_write_index = core_written * CHUNKS + 5;
  ingress.push(message(OP_SET, core_written, CHUNK_BITS * 5 + 4));
  wait_injected_write(2000);
  wait_quiet(20, 5000, "failed write-through");
  reg_read(REG_AXI_ERR, data);
  if (data != {1'b1, 1'b1, 20'd0, 2'b10, memory.first_error_id}) begin
    fail($sformatf("AXI_ERR %h after a failed write-through, expected valid, write, SLVERR, ID %h", data, memory.first_error_id));
  end
  write_cores(REG_SLEEP_LO, '0);
  write_cores(REG_CORE_EN_LO, '1);
  reg_write(REG_AXI_ERR, 32'h8000_0000);

  phase("a failed configuration read leaves its 32 IDs disabled");
  memory.first_error_kind = 0;
  memory.error_resp = 2'b11;
  memory.error_cfg_word = 17;
  load_configuration("failed configuration read");
  reg_read(REG_AXI_ERR, data);
  if (data[31:30] != 2'b10 || data[9:8] != 2'b11 || !loader_id(data[7:0])) begin
    fail($sformatf("AXI_ERR %h after a failed configuration read, expected valid, read, DECERR, a loader ID", data));
  end
  reg_write(REG_AXI_ERR, 32'h8000_0000);
  for (int part = 0; part < NUM_PARTS; part++) begin
    int c = CORES_PER_PART * part + 1;
    ingress.push(message(OP_SET, c, 17 * 32 + part));
    ingress.push(message(OP_SET, c, 17 * 32 + 31 - part));
  end
  settle("failed configuration read");

  phase("rare errors under random traffic");
  $readmemh("tests/cases/cfg_main.hex", cfg_mem);
  load_configuration("reload");
  memory.read_error_permille = 8;
  memory.write_error_permille = 8;
  memory.error_resp = 2'b10;
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 60;
  push_random(800, 10, 25, 0);
  wait_quiet(50, 30000, "random AXI errors");
  memory.read_error_permille = 0;
  memory.write_error_permille = 0;
  expect_reg(REG_STATUS, 32'h10, 32'h10, "STATUS.axi_error after random errors");
  final_flush("axi_error");
endtask

// RESETS
// A write of CFG_BASE_LO is started, and a reset of the given domains falls offset_ps after its flit was sent
task automatic reset_during_transfer(bit core_domain, bit ring_domain, int offset_ps, logic [31:0] value,
                                     output logic [63:0] answer, output bit got);
  int sent_before = ring.sent_cycle;
  fork
    ring.access(FLIT_WRITE, REG_CFG_BASE_LO, value, answer, got, 30);
    begin
      while (ring.sent_cycle == sent_before) @(negedge ring_clk);
      #(offset_ps / 1000.0);
      fork
        if (core_domain) core_reset(CORE_RESET_CYCLES);
        if (ring_domain) ring_reset(RING_RESET_CYCLES);
      join
    end
  join
endtask

// Length of a plain register write in ring cycles, from its flit to its response
task automatic measure_transfer(output int length);
  logic [63:0] answer;
  bit got;
  ring.access(FLIT_WRITE, REG_CFG_BASE_LO, 32'h0000_2000, answer, got);
  length = ring.answer_cycle - ring.sent_cycle;
  $display("ring write takes %0d ring cycles from flit to response", length);
endtask

task automatic traffic_then_core_reset(int cycles, string what);
  int start;
  logic [63:0] answer;
  bit got;
  phase(what);
  push_random(600, 10, 25, 5);
  wait_cycles($urandom_range(50, 400));
  fork
    core_reset(cycles);
    begin
      // a request while the ring side sees the core domain in reset is refused at once
      #(4 * RING_PERIOD);
      ring.access(FLIT_READ, REG_ID, 32'd0, answer, got, 40);
      if (!got || answer[63:60] != FLIT_ERROR || answer[7:0] != RING_ERR_RESET) begin
        fail($sformatf("%s: ring read during the core reset answered by %h, expected ERROR code 1", what, answer));
      end
    end
  join
  // an access in the first cycle after the reset: the message waits, the ring read is served or refused
  start = ingress.sent;
  ring.access(FLIT_READ, REG_ID, 32'd0, answer, got);
  if (!got || !(answer[63:60] == FLIT_READ_RESP && answer[31:0] == ENGINE_ID
                || answer[63:60] == FLIT_ERROR && answer[7:0] == RING_ERR_RESET)) begin
    fail($sformatf("%s: ring read just after the core reset answered by %h", what, answer));
  end
  expect_reg(REG_CTRL, '1, 32'd0, {what, ": CTRL after the core reset"});
  expect_reg(REG_CORE_EN_LO, '1, 32'd0, {what, ": CORE_EN_LO after the core reset"});
  expect_reg(REG_CORE_BASE + 16'd8 * 16'd9, '1, 32'd0, {what, ": BASE_LO[9] after the core reset"});
  if (ingress.sent != start) fail($sformatf("%s: message taken after the core reset while CTRL.enable is 0", what));
  after_core_reset(what);
endtask

task automatic test_reset_core();
  int length;
  memory.read_latency_min = 20;
  memory.read_latency_max = 80;
  memory.write_latency_min = 20;
  memory.write_latency_max = 80;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex", SOME_CORES);
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 50;
  cores.noise_percent = 2;

  traffic_then_core_reset(CORE_RESET_CYCLES, "core reset of minimum length");
  traffic_then_core_reset(CORE_RESET_CYCLES, "second core reset of minimum length");
  wait_quiet(50, 30000, "traffic after the core resets");
  settle("after the core resets");

  phase("a core reset in each core cycle of a ring transfer: the write never outlives the reset");
  measure_transfer(length);
  for (int offset = 0; offset < 5 * (length + 2); offset++) begin
    logic [63:0] answer;
    bit got;
    reset_during_transfer(1'b1, 1'b0, 1000 * offset + $urandom_range(999), 32'h0044_6000 + 32'(offset) * 32'h2000, answer, got);
    if (got && !(answer[63:60] == FLIT_WRITE_RESP || answer[63:60] == FLIT_ERROR && answer[7:0] == RING_ERR_RESET)) begin
      fail($sformatf("ring write with a core reset %0d cycles after its flit answered by %h", offset, answer));
    end
    if (!got) fail($sformatf("ring write with a core reset %0d cycles after its flit: no answer", offset));
    expect_reg(REG_CFG_BASE_LO, '1, 32'd0, $sformatf("CFG_BASE_LO after a core reset %0d cycles into its write", offset));
  end
  after_core_reset("after the resets during ring transfers");
  push_random(1000, 10, 25, 5);
  wait_quiet(50, 30000, "final traffic");
  final_flush("reset_core");
endtask

task automatic test_reset_ring();
  int length;
  logic [31:0] data;
  memory.read_latency_min = 20;
  memory.read_latency_max = 80;
  memory.write_latency_min = 20;
  memory.write_latency_max = 80;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex", SOME_CORES);
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 50;

  phase("ring reset alone in mid-traffic: the core domain runs on and keeps its registers");
  for (int turn = 0; turn < 3; turn++) begin
    int sent;
    int started;
    logic [63:0] answer;
    bit got;
    push_random(800, 0, 25, 0);
    wait_cycles($urandom_range(50, 200));
    sent = ingress.sent;
    started = cycle;
    ring_reset(turn == 2 ? 9 : RING_RESET_CYCLES);
    if (ingress.sent == sent && memory_active_at < started) fail("neither messages nor memory traffic during the ring reset");
    // a flit in the first ring cycle after the pin rises: served, refused or dropped while the node leaves reset;
    // the reads below go in the first cycle after the release edges and must be served
    ring.early = 1'b1;
    ring.access(FLIT_READ, REG_ID, 32'd0, answer, got, 20);
    ring.early = 1'b0;
    if (got && !(answer[63:60] == FLIT_READ_RESP && answer[31:0] == ENGINE_ID || answer[63:60] == FLIT_ERROR && answer[7:0] == RING_ERR_RESET)) begin
      fail($sformatf("ring read just after the ring reset answered by %h", answer));
    end
    expect_reg(REG_CTRL, '1, 32'd1, "CTRL kept over a ring reset");
    expect_reg(REG_CORE_EN_HI, '1, SOME_CORES[63:32], "CORE_EN_HI kept over a ring reset");
    expect_reg(REG_CFG_BASE_LO, '1, cfg_base[31:0], "CFG_BASE_LO kept over a ring reset");
  end

  phase("a ring reset in each ring cycle of a transfer: the write may take effect, its response is lost");
  measure_transfer(length);
  data = 32'h0000_2000;
  for (int offset = 0; offset <= length + 2; offset++) begin
    logic [63:0] answer;
    bit got;
    logic [31:0] value = 32'h0066_0000 + 32'(offset) * 32'h2000;
    reset_during_transfer(1'b0, 1'b1, 5000 * offset + $urandom_range(4999), value, answer, got);
    begin
      logic [31:0] now;
      reg_read(REG_CFG_BASE_LO, now);
      if (now != data && now != value) fail($sformatf("CFG_BASE_LO %h after a ring reset %0d cycles into its write, expected %h or %h", now, offset, data, value));
      data = now;
    end
  end
  reg_write(REG_CFG_BASE_LO, cfg_base[31:0]);
  wait_quiet(50, 30000, "traffic after the ring resets");
  final_flush("reset_ring");
endtask

task automatic test_reset_both();
  int length;
  logic [63:0] answer;
  bit got;
  memory.read_latency_min = 20;
  memory.read_latency_max = 80;
  memory.write_latency_min = 20;
  memory.write_latency_max = 80;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex", SOME_CORES);
  cores.set_all(cores.RANDOM);
  cores.accept_percent = 50;

  phase("together at minimum length: the ring side refuses with code 1 until it sees the core domain out of reset");
  for (int turn = 0; turn < 2; turn++) begin
    push_random(600, 10, 25, 0);
    wait_cycles($urandom_range(50, 400));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        case (turn)
          0: ring_reset(RING_RESET_CYCLES);
          1: begin #(3 * core_period); ring_reset(RING_RESET_CYCLES + 4); end
          default: begin ring_reset(RING_RESET_CYCLES); end
        endcase
        ring.early = 1'b1;
        ring.access(FLIT_READ, REG_ID, 32'd0, answer, got, 20);
        ring.early = 1'b0;
        if (got && !(answer[63:60] == FLIT_READ_RESP && answer[31:0] == ENGINE_ID || answer[63:60] == FLIT_ERROR && answer[7:0] == RING_ERR_RESET)) begin
          fail($sformatf("ring read just after both resets answered by %h", answer));
        end
      end
    join
    expect_reg(REG_CTRL, '1, 32'd0, "CTRL after both resets");
    after_core_reset("both resets");
  end

  phase("both resets in each ring cycle of a transfer");
  measure_transfer(length);
  for (int offset = 0; offset <= length + 2; offset++) begin
    reset_during_transfer(1'b1, 1'b1, 5000 * offset + $urandom_range(4999), 32'h0088_0000 + 32'(offset) * 32'h2000, answer, got);
    expect_reg(REG_CFG_BASE_LO, '1, 32'd0, $sformatf("CFG_BASE_LO after both resets %0d ring cycles into its write", offset));
  end
  after_core_reset("after both resets during ring transfers");
  push_random(1000, 10, 25, 0);
  wait_quiet(50, 30000, "final traffic");
  final_flush("reset_both");
endtask

// CASES FROM THE PROTOCOL MODELS
// AXI requests of one watched core, by chunk
int watched_core = -1;
int reads_of [CHUNKS][$];
int writes_of [CHUNKS][$];

// The index is assigned in each branch, because an initialised declaration in an always block runs only once
always @(posedge core_clk) begin
  int index;
  if (core_rst_n && watched_core >= 0) begin
    if (axi_arvalid && axi_arready && !loader_id(axi_arid)) begin
      index = table_index(axi_araddr);
      if (index >= 0 && index / CHUNKS == watched_core) reads_of[index % CHUNKS].push_back(cycle);
    end
    if (axi_awvalid && axi_awready) begin
      index = table_index(axi_awaddr);
      if (index >= 0 && index / CHUNKS == watched_core) writes_of[index % CHUNKS].push_back(cycle);
    end
  end
end

function automatic void watch(int core);
  watched_core = core;
  for (int k = 0; k < CHUNKS; k++) begin
    reads_of[k].delete();
    writes_of[k].delete();
  end
endfunction

// The times are passed by value, because a ref queue argument here makes Verilator emit a C++ declaration that the
// compiler rejects once the output is split into groups
function automatic int requests_since(int times [$], int from);
  int count = 0;
  foreach (times[i]) if (times[i] >= from) count++;
  return count;
endfunction

function automatic int other_id(int chunk, int low, int high, int not_this);
  for (int tries = 0; tries < 20; tries++) begin
    int id = random_id(chunk, low, high);
    if (id != not_this) return id;
  end
  return -1;
endfunction

// Clears of every pending ID of the core, so that nothing of it is spilled
task automatic empty_core(int core, string what);
  if (stale[core]) refresh_best(core);
  for (int k = 0; k < CHUNKS; k++) begin
    for (int b = 0; b < CHUNK_BITS; b++) begin
      if (pend[core][k][b] || unsure[core][k][b]) ingress.push(message(OP_CLEAR, core, CHUNK_BITS * k + b));
    end
  end
  wait_quiet(DRAIN_CYCLES, 20000, what);
endtask

// Sets to the chunks, repeated until a round misses no more, so that the lines hold exactly these chunks, dirty
task automatic fill_lines(int core, int chunks [LINES_PER_CORE], int low, int high, string what);
  for (int round = 0; round < 6; round++) begin
    int start = cycle;
    int missed = 0;
    for (int i = 0; i < LINES_PER_CORE; i++) ingress.push(message(OP_SET, core, random_id(chunks[i], low, high)));
    wait_quiet(DRAIN_CYCLES, 5000, what);
    for (int i = 0; i < LINES_PER_CORE; i++) missed += requests_since(reads_of[chunks[i]], start);
    if (missed == 0) return;
  end
  fail($sformatf("%s: the lines of core %0d still miss after 6 rounds of sets to its chunks", what, core));
endtask

// Line protocol model, counterexample 1
task automatic case_queued_writeback();
  string what = "fill of a chunk whose writeback still waits in the partition";
  phase(what);
  for (int turn = 0; turn < 2; turn++) begin
    int core = 18 + 16 * turn;
    int chunks [LINES_PER_CORE];
    int fresh = (3 * LINES_PER_CORE + turn) % CHUNKS;
    int victim;
    int id;
    int start;
    for (int i = 0; i < LINES_PER_CORE; i++) chunks[i] = (3 * i + turn) % CHUNKS;
    watch(core);
    empty_core(core, what);
    fill_lines(core, chunks, 0, 63, what);

    // the victim's write waits at AWREADY while the next message misses on the victim
    memory.hold_writes = 1'b1;
    ingress.push(message(OP_SET, core, random_id(fresh)));
    start = cycle;
    while (!(axi_awvalid && table_index(axi_awaddr) / CHUNKS == core) && cycle - start < 500) @(posedge core_clk);
    if (!axi_awvalid) begin
      fail($sformatf("%s: the miss of core %0d chunk %0d wrote back no victim", what, core, fresh));
      memory.hold_writes = 1'b0;
      continue;
    end
    victim = table_index(axi_awaddr) % CHUNKS;
    id = -1;
    if (turn == 0) begin
      id = other_id(victim, 0, 63, -1);
      while (is_pending(core, id)) id = other_id(victim, 0, 63, id);
    end else begin
      for (int b = 0; b < CHUNK_BITS && id < 0; b++) begin
        if (cfg_now[CHUNK_BITS * victim + b][0] && !pend[core][victim][b]) id = CHUNK_BITS * victim + b;
      end
    end
    start = cycle;
    ingress.push(message(turn == 0 ? OP_SET : OP_CLEAR, core, id));
    wait_cycles(300);
    if (requests_since(reads_of[victim], start) != 0) begin
      fail($sformatf("%s: core %0d chunk %0d read while its writeback still waited for AWREADY", what, core, victim));
    end
    memory.hold_writes = 1'b0;
    wait_quiet(20, 5000, what);
    settle_core(core, what);
    flush_cores(64'd1 << core, what);
  end
  watch(-1);
endtask

// Line protocol model, counterexample 2
task automatic case_spill_on_fill();
  string what = "a spilled chunk filled again by a message is not filled back a second time";
  int core = 27;
  int chunks [LINES_PER_CORE];
  int fresh = 25;
  int fresh_id;
  int victim = -1;
  int start;
  phase(what);
  for (int i = 0; i < LINES_PER_CORE; i++) chunks[i] = 3 * i + 1;
  watch(core);
  empty_core(core, what);
  fill_lines(core, chunks, 30, 63, what);

  // the miss of a new chunk spills a pending line, and a set to that chunk fills it again
  start = cycle;
  fresh_id = random_id(fresh, 30, 63);
  ingress.push(message(OP_SET, core, fresh_id));
  wait_quiet(20, 5000, what);
  for (int i = 0; i < LINES_PER_CORE; i++) if (requests_since(writes_of[chunks[i]], start) > 0) victim = chunks[i];
  if (victim < 0) begin
    fail($sformatf("%s: the miss of core %0d chunk %0d evicted no pending line", what, core, fresh));
    return;
  end
  start = cycle;
  ingress.push(message(OP_SET, core, other_id(victim, 30, 63, -1)));
  wait_quiet(20, 5000, what);
  if (requests_since(reads_of[victim], start) != 1) fail($sformatf("%s: chunk %0d read %0d times by the set that misses on it", what, victim, requests_since(reads_of[victim], start)));

  // an empty line starts the fill-back of the other spilled chunk
  start = cycle;
  ingress.push(message(OP_CLEAR, core, fresh_id));
  wait_quiet(100, 5000, what);
  settle_core(core, what);
  if (requests_since(reads_of[victim], start) != 0) begin
    fail($sformatf("%s: core %0d chunk %0d read again while it was cached", what, core, victim));
  end
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// Line protocol model, counterexample 3
task automatic case_victim_before_replay();
  string what = "a victim taken between a fill write and the replay of the messages waiting for that line";
  int core = 45;
  int chunks [LINES_PER_CORE];
  int free [$];
  int missed = 0;
  phase(what);
  for (int i = 0; i < LINES_PER_CORE; i++) chunks[i] = 3 * i + 2;
  for (int k = 0; k < CHUNKS; k++) if (k % 3 != 2 || k >= 3 * LINES_PER_CORE) free.push_back(k);
  watch(core);
  empty_core(core, what);
  fill_lines(core, chunks, 30, 63, what);

  // two sets wait for the fill of A, and the miss of B comes delay cycles after A's fill data
  for (int delay = 0; 2 * delay + 1 < free.size() && delay < 12; delay++) begin
    int a = free[2 * delay];
    int b = free[2 * delay + 1];
    int index = core * CHUNKS + a;
    int x = random_id(a, 0, 10);
    int y = random_id(a, 11, 20);
    int z = random_id(b, 30, 63);
    int filled = memory.fill_time[index];
    int start = cycle;
    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    ingress.push(message(OP_SET, core, x));
    ingress.push(message(OP_SET, core, y));
    while (!memory.index_read_outstanding(index) && cycle - start < 300) @(posedge core_clk);
    if (memory.index_read_outstanding(index)) missed++;
    memory.pass_read_index = index;
    while (memory.fill_time[index] == filled && cycle - start < 600) @(posedge core_clk);
    ingress.push(message(OP_SET, core, z), delay);
    wait_cycles(delay + 60);
    memory.hold_reads = 1'b0;
    memory.pass_read_index = -1;
    wait_quiet(20, 5000, what);

    // both sets of A are pending: x is offered, then y once x is cleared
    settle_core(core, $sformatf("%s, B %0d cycles after A's fill", what, delay));
    ingress.push(message(OP_CLEAR, core, x));
    settle_core(core, $sformatf("%s, B %0d cycles after A's fill, first set cleared", what, delay));
    ingress.push(message(OP_CLEAR, core, y));
    ingress.push(message(OP_CLEAR, core, z));
    wait_quiet(20, 5000, what);
  end
  if (missed == 0) fail($sformatf("%s: no set of chunk A missed", what));
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// Line protocol model, counterexample 4
task automatic case_accept_under_fill();
  string what = "accept of an ID whose line is under fill";
  int core = 52;
  int chunks [LINES_PER_CORE];
  int evicted = 0;
  int accepted = 0;
  phase(what);
  for (int i = 0; i < LINES_PER_CORE; i++) chunks[i] = 2 * i;
  watch(core);
  empty_core(core, what);
  fill_lines(core, chunks, 30, 63, what);

  // x of A is offered, then z of another line beats it, a new chunk misses and w of A misses, and the core
  // accepts x from 4 cycles before to 11 cycles after those messages. A stays one chunk for 8 turns, so that the
  // round robin of victims reaches its line.
  for (int offset = 0; offset < 16; offset++) begin
    int a = chunks[offset / 8];
    int other = chunks[3 + offset / 8];
    int fresh = 2 * LINES_PER_CORE + 1 + offset;
    int x = random_id(a, 6, 12);
    int w = random_id(a, 13, 20);
    int z = random_id(other, 0, 5);
    int f = random_id(fresh, 30, 63);
    int start;
    int first;
    if (x < 0 || w < 0 || z < 0 || f < 0) continue;
    ingress.push(message(OP_SET, core, x));
    settle_core(core, what);
    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    start = cycle;
    first = cores.accepted.size();
    ingress.push(message(OP_SET, core, z), offset);
    ingress.push(message(OP_SET, core, f));
    ingress.push(message(OP_SET, core, w));
    wait_cycles(4);
    cores.mode[core] = cores.ACCEPT;
    while (cores.accepted.size() == first && cycle - start < 100) @(posedge core_clk);
    cores.mode[core] = cores.IGNORE;
    if (cores.accepted.size() > first && cores.accepted[first].id == x) accepted++;
    wait_cycles(100);
    if (requests_since(reads_of[a], start) > 0) evicted++;
    memory.hold_reads = 1'b0;
    wait_quiet(20, 5000, what);
    settle_core(core, $sformatf("%s, accept %0d cycles before the set of a better ID", what, 4 - offset));
    ingress.push(message(OP_CLEAR, core, z));
    settle_core(core, $sformatf("%s, accept %0d cycles before the set of a better ID, better ID cleared", what, 4 - offset));
    // f stays pending, so that no line is left empty and the next victim comes from the round robin
    ingress.push(message(OP_CLEAR, core, w));
    ingress.push(message(OP_CLEAR, core, x));
    wait_quiet(20, 5000, what);
  end
  $display("%s: x accepted in %0d turns, A evicted in %0d", what, accepted, evicted);
  if (accepted == 0) fail($sformatf("%s: the core never accepted the ID of A", what));
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// Eight sets of one line, each better than the last, and the cycles from the last one taken to its offer
task automatic eight_sets(int core, int ids [8], int gap, output int latency, output int stalled);
  int start;
  int last;
  ingress.stalls.delete();
  ingress.push(message(OP_SET, core, ids[0]), gap);
  for (int i = 1; i < 8; i++) ingress.push(message(OP_SET, core, ids[i]));
  start = cycle;
  while (!ingress.empty() && cycle - start < 500) @(posedge core_clk);
  last = ingress.last_sent;
  while (cores.seen[core] != offer_word(ids[7]) && cycle - start < 1000) @(posedge core_clk);
  latency = cycle - last;
  stalled = ingress.stalls.size();
endtask

// A miss of the next chunk that is not cached, then the eight sets gap cycles after its fill data
task automatic sets_after_fill(int core, bit clear, ref int next_chunk, input int gap, string what, output int latency, output int stalled);
  int ids [8];
  int first;
  latency = -1;
  stalled = 0;
  while (next_chunk < CHUNKS) begin
    int chunk = next_chunk;
    int index = core * CHUNKS + chunk;
    int filled = memory.fill_time[index];
    int start = cycle;
    next_chunk++;
    first = random_id(chunk, 60, 63);
    for (int i = 0; i < 8; i++) ids[i] = random_id(chunk, 50 - 6 * i, 55 - 6 * i);
    ingress.push(message(clear ? OP_CLEAR : OP_SET, core, first));
    while (memory.fill_time[index] == filled && cycle - start < 400) @(posedge core_clk);
    if (memory.fill_time[index] != filled) begin
      eight_sets(core, ids, gap, latency, stalled);
      settle_core(core, $sformatf("%s, sets from %0d cycles after the fill data", what, gap));
      ingress.push(message(OP_CLEAR, core, first));
      for (int i = 0; i < 8; i++) ingress.push(message(OP_CLEAR, core, ids[i]));
      wait_quiet(20, 5000, what);
      return;
    end
    ingress.push(message(OP_CLEAR, core, first));
    wait_quiet(20, 5000, what);
  end
  fail($sformatf("%s: core %0d has no uncached chunk left", what, core));
endtask

// Partition pipeline model, counterexample 5
// The reference for each gap is a clear that misses on an empty chunk, whose fill is written with the same timing but
// starts no scan. One cycle more is allowed, because the scanner's copy read takes the pending SRAM in round robin
// with messages.
task automatic case_scan_yields();
  string what = "sets whose configuration reads fall in the scan cycles after a fill";
  int core = 50;
  int next_chunk = 0;
  phase(what);
  empty_core(core, what);
  for (int gap = 0; gap < 10; gap++) begin
    int base;
    int base_stalled;
    int latency;
    int stalled;
    sets_after_fill(core, 1'b1, next_chunk, gap, what, base, base_stalled);
    sets_after_fill(core, 1'b0, next_chunk, gap, what, latency, stalled);
    if (base < 0 || latency < 0) break;
    if (latency > base + 1 || stalled > base_stalled) begin
      fail($sformatf("%s: sets %0d cycles after the fill data: the eighth offered %0d cycles after it was taken (%0d without a scan), message stalls %0d (%0d)",
                     what, gap, latency, base, stalled, base_stalled));
    end
  end
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
endtask

// Partition pipeline model, counterexample 6
task automatic case_fills_back_to_back();
  string what = "fills arriving back to back behind the writes of hit sets";
  int core = 44;
  int hit [2] = '{0, 1};
  int next_chunk = 2;
  int both = 0;
  phase(what);
  watch(core);
  empty_core(core, what);
  for (int round = 0; round < 4; round++) begin
    int start = cycle;
    ingress.push(message(OP_SET, core, random_id(hit[0], 40, 63)));
    ingress.push(message(OP_SET, core, random_id(hit[1], 40, 63)));
    wait_quiet(20, 5000, what);
    if (requests_since(reads_of[hit[0]], start) + requests_since(reads_of[hit[1]], start) == 0) break;
  end

  for (int offset = 0; offset < 8; offset++) begin
    int m [2];
    int ids [2];
    int start = cycle;
    int first;
    m[0] = next_chunk;
    m[1] = next_chunk + 1;
    next_chunk += 2;
    ids[0] = random_id(m[0], 0, 10);
    ids[1] = random_id(m[1], 11, 20);
    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    ingress.push(message(OP_SET, core, ids[0]));
    ingress.push(message(OP_SET, core, ids[1]));
    while (!(memory.index_read_outstanding(core * CHUNKS + m[0]) && memory.index_read_outstanding(core * CHUNKS + m[1]))
           && cycle - start < 300) @(posedge core_clk);
    if (memory.index_read_outstanding(core * CHUNKS + m[0]) && memory.index_read_outstanding(core * CHUNKS + m[1])) both++;
    wait_cycles(memory.read_latency_max);

    // a hit set every cycle, and the held fills released offset cycles after the first is taken
    first = ingress.sent;
    for (int i = 0; i < 12; i++) ingress.push(message(OP_SET, core, random_id(hit[i % 2], 30, 63)));
    while (ingress.sent == first) @(posedge core_clk);
    wait_cycles(offset);
    memory.hold_reads = 1'b0;
    wait_quiet(20, 5000, what);

    // both missed sets are applied: the better is offered, then the other once it is cleared
    settle_core(core, $sformatf("%s, released %0d cycles after the first hit set", what, offset));
    ingress.push(message(OP_CLEAR, core, ids[0]));
    settle_core(core, $sformatf("%s, released %0d cycles after the first hit set, better ID cleared", what, offset));
    ingress.push(message(OP_CLEAR, core, ids[1]));
    wait_quiet(20, 5000, what);
  end
  if (both == 0) fail($sformatf("%s: never two fills outstanding at once", what));
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask
