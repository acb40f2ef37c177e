// DIRECTED CASES
// The first cases run on cores 0 to 7, which the partition's own bench sees as u_part_0. The later ones use other
// partitions too, because the top's bench checks all eight.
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
      wait_quiet(DRAIN_CYCLES, 5000, what);
    end
    settle_core(low, what);
    settle_core(high, what);
  end
  if (used < 8) fail($sformatf("%s: only %0d turns held a fill", what, used));
endtask

// Sets of core p hold wait entries below a set of x, which waits behind the miss of its own line. The fill of p's
// line frees the entries below, a clear of x is then taken into the lowest of them, and it must be applied after
// the set. The set of x sits in the second, third and last entry in turn.
task automatic directed_waitbuf_reuse();
  string what = "a clear taken into a lower wait entry than the set it follows";
  int p = 1;
  int q = 2;
  int used = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  empty_core(p, what);
  empty_core(q, what);
  for (int turn = 0; turn < 6; turn++) begin
    int below = 1 + turn % 3;
    int a = directed_chunk(p);
    int b = directed_chunk(q);
    int first [4];
    int missed = random_id(b, 40, 63);
    int x = random_id(b, 0, 20);
    int start;
    bit held_a;
    bit held_b;
    if (missed < 0 || x < 0) continue;
    for (int i = 0; i <= below; i++) first[i] = random_id(a, 0, 63);
    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    for (int i = 0; i <= below; i++) ingress.push(message(OP_SET, p, first[i]));
    wait_read_outstanding(p, a, 300, held_a);
    ingress.push(message(OP_SET, q, missed));
    ingress.push(message(OP_SET, q, x));
    wait_read_outstanding(q, b, 300, held_b);
    wait_cycles(20);
    used += held_a && held_b;

    // the fill of a frees the entries below x, while b stays held
    memory.pass_read_index = p * CHUNKS + a;
    start = cycle;
    while (memory.index_read_outstanding(p * CHUNKS + a) && cycle - start < 300) @(posedge core_clk);
    wait_cycles(40);
    memory.pass_read_index = -1;
    ingress.push(message(OP_CLEAR, q, x), turn / 3);
    wait_cycles(40);
    memory.hold_reads = 1'b0;
    wait_quiet(20, 5000, what);
    settle_core(q, $sformatf("%s, set in wait entry %0d", what, below));
    if (is_pending(q, x)) fail($sformatf("%s: the model still holds ID %0d of core %0d", what, x, q));

    for (int i = 0; i <= below; i++) ingress.push(message(OP_CLEAR, p, first[i]));
    ingress.push(message(OP_CLEAR, q, missed));
    wait_quiet(DRAIN_CYCLES, 5000, what);
  end
  if (used < 4) fail($sformatf("%s: only %0d turns held both fills", what, used));
  settle_core(p, what);
  settle_core(q, what);
endtask

// A set of x of core q waits in wait entry 1 behind the held fill of its line. The fills of cores p and r are let
// through in turn, so their entries 0 and 2 replay and the last replay is entry 2. A clear of x then takes entry 0,
// which the replay visits before entry 1, and the clear must still be applied after the set.
task automatic directed_waitbuf_wrap();
  string what = "a clear in a wait entry that the replay visits before the set it follows";
  int p = 1;
  int q = 2;
  int r = 3;
  int a = directed_chunk(p);
  int b = directed_chunk(q);
  int c = directed_chunk(r);
  int first [2];
  int third [2];
  int missed = random_id(b, 40, 63);
  int x = random_id(b, 0, 20);
  int start;
  bit held [3];
  phase(what);
  if (missed < 0 || x < 0) begin
    fail($sformatf("%s: chunk %0d of core %0d has no enabled ID in range", what, b, q));
    return;
  end
  cores.set_all(cores.IGNORE);
  empty_core(p, what);
  empty_core(q, what);
  empty_core(r, what);
  for (int i = 0; i < 2; i++) begin
    first[i] = random_id(a, 0, 63);
    third[i] = random_id(c, 0, 63);
  end

  // one waiting set for each held fill, in entries 0, 1 and 2
  memory.hold_reads = 1'b1;
  memory.pass_read_index = -1;
  for (int i = 0; i < 2; i++) ingress.push(message(OP_SET, p, first[i]));
  wait_read_outstanding(p, a, 300, held[0]);
  ingress.push(message(OP_SET, q, missed));
  ingress.push(message(OP_SET, q, x));
  wait_read_outstanding(q, b, 300, held[1]);
  for (int i = 0; i < 2; i++) ingress.push(message(OP_SET, r, third[i]));
  wait_read_outstanding(r, c, 300, held[2]);
  wait_cycles(20);
  if (!(held[0] && held[1] && held[2])) fail($sformatf("%s: a fill of cores %0d, %0d or %0d was not held", what, p, q, r));

  // entry 0 replays, then entry 2
  memory.pass_read_index = p * CHUNKS + a;
  start = cycle;
  while (memory.index_read_outstanding(p * CHUNKS + a) && cycle - start < 300) @(posedge core_clk);
  wait_cycles(40);
  memory.pass_read_index = r * CHUNKS + c;
  start = cycle;
  while (memory.index_read_outstanding(r * CHUNKS + c) && cycle - start < 300) @(posedge core_clk);
  wait_cycles(40);
  memory.pass_read_index = -1;

  ingress.push(message(OP_CLEAR, q, x));
  wait_cycles(40);
  memory.hold_reads = 1'b0;
  wait_quiet(20, 5000, what);
  settle_core(q, what);

  for (int i = 0; i < 2; i++) begin
    ingress.push(message(OP_CLEAR, p, first[i]));
    ingress.push(message(OP_CLEAR, r, third[i]));
  end
  ingress.push(message(OP_CLEAR, q, missed));
  wait_quiet(DRAIN_CYCLES, 5000, what);
  settle_core(p, what);
  settle_core(q, what);
  settle_core(r, what);
endtask

