// PARTITION CASES
// They run on cores 0 to 7, which partition 0 serves, except the last, which takes every core of every partition.
int case_next [NUM_CORES];                // next chunk of each core for these cases
int written_at [TABLE_WORDS];             // cycle of the last write address taken for each table word

always @(posedge core_clk) begin
  int index;
  if (core_rst_n && axi_awvalid && axi_awready) begin
    index = table_index(axi_awaddr);
    if (index >= 0) written_at[index] = cycle;
  end
end

function automatic int case_chunk(int core);
  int chunk = case_next[core] % CHUNKS;
  case_next[core]++;
  return chunk;
endfunction

// A clear of an empty chunk that misses under held reads, and a set of that chunk, which then waits in the next free
// wait entry. A chunk still cached takes both as hits, and the next one is tried. A core caches at most
// LINES_PER_CORE chunks, so that many tries, and a few more for chunks with no ID of the range, reach one that misses.
task automatic wait_behind_fill(int core, int low, int high, string what, output int chunk, output int id);
  bit held = 1'b0;
  id = -1;
  for (int tries = 0; tries < LINES_PER_CORE + 4 && !held; tries++) begin
    int start = cycle;
    chunk = case_chunk(core);
    id = random_id(chunk, low, high);
    if (id < 0) continue;
    ingress.push(message(OP_CLEAR, core, CHUNK_BITS * chunk + (id % CHUNK_BITS + 1) % CHUNK_BITS));
    ingress.push(message(OP_SET, core, id));
    while (!memory.index_read_outstanding(core * CHUNKS + chunk) && cycle - start < 300) @(posedge core_clk);
    held = memory.index_read_outstanding(core * CHUNKS + chunk);
    if (!held) begin
      ingress.push(message(OP_CLEAR, core, id));
      while (!ingress.empty()) @(posedge core_clk);
      wait_cycles(40);
    end
  end
  if (!held) begin
    fail($sformatf("%s: no chunk of core %0d missed", what, core));
    id = -1;
  end
endtask

// Cycles from the fill data of the core's chunk to the offer of the set that waited for it. With last, sets of three
// other cores hold wait entries 0 to 2 behind fills that stay held, so that the set of the core waits in entry 3.
task automatic replay_offer_time(int core, int others [3], bit last, int delay, string what, output int taken);
  int held_ids [3] = '{-1, -1, -1};
  int chunk;
  int id;
  int index;
  int filled;
  int start;
  taken = -1;
  memory.hold_reads = 1'b1;
  memory.pass_read_index = -1;
  if (last) begin
    for (int i = 0; i < 3; i++) begin
      int other_chunk;
      wait_behind_fill(others[i], 30, 63, what, other_chunk, held_ids[i]);
    end
  end
  wait_behind_fill(core, 0, 20, what, chunk, id);
  if (id >= 0 && (!last || held_ids[0] >= 0 && held_ids[1] >= 0 && held_ids[2] >= 0)) begin
    index = core * CHUNKS + chunk;
    filled = memory.fill_time[index];
    wait_cycles(memory.read_latency_max + delay);
    memory.pass_read_index = index;
    start = cycle;
    while (memory.fill_time[index] == filled && cycle - start < 300) @(negedge core_clk);
    while (cores.seen[core] != offer_word(id) && cycle - start < 300) @(negedge core_clk);
    if (cores.seen[core] == offer_word(id)) taken = cycle - memory.fill_time[index];
  end
  memory.hold_reads = 1'b0;
  memory.pass_read_index = -1;
  wait_quiet(20, 5000, what);
  settle_core(core, what);
  if (id >= 0) ingress.push(message(OP_CLEAR, core, id));
  for (int i = 0; i < 3; i++) if (held_ids[i] >= 0) ingress.push(message(OP_CLEAR, others[i], held_ids[i]));
  wait_quiet(20, 5000, what);
endtask

