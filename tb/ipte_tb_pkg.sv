package ipte_tb_pkg;
  import ipte_pkg::*;

  // BENCH LIMITS
  localparam int IDS                = 8192;
  localparam int TABLE_WORDS        = NUM_CORES * CHUNKS;
  localparam int RACE_WINDOW        = 600;   // a message and an accept of one ID may pass each other within this
  localparam int SET_AFTER_ACCEPT   = 0;     // a set accepted later than the capture of an accept is applied after it
  localparam int OFFER_AFTER_ACCEPT = 4;     // cycles an accepted offer may still stand at the pins
  localparam int OFFER_AFTER_WRITE  = 16;    // cycles from a register write response until the offers follow it
  localparam int NEVER              = 32'h7fff_ffff;
  localparam int LONG_AGO           = -1_000_000;

  typedef logic [DATA_W-1:0] beat_t;
  typedef logic [OFFER_W-1:0] offer_t;

  // RUN STATE
  int cycle;
  int errors;
  int memory_active_at;                  // last cycle with an AXI request or response

  // The power-on reset holds both pins low from time zero. With no fall, the synchronisers' asynchronous flops may
  // take the reset only at their first clock edge, so outputs sampled at that edge are not judged.
  bit core_power_on;                     // first core reset, until the pin rises
  bit ring_power_on;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == 40) begin
      $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
    end
  endfunction

  // MEMORY
  beat_t table_mem [TABLE_WORDS];
  beat_t cfg_mem [CFG_WORDS];
  logic [ADDR_W-1:0] core_base [NUM_CORES];
  logic [ADDR_W-1:0] cfg_base;

  // CONFIGURATION
  logic [7:0] cfg_now [IDS];
  logic [7:0] cfg_old [IDS];
  int cfg_mixed_until;
  beat_t enable_mask [CHUNKS];

  function automatic int priority_of(int id);
    return int'(cfg_now[id][7:2]);
  endfunction

  function automatic bit offer_config_ok(int id, int level);
    if (cfg_now[id][0] && int'(cfg_now[id][7:2]) == level) begin
      return 1'b1;
    end
    return cycle < cfg_mixed_until && cfg_old[id][0] && int'(cfg_old[id][7:2]) == level;
  endfunction

  // PENDING STATE
  beat_t pend [NUM_CORES][CHUNKS];
  beat_t unsure [NUM_CORES][CHUNKS];
  beat_t taken [NUM_CORES][CHUNKS];       // accepted since the last set
  beat_t fresh [NUM_CORES][CHUNKS];       // the last set found the ID clear
  beat_t diverged [NUM_CORES][CHUNKS];    // after a failed fill or write, memory may differ from the cached line here
  int last_set [NUM_CORES][IDS];
  int last_clear [NUM_CORES][IDS];
  int last_accept [NUM_CORES][IDS];
  int dropped;
  int messages;
  int accepts;

  // Per core: the settled offer that the model gives, cached until the core's state changes
  bit stale [NUM_CORES];
  bit best_valid [NUM_CORES];
  int best_id [NUM_CORES];
  int best_priority [NUM_CORES];
  int chunks_pending [NUM_CORES];

  function automatic bit is_pending(int core, int id);
    return pend[core][id / CHUNK_BITS][id % CHUNK_BITS];
  endfunction

  // REGISTERS AS WRITTEN
  logic engine_enable;
  logic [NUM_CORES-1:0] core_enable;
  logic [NUM_CORES-1:0] core_sleep;
  int quiet_from [NUM_CORES];            // from this cycle the core's offer must be invalid

  function automatic bit offer_allowed(int core);
    return engine_enable && core_enable[core] && !core_sleep[core];
  endfunction

  // SETTLED OFFERS
  function automatic bit better(int priority_a, int id_a, int priority_b, int id_b);
    return priority_a < priority_b || (priority_a == priority_b && id_a < id_b);
  endfunction

  // STIMULUS STATE
  int working [NUM_CORES][12];           // chunks that random traffic uses, more than a core has lines

  typedef struct {
    int core;
    int chunk;
    int best [4];
    int word_zero;
    int word_seven;
  } sweep_line_t;

  // REFERENCE MODEL
  // Class methods, so that the simulator compiles each once and does not copy or unroll it into every caller.
  class reference;

    static function int random_id(int chunk, int priority_low, int priority_high);
      int start = $urandom_range(CHUNK_BITS - 1);
      for (int i = 0; i < CHUNK_BITS; i++) begin
        int id = CHUNK_BITS * chunk + (start + i) % CHUNK_BITS;
        if (cfg_now[id][0] && priority_of(id) >= priority_low && priority_of(id) <= priority_high) return id;
      end
      return -1;
    endfunction

    static function void choose_working_sets();
      for (int c = 0; c < NUM_CORES; c++) begin
        int first = $urandom_range(CHUNKS - 1);
        for (int i = 0; i < 12; i++) working[c][i] = (first + 3 * i) % CHUNKS;
      end
    endfunction

    // A line with four IDs of middle priority on words 2 to 5 and two better IDs on words 0 and 7
    static function bit find_sweep_line(int core, int first_chunk, output sweep_line_t line);
      line.core = core;
      for (int n = 0; n < CHUNKS; n++) begin
        int k = (first_chunk + n) % CHUNKS;
        int found = 0;
        line.chunk = k;
        line.word_zero = -1;
        line.word_seven = -1;
        for (int w = 2; w <= 5; w++) begin
          line.best[w - 2] = -1;
          for (int b = 32 * w; b < 32 * w + 32; b++) begin
            int id = CHUNK_BITS * k + b;
            if (cfg_now[id][0] && priority_of(id) >= 30 && priority_of(id) <= 50 && line.best[w - 2] < 0) line.best[w - 2] = id;
          end
          if (line.best[w - 2] >= 0) found++;
        end
        for (int b = 0; b < 32; b++) begin
          if (cfg_now[CHUNK_BITS * k + b][0] && priority_of(CHUNK_BITS * k + b) < 20) line.word_zero = CHUNK_BITS * k + b;
          if (cfg_now[CHUNK_BITS * k + 224 + b][0] && priority_of(CHUNK_BITS * k + 224 + b) < 20) line.word_seven = CHUNK_BITS * k + 224 + b;
        end
        if (found == 4 && line.word_zero >= 0 && line.word_seven >= 0) begin
          line.best.sort() with (priority_of(item) * IDS + item);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The pending enabled IDs of a core, best first
    static function void ranked_ids(int core, ref int ids [$]);
      ids.delete();
      for (int k = 0; k < CHUNKS; k++) begin
        for (int b = 0; b < CHUNK_BITS; b++) begin
          if (pend[core][k][b] && enable_mask[k][b]) ids.push_back(CHUNK_BITS * k + b);
        end
      end
      ids.sort() with (priority_of(item) * IDS + item);
    endfunction

    static function bit has_enabled_pending(int core, int except_chunk);
      for (int k = 0; k < CHUNKS; k++) begin
        if (k != except_chunk && (pend[core][k] & enable_mask[k]) != '0) return 1'b1;
      end
      return 1'b0;
    endfunction

    static function int table_index(logic [ADDR_W-1:0] address);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (address[ADDR_W-1:10] == core_base[c][ADDR_W-1:10]) begin
          return c * CHUNKS + int'(address[9:5]);
        end
      end
      return -1;
    endfunction

    static function int cfg_index(logic [ADDR_W-1:0] address);
      if (address[ADDR_W-1:13] == cfg_base[ADDR_W-1:13]) begin
        return int'(address[12:5]);
      end
      return -1;
    endfunction

    static function void use_configuration(bit keep_old);
      for (int id = 0; id < IDS; id++) begin
        cfg_old[id] = keep_old ? cfg_now[id] : cfg_mem[id / 32][8 * (id % 32) +: 8];
        cfg_now[id] = cfg_mem[id / 32][8 * (id % 32) +: 8];
      end
      refresh_masks();
    endfunction

    static function void refresh_masks();
      for (int k = 0; k < CHUNKS; k++) begin
        for (int b = 0; b < CHUNK_BITS; b++) begin
          enable_mask[k][b] = cfg_now[CHUNK_BITS * k + b][0];
        end
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        stale[c] = 1'b1;
      end
    endfunction

    static function void model_from_memory();
      for (int c = 0; c < NUM_CORES; c++) begin
        for (int k = 0; k < CHUNKS; k++) begin
          pend[c][k] = table_mem[c * CHUNKS + k];
          unsure[c][k] = '0;
          taken[c][k] = '0;
          fresh[c][k] = '0;
          diverged[c][k] = '0;
        end
        for (int id = 0; id < IDS; id++) begin
          last_set[c][id] = LONG_AGO;
          last_clear[c][id] = LONG_AGO;
          last_accept[c][id] = LONG_AGO;
        end
        stale[c] = 1'b1;
      end
    endfunction

    // A message taken at the south edge in this cycle
    static function void model_message(logic [31:0] word);
      int core;
      int id;
      int k;
      int b;
      messages++;
      if (word[31] || word[23:13] != '0) begin
        dropped++;
        return;
      end
      core = int'(word[29:24]);
      id = int'(word[12:0]);
      k = id / CHUNK_BITS;
      b = id % CHUNK_BITS;
      stale[core] = 1'b1;
      if (!word[30]) begin
        fresh[core][k][b] = !pend[core][k][b] && !unsure[core][k][b] && cycle - last_clear[core][id] > RACE_WINDOW;
        unsure[core][k][b] = cycle - last_accept[core][id] <= SET_AFTER_ACCEPT;
        pend[core][k][b] = 1'b1;
        taken[core][k][b] = 1'b0;
        last_set[core][id] = cycle;
      end else begin
        pend[core][k][b] = 1'b0;
        unsure[core][k][b] = 1'b0;
        last_clear[core][id] = cycle;
      end
    endfunction

    // An accept sampled by the engine at cycle when
    static function void model_accept(int core, int id, int level, int when);
      int k = id / CHUNK_BITS;
      int b = id % CHUNK_BITS;
      accepts++;
      stale[core] = 1'b1;
      if (!offer_config_ok(id, level)) begin
        fail($sformatf("core %0d accepted ID %0d at priority %0d, which the configuration does not enable at that priority", core, id, level));
      end
      if (unsure[core][k][b]) begin
        last_accept[core][id] = when;
        return;
      end
      if (pend[core][k][b]) begin
        if (!fresh[core][k][b] && when - last_set[core][id] <= RACE_WINDOW) begin
          unsure[core][k][b] = 1'b1;
        end
        pend[core][k][b] = 1'b0;
        taken[core][k][b] = 1'b1;
      end else if (taken[core][k][b]) begin
        fail($sformatf("core %0d accepted ID %0d twice without a set between (first at cycle %0d)", core, id, last_accept[core][id]));
      end else if (when - last_clear[core][id] > RACE_WINDOW) begin
        fail($sformatf("core %0d accepted ID %0d, which was not pending", core, id));
      end
      last_accept[core][id] = when;
    endfunction

    // A fill answered with an error: pending bits that memory held for the chunk may be lost
    static function void fill_failed(int index);
      int core = index / CHUNKS;
      int k = index % CHUNKS;
      unsure[core][k] |= table_mem[index] & pend[core][k];
      diverged[core][k] |= table_mem[index];
      stale[core] = 1'b1;
    endfunction

    // A write answered with an error: the line stays clean with data that memory does not hold
    static function void write_failed(int index, beat_t data);
      int core = index / CHUNKS;
      int k = index % CHUNKS;
      unsure[core][k] |= table_mem[index] ^ data;
      diverged[core][k] |= table_mem[index] ^ data;
      stale[core] = 1'b1;
    endfunction

    // A configuration read answered with an error leaves its 32 IDs disabled
    static function void cfg_word_failed(int word);
      for (int j = 0; j < 32; j++) begin
        cfg_now[32 * word + j] = 8'h00;
      end
      refresh_masks();
    endfunction

    static function void registers_changed(int grace);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (offer_allowed(c)) begin
          quiet_from[c] = NEVER;
        end else if (quiet_from[c] == NEVER) begin
          quiet_from[c] = cycle + grace;
        end
      end
    endfunction

    static function void refresh_best(int core);
      beat_t candidates;
      best_valid[core] = 1'b0;
      best_id[core] = 0;
      best_priority[core] = 64;
      chunks_pending[core] = 0;
      for (int k = 0; k < CHUNKS; k++) begin
        if ((pend[core][k] | unsure[core][k]) != '0) begin
          chunks_pending[core]++;
        end
        candidates = pend[core][k] & ~unsure[core][k] & enable_mask[k];
        if (candidates != '0) begin
          for (int b = 0; b < CHUNK_BITS; b++) begin
            if (candidates[b] && better(priority_of(CHUNK_BITS * k + b), CHUNK_BITS * k + b, best_priority[core], best_id[core])) begin
              best_valid[core] = 1'b1;
              best_id[core] = CHUNK_BITS * k + b;
              best_priority[core] = priority_of(CHUNK_BITS * k + b);
            end
          end
        end
      end
      stale[core] = 1'b0;
    endfunction

    static function string offer_text(offer_t offer);
      if (!offer[OFFER_W-1]) begin
        return "no offer";
      end
      return $sformatf("ID %0d priority %0d", offer[ID_W-1:0], offer[OFFER_W-2:ID_W]);
    endfunction

    static function string best_text(int core);
      if (!best_valid[core]) begin
        return "no offer";
      end
      return $sformatf("ID %0d priority %0d", best_id[core], best_priority[core]);
    endfunction

    // Empty when the offer seen is the one the core must have once the engine has settled. With resolve set, IDs
    // whose state was left open by a race take the state that the offer shows.
    static function string settled_verdict(int core, offer_t seen, bit resolve);
      bit exact;
      int id;
      int level;
      int k;
      int b;
      if (stale[core]) begin
        refresh_best(core);
      end
      if (!offer_allowed(core)) begin
        return seen[OFFER_W-1] ? $sformatf("core %0d is not enabled or is asleep, yet is offered %s", core, offer_text(seen)) : "";
      end
      exact = chunks_pending[core] <= LINES_PER_CORE;
      if (!seen[OFFER_W-1]) begin
        if (best_valid[core]) begin
          return $sformatf("core %0d: expected %s, saw no offer (%0d chunks pending, memory holds the bit: %0d)", core, best_text(core),
                           chunks_pending[core], table_mem[core * CHUNKS + best_id[core] / CHUNK_BITS][best_id[core] % CHUNK_BITS]);
        end
        if (resolve) begin
          resolve_better(core, 0, -1);
        end
        return "";
      end
      id = int'(seen[ID_W-1:0]);
      level = int'(seen[OFFER_W-2:ID_W]);
      k = id / CHUNK_BITS;
      b = id % CHUNK_BITS;
      if (!(pend[core][k][b] || unsure[core][k][b]) || !cfg_now[id][0] || priority_of(id) != level) begin
        return $sformatf("core %0d: expected %s, saw %s, which is not pending and enabled at that priority", core, best_text(core), offer_text(seen));
      end
      if (!unsure[core][k][b]) begin
        if (exact ? (best_id[core] != id) : (best_priority[core] != level)) begin
          return $sformatf("core %0d: expected %s, saw %s (%0d chunks pending)", core, best_text(core), offer_text(seen), chunks_pending[core]);
        end
      end else if (best_valid[core] && !(exact ? better(level, id, best_priority[core], best_id[core]) : level <= best_priority[core])) begin
        return $sformatf("core %0d: expected %s, saw %s", core, best_text(core), offer_text(seen));
      end
      if (resolve) begin
        if (unsure[core][k][b]) begin
          unsure[core][k][b] = 1'b0;
          pend[core][k][b] = 1'b1;
        end
        if (exact) begin
          resolve_better(core, level, id);
        end
        stale[core] = 1'b1;
      end
      return "";
    endfunction

    // Open IDs that would beat the offer seen are clear
    static function void resolve_better(int core, int level, int id);
      for (int k = 0; k < CHUNKS; k++) begin
        if ((unsure[core][k] & enable_mask[k]) != '0) begin
          for (int b = 0; b < CHUNK_BITS; b++) begin
            if (unsure[core][k][b] && enable_mask[k][b] && (id < 0 || better(priority_of(CHUNK_BITS * k + b), CHUNK_BITS * k + b, level, id))) begin
              unsure[core][k][b] = 1'b0;
              pend[core][k][b] = 1'b0;
            end
          end
        end
      end
      stale[core] = 1'b1;
    endfunction

    // Empty when a valid offer seen in this cycle may stand
    static function string offer_verdict(int core, offer_t seen);
      int id = int'(seen[ID_W-1:0]);
      int level = int'(seen[OFFER_W-2:ID_W]);
      int k = id / CHUNK_BITS;
      int b = id % CHUNK_BITS;
      if (cycle >= quiet_from[core]) begin
        return $sformatf("core %0d is offered %s while the engine, its table or the core is disabled or asleep", core, offer_text(seen));
      end
      if (!offer_config_ok(id, level)) begin
        return $sformatf("core %0d is offered %s, which the configuration does not enable at that priority", core, offer_text(seen));
      end
      if (pend[core][k][b] || unsure[core][k][b]) begin
        return "";
      end
      if (cycle - last_clear[core][id] <= RACE_WINDOW || cycle - last_accept[core][id] <= OFFER_AFTER_ACCEPT) begin
        return "";
      end
      if (taken[core][k][b]) begin
        return $sformatf("core %0d is offered %s again after accepting it at cycle %0d", core, offer_text(seen), last_accept[core][id]);
      end
      return $sformatf("core %0d is offered %s, which is not pending", core, offer_text(seen));
    endfunction

    // Memory against the model after a flush. Open IDs take the state that memory shows.
    static function int compare_memory(int core, bit report);
      beat_t wrong;
      int count = 0;
      for (int k = 0; k < CHUNKS; k++) begin
        wrong = (table_mem[core * CHUNKS + k] ^ pend[core][k]) & ~unsure[core][k] & ~diverged[core][k];
        if (wrong != '0) begin
          for (int b = 0; b < CHUNK_BITS; b++) begin
            if (wrong[b]) begin
              count++;
              if (report && count <= 4) begin
                fail($sformatf("memory of core %0d, ID %0d: expected %0d, memory holds %0d", core, CHUNK_BITS * k + b, pend[core][k][b], table_mem[core * CHUNKS + k][b]));
              end
            end
          end
        end
      end
      if (report && count > 4) begin
        fail($sformatf("memory of core %0d: %0d IDs differ from the model in all", core, count));
      end
      return count;
    endfunction

    static function void adopt_memory(int core);
      for (int k = 0; k < CHUNKS; k++) begin
        pend[core][k] = (pend[core][k] & ~unsure[core][k]) | (table_mem[core * CHUNKS + k] & unsure[core][k]);
        unsure[core][k] = diverged[core][k];
      end
      stale[core] = 1'b1;
    endfunction

  endclass

  function automatic int table_index(logic [ADDR_W-1:0] address);
    return reference::table_index(address);
  endfunction

  function automatic int cfg_index(logic [ADDR_W-1:0] address);
    return reference::cfg_index(address);
  endfunction

  // A loader read ID is {00, slot[3], 11, slot[2:0]}, and no partition uses slot codes 24 to 31
  function automatic bit loader_id(logic [AXI_ID_W-1:0] id);
    return id[4:3] == 2'b11;
  endfunction

  function automatic void use_configuration(bit keep_old);
    reference::use_configuration(keep_old);
  endfunction

  function automatic void refresh_masks();
    reference::refresh_masks();
  endfunction

  function automatic void model_from_memory();
    reference::model_from_memory();
  endfunction

  function automatic void model_message(logic [31:0] word);
    reference::model_message(word);
  endfunction

  function automatic void model_accept(int core, int id, int level, int when);
    reference::model_accept(core, id, level, when);
  endfunction

  function automatic void fill_failed(int index);
    reference::fill_failed(index);
  endfunction

  function automatic void write_failed(int index, beat_t data);
    reference::write_failed(index, data);
  endfunction

  function automatic void cfg_word_failed(int word);
    reference::cfg_word_failed(word);
  endfunction

  function automatic void registers_changed(int grace);
    reference::registers_changed(grace);
  endfunction

  function automatic void refresh_best(int core);
    reference::refresh_best(core);
  endfunction

  function automatic string offer_text(offer_t offer);
    return reference::offer_text(offer);
  endfunction

  function automatic string best_text(int core);
    return reference::best_text(core);
  endfunction

  function automatic string settled_verdict(int core, offer_t seen, bit resolve);
    return reference::settled_verdict(core, seen, resolve);
  endfunction

  function automatic void resolve_better(int core, int level, int id);
    reference::resolve_better(core, level, id);
  endfunction

  function automatic string offer_verdict(int core, offer_t seen);
    return reference::offer_verdict(core, seen);
  endfunction

  function automatic int compare_memory(int core, bit report);
    return reference::compare_memory(core, report);
  endfunction

  function automatic void adopt_memory(int core);
    reference::adopt_memory(core);
  endfunction

  function automatic int random_id(int chunk, int priority_low = 0, int priority_high = 63);
    return reference::random_id(chunk, priority_low, priority_high);
  endfunction

  function automatic void choose_working_sets();
    reference::choose_working_sets();
  endfunction

  function automatic bit find_sweep_line(int core, int first_chunk, output sweep_line_t line);
    return reference::find_sweep_line(core, first_chunk, line);
  endfunction

  function automatic bit has_enabled_pending(int core, int except_chunk = -1);
    return reference::has_enabled_pending(core, except_chunk);
  endfunction

endpackage
