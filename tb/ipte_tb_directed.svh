// DIRECTED CASES OF PARTITION 0
// Each case runs on cores 0 to 7, so that the partition whose sources are checked by mutants sees it.
int directed_next [NUM_CORES];            // next chunk of each core for the directed cases, above those filled back at enable

function automatic int directed_chunk(int core);
  int chunk = directed_next[core] % CHUNKS;
  directed_next[core]++;
  return chunk;
endfunction

function automatic int disabled_id(int chunk);
  for (int b = 0; b < CHUNK_BITS; b++) begin
    if (!cfg_now[CHUNK_BITS * chunk + b][0]) return CHUNK_BITS * chunk + b;
  end
  return -1;
endfunction

// A chunk left cached by an earlier case is not read, and the turn then proves nothing
task automatic wait_read_outstanding(int core, int chunk, int timeout, output bit held);
  int start = cycle;
  while (!memory.index_read_outstanding(core * CHUNKS + chunk) && cycle - start < timeout) @(posedge core_clk);
  held = memory.index_read_outstanding(core * CHUNKS + chunk);
endtask

// Sets of core low wait for a held fill in the first wait entries, and a set of core low + 4 to a line of the same
// index apart from bit 5 follows. Its fill is answered, so it must be offered while the other fill is still held.
task automatic directed_waitbuf_lines();
  string what = "a set whose fill has returned passes the sets waiting for another line";
  int used = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int low = 0; low < 4; low++) begin
    int high = low + 4;
    empty_core(low, what);
    empty_core(high, what);
    for (int round = 0; round < LINES_PER_CORE; round++) begin
      int a = directed_chunk(low);
      int b = directed_chunk(high);
      int shift = directed_chunk(high);
      int x [3];
      int y = random_id(b, 0, 63);
      int start;
      bit held;
      for (int i = 0; i < 3; i++) x[i] = random_id(a, 0, 63);
      if (x[0] < 0 || y < 0) continue;
      memory.hold_reads = 1'b1;
      memory.pass_read_index = -1;
      for (int i = 0; i < 3; i++) ingress.push(message(OP_SET, low, x[i]));
      wait_read_outstanding(low, a, 300, held);
      used += held;
      memory.pass_read_index = high * CHUNKS + b;
      ingress.push(message(OP_SET, high, y));
      start = cycle;
      while (cores.seen[high] != offer_word(y) && cycle - start < 400) @(posedge core_clk);
      if (held && cores.seen[high] != offer_word(y)) begin
        fail($sformatf("%s: core %0d not offered ID %0d within 400 cycles while the fill of core %0d chunk %0d was held",
                       what, high, y, low, a));
      end
      memory.hold_reads = 1'b0;
      memory.pass_read_index = -1;
      wait_quiet(20, 5000, what);
      settle_core(low, what);
      settle_core(high, what);

      // clear both, and one more miss of core high so that its victims move against those of core low
      for (int i = 0; i < 3; i++) ingress.push(message(OP_CLEAR, low, x[i]));
      ingress.push(message(OP_CLEAR, high, y));
      ingress.push(message(OP_CLEAR, high, random_id(shift, 0, 63)));
      wait_quiet(20, 5000, what);
    end
    settle_core(low, what);
    settle_core(high, what);
  end
  if (used < 8) fail($sformatf("%s: only %0d turns held a fill", what, used));
endtask

// A set of x waits in the last wait entry, the entries below it are freed by another fill and refilled by sets of
// a held line, and then a clear of x is taken into a lower entry. The clear must be applied after the set.
task automatic directed_waitbuf_reuse();
  string what = "a clear taken into a lower wait entry than the set it follows";
  int p = 1;
  int q = 2;
  int r = 6;
  int used = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  empty_core(p, what);
  empty_core(q, what);
  empty_core(r, what);
  for (int turn = 0; turn < 6; turn++) begin
    int k = turn % 3;
    int a = directed_chunk(p);
    int b = directed_chunk(q);
    int d = directed_chunk(r);
    int first [3];
    int held [3];
    int x = random_id(b, 0, 20);
    int start;
    bit held_a;
    bit held_b;
    if (x < 0) x = random_id(b, 0, 63);
    for (int i = 0; i < 3; i++) begin
      first[i] = random_id(a, 0, 63);
      held[i] = random_id(d, 0, 63);
    end
    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    for (int i = 0; i < 3; i++) ingress.push(message(OP_SET, p, first[i]));
    ingress.push(message(OP_SET, q, x));
    wait_read_outstanding(p, a, 300, held_a);
    wait_read_outstanding(q, b, 300, held_b);
    used += held_a && held_b;

    // the fill of a frees the lower entries, while b stays held
    memory.pass_read_index = p * CHUNKS + a;
    start = cycle;
    while (memory.index_read_outstanding(p * CHUNKS + a) && cycle - start < 300) @(posedge core_clk);
    wait_cycles(60);
    memory.pass_read_index = -1;
    for (int i = 0; i < k; i++) ingress.push(message(OP_SET, r, held[i]));
    ingress.push(message(OP_CLEAR, q, x));
    wait_cycles(60);
    memory.hold_reads = 1'b0;
    wait_quiet(20, 5000, what);
    settle_core(q, $sformatf("%s, %0d entries below it held", what, k));
    if (is_pending(q, x)) fail($sformatf("%s: the model still holds ID %0d of core %0d", what, x, q));

    for (int i = 0; i < 3; i++) ingress.push(message(OP_CLEAR, p, first[i]));
    for (int i = 0; i < k; i++) ingress.push(message(OP_CLEAR, r, held[i]));
    wait_quiet(20, 5000, what);
  end
  if (used < 3) fail($sformatf("%s: only %0d turns held both fills", what, used));
  settle_core(p, what);
  settle_core(q, what);
  settle_core(r, what);