// The wait buffer replays an entry in the first free slot after its line is written, and which entry holds it must
// not move that slot. The fills carry nothing pending and their first message is a clear, so no rescan takes the
// pending SRAM. The release moves by one cycle a turn, so that the replay falls on both parities of the cycle count.
task automatic case_replay_from_last_entry();
  string what = "a set replayed from the last wait entry is offered as soon as one from the first";
  int core = 5;
  int others [3] = '{0, 1, 2};
  phase(what);
  cores.set_all(cores.IGNORE);
  empty_core(core, what);
  foreach (others[i]) empty_core(others[i], what);
  for (int c = 0; c < CORES_PER_PART; c++) case_next[c] = 2 * LINES_PER_CORE;
  for (int delay = 0; delay < 4; delay++) begin
    int first;
    int fourth;
    replay_offer_time(core, others, 1'b0, delay, what, first);
    replay_offer_time(core, others, 1'b1, delay, what, fourth);
    if (verbose) $display("%s: release %0d, offer %0d cycles after the fill data from entry 0, %0d from entry 3", what, delay, first, fourth);
    if (first < 0 || fourth < 0 || fourth != first) begin
      fail($sformatf("%s: release %0d, the set from wait entry 3 offered %0d cycles after its fill data, from entry 0 %0d cycles",
                     what, delay, fourth, first));
    end
  end
  settle_core(core, what);
  flush_cores(64'h07 | (64'd1 << core), what);
endtask

// Chunk 20 of core 3 is spilled with an ID of priority 50 or worse behind lines of better IDs, so it stays out. The
// chunks whose spill entry differs from its own in one bit are then brought in: chunks 21, 22, 16, 28 and 4 of core 3
// and chunk 20 of cores 2, 1 and 7. None of them may remove its mark, so once every other ID of the core is cleared
// the chunk must be filled back and offered.
task automatic case_spill_kept_by_neighbours();
  string what = "a spilled chunk stays marked while the chunks next to its entry are brought in";
  int core = 3;
  int chunk = 20;
  int x = random_id(chunk, 50, 63);
  int better [$];
  int good [LINES_PER_CORE];
  int next_good = 0;
  int evicted = -1;
  int start;
  phase(what);
  cores.set_all(cores.IGNORE);
  watch(core);
  empty_core(core, what);
  flush_cores(64'd1 << core, what);

  // the chunk, then lines of better IDs until it is written back
  for (int k = 0; k < CHUNKS && next_good < LINES_PER_CORE; k++) begin
    int distance = k ^ chunk;
    if (distance == 0 || (distance & (distance - 1)) == 0) continue;
    good[next_good] = random_id(k, 0, 20);
    if (good[next_good] >= 0) next_good++;
  end
  if (x < 0 || next_good < LINES_PER_CORE) begin
    fail($sformatf("%s: chunk %0d of core %0d or its companions have no ID of the priority needed", what, chunk, core));
    watch(-1);
    return;
  end
  start = cycle;
  ingress.push(message(OP_SET, core, x));
  wait_quiet(20, 5000, what);
  for (int i = 0; i < LINES_PER_CORE; i++) begin
    ingress.push(message(OP_SET, core, good[i]));
    better.push_back(good[i]);
    wait_quiet(20, 5000, what);
  end
  wait_quiet(300, 5000, what);
  if (requests_since(writes_of[chunk], start) > 0) evicted = writes_of[chunk][$];
  if (evicted < 0 || requests_since(reads_of[chunk], evicted) != 0) begin
    fail($sformatf("%s: chunk %0d of core %0d not spilled behind %0d lines of better IDs (written %0d times, read %0d times)",
                   what, chunk, core, LINES_PER_CORE, requests_since(writes_of[chunk], start), requests_since(reads_of[chunk], start)));
    empty_core(core, what);
    flush_cores(64'd1 << core, what);
    watch(-1);
    return;
  end

  // the neighbours of its entry, by the chunk and by the core
  for (int b = 0; b < CHUNK_W; b++) begin
    int id = random_id(chunk ^ (1 << b), 0, 20);
    if (id < 0) continue;
    ingress.push(message(OP_SET, core, id));
    better.push_back(id);
    wait_quiet(20, 5000, what);
  end
  for (int b = 0; b < LCORE_W; b++) begin
    ingress.push(message(OP_CLEAR, core ^ (1 << b), CHUNK_BITS * chunk + $urandom_range(CHUNK_BITS - 1)));
  end
  wait_quiet(100, 5000, what);
  if (requests_since(reads_of[chunk], evicted) != 0) begin
    fail($sformatf("%s: chunk %0d of core %0d filled back while lines of better IDs stood", what, chunk, core));
  end

  // with the better IDs cleared, the spilled chunk is the only one pending
  foreach (better[i]) ingress.push(message(OP_CLEAR, core, better[i]));
  wait_quiet(400, 10000, what);
  if (requests_since(reads_of[chunk], evicted) == 0) begin
    fail($sformatf("%s: chunk %0d of core %0d, spilled with ID %0d pending, never filled back once the lines had emptied",
                   what, chunk, core, x));
  end
  settle_core(core, $sformatf("%s, chunk %0d filled back", what, chunk));
  empty_core(core, what);
  flush_cores(64'd1 << core, what);
  watch(-1);
endtask

// After a flush every line of a core is clean and empty, and clears that miss on empty chunks take every way, each
// fill bringing nothing pending. Sets to new chunks then evict them all. A chunk filled empty holds nothing to offer
// and must not be spilled, so once nothing is pending and a second flush has left clean empty lines, no chunk of the
// core may be read. The eight cores of the partition run together.
task automatic case_zero_fill_not_spilled();
  string what = "chunks filled empty are not spilled";
  logic [NUM_CORES-1:0] which = 64'hff;
  int filled [CORES_PER_PART][LINES_PER_CORE];
  int chunk_at [CORES_PER_PART][LINES_PER_CORE];
  int missed [CORES_PER_PART];
  int next [CORES_PER_PART];
  int last_read [CORES_PER_PART][CHUNKS];
  int shown = 0;
  phase(what);
  cores.set_all(cores.IGNORE);
  for (int i = 0; i < TABLE_WORDS; i++) written_at[i] = LONG_AGO;
  for (int c = 0; c < CORES_PER_PART; c++) empty_core(c, what);
  flush_cores(which, what);

  // a clear into every way, to chunks 16 to 31 from 24 on; a chunk still cached takes it as a hit, and the next
  // chunk is tried until every way has taken a miss. The sets below go to chunks 0 to 15.
  for (int c = 0; c < CORES_PER_PART; c++) begin
    missed[c] = 0;
    next[c] = 0;
  end
  for (int round = 0; round < CHUNKS; round++) begin
    int tried [CORES_PER_PART][$];
    int earlier [CORES_PER_PART][$];
    int short_cores = 0;
    for (int c = 0; c < CORES_PER_PART; c++) begin
      for (int k = missed[c]; k < LINES_PER_CORE && next[c] < CHUNKS - 2 * LINES_PER_CORE; k++) begin
        int chunk = 2 * LINES_PER_CORE + (LINES_PER_CORE + next[c]) % (CHUNKS - 2 * LINES_PER_CORE);
        next[c]++;
        tried[c].push_back(chunk);
        earlier[c].push_back(memory.fill_time[c * CHUNKS + chunk]);
        ingress.push(message(OP_CLEAR, c, CHUNK_BITS * chunk + $urandom_range(CHUNK_BITS - 1)));
      end
      short_cores += tried[c].size() > 0;
    end
    if (short_cores == 0) break;
    wait_quiet(20, 5000, what);
    for (int c = 0; c < CORES_PER_PART; c++) begin
      foreach (tried[c][t]) begin
        int index = c * CHUNKS + tried[c][t];
        if (memory.fill_time[index] != earlier[c][t] && missed[c] < LINES_PER_CORE) begin
          chunk_at[c][missed[c]] = tried[c][t];
          filled[c][missed[c]] = memory.fill_time[index];
          missed[c]++;
        end
      end
    end
  end
  for (int c = 0; c < CORES_PER_PART; c++) begin
    if (missed[c] < LINES_PER_CORE) fail($sformatf("%s: only %0d clears of core %0d missed", what, missed[c], c));
    for (int w = missed[c]; w < LINES_PER_CORE; w++) filled[c][w] = -1;
  end

  // sets to new chunks until every chunk filled empty is written back
  for (int round = 0; round < 3 * LINES_PER_CORE; round++) begin
    int left = 0;
    for (int c = 0; c < CORES_PER_PART; c++) begin
      bit waiting = 1'b0;
      for (int w = 0; w < LINES_PER_CORE; w++) begin
        if (filled[c][w] >= 0 && written_at[c * CHUNKS + chunk_at[c][w]] < filled[c][w]) waiting = 1'b1;
      end
      if (waiting) begin
        int id = random_id(round % (2 * LINES_PER_CORE), 30, 63);
        if (id >= 0) ingress.push(message(OP_SET, c, id));
        left++;
      end
    end
    if (left == 0) break;
    wait_quiet(20, 5000, what);
  end
  for (int c = 0; c < CORES_PER_PART; c++) begin
    for (int w = 0; w < LINES_PER_CORE; w++) begin
      if (filled[c][w] >= 0 && written_at[c * CHUNKS + chunk_at[c][w]] < filled[c][w]) begin
        fail($sformatf("%s: core %0d chunk %0d never evicted", what, c, chunk_at[c][w]));
      end
    end
  end

  // nothing pending, then every line clean and empty again
  for (int c = 0; c < CORES_PER_PART; c++) empty_core(c, what);
  wait_quiet(300, 5000, what);
  for (int c = 0; c < CORES_PER_PART; c++) begin
    for (int k = 0; k < CHUNKS; k++) last_read[c][k] = memory.fill_time[c * CHUNKS + k];
  end
  flush_cores(which, what);
  wait_quiet(400, 5000, what);
  for (int c = 0; c < CORES_PER_PART; c++) begin
    for (int k = 0; k < CHUNKS; k++) begin
      if (memory.fill_time[c * CHUNKS + k] != last_read[c][k] && shown < 4) begin
        fail($sformatf("%s: core %0d chunk %0d read at cycle %0d, with nothing pending and every line clean and empty",
                       what, c, k, memory.fill_time[c * CHUNKS + k]));
        shown++;
      end
    end
    settle_core(c, what);
  end
endtask

// The n-th core in an order that takes each partition in turn, so that a run of messages keeps every partition busy
// and no partition's queue holds up the ingress for the others
function automatic int spread_core(int n);
  return CORES_PER_PART * (n % NUM_PARTS) + n / NUM_PARTS;
endfunction

// Lowest priority above the given one that chunks first to first + count - 1 all have
function automatic int common_priority(int first, int count, int above);
  for (int p = above + 1; p < 64; p++) begin
    bit found = 1'b1;
    for (int i = 0; i < count; i++) if (random_id((first + i) % CHUNKS, p, p) < 0) found = 1'b0;
    if (found) return p;
  end
  return -1;
endfunction

// Cycle by which the scanner has rescanned every line that chunks first to first + count - 1 of every core filled
// since from, at 8 cycles a line and one scanner a partition
function automatic int rescans_done(int from, int first, int count);
  int done = from;
  for (int part = 0; part < NUM_PARTS; part++) begin
    int times [$];
    for (int local_core = 0; local_core < CORES_PER_PART; local_core++) begin
      for (int i = 0; i < count; i++) begin
        int filled = memory.fill_time[(CORES_PER_PART * part + local_core) * CHUNKS + (first + i) % CHUNKS];
        if (filled >= from) times.push_back(filled);
      end
    end
    times.sort();
    foreach (times[k]) if (times[k] + 8 * (times.size() - k) > done) done = times[k] + 8 * (times.size() - k);
  end
  return done;
endfunction

// Chunks first to first + count - 1 of the core: each is cached, and each that was out at from was read since
function automatic bit chunks_cached(int core, int first, int count, int from, bit were_out);
  for (int i = 0; i < count; i++) begin
    int index = core * CHUNKS + (first + i) % CHUNKS;
    if (were_out ? memory.fill_time[index] < from || memory.fill_time[index] <= written_at[index]
                 : written_at[index] >= from && memory.fill_time[index] <= written_at[index]) return 1'b0;
  end
  return 1'b1;
endfunction

// The chunks of a turn are cached. Those of later turns were spilled when their turn began, except the first.
function automatic bit turn_cached(int core, int turn, int from);
  int first = (LINES_PER_CORE - 1) * turn;
  if (turn == 0) return chunks_cached(core, first, LINES_PER_CORE, from, 1'b0);
  return chunks_cached(core, first, 1, from, 1'b0) && chunks_cached(core, first + 1, LINES_PER_CORE - 1, from, 1'b1);
endfunction

// Chunks first to first + count - 1 of the core were read since from and written back after that read
function automatic bit chunks_left_out(int core, int first, int count, int from);
  for (int i = 0; i < count; i++) begin
    int index = core * CHUNKS + (first + i) % CHUNKS;
    if (memory.fill_time[index] < from || written_at[index] <= memory.fill_time[index]) return 1'b0;
  end
  return 1'b1;
endfunction

// Every spill entry of every partition is written once with a known priority, and only that priority can bring its
// chunk back. In a turn each core holds one chunk with its best ID, which stays offered, and LINES_PER_CORE - 1 kept
// chunks whose best IDs share one priority. Sets to as many further chunks, of a worse priority, then miss one after
// another, and the round robin evicts each kept chunk once. An evicted chunk is spilled with a priority that beats
// the line that took its place, so it must be filled back, and the further chunks are then written back and spilled
// in turn. They are the chunks kept in the next turn, so the priority grows worse from turn to turn. The turns move
// on by LINES_PER_CORE - 1 chunks until every chunk of every core has been kept, with all 64 cores together.
// The sets of one core are pushed back to back, so they reach its partition as one run of misses, and no fill-back
// takes the miss engine between them and moves the round robin.
task automatic case_spill_entries();
  string what = "every spill entry brings its chunk back over worse lines";
  int step = LINES_PER_CORE - 1;
  int turns = (CHUNKS + step - 1) / step;
  int level [$];
  int latency [4] = '{memory.read_latency_min, memory.read_latency_max, memory.write_latency_min, memory.write_latency_max};
  int shown = 0;
  int start;
  phase(what);
  cores.set_all(cores.IGNORE);

  // the kept priority of each turn, and one more for the chunks set in the last turn
  level.push_back(common_priority(0, step, 1));
  for (int turn = 1; turn <= turns; turn++) level.push_back(common_priority(step * turn, step + 1, level[turn - 1]));
  foreach (level[turn]) begin
    if (level[turn] < 0) begin
      fail($sformatf("%s: chunks %0d to %0d have no common priority for turn %0d", what, step * turn % CHUNKS, (step * turn + step) % CHUNKS, turn));
      return;
    end
  end

  memory.read_latency_min = 8;
  memory.read_latency_max = 16;
  memory.write_latency_min = 8;
  memory.write_latency_max = 16;
  for (int i = 0; i < TABLE_WORDS; i++) written_at[i] = LONG_AGO;
  for (int k = 0; k < CHUNKS; k++) for (int n = 0; n < NUM_CORES; n++) clear_chunk(spread_core(n), k);
  wait_quiet(20, 20000, what);

  // the first turn's chunks
  start = cycle;
  if (random_id(step, 0, 1) < 0) begin
    fail($sformatf("%s: chunk %0d has no ID of priority 0 or 1", what, step));
    return;
  end
  for (int n = 0; n < NUM_CORES; n++) ingress.push(message(OP_SET, spread_core(n), random_id(step, 0, 1)));
  for (int i = 0; i < step; i++) begin
    for (int n = 0; n < NUM_CORES; n++) ingress.push(message(OP_SET, spread_core(n), random_id(i, level[0], level[0])));
  end

  for (int turn = 0; turn < turns && shown == 0; turn++) begin
    int first = step * turn;
    int offered = first + step;
    int burst;

    // every chunk of the turn cached, then every line that they filled rescanned
    if (turn == 0) wait_quiet(400, 20000, what);
    while (cycle - start < 10000) begin
      int missing = 0;
      wait_cycles(20);
      for (int c = 0; c < NUM_CORES; c++) missing += !turn_cached(c, turn, start);
      if (missing == 0 && ingress.empty()) break;
    end
    for (int c = 0; c < NUM_CORES && shown < 8; c++) begin
      if (!turn_cached(c, turn, start)) begin
        fail($sformatf("%s: chunks %0d to %0d of core %0d not all cached %0d cycles after their sets", what, first % CHUNKS, offered % CHUNKS, c, cycle - start));
        shown++;
      end
    end
    if (shown > 0) break;
    while (cycle < rescans_done(start, first, step + 1) + 40) @(posedge core_clk);

    // the sets of each core back to back
    burst = cycle;
    for (int n = 0; n < NUM_CORES; n++) begin
      for (int i = 0; i < step; i++) begin
        int chunk = (offered + 1 + i) % CHUNKS;
        int id = -1;
        for (int tries = 0; tries < 20 && id < 0; tries++) begin
          id = random_id(chunk, level[turn + 1], level[turn + 1]);
          if (id >= 0 && is_pending(spread_core(n), id)) id = -1;
        end
        if (id >= 0) ingress.push(message(OP_SET, spread_core(n), id));
      end
    end
    while (cycle - burst < 5000) begin
      int left = 0;
      wait_cycles(20);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (!chunks_left_out(c, offered + 1, step, burst) || !chunks_cached(c, first, step, burst, 1'b1)) left++;
      end
      if (left == 0) break;
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      for (int i = 0; i < step && shown < 8; i++) begin
        int index = c * CHUNKS + (first + i) % CHUNKS;
        if (memory.fill_time[index] < burst || memory.fill_time[index] <= written_at[index]) begin
          fail($sformatf("%s: core %0d chunk %0d, kept at priority %0d, not read back after the misses from cycle %0d to chunks %0d to %0d of priority %0d (last written back at cycle %0d, last read at cycle %0d)",
                         what, c, (first + i) % CHUNKS, level[turn], burst, (offered + 1) % CHUNKS, (offered + step) % CHUNKS, level[turn + 1],
                         written_at[index], memory.fill_time[index]));
          shown++;
        end
      end
      if (shown == 0 && !chunks_left_out(c, offered + 1, step, burst)) begin
        fail($sformatf("%s: chunks %0d to %0d of core %0d, of priority %0d, not all missed and written back over the kept chunks",
                       what, (offered + 1) % CHUNKS, (offered + step) % CHUNKS, c, level[turn + 1]));
        shown++;
      end
    end
    if (verbose) $display("%s: turn %0d, kept chunks from %0d at priority %0d, filled back within %0d cycles", what, turn, first, level[turn], cycle - burst);

    // the turn's chunks emptied, then the first and the offered chunk of the next turn set
    start = cycle;
    if (turn < turns - 1) begin
      if (random_id((offered + step) % CHUNKS, 0, 1) < 0) begin
        fail($sformatf("%s: chunk %0d has no ID of priority 0 or 1", what, (offered + step) % CHUNKS));
        break;
      end
      for (int i = 0; i <= step; i++) for (int n = 0; n < NUM_CORES; n++) clear_chunk(spread_core(n), (first + i) % CHUNKS);
      for (int n = 0; n < NUM_CORES; n++) begin
        ingress.push(message(OP_SET, spread_core(n), random_id(offered % CHUNKS, level[turn + 1], level[turn + 1])));
        ingress.push(message(OP_SET, spread_core(n), random_id((offered + step) % CHUNKS, 0, 1)));
      end
    end
  end
  for (int k = 0; k < CHUNKS; k++) for (int n = 0; n < NUM_CORES; n++) clear_chunk(spread_core(n), k);
  wait_quiet(20, 20000, what);
  memory.read_latency_min = latency[0];
  memory.read_latency_max = latency[1];
  memory.write_latency_min = latency[2];
  memory.write_latency_max = latency[3];
endtask

task automatic part_cases();
  case_replay_from_last_entry();
  case_spill_kept_by_neighbours();
  case_zero_fill_not_spilled();
  case_spill_entries();
endtask