// Lines of the core hold enabled pending IDs, and one more chunk comes in by a single message that misses: a clear
// of an empty chunk, or a set of a disabled ID. Once evicted, that chunk holds nothing to offer, so it is never
// read again, neither over lines with enabled IDs nor into a clean empty line after a flush.
// For the disabled ID, two lines of the helper core are rescanned just before the chunk's own scan, each finding an
// ID of priority 5 or better. A line that finds nothing must not carry such a priority into the spill vector.
task automatic directed_evicted_not_filled(int core, int helper, int odd_first, bit zero_fill, string what);
  int chunks [LINES_PER_CORE - 1];
  int best [2];
  int odd = -1;
  int start;
  int evicted = -1;
  phase(what);
  cores.set_all(cores.IGNORE);
  watch(core);
  empty_core(core, what);
  directed_next[core] = 0;
  for (int i = 0; i < LINES_PER_CORE - 1; i++) chunks[i] = directed_chunk(core);
  for (int round = 0; round < 6; round++) begin
    int missed = 0;
    start = cycle;
    for (int i = 0; i < LINES_PER_CORE - 1; i++) ingress.push(message(OP_SET, core, random_id(chunks[i], 30, 63)));
    wait_quiet(DRAIN_CYCLES, 5000, what);
    for (int i = 0; i < LINES_PER_CORE - 1; i++) missed += requests_since(reads_of[chunks[i]], start);
    if (missed == 0) break;
  end

  // two lines of the helper core, each with two IDs of priority 5 or better
  if (!zero_fill) begin
    empty_core(helper, what);
    for (int i = 0; i < 2; i++) begin
      int chunk = directed_chunk(helper);
      int one = random_id(chunk, 0, 5);
      int two = other_id(chunk, 0, 5, one);
      if (one < 0 || two < 0) begin
        fail($sformatf("%s: chunk %0d has no two IDs of priority 5 or better", what, chunk));
        watch(-1);
        return;
      end
      best[i] = better(priority_of(one), one, priority_of(two), two) ? one : two;
      ingress.push(message(OP_SET, helper, one));
      ingress.push(message(OP_SET, helper, two));
    end
    wait_quiet(20, 5000, what);
    settle_core(helper, what);
  end

  // the odd chunk, missed by one message; a chunk still cached takes it as a hit, and the next one is tried
  directed_next[core] = odd_first;
  start = cycle;
  for (int tries = 0; tries < 6 && odd < 0; tries++) begin
    int chunk = directed_chunk(core);
    int index = core * CHUNKS + chunk;
    int id = zero_fill ? random_id(chunk, 0, 63) : disabled_id(chunk);
    bit held;
    if (id < 0) continue;
    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    ingress.push(message(zero_fill ? OP_CLEAR : OP_SET, core, id));
    wait_read_outstanding(core, chunk, 300, held);
    if (held) begin
      odd = chunk;
      if (!zero_fill) begin
        for (int i = 0; i < 2; i++) ingress.push(message(OP_CLEAR, helper, best[i]));
        wait_cycles(80);
      end
      memory.pass_read_index = index;
      while (memory.index_read_outstanding(index) && cycle - start < 2000) @(posedge core_clk);
    end
    memory.hold_reads = 1'b0;
    memory.pass_read_index = -1;
    wait_quiet(20, 5000, what);
  end
  if (odd < 0) begin
    fail($sformatf("%s: no chunk of core %0d missed", what, core));
    watch(-1);
    return;
  end
  if (!zero_fill) settle_core(helper, what);

  // misses of new chunks until the odd chunk is written back
  for (int i = 0; i < 3 * LINES_PER_CORE && evicted < 0; i++) begin
    if (requests_since(writes_of[odd], start) == 0) begin
      ingress.push(message(OP_SET, core, random_id(directed_chunk(core), 30, 63)));
      wait_quiet(20, 5000, what);
    end
    if (requests_since(writes_of[odd], start) > 0) evicted = writes_of[odd][$];
  end
  if (evicted < 0) begin
    fail($sformatf("%s: core %0d chunk %0d never evicted", what, core, odd));
  end else begin
    wait_quiet(400, 5000, what);
    if (requests_since(reads_of[odd], evicted) != 0) begin
      fail($sformatf("%s: core %0d chunk %0d, holding nothing to offer, filled back over lines with enabled IDs", what, core, odd));
    end

    // with every line empty and clean, a chunk that held nothing pending is still not read
    if (zero_fill) begin
      empty_core(core, what);
      flush_cores(64'd1 << core, what);
      wait_quiet(400, 5000, what);
      if (requests_since(reads_of[odd], evicted) != 0) begin
        fail($sformatf("%s: core %0d chunk %0d, filled empty and evicted, read back %0d times", what, core, odd,
                       requests_since(reads_of[odd], evicted)));
      end
    end
  end
  settle_core(core, what);
  empty_core(core, what);
  if (!zero_fill) empty_core(helper, what);
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// Neighbouring IDs 2k and 2k + 1, the odd one better, are pending under a better ID of the same line, which is then
// cleared, so the rescan must find the odd one. Four cores take one position of the pair each, and four rounds
// cover the 16 positions in a 32-bit word.
task automatic directed_scan_pair();
  string what = "the rescan picks the better ID of a neighbouring pair";
  int pair [4];
  int top [4];
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int n = 0; n < 4; n++) empty_core(4 + n, what);
  for (int round = 0; round < 4; round++) begin
    for (int n = 0; n < 4; n++) begin
      int position = 4 * round + n;
      pair[n] = -1;
      top[n] = -1;
      for (int tries = 0; tries < 8 && top[n] < 0; tries++) begin
        int chunk = directed_chunk(4 + n);
        pair[n] = -1;
        for (int w = 0; w < CHUNK_BITS / 32 && pair[n] < 0; w++) begin
          int even = CHUNK_BITS * chunk + 32 * w + 2 * position;
          if (cfg_now[even][0] && cfg_now[even + 1][0] && priority_of(even + 1) < priority_of(even) && priority_of(even + 1) > 0) begin
            pair[n] = even;
          end
        end
        if (pair[n] >= 0) top[n] = random_id(chunk, 0, priority_of(pair[n] + 1) - 1);
      end
      if (top[n] < 0) begin
        fail($sformatf("%s: no chunk of core %0d has a pair at position %0d", what, 4 + n, position));
        continue;
      end
      ingress.push(message(OP_SET, 4 + n, pair[n]));
      ingress.push(message(OP_SET, 4 + n, pair[n] + 1));
      ingress.push(message(OP_SET, 4 + n, top[n]));
    end
    wait_quiet(20, 5000, what);
    for (int n = 0; n < 4; n++) settle_core(4 + n, what);
    for (int n = 0; n < 4; n++) if (top[n] >= 0) ingress.push(message(OP_CLEAR, 4 + n, top[n]));
    wait_quiet(20, 5000, what);
    for (int n = 0; n < 4; n++) settle_core(4 + n, $sformatf("%s, IDs %0d and %0d", what, pair[n], pair[n] + 1));
    for (int n = 0; n < 4; n++) begin
      if (top[n] >= 0) begin
        ingress.push(message(OP_CLEAR, 4 + n, pair[n]));
        ingress.push(message(OP_CLEAR, 4 + n, pair[n] + 1));
      end
    end
    wait_quiet(20, 5000, what);
  end
endtask

// An ID of the later block that is better than one of the earlier block, on some word of the chunk
function automatic bit scan_block_ids(int chunk, int size, int pair, output int early, output int late);
  for (int w = 0; w < CHUNK_BITS / 32; w++) begin
    int first = CHUNK_BITS * chunk + 32 * w + 2 * size * pair;
    late = -1;
    early = -1;
    for (int b = 0; b < size; b++) begin
      int id = first + size + b;
      if (cfg_now[id][0] && priority_of(id) > 0 && (late < 0 || priority_of(id) < priority_of(late))) late = id;
    end
    if (late < 0) continue;
    for (int b = 0; b < size && early < 0; b++) begin
      int id = first + b;
      if (cfg_now[id][0] && priority_of(id) > priority_of(late)) early = id;
    end
    if (early >= 0) return 1'b1;
  end
  return 1'b0;
endfunction

// Two IDs of one word lie in neighbouring blocks of 2, 4, 8 or 16 IDs, the one in the later block better, under a
// better ID of the same line, which is then cleared. The rescan must take the later block at every level of its
// tree. Cores 4 to 7 of every partition take one of the 15 pairs of blocks each, in four rounds.
task automatic directed_scan_blocks();
  string what = "the rescan picks the better of two neighbouring blocks of a word";
  int early [NUM_CORES];
  int late [NUM_CORES];
  int top [NUM_CORES];
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int n = 0; n < 4; n++) empty_core(CORES_PER_PART * part + 4 + n, what);
  end
  for (int round = 0; round < 4; round++) begin
    int used [$];

    // slots 0 to 7 are pairs of blocks of 2 IDs, 8 to 11 of 4, 12 and 13 of 8, and 14 and 15 the two halves
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int n = 0; n < 4; n++) begin
        int core = CORES_PER_PART * part + 4 + n;
        int slot = 4 * round + n;
        int size = 2;
        int pair = slot;
        while (size < 16 && pair >= 16 / size) begin
          pair -= 16 / size;
          size *= 2;
        end
        if (size == 16) pair = 0;
        top[core] = -1;
        for (int tries = 0; tries < 8 && top[core] < 0; tries++) begin
          int chunk = directed_chunk(core);
          if (scan_block_ids(chunk, size, pair, early[core], late[core])) begin
            top[core] = random_id(chunk, 0, priority_of(late[core]) - 1);
          end
        end
        if (top[core] < 0) begin
          fail($sformatf("%s: no chunk of core %0d has blocks of %0d IDs at pair %0d", what, core, size, pair));
          continue;
        end
        used.push_back(core);
        ingress.push(message(OP_SET, core, early[core]));
        ingress.push(message(OP_SET, core, late[core]));
        ingress.push(message(OP_SET, core, top[core]));
      end
    end
    wait_quiet(20, 5000, what);
    foreach (used[i]) settle_core(used[i], what);

    foreach (used[i]) ingress.push(message(OP_CLEAR, used[i], top[used[i]]));
    wait_quiet(20, 5000, what);
    foreach (used[i]) begin
      settle_core(used[i], $sformatf("%s, IDs %0d and %0d", what, early[used[i]], late[used[i]]));
    end

    foreach (used[i]) begin
      ingress.push(message(OP_CLEAR, used[i], early[used[i]]));
      ingress.push(message(OP_CLEAR, used[i], late[used[i]]));
    end
    wait_quiet(20, 5000, what);
  end
endtask