endtask

// Lines of the core hold enabled pending IDs, apart from one chunk that is given to evict. No chunk of that
// kind may be filled back while every line of the core holds an enabled pending ID.
task automatic directed_evicted_not_filled(int core, bit zero_fill, string what);
  int chunks [LINES_PER_CORE];
  int odd;
  int odd_id;
  int start;
  int evicted = -1;
  phase(what);
  cores.set_all(cores.IGNORE);
  watch(core);
  empty_core(core, what);
  directed_next[core] = 0;
  for (int i = 0; i < LINES_PER_CORE - 1; i++) chunks[i] = directed_chunk(core);
  odd = directed_chunk(core);
  chunks[LINES_PER_CORE - 1] = odd;
  odd_id = zero_fill ? random_id(odd, 0, 63) : disabled_id(odd);
  if (odd_id < 0) begin
    fail($sformatf("%s: core %0d chunk %0d has no ID to use", what, core, odd));
    watch(-1);
    return;
  end

  // the lines hold the chunks: the odd one by a clear of an empty chunk, or by a set of a disabled ID
  for (int round = 0; round < 6; round++) begin
    int missed = 0;
    start = cycle;
    for (int i = 0; i < LINES_PER_CORE - 1; i++) ingress.push(message(OP_SET, core, random_id(chunks[i], 30, 63)));
    ingress.push(message(zero_fill ? OP_CLEAR : OP_SET, core, odd_id));
    wait_quiet(20, 5000, what);
    for (int i = 0; i < LINES_PER_CORE; i++) missed += requests_since(reads_of[chunks[i]], start);
    if (missed == 0) break;
  end

  // misses of new chunks until the odd chunk is written back
  start = cycle;
  for (int i = 0; i < 3 * LINES_PER_CORE && evicted < 0; i++) begin
    ingress.push(message(OP_SET, core, random_id(directed_chunk(core), 30, 63)));
    wait_quiet(20, 5000, what);
    if (requests_since(writes_of[odd], start) > 0) evicted = writes_of[odd][$];
  end
  if (evicted < 0) begin
    fail($sformatf("%s: core %0d chunk %0d never evicted", what, core, odd));
  end else begin
    wait_quiet(200, 5000, what);
    if (!zero_fill && requests_since(reads_of[odd], evicted) != 0) begin
      fail($sformatf("%s: core %0d chunk %0d, holding only a disabled ID, filled back over lines with enabled IDs", what, core, odd));
    end

    // with every line empty, a chunk that held nothing pending is still not read
    if (zero_fill) begin
      empty_core(core, what);
      wait_quiet(200, 5000, what);
      if (requests_since(reads_of[odd], evicted) != 0) begin
        fail($sformatf("%s: core %0d chunk %0d, filled empty and evicted, read back %0d times", what, core, odd,
                       requests_since(reads_of[odd], evicted)));
      end
    end
  end
  settle_core(core, what);
  empty_core(core, what);
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

task automatic test_directed();
  memory.read_latency_min = 20;
  memory.read_latency_max = 40;
  memory.write_latency_min = 20;
  memory.write_latency_max = 40;
  setup("tests/cases/cfg_main.hex", "tests/cases/mem_preload.hex");
  for (int c = 0; c < NUM_CORES; c++) directed_next[c] = LINES_PER_CORE;

  directed_waitbuf_lines();
  directed_waitbuf_reuse();
  directed_evicted_not_filled(3, 1'b1, "a chunk filled empty by a clear and evicted is not spilled");
  directed_evicted_not_filled(7, 1'b0, "a chunk holding only a disabled ID is spilled as the worst");
  final_flush("directed");
endtask
