// Wait buffer for messages and accepts to lines under fill, replayed in order per line.
module ipte_part_waitbuf
  import ipte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,          // end of memory BIST

  input  logic                      append,
  input  logic [1:0]                append_kind,
  input  logic [LINE_W-1:0]         append_line,
  input  logic [LCORE_W-1:0]        append_core,
  input  logic [ID_W-1:0]           append_id,
  output logic                      full,

  input  logic [LINES-1:0]          line_filling,
  input  logic [LINES-1:0]          line_blocked,   // read-modify-write in flight or victim reserved

  output logic                      replay_valid,
  output logic [1:0]                replay_kind,
  output logic [LINE_W-1:0]         replay_line,
  output logic [LCORE_W-1:0]        replay_core,
  output logic [ID_W-1:0]           replay_id,
  input  logic                      replay_take,

  output logic [LINES-1:0]          waiting_lines,
  output logic [CORES_PER_PART-1:0] core_waiting
);

  localparam int IDX_W = $clog2(WAIT_DEPTH);

  logic [WAIT_DEPTH-1:0] entry_valid;
  logic [1:0]            entry_kind [WAIT_DEPTH];
  logic [LINE_W-1:0]     entry_line [WAIT_DEPTH];
  logic [LCORE_W-1:0]    entry_core [WAIT_DEPTH];
  logic [ID_W-1:0]       entry_id   [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] entry_older [WAIT_DEPTH];   // older entries of the same line
  logic [WAIT_DEPTH-1:0] eligible;
  logic [WAIT_DEPTH-1:0] taken;
  logic [WAIT_DEPTH-1:0] after_last;        // entries after the last replay
  logic [WAIT_DEPTH-1:0] eligible_after;
  logic [WAIT_DEPTH-1:0] pick;              // one-hot, entry 0 when none is eligible
  logic [IDX_W-1:0]      replay_index;
  logic [IDX_W-1:0]      replay_last;
  logic [IDX_W-1:0]      free_index;
  logic                  free_found;

  // ELIGIBILITY
  always_comb begin
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      eligible[e] = entry_valid[e]
                 && !line_filling[entry_line[e]]
                 && !line_blocked[entry_line[e]]
                 && (entry_older[e] & entry_valid) == '0;
    end
  end

  // Replay in turn from the entry after the last one. The pick is one-hot and masked, since the replay feeds the
  // pending SRAM's address in the same cycle.
  assign after_last     = ~((WAIT_DEPTH'(2) << replay_last) - WAIT_DEPTH'(1));
  assign eligible_after = eligible & after_last;
  assign pick           = (eligible_after != '0) ? eligible_after & (~eligible_after + WAIT_DEPTH'(1))
                        : (eligible != '0)       ? eligible & (~eligible + WAIT_DEPTH'(1))
                        : WAIT_DEPTH'(1);
  assign replay_valid   = eligible != '0;

  always_comb begin
    replay_index = '0;
    replay_kind  = '0;
    replay_line  = '0;
    replay_core  = '0;
    replay_id    = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      if (pick[e]) begin
        replay_index = replay_index | IDX_W'(e);
        replay_kind  = replay_kind | entry_kind[e];
        replay_line  = replay_line | entry_line[e];
        replay_core  = replay_core | entry_core[e];
        replay_id    = replay_id | entry_id[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      replay_last <= '0;
    end else if (replay_take) begin
      replay_last <= replay_index;
    end
  end

  assign taken = replay_take ? pick : '0;

  // FREE ENTRY
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int e = WAIT_DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_found = 1'b1;
        free_index = IDX_W'(e);
      end
    end
  end

  assign full = !free_found;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid & ~taken;
      if (append) begin
        entry_valid[free_index] <= 1'b1;
      end
    end
  end

  // A replayed entry is removed from the older sets, so a reused entry is never taken for it
  always_ff @(posedge clk) begin
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      entry_older[e] <= entry_older[e] & ~taken;
    end
    if (append) begin
      entry_kind[free_index] <= append_kind;
      entry_line[free_index] <= append_line;
      entry_core[free_index] <= append_core;
      entry_id[free_index]   <= append_id;
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        entry_older[free_index][e] <= entry_valid[e] && !taken[e] && entry_line[e] == append_line;
      end
    end
  end

  always_comb begin
    waiting_lines = '0;
    core_waiting  = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      if (entry_valid[e]) begin
        waiting_lines[entry_line[e]] = 1'b1;
        core_waiting[entry_core[e]]  = 1'b1;
      end
    end
  end

endmodule
