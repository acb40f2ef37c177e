// Miss engine: victim choice, eviction, fill slots and fill read requests.
module ipte_part_miss
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,            // end of memory BIST

  // MISS REQUEST
  input  logic                              req_valid,
  input  logic [LCORE_W-1:0]                req_core,
  input  logic [CHUNK_W-1:0]                req_chunk,
  input  logic                              req_op_valid,
  input  logic [1:0]                        req_kind,
  input  logic [BIT_W-1:0]                  req_bit,
  input  logic                              req_fillback,
  input  logic [PRIO_W:0]                   req_fillback_prio, // 0 unknown, 64 nothing enabled
  output logic                              idle,
  output logic                              open,             // takes a message or accept miss in this cycle
  output logic                              fillback_allowed,
  output logic                              fillback_stale,   // the spilled chunk is cached, a cycle late

  // LINE STATE
  input  logic [LINES-1:0]                  line_valid,
  input  logic [LINES-1:0]                  line_filling,
  input  logic [LINES-1:0][CHUNK_W-1:0]     line_tag,
  input  logic [LINES-1:0]                  line_dirty,
  input  logic [LINES-1:0]                  line_wpend,
  input  logic [LINES-1:0]                  line_pend,
  input  logic [LINES-1:0]                  line_flag,
  input  logic [LINES-1:0]                  line_urgent,
  input  logic [LINES-1:0]                  line_sum_hit,
  input  logic [LINES-1:0]                  line_sum_valid,
  input  logic [LINES-1:0][PRIO_W-1:0]      line_sum_prio,
  input  logic [LINES-1:0]                  line_busy,        // read-modify-write in flight
  input  logic [LINES-1:0]                  line_waiting,     // wait-buffer entries
  input  logic [LINES-1:0]                  line_scanning,
  input  logic [CORES_PER_PART-1:0]         offer_valid,
  input  logic [CORES_PER_PART*CHUNK_W-1:0] offer_chunk,
  output logic [LINES-1:0]                  line_reserved,

  // EVICTION
  input  logic                              write_resources,  // write slot and writeback buffer free
  output logic                              victim_read_req,
  output logic [LINE_W-1:0]                 victim_read_line,
  input  logic                              victim_read_grant,

  output logic                              evict_valid,      // dirty victim read granted in this cycle
  output logic [LCORE_W-1:0]                evict_core,
  output logic [CHUNK_W-1:0]                evict_chunk,
  output logic [LINE_W-1:0]                 evict_line,

  output logic                              commit_valid,     // the cycle after the commit
  output logic [LCORE_W-1:0]                commit_core,
  output logic [LINE_W-1:0]                 commit_line,
  output logic [CHUNK_W-1:0]                commit_chunk,
  output logic [CHUNK_W-1:0]                commit_old_tag,
  output logic                              commit_spill,
  output logic [1:0]                        commit_spill_state,
  output logic [PRIO_W-1:0]                 commit_spill_prio,

  // WRITE SLOTS, FOR READ-AFTER-WRITE ORDER
  input  logic [WRITE_SLOTS-1:0]            wslot_valid,
  input  logic [WRITE_SLOTS*LCORE_W-1:0]    wslot_core,
  input  logic [WRITE_SLOTS*CHUNK_W-1:0]    wslot_chunk,
  input  logic                              wresp_valid,
  input  logic [SLOT_W-1:0]                 wresp_slot,

  // FILL READ REQUESTS
  output logic                              rd_valid,
  input  logic                              rd_ready,
  output logic [LCORE_W-1:0]                rd_core,
  output logic [CHUNK_W-1:0]                rd_chunk,
  output logic [SLOT_W-1:0]                 rd_slot,

  // FILL WRITE
  input  logic                              fill_arrive,      // registered fill_valid
  input  logic [SLOT_W-1:0]                 fill_arrive_slot,
  output logic                              fill_write,
  output logic [LINE_W-1:0]                 fill_line,
  output logic [LCORE_W-1:0]                fill_core,
  output logic                              fill_op_valid,
  output logic [1:0]                        fill_kind,
  output logic [BIT_W-1:0]                  fill_bit,

  output logic [CORES_PER_PART-1:0]         core_filling,
  output logic [CORES_PER_PART-1:0]         core_missing
);

  localparam int L         = LINES_PER_CORE;
  localparam int FB_MAX    = 4;                 // fill-backs outstanding, so misses keep most slots
  localparam int FB_W      = $clog2(FILL_SLOTS + 1);
  localparam int QUEUE     = 2;                 // committed misses waiting for the read request register
  localparam int QUEUE_W   = $clog2(QUEUE + 1);

  typedef enum logic [1:0] {
    MISS_IDLE,
    MISS_LOOK,
    MISS_PICK,
    MISS_COMMIT
  } miss_state_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_READY,
    SLOT_OUT
  } slot_state_t;

  miss_state_t               state;
  logic [LCORE_W-1:0]        cur_core;
  logic [CHUNK_W-1:0]        cur_chunk;
  logic                      cur_op_valid;
  logic [1:0]                cur_kind;
  logic [BIT_W-1:0]          cur_bit;
  logic                      cur_fillback;
  logic [PRIO_W:0]           cur_fillback_prio;
  logic [WAY_W-1:0]          victim_way;
  logic [LINE_W-1:0]         victim_line;
  logic [WAY_W-1:0]          rr_ptr [CORES_PER_PART];

  slot_state_t               slot_state [FILL_SLOTS];
  logic [LCORE_W-1:0]        slot_core [FILL_SLOTS];
  logic [LINE_W-1:0]         slot_line [FILL_SLOTS];
  logic [CHUNK_W-1:0]        slot_chunk [FILL_SLOTS];
  logic                      slot_op_valid [FILL_SLOTS];
  logic [1:0]                slot_kind [FILL_SLOTS];
  logic [BIT_W-1:0]          slot_bit [FILL_SLOTS];
  logic                      slot_fillback [FILL_SLOTS];
  logic [SLOT_W-1:0]         slot_wait [FILL_SLOTS];
  logic [FB_W-1:0]           fillback_count;

  // VICTIM CHOICE
  logic [L-1:0]              way_free;
  logic [L-1:0]              way_allowed;
  logic [L-1:0]              way_empty;
  logic [L-1:0]              way_displace;
  logic [L-1:0][PRIO_W:0]    way_key;
  logic                      worst_found;
  logic [PRIO_W:0]           worst_key;
  logic [WAY_W-1:0]          worst_way;
  logic [L-1:0]              way_cached;
  logic [CHUNK_W-1:0]        core_offer_chunk;
  logic                      pick_found;
  logic [WAY_W-1:0]          pick_way;
  logic                      pick_drop;
  logic                      free_found;
  logic [WAY_W-1:0]          free_way;
  logic                      empty_found;
  logic [WAY_W-1:0]          empty_way;
  logic                      rr_found;
  logic [WAY_W-1:0]          rr_way;
  logic                      slot_found;
  logic [SLOT_W-1:0]         slot_index;
  logic                      arrive_ok;
  logic                      stale_now;

  function automatic logic [LINE_W-1:0] line_of(input logic [LCORE_W-1:0] core,
                                                input logic [WAY_W-1:0] way);
    return LINE_W'(int'(core) * L) + LINE_W'(way);
  endfunction

  assign core_offer_chunk = offer_chunk[cur_core*CHUNK_W +: CHUNK_W];

  always_comb begin
    int ln;
    for (int w = 0; w < L; w++) begin
      ln             = int'(cur_core) * L + w;
      way_free[w]    = !line_valid[ln];
      way_cached[w]  = line_valid[ln] && line_tag[ln] == cur_chunk;
      way_allowed[w] = line_valid[ln]
                    && !line_filling[ln]
                    && !line_busy[ln]
                    && !line_waiting[ln]
                    && !line_scanning[ln]
                    && !(line_dirty[ln] && line_wpend[ln])
                    && !(offer_valid[cur_core] && core_offer_chunk == line_tag[ln]);
      way_empty[w]   = way_allowed[w] && !line_pend[ln] && !line_dirty[ln];
      // Only a line with a valid summary is displaced by a fill-back
      way_displace[w] = way_allowed[w] && line_sum_valid[ln] && !line_flag[ln] && !line_urgent[ln];
      way_key[w]      = line_sum_hit[ln] ? {1'b0, line_sum_prio[ln]} : (PRIO_W+1)'(64);
    end
  end

  // The way state of the core is registered in the look state, and the pick works from it. The commit
  // state checks the victim again, so a change in between costs at most a worse choice.
  logic [L-1:0]           look_free;
  logic [L-1:0]           look_allowed;
  logic [L-1:0]           look_empty;
  logic [L-1:0]           look_displace;
  logic [L-1:0][PRIO_W:0] look_key;
  logic [L-1:0]           look_cached;

  always_ff @(posedge clk) begin
    if (state == MISS_LOOK) begin
      look_free     <= way_free;
      look_allowed  <= way_allowed;
      look_empty    <= way_empty;
      look_displace <= way_displace;
      look_key      <= way_key;
      look_cached   <= way_cached;
    end
  end

  // Worst displaceable line, where nothing enabled pending ranks last
  always_comb begin
    logic [7:0]             level_valid;
    logic [7:0][PRIO_W:0]   level_key;
    logic [7:0][2:0]        level_way;
    level_valid = '0;
    level_key   = '0;
    level_way   = '0;
    for (int w = 0; w < L; w++) begin
      level_valid[w] = look_displace[w];
      level_key[w]   = look_key[w];
      level_way[w]   = 3'(w);
    end
    for (int i = 0; i < 8; i += 2) begin
      if (level_valid[i + 1] && (!level_valid[i] || level_key[i + 1] > level_key[i])) begin
        level_valid[i] = 1'b1;
        level_key[i]   = level_key[i + 1];
        level_way[i]   = level_way[i + 1];
      end
    end
    for (int i = 0; i < 8; i += 4) begin
      if (level_valid[i + 2] && (!level_valid[i] || level_key[i + 2] > level_key[i])) begin
        level_valid[i] = 1'b1;
        level_key[i]   = level_key[i + 2];
        level_way[i]   = level_way[i + 2];
      end
    end
    if (level_valid[4] && (!level_valid[0] || level_key[4] > level_key[0])) begin
      level_valid[0] = 1'b1;
      level_key[0]   = level_key[4];
      level_way[0]   = level_way[4];
    end
    worst_found = level_valid[0];
    worst_key   = level_key[0];
    worst_way   = WAY_W'(level_way[0]);
  end

  always_comb begin
    free_found  = 1'b0;
    free_way    = '0;
    empty_found = 1'b0;
    empty_way   = '0;
    for (int w = L - 1; w >= 0; w--) begin
      if (look_free[w]) begin
        free_found = 1'b1;
        free_way   = WAY_W'(w);
      end
      if (look_empty[w]) begin
        empty_found = 1'b1;
        empty_way   = WAY_W'(w);
      end
    end
  end

  // Round robin over the allowed ways, starting at the core's pointer
  always_comb begin
    logic [WAY_W-1:0] start;
    start    = rr_ptr[cur_core];
    rr_found = 1'b0;
    rr_way   = '0;
    for (int w = L - 1; w >= 0; w--) begin
      if (look_allowed[w] && WAY_W'(w) >= start) begin
        rr_found = 1'b1;
        rr_way   = WAY_W'(w);
      end
    end
    if (!rr_found) begin
      for (int w = L - 1; w >= 0; w--) begin
        if (look_allowed[w]) begin
          rr_found = 1'b1;
          rr_way   = WAY_W'(w);
        end
      end
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick_way   = '0;
    pick_drop  = 1'b0;
    if (free_found) begin
      pick_found = 1'b1;
      pick_way   = free_way;
    end else if (empty_found) begin
      pick_found = 1'b1;
      pick_way   = empty_way;
    end else if (cur_fillback) begin
      // An unknown priority counts as the best, so the chunk is brought in and scanned
      if (worst_found && cur_fillback_prio < worst_key) begin
        pick_found = 1'b1;
        pick_way   = worst_way;
      end else begin
        pick_drop = 1'b1;
      end
    end else if (rr_found) begin
      pick_found = 1'b1;
      pick_way   = rr_way;
    end
    // A fill-back whose chunk was cached meanwhile is dropped
    if (cur_fillback && |look_cached) begin
      pick_found = 1'b0;
      pick_drop  = 1'b1;
    end
  end

  // FREE FILL SLOT
  // A slot whose fill is written in this cycle may be taken at once, since the write reads its fields first
  always_comb begin
    slot_found = 1'b0;
    slot_index = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE || (arrive_ok && fill_arrive_slot == SLOT_W'(s))) begin
        slot_found = 1'b1;
        slot_index = SLOT_W'(s);
      end
    end
  end

  assign stale_now        = state == MISS_PICK && cur_fillback && |look_cached;

  // COMMIT
  // The victim is reserved from the commit state on, so its state is taken from registers a cycle old.
  // A victim modified after it was picked, while its earlier write is outstanding, waits for the response.
  logic victim_ready;
  logic victim_dirty;
  logic write_found;
  logic queue_space;
  logic commit_space;
  logic commit_now;
  logic [1:0] spill_state;
  logic [PRIO_W-1:0] spill_prio;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      victim_ready <= 1'b0;
    end else begin
      victim_ready <= state == MISS_COMMIT && !commit_now && !line_busy[victim_line]
                      && !(line_dirty[victim_line] && line_wpend[victim_line]);
    end
  end

  always_ff @(posedge clk) begin
    victim_dirty <= line_valid[victim_line] && line_dirty[victim_line];
  end

  // A miss whose chunk still has a write outstanding takes its fill slot at the commit and waits there for the
  // response. Any other miss joins the request queue and takes its slot when its request goes out.
  assign commit_space     = write_found ? slot_found : queue_space;
  assign victim_read_req  = victim_ready && victim_dirty && write_resources && commit_space;
  assign victim_read_line = victim_line;

  assign commit_now = victim_ready && commit_space && (victim_dirty ? victim_read_grant : 1'b1);

  assign evict_valid = commit_now && victim_dirty;
  assign evict_core  = cur_core;
  assign evict_chunk = line_tag[victim_line];
  assign evict_line  = victim_line;

  // A victim whose summary is void, or not yet scanned, spills with an unknown priority. A scan may
  // have started on it in the cycle that it was picked.
  always_comb begin
    spill_prio = line_sum_prio[victim_line];
    if (line_flag[victim_line] || line_urgent[victim_line] || line_scanning[victim_line]
        || !line_sum_valid[victim_line]) begin
      spill_state = 2'b01;
    end else if (!line_sum_hit[victim_line]) begin
      spill_state = 2'b10;
    end else begin
      spill_state = 2'b11;
    end
  end

  // COMMIT REGISTER
  // The line table and the spill vectors take the commit a cycle late, from registers. The victim stays
  // reserved and the engine busy in that cycle, so nothing reads the old state of the line meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      commit_valid   <= 1'b0;
      fillback_stale <= 1'b0;
    end else begin
      commit_valid   <= commit_now;
      fillback_stale <= stale_now;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now || stale_now) begin
      commit_core  <= cur_core;
      commit_chunk <= cur_chunk;
    end
    if (commit_now) begin
      commit_line        <= victim_line;
      commit_old_tag     <= line_tag[victim_line];
      commit_spill       <= line_valid[victim_line] && line_pend[victim_line];
      commit_spill_state <= spill_state;
      commit_spill_prio  <= spill_prio;
    end
  end

  always_comb begin
    line_reserved = '0;
    if (state == MISS_COMMIT) begin
      line_reserved[victim_line] = 1'b1;
    end
    if (commit_valid) begin
      line_reserved[commit_line] = 1'b1;
    end
  end

  // STATE MACHINE
  // A new miss may start in the cycle after a commit, while the line table takes it. A miss of the committed chunk
  // must wait for that cycle, which the partition checks against commit_core and commit_chunk. A fill-back gives the
  // engine up to a message or accept miss until it reaches the commit state, so fill-backs use only the cycles
  // between misses. Its chunk stays marked and is offered again by the next walk, as after a drop.
  logic preempt;

  assign idle    = state == MISS_IDLE;
  assign open    = idle || (cur_fillback && (state == MISS_LOOK || state == MISS_PICK));
  assign preempt = req_valid && cur_fillback && (state == MISS_LOOK || state == MISS_PICK);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= MISS_IDLE;
      for (int c = 0; c < CORES_PER_PART; c++) begin
        rr_ptr[c] <= '0;
      end
    end else begin
      case (state)
        MISS_IDLE: begin
          if (req_valid) begin
            state <= MISS_LOOK;
          end
        end
        MISS_LOOK: begin
          state <= miss_state_t'(preempt ? MISS_LOOK : MISS_PICK);
        end
        MISS_PICK: begin
          if (preempt) begin
            state <= MISS_LOOK;
          end else if (pick_drop) begin
            state <= MISS_IDLE;
          end else if (pick_found) begin
            state <= MISS_COMMIT;
          end else begin
            state <= MISS_LOOK;
          end
        end
        MISS_COMMIT: begin
          if (commit_now) begin
            state <= MISS_IDLE;
            if (victim_way == WAY_W'(L - 1)) begin
              rr_ptr[cur_core] <= '0;
            end else begin
              rr_ptr[cur_core] <= victim_way + 1'b1;
            end
          end
        end
        default: begin
          state <= MISS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == MISS_IDLE && req_valid) || preempt) begin
      cur_core       <= req_core;
      cur_chunk      <= req_chunk;
      cur_op_valid   <= req_op_valid;
      cur_kind       <= req_kind;
      cur_bit        <= req_bit;
      cur_fillback      <= req_fillback;
      cur_fillback_prio <= req_fillback_prio;
    end
    if (state == MISS_PICK && !preempt) begin
      victim_way  <= pick_way;
      victim_line <= line_of(cur_core, pick_way);
    end
  end

  // FILL SLOTS
  logic [WRITE_SLOTS-1:0] write_match;
  logic [SLOT_W-1:0]      write_index;
  logic                   rd_grant;
  logic                   rd_free;
  logic [FILL_SLOTS-1:0]  ready;
  logic                   ready_found;
  logic [SLOT_W-1:0]      ready_index;

  // Writes answered in this cycle are left out, so no fill waits on a response already gone
  always_comb begin
    write_found = 1'b0;
    write_index = '0;
    for (int s = WRITE_SLOTS - 1; s >= 0; s--) begin
      write_match[s] = wslot_valid[s]
                    && wslot_core[s*LCORE_W +: LCORE_W] == cur_core
                    && wslot_chunk[s*CHUNK_W +: CHUNK_W] == cur_chunk
                    && !(wresp_valid && wresp_slot == SLOT_W'(s));
      if (write_match[s]) begin
        write_found = 1'b1;
        write_index = SLOT_W'(s);
      end
    end
  end

  // The slot in the request register is not taken again while it waits for its grant
  always_comb begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      ready[s] = slot_state[s] == SLOT_READY && !(rd_valid && rd_slot == SLOT_W'(s));
    end
  end

  // Ready slots take turns, from the one after the last request. The slot count is not a power of two, so the
  // first ready slot above rd_slot is taken, and the lowest ready slot when there is none.
  always_comb begin
    logic              later_found;
    logic [SLOT_W-1:0] later_index;
    ready_found = 1'b0;
    ready_index = '0;
    later_found = 1'b0;
    later_index = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (ready[s]) begin
        ready_found = 1'b1;
        ready_index = SLOT_W'(s);
      end
      if (ready[s] && SLOT_W'(s) > rd_slot) begin
        later_found = 1'b1;
        later_index = SLOT_W'(s);
      end
    end
    if (later_found) begin
      ready_index = later_index;
    end
  end

  assign arrive_ok = fill_arrive && slot_state[fill_arrive_slot] == SLOT_OUT;

  // REQUEST QUEUE
  // Committed misses wait here for the read request register, so the engine goes on to the next miss at once. The
  // fill slot is taken when the request enters the register, which keeps its hold from the read request.
  logic [QUEUE_W-1:0]         queue_count;
  logic [QUEUE_W-1:0]         push_index;
  logic [LCORE_W-1:0]         queue_core [QUEUE];
  logic [LINE_W-1:0]          queue_line [QUEUE];
  logic [CHUNK_W-1:0]         queue_chunk [QUEUE];
  logic                       queue_op_valid [QUEUE];
  logic [1:0]                 queue_kind [QUEUE];
  logic [BIT_W-1:0]           queue_bit [QUEUE];
  logic                       queue_fillback [QUEUE];
  logic                       source_valid;
  logic [LCORE_W-1:0]         source_core;
  logic [LINE_W-1:0]          source_line;
  logic [CHUNK_W-1:0]         source_chunk;
  logic                       source_op_valid;
  logic [1:0]                 source_kind;
  logic [BIT_W-1:0]           source_bit;
  logic                       source_fillback;
  logic                       take_queue;
  logic                       take_ready;
  logic                       queue_turn;
  logic                       push;
  logic                       pop;

  assign queue_space = queue_count < QUEUE_W'(QUEUE);

  // A fill-back needs the read path idle as well. Under full message load the AXI read channel carries one miss a
  // cycle, so a fill-back read there makes the misses of every partition wait.
  assign fillback_allowed = fillback_count < FB_W'(FB_MAX) && !rd_valid && queue_count == 0;

  // An empty queue passes a commit straight to the register
  always_comb begin
    if (queue_count != 0) begin
      source_valid    = 1'b1;
      source_core     = queue_core[0];
      source_line     = queue_line[0];
      source_chunk    = queue_chunk[0];
      source_op_valid = queue_op_valid[0];
      source_kind     = queue_kind[0];
      source_bit      = queue_bit[0];
      source_fillback = queue_fillback[0];
    end else begin
      source_valid    = commit_now && !write_found;
      source_core     = cur_core;
      source_line     = victim_line;
      source_chunk    = cur_chunk;
      source_op_valid = cur_op_valid;
      source_kind     = cur_kind;
      source_bit      = cur_bit;
      source_fillback = cur_fillback;
    end
  end

  // The queue and the ready slots take turns for the register. A commit that takes a waiting slot has the free
  // slot in that cycle.
  assign rd_grant   = rd_valid && rd_ready;
  assign rd_free    = !rd_valid || rd_ready;
  assign take_queue = rd_free && source_valid && slot_found && !(commit_now && write_found)
                   && (!ready_found || queue_turn);
  assign take_ready = rd_free && ready_found && !take_queue;
  assign pop        = take_queue && queue_count != 0;
  assign push       = commit_now && !write_found && !(take_queue && queue_count == 0);
  assign push_index = queue_count - QUEUE_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_count <= '0;
      queue_turn  <= 1'b0;
    end else begin
      queue_count <= queue_count + QUEUE_W'(push) - QUEUE_W'(pop);
      if (take_queue) begin
        queue_turn <= 1'b0;
      end else if (take_ready) begin
        queue_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int e = 0; e < QUEUE - 1; e++) begin
        queue_core[e]     <= queue_core[e + 1];
        queue_line[e]     <= queue_line[e + 1];
        queue_chunk[e]    <= queue_chunk[e + 1];
        queue_op_valid[e] <= queue_op_valid[e + 1];
        queue_kind[e]     <= queue_kind[e + 1];
        queue_bit[e]      <= queue_bit[e + 1];
        queue_fillback[e] <= queue_fillback[e + 1];
      end
    end
    for (int e = 0; e < QUEUE; e++) begin
      if (push && push_index == QUEUE_W'(e)) begin
        queue_core[e]     <= cur_core;
        queue_line[e]     <= victim_line;
        queue_chunk[e]    <= cur_chunk;
        queue_op_valid[e] <= cur_op_valid;
        queue_kind[e]     <= cur_kind;
        queue_bit[e]      <= cur_bit;
        queue_fillback[e] <= cur_fillback;
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int s = 0; s < FILL_SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      fillback_count <= '0;
    end else begin
      for (int s = 0; s < FILL_SLOTS; s++) begin
        if (slot_state[s] == SLOT_WAIT && wresp_valid && wresp_slot == slot_wait[s]) begin
          slot_state[s] <= SLOT_READY;
        end
      end
      if (rd_grant) begin
        slot_state[rd_slot] <= SLOT_OUT;
      end
      if (arrive_ok) begin
        slot_state[fill_arrive_slot] <= SLOT_FREE;
      end
      if (commit_now && write_found) begin
        slot_state[slot_index] <= SLOT_WAIT;
      end
      if (take_queue) begin
        slot_state[slot_index] <= SLOT_READY;
      end
      fillback_count <= fillback_count
                      + FB_W'(commit_now && cur_fillback)
                      - FB_W'(arrive_ok && slot_fillback[fill_arrive_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now && write_found) begin
      slot_core[slot_index]     <= cur_core;
      slot_line[slot_index]     <= victim_line;
      slot_chunk[slot_index]    <= cur_chunk;
      slot_op_valid[slot_index] <= cur_op_valid;
      slot_kind[slot_index]     <= cur_kind;
      slot_bit[slot_index]      <= cur_bit;
      slot_fillback[slot_index] <= cur_fillback;
      slot_wait[slot_index]     <= write_index;
    end
    if (take_queue) begin
      slot_core[slot_index]     <= source_core;
      slot_line[slot_index]     <= source_line;
      slot_chunk[slot_index]    <= source_chunk;
      slot_op_valid[slot_index] <= source_op_valid;
      slot_kind[slot_index]     <= source_kind;
      slot_bit[slot_index]      <= source_bit;
      slot_fillback[slot_index] <= source_fillback;
    end
  end

  // READ REQUEST PORT
  // The register takes the next request in the cycle of a grant. The slot number is reset, since the pick of the
  // ready slots starts from it.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rd_valid <= 1'b0;
      rd_slot  <= '0;
    end else if (rd_free) begin
      rd_valid <= take_queue || take_ready;
      if (take_queue) begin
        rd_slot <= slot_index;
      end else if (take_ready) begin
        rd_slot <= ready_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      rd_core  <= source_core;
      rd_chunk <= source_chunk;
    end else if (take_ready) begin
      rd_core  <= slot_core[ready_index];
      rd_chunk <= slot_chunk[ready_index];
    end
  end

  // FILL WRITE
  assign fill_write    = arrive_ok;
  assign fill_line     = slot_line[fill_arrive_slot];
  assign fill_core     = slot_core[fill_arrive_slot];
  assign fill_op_valid = slot_op_valid[fill_arrive_slot];
  assign fill_kind     = slot_kind[fill_arrive_slot];
  assign fill_bit      = slot_bit[fill_arrive_slot];

  always_comb begin
    core_missing = '0;
    if (state != MISS_IDLE) begin
      core_missing[cur_core] = 1'b1;
    end
    if (commit_valid) begin
      core_missing[commit_core] = 1'b1;
    end
  end

  always_comb begin
    core_filling = '0;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (slot_state[s] != SLOT_FREE) begin
        core_filling[slot_core[s]] = 1'b1;
      end
    end
    for (int e = 0; e < QUEUE; e++) begin
      if (QUEUE_W'(e) < queue_count) begin
        core_filling[queue_core[e]] = 1'b1;
      end
    end
  end

endmodule