// The table of the core is enabled again while its lines are clean and empty, so every chunk that is not cached is
// read once. Those chunks hold nothing pending and are not read again, also once sets to other chunks have
// displaced them and a flush has left clean empty lines.
task automatic directed_examined_once(int core);
  string what = "chunks found empty at enable are read once";
  int first = -1;
  bit used [CHUNKS];
  int count = 0;
  int start;
  phase(what);
  cores.set_all(cores.IGNORE);
  watch(core);
  empty_core(core, what);
  flush_cores(64'd1 << core, what);
  write_cores(REG_CORE_EN_LO, core_enable & ~(64'd1 << core));
  start = cycle;
  write_cores(REG_CORE_EN_LO, core_enable | (64'd1 << core));
  wait_quiet(-300, 10000, what);
  for (int k = 0; k < CHUNKS; k++) begin
    used[k] = 1'b0;
    if (requests_since(reads_of[k], start) > 1) fail($sformatf("%s: core %0d chunk %0d read %0d times after the enable", what, core, k, requests_since(reads_of[k], start)));
    if (requests_since(reads_of[k], start) == 1 && (first < 0 || reads_of[k][$] < reads_of[first][$])) first = k;
  end
  if (first < 0) begin
    fail($sformatf("%s: no chunk of core %0d read after the enable", what, core));
    watch(-1);
    return;
  end

  // sets to one chunk more than the core has lines, from the chunk after the one read first, then cleared and flushed
  start = cycle;
  for (int k = 1; k < CHUNKS && count <= LINES_PER_CORE; k++) begin
    int chunk = (first + k) % CHUNKS;
    int id = random_id(chunk, 30, 63);
    if (id < 0) continue;
    used[chunk] = 1'b1;
    count++;
    ingress.push(message(OP_SET, core, id));
    wait_quiet(20, 5000, what);
  end
  empty_core(core, what);
  flush_cores(64'd1 << core, what);
  wait_quiet(400, 5000, what);
  for (int k = 0; k < CHUNKS; k++) begin
    if (!used[k] && requests_since(reads_of[k], start) != 0) begin
      fail($sformatf("%s: core %0d chunk %0d, holding nothing and untouched by the sets, read %0d times", what, core, k, requests_since(reads_of[k], start)));
    end
  end
  settle_core(core, what);
  watch(-1);
endtask

// Clears of every pending ID of one chunk of the core
task automatic clear_chunk(int core, int chunk);
  if (stale[core]) refresh_best(core);
  for (int b = 0; b < CHUNK_BITS; b++) begin
    if (pend[core][chunk][b] || unsure[core][chunk][b]) ingress.push(message(OP_CLEAR, core, CHUNK_BITS * chunk + b));
  end
endtask

// Five sets of one chunk: the first misses and its fill is held, the other four fill the wait buffer. Hits on the
// seven other lines of the core follow, the best ID last. They need no wait entry, so the best must be offered while
// the fill is still held. Before each round one line is emptied and flushed, so that it is the only clean line with
// nothing pending and takes the miss, and the rounds go through every line of the core.
task automatic directed_waitbuf_full(int core);
  string what = "hits on the other lines pass a wait buffer full of sets for a held fill";
  int chunks [LINES_PER_CORE];
  int used = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  watch(core);
  empty_core(core, what);
  for (int i = 0; i < LINES_PER_CORE; i++) chunks[i] = directed_chunk(core);
  fill_lines(core, chunks, 30, 63, what);
  for (int round = 0; round < LINES_PER_CORE; round++) begin
    int fresh = directed_chunk(core);
    int best = random_id(chunks[(round + 1) % LINES_PER_CORE], 0, 10);
    int start;
    bit held;
    clear_chunk(core, chunks[round]);
    wait_quiet(20, 5000, what);
    flush_cores(64'd1 << core, what);

    memory.hold_reads = 1'b1;
    memory.pass_read_index = -1;
    for (int i = 0; i <= WAIT_DEPTH; i++) ingress.push(message(OP_SET, core, random_id(fresh, 30, 63)));
    wait_read_outstanding(core, fresh, 300, held);
    wait_cycles(20);
    for (int i = 1; i < LINES_PER_CORE; i++) begin
      ingress.push(message(OP_SET, core, random_id(chunks[(round + i) % LINES_PER_CORE], 20, 29)));
    end
    ingress.push(message(OP_SET, core, best));
    start = cycle;
    while (cores.seen[core] != offer_word(best) && cycle - start < 300) @(posedge core_clk);
    if (held && cores.seen[core] != offer_word(best)) begin
      fail($sformatf("%s: core %0d not offered ID %0d within 300 cycles while the fill of chunk %0d was held", what, core, best, fresh));
    end
    used += held;
    memory.hold_reads = 1'b0;
    wait_quiet(20, 5000, what);
    settle_core(core, $sformatf("%s, round %0d", what, round));
    ingress.push(message(OP_CLEAR, core, best));
    chunks[round] = fresh;
  end
  if (used < LINES_PER_CORE) fail($sformatf("%s: only %0d rounds held a fill", what, used));
  empty_core(core, what);
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// Every line of the core holds an ID of priority 2 or 3, except three: t of priority 0, which is offered, s1 of
// priority 1 and s2 of priority 0 with a higher ID than t. New chunks miss until the chunks of s1 and s2 have both
// been written back. Each is spilled with a priority that beats every cached line, so each must be filled back:
// once t is cleared s2 is offered, and once s2 is cleared s1. Each line keeps an ID of priority 2 or 3 before its
// best is cleared, because a line with nothing enabled pending would draw any spilled chunk back.
// The chunks of t, s1 and s2 follow each other from first_chunk, or from the core's next directed chunk. With
// spill_worse, s1 is then left with only an ID worse than every cached line, and once spilled with that priority it
// must not be read back.
task automatic directed_spill_priority(int core, int first_chunk = -1, bit spill_worse = 1'b0);
  string what = "chunks spilled with a priority better than every cached line are filled back";
  int chunks [LINES_PER_CORE];
  int ids [LINES_PER_CORE];
  int keep_t;
  int keep_s2;
  int misses = -1;
  int start;
  phase($sformatf("%s, core %0d", what, core));
  cores.set_all(cores.IGNORE);
  watch(core);
  empty_core(core, what);
  if (first_chunk >= 0) directed_next[core] = first_chunk;
  for (int i = 0; i < LINES_PER_CORE; i++) begin
    chunks[i] = directed_chunk(core);
    case (i)
      0, 2: ids[i] = random_id(chunks[i], 0, 0);
      1: ids[i] = random_id(chunks[i], 1, 1);
      default: ids[i] = random_id(chunks[i], 2, 3);
    endcase
    if (ids[i] < 0 || (i == 2 && ids[2] < ids[0])) begin
      fail($sformatf("%s: chunk %0d has no ID of the priority needed", what, chunks[i]));
      watch(-1);
      return;
    end
  end
  keep_t = random_id(chunks[0], 2, 3);
  keep_s2 = random_id(chunks[2], 2, 3);

  // the eight chunks, repeated until none misses
  for (int round = 0; round < 6; round++) begin
    int missed = 0;
    start = cycle;
    for (int i = 0; i < LINES_PER_CORE; i++) ingress.push(message(OP_SET, core, ids[i]));
    wait_quiet(20, 5000, what);
    for (int i = 0; i < LINES_PER_CORE; i++) missed += requests_since(reads_of[chunks[i]], start);
    if (missed == 0) break;
  end
  settle_core(core, what);

  start = cycle;
  for (int i = 0; i < 3 * LINES_PER_CORE && misses < 0; i++) begin
    int id = random_id(directed_chunk(core), 2, 3);
    if (id >= 0) ingress.push(message(OP_SET, core, id));
    wait_quiet(20, 5000, what);
    if (requests_since(writes_of[chunks[1]], start) > 0 && requests_since(writes_of[chunks[2]], start) > 0) misses = i + 1;
  end
  if (misses < 0 || keep_t < 0 || keep_s2 < 0) begin
    fail($sformatf("%s: chunks %0d and %0d of core %0d not both written back", what, chunks[1], chunks[2], core));
  end else begin
    wait_quiet(300, 5000, what);
    ingress.push(message(OP_SET, core, keep_t));
    ingress.push(message(OP_CLEAR, core, ids[0]));
    settle_core(core, $sformatf("%s, chunks %0d and %0d spilled within %0d misses, t cleared", what, chunks[1], chunks[2], misses));
    ingress.push(message(OP_SET, core, keep_s2));
    ingress.push(message(OP_CLEAR, core, ids[2]));
    settle_core(core, $sformatf("%s, s2 cleared", what));
    if (spill_worse) begin
      int worse = random_id(chunks[1], 40, 63);
      int evicted = -1;
      start = cycle;
      if (worse >= 0) ingress.push(message(OP_SET, core, worse));
      ingress.push(message(OP_CLEAR, core, ids[1]));
      settle_core(core, $sformatf("%s, s1 left with a worse ID", what));
      for (int i = 0; i < 3 * LINES_PER_CORE && evicted < 0; i++) begin
        if (requests_since(writes_of[chunks[1]], start) == 0) begin
          int id = random_id(directed_chunk(core), 2, 3);
          if (id >= 0) ingress.push(message(OP_SET, core, id));
          wait_quiet(20, 5000, what);
        end
        if (requests_since(writes_of[chunks[1]], start) > 0) evicted = writes_of[chunks[1]][$];
      end
      if (worse < 0 || evicted < 0) begin
        fail($sformatf("%s: chunk %0d of core %0d, left with a worse ID, never written back", what, chunks[1], core));
      end else begin
        wait_quiet(300, 5000, what);
        if (requests_since(reads_of[chunks[1]], evicted) != 0) begin
          fail($sformatf("%s: core %0d chunk %0d, spilled with priority %0d, read back over lines of priority 2 and 3",
                         what, core, chunks[1], priority_of(worse)));
        end
      end
    end
  end
  empty_core(core, what);
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// Sets of one uncached chunk: the first misses and its fill is held, x of priority 5 or better is the first in the
// wait buffer, and seven more follow it there and in the queue. Once the fill is released x is replayed first and
// offered while the later sets still wait, and the core accepts it delay cycles after it appears. The accept must
// join the wait buffer behind those sets and be applied once, so that the epoch flips once and the core is offered
// again.
task automatic directed_accept_replay(int core);
  string what = "an accept of an ID whose line replays its wait entries";
  int used = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  empty_core(core, what);
  for (int delay = 0; delay < 3; delay++) begin
    int chunk;
    int first;
    int x;
    int later [7];
    int start;
    int taken;
    bit held = 1'b0;

    // a chunk still cached takes the sets as hits, and the next one is tried
    for (int tries = 0; tries < 4 && !held; tries++) begin
      chunk = directed_chunk(core);
      first = random_id(chunk, 40, 63);
      x = random_id(chunk, 0, 5);
      if (first < 0 || x < 0) continue;
      for (int i = 0; i < 7; i++) later[i] = random_id(chunk, 30, 63);
      memory.hold_reads = 1'b1;
      memory.pass_read_index = -1;
      ingress.push(message(OP_SET, core, first));
      ingress.push(message(OP_SET, core, x));
      for (int i = 0; i < 7; i++) ingress.push(message(OP_SET, core, later[i]));
      wait_read_outstanding(core, chunk, 300, held);
      if (!held) begin
        memory.hold_reads = 1'b0;
        wait_quiet(20, 5000, what);
        empty_core(core, what);
      end
    end
    if (!held) continue;
    wait_cycles(30);

    // the fill is released, and the core accepts x delay cycles after its offer appears
    memory.pass_read_index = core * CHUNKS + chunk;
    start = cycle;
    while (cores.seen[core] != offer_word(x) && cycle - start < 200) @(posedge core_clk);
    repeat (delay) @(posedge core_clk);
    @(negedge core_clk);
    taken = cores.accepted.size();
    cores.mode[core] = cores.ACCEPT;
    while (cores.accepted.size() == taken && cycle - start < 300) @(posedge core_clk);
    @(negedge core_clk);
    cores.mode[core] = cores.IGNORE;
    if (cores.accepted.size() > taken && cores.accepted[taken].id == x) used++;
    memory.hold_reads = 1'b0;
    memory.pass_read_index = -1;
    wait_quiet(20, 5000, what);
    settle_core(core, $sformatf("%s, accepted %0d cycles after the offer", what, delay));
    empty_core(core, what);
  end
  if (used < 3) fail($sformatf("%s: x accepted under a held fill in only %0d of 3 turns", what, used));
  settle_core(core, what);
  flush_cores(64'd1 << core, what);
endtask

// After a flush the lines of core 4 are clean and empty, so a miss takes its first way, line 32 of the partition.
// That line is rescanned last before a configuration load, which flags every line. The scanner serves them in
// round robin from the line after 32, so line 32 comes last, and core 5 must be offered again before core 4.
task automatic directed_scan_after_load();
  string what = "lines flagged by a configuration load are rescanned in round robin";
  int low = 4;
  int high = 5;
  int chunk = -1;
  int x [2];
  int y;
  int back [2];
  phase(what);
  cores.set_all(cores.IGNORE);
  watch(low);
  empty_core(low, what);
  empty_core(high, what);
  flush_cores(64'd1 << low, what);
  for (int tries = 0; tries < 4 && chunk < 0; tries++) begin
    int k = directed_chunk(low);
    int start = cycle;
    x[0] = random_id(k, 10, 19);
    x[1] = random_id(k, 20, 29);
    if (x[0] < 0 || x[1] < 0) continue;
    ingress.push(message(OP_SET, low, x[0]));
    ingress.push(message(OP_SET, low, x[1]));
    wait_quiet(20, 5000, what);
    if (requests_since(reads_of[k], start) > 0) begin
      chunk = k;
    end else begin
      empty_core(low, what);
      flush_cores(64'd1 << low, what);
    end
  end
  y = random_id(directed_chunk(high), 0, 63);
  if (chunk < 0 || y < 0) begin
    fail($sformatf("%s: no chunk of core %0d missed into a clean empty line", what, low));
    watch(-1);
    return;
  end
  ingress.push(message(OP_SET, high, y));
  wait_quiet(20, 5000, what);

  // every scan flagged so far ends, then line 32 alone is rescanned
  wait_cycles(8 * LINES + 100);
  ingress.push(message(OP_CLEAR, low, x[0]));
  settle_core(low, what);

  memory.start_load();
  fork
    load_configuration(what);
    begin
      int start;
      while (memory.loader_reads < CFG_WORDS) @(posedge core_clk);
      start = cycle;
      while ((cores.seen[low][OFFER_W-1] || cores.seen[high][OFFER_W-1]) && cycle - start < 2000) @(posedge core_clk);
      back = '{-1, -1};
      while ((back[0] < 0 || back[1] < 0) && cycle - start < 3000) begin
        @(posedge core_clk);
        if (back[0] < 0 && cores.seen[low][OFFER_W-1]) back[0] = cycle;
        if (back[1] < 0 && cores.seen[high][OFFER_W-1]) back[1] = cycle;
      end
    end
  join
  if (back[0] < 0 || back[1] < 0) begin
    fail($sformatf("%s: cores %0d and %0d offered again at cycles %0d and %0d", what, low, high, back[0], back[1]));
  end else if (back[0] < back[1]) begin
    fail($sformatf("%s: core %0d, whose line was rescanned just before the load, offered again at cycle %0d, before core %0d at cycle %0d",
                   what, low, back[0], high, back[1]));
  end
  settle_core(low, what);
  settle_core(high, what);
  empty_core(low, what);
  empty_core(high, what);
  watch(-1);
endtask

// The core's own set is the last message through the ingress before its SLEEP rises. Nothing of the core is left in
// the ingress, so the flush must end within the bound. Local core 6 of every partition takes a turn.
task automatic directed_flush_last_message();
  string what = "a flush right after the core's own message";
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 6;
    int id = random_id(directed_chunk(core), 30, 63);
    ingress.push(message(OP_SET, core, id));
    wait_quiet(20, 5000, what);
    flush_cores(64'd1 << core, $sformatf("%s, core %0d", what, core), FLUSH_BOUND);
  end
endtask

// Local core 3 of every partition holds a line with a best ID and a second ID on word 0. The best is cleared, and the
// time until the second is offered is taken, once for the clear alone and once with a set of the second ID gap
// cycles after the clear. That set lands on the line under scan, on a word in the pipeline or on the running best,
// and must be applied to the copy and the running best without restarting the scan. The scan loses one cycle to the
// set's configuration read and may lose one to the round robin at the pending SRAM, so two cycles more are allowed.
task automatic rescan_return(int best [NUM_PARTS], int second [NUM_PARTS], int gap, output int back [NUM_PARTS]);
  logic [31:0] at [int];
  int order [NUM_PARTS];
  int taken [$];
  int first = ingress.sent;
  int start = cycle;
  int last = -1;
  int left = NUM_PARTS;
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 3;
    at[2 * part] = message(OP_CLEAR, core, best[part]);
    if (gap > 0) at[2 * part + gap] = message(OP_SET, core, second[part]);
    back[part] = -1;
  end
  foreach (at[t]) begin
    if (t % 2 == 0 && t < 2 * NUM_PARTS) order[t / 2] = ingress.words.size();
    ingress.push(at[t], last < 0 ? 0 : t - last - 1);
    last = t;
  end

  // acceptance cycles of the messages, in order
  while (left > 0 && cycle - start < 300) begin
    @(negedge core_clk);
    if (ingress.sent - first > taken.size()) taken.push_back(ingress.last_sent);
    for (int part = 0; part < NUM_PARTS; part++) begin
      if (back[part] < 0 && taken.size() > order[part] && cores.seen[CORES_PER_PART * part + 3] == offer_word(second[part])) begin
        back[part] = cycle - taken[order[part]];
        left--;
      end
    end
  end
  wait_quiet(4, 2000, "rescan return");

  // the best is set again, and being better than the summary it is offered without a scan
  for (int part = 0; part < NUM_PARTS; part++) ingress.push(message(OP_SET, CORES_PER_PART * part + 3, best[part]));
  start = cycle;
  left = NUM_PARTS;
  while (left > 0 && cycle - start < 200) begin
    @(negedge core_clk);
    left = 0;
    for (int part = 0; part < NUM_PARTS; part++) left += cores.seen[CORES_PER_PART * part + 3] != offer_word(best[part]);
  end
  wait_cycles(16);
endtask

task automatic directed_set_during_rescan();
  string what = "a set of the running best during a rescan does not restart it";
  int best [NUM_PARTS];
  int second [NUM_PARTS];
  int alone [NUM_PARTS];
  int back [NUM_PARTS];
  int gaps [3] = '{9, 11, 13};
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 3;
    best[part] = -1;
    second[part] = -1;
    empty_core(core, what);
    for (int tries = 0; tries < 4 && second[part] < 0; tries++) begin
      int chunk = directed_chunk(core);
      best[part] = random_id(chunk, 0, 9);
      for (int b = 0; b < 32; b++) begin
        int id = CHUNK_BITS * chunk + b;
        if (second[part] < 0 && id != best[part] && cfg_now[id][0] && priority_of(id) >= 20 && priority_of(id) <= 40) second[part] = id;
      end
      if (best[part] < 0) second[part] = -1;
    end
    if (second[part] < 0) begin
      fail($sformatf("%s: no chunk of core %0d has the two IDs needed", what, core));
      return;
    end
    ingress.push(message(OP_SET, core, second[part]));
    ingress.push(message(OP_SET, core, best[part]));
  end
  wait_quiet(20, 5000, what);
  for (int part = 0; part < NUM_PARTS; part++) settle_core(CORES_PER_PART * part + 3, what);

  rescan_return(best, second, 0, alone);
  foreach (gaps[g]) begin
    rescan_return(best, second, gaps[g], back);
    for (int part = 0; part < NUM_PARTS; part++) begin
      int core = CORES_PER_PART * part + 3;
      if (verbose) $display("%s: core %0d, set %0d cycles after the clear, offer back after %0d cycles, %0d without the set", what, core, gaps[g], back[part], alone[part]);
      if (alone[part] < 0 || back[part] < 0 || back[part] > alone[part] + 2) begin
        fail($sformatf("%s: core %0d offered ID %0d %0d cycles after the clear of ID %0d when it was set again %0d cycles after the clear, %0d cycles without that set",
                       what, core, second[part], back[part], best[part], gaps[g], alone[part]));
      end
    end
  end
  for (int part = 0; part < NUM_PARTS; part++) begin
    settle_core(CORES_PER_PART * part + 3, what);
    empty_core(CORES_PER_PART * part + 3, what);
  end
endtask

// Local core 3 of every partition holds a best ID, a second on word 0 and a third on word 7. With gap > 0 the best is
// cleared and the second gap cycles later, while the rescan still reads its words and holds the second as its running
// best, so the scan restarts from its copy. With gap 0 only the second is cleared, with no scan running. The time from
// the second's clear to the offer of the third is taken.
task automatic restart_return(int best [NUM_PARTS], int second [NUM_PARTS], int third [NUM_PARTS], int gap,
                             output int back [NUM_PARTS]);
  logic [31:0] at [int];
  int order [NUM_PARTS];
  int taken [$];
  int first = ingress.sent;
  int start = cycle;
  int last = -1;
  int left = NUM_PARTS;
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 3;
    if (gap > 0) at[2 * part] = message(OP_CLEAR, core, best[part]);
    at[2 * part + gap] = message(OP_CLEAR, core, second[part]);
    back[part] = -1;
  end
  foreach (at[t]) begin
    if (t % 2 == gap % 2) order[(t - gap) / 2] = ingress.words.size();
    ingress.push(at[t], last < 0 ? 0 : t - last - 1);
    last = t;
  end

  // acceptance cycles of the messages, in order
  while (left > 0 && cycle - start < 300) begin
    @(negedge core_clk);
    if (ingress.sent - first > taken.size()) taken.push_back(ingress.last_sent);
    for (int part = 0; part < NUM_PARTS; part++) begin
      if (back[part] < 0 && taken.size() > order[part] && cores.seen[CORES_PER_PART * part + 3] == offer_word(third[part])) begin
        back[part] = cycle - taken[order[part]];
        left--;
      end
    end
  end
  wait_quiet(4, 2000, "restart return");

  // both set again, each better than the summary, so offered without a scan
  for (int part = 0; part < NUM_PARTS; part++) begin
    ingress.push(message(OP_SET, CORES_PER_PART * part + 3, second[part]));
    ingress.push(message(OP_SET, CORES_PER_PART * part + 3, best[part]));
  end
  wait_quiet(20, 2000, "restart return");
endtask

// A restart reads no copy and waits for no turn of the line pick, so the third must come sooner than after a clear
// with no scan running. A clear 9 cycles after the best lands while the last words are read. It is run twice,
// because the two scans in flight alternate between two accumulators.
task automatic directed_clear_during_rescan();
  string what = "a clear of the running best during a rescan restarts it";
  int best [NUM_PARTS];
  int second [NUM_PARTS];
  int third [NUM_PARTS];
  int alone [NUM_PARTS];
  int back [NUM_PARTS];
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 3;
    best[part] = -1;
    second[part] = -1;
    third[part] = -1;
    empty_core(core, what);
    for (int tries = 0; tries < 4 && third[part] < 0; tries++) begin
      int chunk = directed_chunk(core);
      best[part] = random_id(chunk, 0, 9);
      second[part] = -1;
      for (int b = 0; b < 32; b++) begin
        int id = CHUNK_BITS * chunk + b;
        if (second[part] < 0 && id != best[part] && cfg_now[id][0] && priority_of(id) >= 20 && priority_of(id) <= 40) second[part] = id;
      end
      for (int b = CHUNK_BITS - 32; b < CHUNK_BITS; b++) begin
        int id = CHUNK_BITS * chunk + b;
        if (third[part] < 0 && id != best[part] && cfg_now[id][0] && priority_of(id) > 40) third[part] = id;
      end
      if (best[part] < 0 || second[part] < 0) third[part] = -1;
    end
    if (third[part] < 0) begin
      fail($sformatf("%s: no chunk of core %0d has the three IDs needed", what, core));
      return;
    end
    ingress.push(message(OP_SET, core, third[part]));
    ingress.push(message(OP_SET, core, second[part]));
    ingress.push(message(OP_SET, core, best[part]));
  end
  wait_quiet(20, 5000, what);
  for (int part = 0; part < NUM_PARTS; part++) settle_core(CORES_PER_PART * part + 3, what);

  // the second cleared with no scan running
  for (int part = 0; part < NUM_PARTS; part++) ingress.push(message(OP_CLEAR, CORES_PER_PART * part + 3, best[part]));
  wait_quiet(20, 2000, what);
  restart_return(best, second, third, 0, alone);

  for (int round = 0; round < 2; round++) begin
    restart_return(best, second, third, 9, back);
    for (int part = 0; part < NUM_PARTS; part++) begin
      int core = CORES_PER_PART * part + 3;
      if (verbose) $display("%s: core %0d, third offered %0d cycles after the clear of the second, %0d with no scan running", what, core, back[part], alone[part]);
      if (alone[part] < 0 || back[part] < 0 || back[part] >= alone[part]) begin
        fail($sformatf("%s: core %0d offered ID %0d %0d cycles after the clear of ID %0d during the rescan that the clear of ID %0d started, and %0d cycles after that clear with no scan running",
                       what, core, third[part], back[part], second[part], best[part], alone[part]));
      end
    end
  end
  for (int part = 0; part < NUM_PARTS; part++) begin
    settle_core(CORES_PER_PART * part + 3, what);
    empty_core(CORES_PER_PART * part + 3, what);
  end
endtask

// With every write response held, cores of each partition miss on chunks that they do not cache, so that their
// dirty victims take the lower half of the write slots. A clear of each victim's chunk then misses while that write
// has no response, and its own victim takes a slot of the upper half: the fill read must wait for the response, which
// the memory model checks. The first writes are then answered, and the chunks in the upper half are missed the same
// way. The chunks hold nothing pending, so no line is scanned, spilled or offered, and every line stays dirty. Two
// rounds are run, because a slot whose core alone was not written keeps the core that the write-through walk points
// at, which is the right one about one time in eight.
localparam int SLOT_VICTIMS = LINES_PER_CORE / 2;      // misses of one core in each half
localparam int FREED_MISSES = LINES_PER_CORE - 1;      // misses of one core that fill the write slots at the end
localparam int FREED_STEP   = 80;                      // cycles between the responses let through at the end
int slot_word [NUM_PARTS][WRITE_SLOTS];                // table word written from each slot, or -1
bit slot_covered [NUM_PARTS][WRITE_SLOTS];             // its chunk missed while the write had no response

function automatic int slots_written(int part);
  int count = 0;
  for (int s = 0; s < WRITE_SLOTS; s++) count += memory.slot_write(part, s) >= 0;
  return count;
endfunction

task automatic wait_slots_written(int count, int timeout, output bit reached);
  int start = cycle;
  do begin
    @(posedge core_clk);
    reached = 1'b1;
    for (int part = 0; part < NUM_PARTS; part++) if (slots_written(part) != count) reached = 1'b0;
  end while (!reached && cycle - start < timeout);
endtask

// Clears of the chunks written from the slots, each a miss under its own outstanding write
task automatic miss_written_chunks(string what);
  bit reached;
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      int word = memory.slot_write(part, s);
      slot_word[part][s] = word;
      if (word >= 0) ingress.push(message(OP_CLEAR, word / CHUNKS, CHUNK_BITS * (word % CHUNKS) + $urandom_range(CHUNK_BITS - 1)));
    end
  end
  wait_slots_written(WRITE_SLOTS, 2000, reached);
  if (!reached) begin
    fail($sformatf("%s: the misses under outstanding writes did not fill every write slot", what));
    return;
  end
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int s = 0; s < WRITE_SLOTS; s++) if (slot_word[part][s] >= 0) slot_covered[part][s] = 1'b1;
  end
endtask

task automatic directed_write_slots();
  string what = "a fill waits for the write of its own chunk in every write slot";
  int core_count = (WRITE_SLOTS / 2 + SLOT_VICTIMS - 1) / SLOT_VICTIMS;     // cores used in each partition
  int chunks [NUM_CORES][$];
  logic [NUM_CORES-1:0] used = '0;
  int missing = 0;
  phase(what);
  cores.set_all(cores.IGNORE);

  // nothing pending in the cores used, and after a flush every line clean and empty
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int n = 0; n < core_count; n++) begin
      int core = CORES_PER_PART * part + n;
      used[core] = 1'b1;
      if (stale[core]) refresh_best(core);
      for (int k = 0; k < CHUNKS; k++) begin
        for (int b = 0; b < CHUNK_BITS; b++) begin
          if (pend[core][k][b] || unsure[core][k][b]) ingress.push(message(OP_CLEAR, core, CHUNK_BITS * k + b));
        end
      end
    end
  end
  wait_quiet(20, 20000, what);
  flush_cores(used, what);

  // empty chunks: the lines, then two rounds of new ones
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int n = 0; n < core_count; n++) begin
      int core = CORES_PER_PART * part + n;
      for (int k = 0; k < CHUNKS; k++) begin
        if (pend[core][k] == '0 && unsure[core][k] == '0 && table_mem[core * CHUNKS + k] == '0) chunks[core].push_back(k);
      end
      if (chunks[core].size() < LINES_PER_CORE + 2 * SLOT_VICTIMS + FREED_MISSES) begin
        fail($sformatf("%s: core %0d has only %0d empty chunks", what, core, chunks[core].size()));
        return;
      end
    end
  end

  // clears of the line chunks, which take the empty lines, repeated until none misses
  for (int round = 0; round < 6; round++) begin
    int missed = 0;
    int filled [NUM_CORES][LINES_PER_CORE];
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int n = 0; n < core_count; n++) begin
        int core = CORES_PER_PART * part + n;
        for (int i = 0; i < LINES_PER_CORE; i++) begin
          filled[core][i] = memory.fill_time[core * CHUNKS + chunks[core][i]];
          ingress.push(message(OP_CLEAR, core, CHUNK_BITS * chunks[core][i] + $urandom_range(CHUNK_BITS - 1)));
        end
      end
    end
    wait_quiet(20, 5000, what);
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int n = 0; n < core_count; n++) begin
        int core = CORES_PER_PART * part + n;
        for (int i = 0; i < LINES_PER_CORE; i++) missed += memory.fill_time[core * CHUNKS + chunks[core][i]] != filled[core][i];
      end
    end
    if (missed == 0) break;
    if (round == 5) begin
      fail($sformatf("%s: the lines still miss after 6 rounds of clears", what));
      return;
    end
  end

  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int s = 0; s < WRITE_SLOTS; s++) slot_covered[part][s] = 1'b0;
  end
  for (int round = 0; round < 2; round++) begin
    bit reached;

    // misses of new chunks, whose victims take the first half of the slots
    memory.hold_responses = 1'b1;
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int n = 0; n < core_count; n++) begin
        int core = CORES_PER_PART * part + n;
        for (int e = 0; e < SLOT_VICTIMS && n * SLOT_VICTIMS + e < WRITE_SLOTS / 2; e++) begin
          int chunk = chunks[core][LINES_PER_CORE + round * SLOT_VICTIMS + e];
          ingress.push(message(OP_CLEAR, core, CHUNK_BITS * chunk + $urandom_range(CHUNK_BITS - 1)));
        end
      end
    end
    wait_slots_written(WRITE_SLOTS / 2, 2000, reached);
    if (!reached) begin
      fail($sformatf("%s: the misses of new chunks did not take half of the write slots in every partition", what));
      break;
    end
    miss_written_chunks(what);

    // the first half is answered, and the chunks in the other half miss
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int s = 0; s < WRITE_SLOTS; s++) begin
        int word = memory.slot_write(part, s);
        if (word >= 0 && word != slot_word[part][s]) memory.response_held[word] = 1'b1;
      end
    end
    memory.hold_responses = 1'b0;
    wait_slots_written(WRITE_SLOTS / 2, 2000, reached);
    if (!reached) begin
      fail($sformatf("%s: the first half of the writes was not answered", what));
      break;
    end
    memory.hold_responses = 1'b1;
    miss_written_chunks(what);
    memory.hold_responses = 1'b0;
    for (int i = 0; i < TABLE_WORDS; i++) memory.response_held[i] = 1'b0;
    wait_quiet(20, 5000, what);
  end
  memory.hold_responses = 1'b0;
  for (int i = 0; i < TABLE_WORDS; i++) memory.response_held[i] = 1'b0;
  wait_quiet(20, 5000, what);

  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int s = 0; s < WRITE_SLOTS; s++) missing += !slot_covered[part][s];
  end
  if (missing > 0) fail($sformatf("%s: %0d write slots never held a write whose chunk missed", what, missing));

  // FREED SLOT AT THE COMMIT
  // Misses of untouched chunks fill every write slot of each partition, and from then on the writes of the cores used
  // are answered only when the bench lets them through, one a partition at a time. A chain of clears then misses on
  // the chunks written from slots 1 to 19, each with a dirty victim, so each miss waits for a write slot and commits
  // in the cycle of the next response while the write of its own chunk is held. Each response let through is that of
  // the miss before, so every slot is tested in turn. Slot 0 is freed first and is reached last, by a miss on the
  // victim that the first miss wrote there.
  begin
    string freed = "a miss committing as another write is answered still waits for the write of its own chunk";
    int target [NUM_PARTS][WRITE_SLOTS];       // table word missed at each step of the chain
    int target_slot [WRITE_SLOTS];             // its write slot
    int answered [NUM_PARTS];                  // table word answered at the step
    int answered_slot;
    int untested = 0;
    bit reached;
    phase(freed);
    memory.hold_responses = 1'b1;
    for (int part = 0; part < NUM_PARTS; part++) begin
      int pushed = 0;
      for (int n = 0; n < core_count; n++) begin
        int core = CORES_PER_PART * part + n;
        for (int e = 0; e < FREED_MISSES && pushed < WRITE_SLOTS; e++) begin
          int chunk = chunks[core][LINES_PER_CORE + 2 * SLOT_VICTIMS + e];
          ingress.push(message(OP_CLEAR, core, CHUNK_BITS * chunk + $urandom_range(CHUNK_BITS - 1)));
          pushed++;
        end
      end
    end
    wait_slots_written(WRITE_SLOTS, 2000, reached);
    if (!reached) begin
      fail($sformatf("%s: the misses did not fill every write slot", freed));
    end else begin
      // fills done, then every write of the cores used held by its own word
      wait_cycles(100);
      for (int core = 0; core < NUM_CORES; core++) begin
        if (used[core]) for (int k = 0; k < CHUNKS; k++) memory.response_held[core * CHUNKS + k] = 1'b1;
      end
      memory.hold_responses = 1'b0;

      // the chain, one clear a partition in turn, so that no partition's queue holds up another's
      for (int step = 0; step < WRITE_SLOTS; step++) begin
        target_slot[step] = (step + 1) % WRITE_SLOTS;
        for (int part = 0; part < NUM_PARTS; part++) target[part][step] = -1;
      end
      for (int step = 0; step < WRITE_SLOTS - 1; step++) begin
        for (int part = 0; part < NUM_PARTS; part++) begin
          target[part][step] = memory.slot_write(part, target_slot[step]);
          ingress.push(message(OP_CLEAR, target[part][step] / CHUNKS, CHUNK_BITS * (target[part][step] % CHUNKS) + $urandom_range(CHUNK_BITS - 1)));
        end
      end
      for (int part = 0; part < NUM_PARTS; part++) answered[part] = memory.slot_write(part, 0);
      answered_slot = 0;
      wait_cycles(FREED_STEP);

      // one response a partition a step, long enough apart for the released fill and the next miss to reach its commit
      for (int step = 0; step < WRITE_SLOTS; step++) begin
        for (int part = 0; part < NUM_PARTS; part++) if (answered[part] >= 0) memory.response_held[answered[part]] = 1'b0;
        wait_cycles(FREED_STEP);
        for (int part = 0; part < NUM_PARTS; part++) begin
          int word = memory.slot_write(part, answered_slot);
          if (word < 0 || word == answered[part]) begin
            untested++;
          end else if (step == 0) begin
            target[part][WRITE_SLOTS - 1] = word;
            ingress.push(message(OP_CLEAR, word / CHUNKS, CHUNK_BITS * (word % CHUNKS) + $urandom_range(CHUNK_BITS - 1)));
          end
          answered[part] = target[part][step];
        end
        answered_slot = target_slot[step];
      end
      if (untested > 0) fail($sformatf("%s: %0d of %0d misses in the chain did not commit on a response", freed, untested, NUM_PARTS * WRITE_SLOTS));
    end
    memory.hold_responses = 1'b0;
    for (int i = 0; i < TABLE_WORDS; i++) memory.response_held[i] = 1'b0;
    wait_quiet(20, 5000, freed);
  end
endtask

// Core 5 of every partition is offered x from line A while its other lines wait for held fills, and a set of a better
// ID y waits for the fill of its chunk. Core 6 fills all its lines and misses again, so that the miss engine holds
// that miss, and misses M and M2 of core 5 wait in the queue. Core 5 accepts x behind them, and a stream of misses of
// core 5 follows. One partition at a time, y is then offered, M evicts A, M2 takes the miss engine and waits for a
// victim, and the reads of both cores are answered. When M2 commits, the accept, which now misses, must take the miss
// engine ahead of the stream. A single miss ahead would not do, because the accept would hit A between that miss's
// pick and its commit. Chunk 0 is A, and chunks 1 to 7 are cached beside it at first. Chunks 8 to 14 replace them, 14
// being y's, M and M2 take 15 and 16, and the stream takes the others.
localparam int STREAM_MISSES = 22;

function automatic int stream_chunk(int i);
  return i < CHUNKS - 2 * LINES_PER_CORE - 1 ? 2 * LINES_PER_CORE + 1 + i : 1 + i - (CHUNKS - 2 * LINES_PER_CORE - 1);
endfunction

task automatic directed_accept_behind_misses();
  string what = "an accept of an evicted chunk goes ahead of later misses of its core";
  int x [NUM_PARTS];
  int y [NUM_PARTS];
  logic [NUM_CORES-1:0] used = '0;
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int part = 0; part < NUM_PARTS; part++) used[CORES_PER_PART * part + 5 +: 2] = 2'b11;

  // every chunk empty, the first eight of each core cached
  for (int c = 0; c < NUM_CORES; c++) begin
    if (!used[c]) continue;
    if (stale[c]) refresh_best(c);
    for (int k = 0; k < CHUNKS; k++) begin
      for (int b = 0; b < CHUNK_BITS; b++) begin
        if (pend[c][k][b] || unsure[c][k][b]) ingress.push(message(OP_CLEAR, c, CHUNK_BITS * k + b));
      end
    end
  end
  wait_quiet(DRAIN_CYCLES, 20000, what);
  flush_cores(used, what);
  for (int c = 0; c < NUM_CORES; c++) begin
    for (int k = 0; k < CHUNKS && used[c]; k++) begin
      if (pend[c][k] != '0 || unsure[c][k] != '0 || table_mem[c * CHUNKS + k] != '0) begin
        fail($sformatf("%s: chunk %0d of core %0d is not empty after the flush", what, k, c));
        return;
      end
    end
  end
  for (int round = 0; round < 6; round++) begin
    int reads = memory.read_count;
    for (int part = 0; part < NUM_PARTS; part++) begin
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < LINES_PER_CORE; i++) ingress.push(message(OP_CLEAR, CORES_PER_PART * part + 5 + n, CHUNK_BITS * i));
      end
    end
    wait_quiet(20, 5000, what);
    if (memory.read_count == reads) break;
    if (round == 5) begin
      fail($sformatf("%s: the lines still miss after 6 rounds of clears", what));
      return;
    end
  end

  // x offered from A, the other lines under fill, y waiting, the miss engine held and M at the head
  for (int part = 0; part < NUM_PARTS; part++) begin
    x[part] = random_id(0, 20, 40);
    y[part] = random_id(2 * LINES_PER_CORE - 2, 0, 10);
    if (x[part] < 0 || y[part] < 0) begin
      fail($sformatf("%s: no IDs of the priorities wanted in the chunks of core %0d", what, CORES_PER_PART * part + 5));
      return;
    end
    ingress.push(message(OP_SET, CORES_PER_PART * part + 5, x[part]));
  end
  wait_quiet(20, 5000, what);
  for (int part = 0; part < NUM_PARTS; part++) settle_core(CORES_PER_PART * part + 5, what);
  memory.hold_reads = 1'b1;
  memory.pass_read_index = -1;
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 5;
    for (int i = LINES_PER_CORE; i < 2 * LINES_PER_CORE - 1; i++) ingress.push(message(OP_CLEAR, core, CHUNK_BITS * i));
    ingress.push(message(OP_SET, core, y[part]));
  end
  wait_cycles(100);
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int i = LINES_PER_CORE; i <= 2 * LINES_PER_CORE; i++) ingress.push(message(OP_CLEAR, CORES_PER_PART * part + 6, CHUNK_BITS * i));
    ingress.push(message(OP_CLEAR, CORES_PER_PART * part + 5, CHUNK_BITS * (2 * LINES_PER_CORE - 1)));
    ingress.push(message(OP_CLEAR, CORES_PER_PART * part + 5, CHUNK_BITS * (2 * LINES_PER_CORE)));
  end
  wait_cycles(150);
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 5;
    int first = cores.accepted.size();
    int start = cycle;
    cores.mode[core] = cores.ACCEPT;
    while (cores.accepted.size() == first && cycle - start < 20) @(posedge core_clk);
    cores.mode[core] = cores.IGNORE;
    if (cores.accepted.size() == first || cores.accepted[first].id != x[part]) begin
      fail($sformatf("%s: core %0d did not accept ID %0d", what, core, x[part]));
    end
  end
  for (int part = 0; part < NUM_PARTS; part++) begin
    for (int k = 0; k < CHUNKS; k++) memory.read_time[(CORES_PER_PART * part + 5) * CHUNKS + k] = LONG_AGO;
    for (int i = 0; i < STREAM_MISSES; i++) ingress.push(message(OP_CLEAR, CORES_PER_PART * part + 5, CHUNK_BITS * stream_chunk(i)));
  end

  // one partition at a time: y offered, the miss engine let go, then the reads of both cores
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 5;
    int y_word = core * CHUNKS + 2 * LINES_PER_CORE - 2;
    int last_word = core * CHUNKS + stream_chunk(STREAM_MISSES - 1);
    int start = cycle;
    memory.read_passed[y_word] = 1'b1;
    while (memory.fill_time[y_word] < start && cycle - start < 300) @(posedge core_clk);
    wait_cycles(30);
    memory.read_passed[(core + 1) * CHUNKS + LINES_PER_CORE] = 1'b1;
    wait_cycles(100);
    for (int i = 0; i < 2 * CHUNKS; i++) memory.read_passed[core * CHUNKS + i] = 1'b1;
    start = cycle;
    while (memory.read_time[last_word] == LONG_AGO && cycle - start < 1000) @(posedge core_clk);
    wait_cycles(20);
  end
  memory.hold_reads = 1'b0;
  for (int i = 0; i < TABLE_WORDS; i++) memory.read_passed[i] = 1'b0;
  wait_quiet(DRAIN_CYCLES, 5000, what);

  // the accept's fill read against those of the stream
  for (int part = 0; part < NUM_PARTS; part++) begin
    int core = CORES_PER_PART * part + 5;
    int accept_read = memory.read_time[core * CHUNKS];
    int ahead = 0;
    for (int i = 0; i < STREAM_MISSES; i++) begin
      int read = memory.read_time[core * CHUNKS + stream_chunk(i)];
      ahead += read != LONG_AGO && read < accept_read;
    end
    if (accept_read == LONG_AGO) begin
      fail($sformatf("%s: the accept of core %0d did not miss", what, core));
    end else if (ahead > LINES_PER_CORE) begin
      fail($sformatf("%s: %0d later misses of core %0d were read before the accept's chunk", what, ahead, core));
    end
    settle_core(core, what);
  end
endtask

// Every core of partition 0 misses on a chunk whose fill is held, and a second set of that chunk follows in the
// same rotation, one message every 8 cycles, so the wait buffer holds one entry of each core. Sets of a better ID on
// a cached line of each core come next. They need no wait entry, so each must be taken with msg_ready high and
// offered while every fill is still held.
task automatic directed_waitbuf_cores();
  string what = "hits pass one waiting set of every core of a partition";
  int cached [CORES_PER_PART];
  int missed [CORES_PER_PART];
  int first [CORES_PER_PART];
  int best [CORES_PER_PART];
  bit held [CORES_PER_PART];
  int count = 0;
  int stalled;
  int start;
  bit offered;
  phase(what);
  cores.set_all(cores.IGNORE);

  // one offered line a core, which no miss may evict
  for (int c = 0; c < CORES_PER_PART; c++) begin
    if (stale[c]) refresh_best(c);
    for (int k = 0; k < CHUNKS; k++) begin
      for (int b = 0; b < CHUNK_BITS; b++) begin
        if (pend[c][k][b] || unsure[c][k][b]) ingress.push(message(OP_CLEAR, c, CHUNK_BITS * k + b));
      end
    end
  end
  for (int c = 0; c < CORES_PER_PART; c++) begin
    int tries = 0;
    do begin
      cached[c] = directed_chunk(c);
      best[c] = random_id(cached[c], 0, 10);
      tries++;
    end while ((best[c] < 0 || random_id(cached[c], 20, 40) < 0) && tries < CHUNKS);
    ingress.push(message(OP_SET, c, random_id(cached[c], 20, 40)));
  end
  wait_quiet(DRAIN_CYCLES, 5000, what);
  for (int c = 0; c < CORES_PER_PART; c++) settle_core(c, what);

  // a held miss of each core, and a chunk found cached is replaced by the next, so one of LINES_PER_CORE + 1 holds
  memory.hold_reads = 1'b1;
  memory.pass_read_index = -1;
  for (int c = 0; c < CORES_PER_PART; c++) held[c] = 1'b0;
  for (int tries = 0; tries <= LINES_PER_CORE && count < CORES_PER_PART; tries++) begin
    for (int c = 0; c < CORES_PER_PART; c++) begin
      if (held[c]) continue;
      do missed[c] = directed_chunk(c); while (random_id(missed[c], 41, 63) < 0);
      first[c] = random_id(missed[c], 41, 63);
      ingress.push(message(OP_SET, c, first[c]), 7);
    end
    for (int c = 0; c < CORES_PER_PART; c++) begin
      if (!held[c]) wait_read_outstanding(c, missed[c], 100, held[c]);
    end
    count = 0;
    for (int c = 0; c < CORES_PER_PART; c++) count += held[c];
  end
  wait_cycles(20);

  // the rotation: a waiting set of each core, then the hits
  stalled = ingress.stalled;
  for (int c = 0; c < CORES_PER_PART; c++) ingress.push(message(OP_SET, c, other_id(missed[c], 41, 63, first[c])), 7);
  for (int c = 0; c < CORES_PER_PART; c++) ingress.push(message(OP_SET, c, best[c]), 7);
  start = cycle;
  do begin
    @(posedge core_clk);
    offered = ingress.empty();
    for (int c = 0; c < CORES_PER_PART; c++) offered &= cores.seen[c] == offer_word(best[c]);
  end while (!offered && cycle - start < 400);
  if (count < CORES_PER_PART) fail($sformatf("%s: only %0d of %0d misses held a fill", what, count, CORES_PER_PART));
  if (ingress.stalled != stalled) fail($sformatf("%s: msg_ready low in %0d cycles", what, ingress.stalled - stalled));
  for (int c = 0; c < CORES_PER_PART; c++) begin
    if (cores.seen[c] != offer_word(best[c])) begin
      fail($sformatf("%s: core %0d not offered ID %0d while the fill of chunk %0d was held", what, c, best[c], missed[c]));
    end
  end
  memory.hold_reads = 1'b0;
  wait_quiet(20, 5000, what);
  for (int c = 0; c < CORES_PER_PART; c++) settle_core(c, what);
endtask

localparam int BEHIND_WARM = 1024;        // messages before the SLEEP write
localparam int BEHIND_AFTER = 1024;
localparam int BEHIND_SLEEPERS = 2;

// A stream of clears at one message a cycle, each missing and evicting a dirty line, keeps both AXI channels full.
// SLEEP then rises for cores 0 and 1, so the flush walk of their 16 dirty lines adds writes in partition 0 alone,
// while the stream goes on to its other cores. Partition 0 falls behind on write grants and must win them back before
// its credits run out, so msg_ready must stay high.
task automatic directed_part_behind();
  string what = "a partition behind on write grants catches up under a full stream";
  int next_chunk [NUM_CORES];
  int count [NUM_PARTS];
  int first;
  int stalled;
  logic [NUM_CORES-1:0] which = '0;
  phase(what);
  cores.set_all(cores.IGNORE);

  // Memory answers in 40 cycles, because at the virus' 120 the 20 write slots bound a walk in any arbitration.
  memory.read_latency_min = 40;
  memory.read_latency_max = 40;
  memory.write_latency_min = 40;
  memory.write_latency_max = 40;

  // each core takes its chunks in rotation, so every message misses
  for (int c = 0; c < BEHIND_SLEEPERS; c++) which[c] = 1'b1;
  for (int c = 0; c < NUM_CORES; c++) next_chunk[c] = $urandom_range(CHUNKS - 1);
  for (int p = 0; p < NUM_PARTS; p++) count[p] = 0;
  for (int i = 0; i < BEHIND_WARM + BEHIND_AFTER; i++) begin
    int part = i % NUM_PARTS;
    int rotation = (part == 0 && i >= BEHIND_WARM) ? CORES_PER_PART - BEHIND_SLEEPERS : CORES_PER_PART;
    int core = CORES_PER_PART * part + CORES_PER_PART - rotation + count[part] % rotation;
    int chunk = next_chunk[core];
    count[part]++;
    next_chunk[core] = (chunk + 1) % CHUNKS;
    ingress.push(message(OP_CLEAR, core, CHUNK_BITS * chunk + $urandom_range(CHUNK_BITS - 1)));
  end

  // the walk
  first = ingress.sent;
  while (ingress.sent - first < BEHIND_WARM) @(posedge core_clk);
  stalled = ingress.stalled;
  flush_cores(which, what);
  if (ingress.stalled != stalled) fail($sformatf("%s: msg_ready low in %0d cycles", what, ingress.stalled - stalled));

  memory.read_latency_min = 20;
  memory.read_latency_max = 40;
  memory.write_latency_min = 20;
  memory.write_latency_max = 40;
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
  directed_waitbuf_wrap();
  directed_evicted_not_filled(3, 0, 8, 1'b1, "a chunk filled empty by a clear and evicted is not spilled");
  directed_evicted_not_filled(0, 6, 19, 1'b0, "a chunk holding only a disabled ID is spilled as the worst");
  directed_examined_once(1);
  directed_scan_pair();
  directed_scan_blocks();
  directed_waitbuf_full(26);
  directed_spill_priority(22);
  // again on a core that the partition's own bench sees
  directed_spill_priority(7, 2, 1'b1);
  directed_accept_replay(9);
  directed_scan_after_load();
  directed_flush_last_message();
  directed_set_during_rescan();
  directed_clear_during_rescan();
  directed_write_slots();
  directed_accept_behind_misses();
  directed_waitbuf_cores();
  directed_part_behind();
  final_flush("directed");
endtask
