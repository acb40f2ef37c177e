// Spill vectors of evicted chunks that hold pending bits, and the walk that fills them back.
module ipte_part_spill
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,            // end of memory BIST

  input  logic [CORES_PER_PART-1:0]         cpu_enable,
  input  logic                              cfg_done,         // configuration load ended

  // EVICTIONS AND ALLOCATIONS
  input  logic                              commit_valid,
  input  logic [LCORE_W-1:0]                commit_core,
  input  logic [CHUNK_W-1:0]                commit_chunk,
  input  logic [CHUNK_W-1:0]                commit_old_tag,
  input  logic                              commit_spill,
  input  logic [1:0]                        commit_spill_state,
  input  logic [PRIO_W-1:0]                 commit_spill_prio,

  // FILL-BACK REQUEST
  output logic                              fb_valid,
  output logic [LCORE_W-1:0]                fb_core,
  output logic [CHUNK_W-1:0]                fb_chunk,
  output logic [PRIO_W:0]                   fb_prio,          // 0 unknown, 64 nothing enabled
  input  logic                              fb_take,
  input  logic                              fb_stale          // dropped as cached, so the mark is removed
);

  localparam int ENTRIES = CORES_PER_PART * CHUNKS;
  localparam int IDX_W   = LCORE_W + CHUNK_W;

  // Entry state: 00 not spilled, 01 priority unknown, 10 nothing enabled pending, 11 priority known
  localparam logic [1:0] SPILL_NONE    = 2'b00;
  localparam logic [1:0] SPILL_UNKNOWN = 2'b01;

  logic [1:0]                entry_state [ENTRIES];
  logic [PRIO_W-1:0]         entry_prio  [ENTRIES];
  logic [CORES_PER_PART-1:0] enable_q;
  logic [CORES_PER_PART-1:0] enable_rise;
  logic [IDX_W-1:0]          new_index;
  logic [IDX_W-1:0]          spill_index;
  logic [IDX_W-1:0]          walk_ptr;

  // BOUNDARY REGISTER AND EDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q    <= '0;
      enable_rise <= '0;
    end else begin
      enable_q    <= cpu_enable;
      enable_rise <= cpu_enable & ~enable_q;
    end
  end

  // WALK
  // One entry a cycle. A spilled chunk is offered to the miss engine, which decides on the lines.
  logic [1:0]        read_state;
  logic [PRIO_W-1:0] read_prio;

  assign read_state = entry_state[walk_ptr];
  assign read_prio  = entry_prio[walk_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      walk_ptr <= '0;
      fb_valid <= 1'b0;
    end else if (fb_valid) begin
      if (fb_take) begin
        fb_valid <= 1'b0;
      end
    end else begin
      walk_ptr <= walk_ptr + 1'b1;
      fb_valid <= read_state != SPILL_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!fb_valid) begin
      fb_core  <= walk_ptr[IDX_W-1:CHUNK_W];
      fb_chunk <= walk_ptr[CHUNK_W-1:0];
      case (read_state)
        2'b01:   fb_prio <= '0;
        2'b10:   fb_prio <= (PRIO_W+1)'(64);
        default: fb_prio <= {1'b0, read_prio};
      endcase
    end
  end

  // ENTRY UPDATES
  assign new_index   = {commit_core, commit_chunk};
  assign spill_index = {commit_core, commit_old_tag};

  always_ff @(posedge clk) begin
    logic [IDX_W-1:0] index;
    if (!rst_n || clear) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[e] <= SPILL_NONE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        index = IDX_W'(e);
        if ((commit_valid || fb_stale) && index == new_index) begin
          entry_state[e] <= SPILL_NONE;
        end else if (commit_valid && commit_spill && index == spill_index) begin
          entry_state[e] <= commit_spill_state;
        end else if (enable_rise[e / CHUNKS] || (cfg_done && entry_state[e] != SPILL_NONE)) begin
          entry_state[e] <= SPILL_UNKNOWN;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (commit_valid && commit_spill && IDX_W'(e) == spill_index) begin
        entry_prio[e] <= commit_spill_prio;
      end
    end
  end

endmodule
