// Writeback buffer, write slots and the write-through walk over dirty lines.
module ipte_part_writeback
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,            // end of memory BIST
  input  logic                              scan_en,

  // EVICTION OF A DIRTY VICTIM
  input  logic                              evict_valid,      // victim read granted in this cycle
  input  logic [LCORE_W-1:0]                evict_core,
  input  logic [CHUNK_W-1:0]                evict_chunk,
  input  logic [LINE_W-1:0]                 evict_line,

  // WRITE-THROUGH WALK
  input  logic [CORES_PER_PART-1:0]         flush_wt,
  output logic [CORES_PER_PART-1:0]         write_through,    // flush_wt registered
  input  logic [LINES-1:0]                  line_valid,
  input  logic [LINES-1:0]                  line_filling,
  input  logic [LINES-1:0][CHUNK_W-1:0]     line_tag,
  input  logic [LINES-1:0]                  line_dirty,
  input  logic [LINES-1:0]                  line_wpend,
  input  logic [LINES-1:0]                  line_blocked,     // busy or reserved as a victim
  output logic                              walk_req,
  output logic [LINE_W-1:0]                 walk_line,
  input  logic                              walk_grant,
  output logic                              resources,        // write slot and buffer free

  // READ DATA
  input  logic [DATA_W-1:0]                 sram_rdata,

  // WRITE SLOTS
  output logic [WRITE_SLOTS-1:0]            wslot_valid,
  output logic [WRITE_SLOTS*LCORE_W-1:0]    wslot_core,
  output logic [WRITE_SLOTS*CHUNK_W-1:0]    wslot_chunk,
  output logic                              wresp_valid,
  output logic [SLOT_W-1:0]                 wresp_slot,
  output logic [LINE_W-1:0]                 wresp_line,
  output logic [CHUNK_W-1:0]                wresp_chunk,
  output logic [CORES_PER_PART-1:0]         core_writing,

  // PINS
  output logic                              wb_valid,
  input  logic                              wb_ready,
  output logic [LCORE_W-1:0]                wb_core,
  output logic [CHUNK_W-1:0]                wb_chunk,
  output logic [SLOT_W-1:0]                 wb_slot,
  output logic [DATA_W-1:0]                 wb_data,
  input  logic                              wb_resp_valid,
  input  logic [SLOT_W-1:0]                 wb_resp_slot
);

  localparam int L = LINES_PER_CORE;

  logic [CORES_PER_PART-1:0] flush_wt_q;
  logic [LINE_W-1:0]         slot_line [WRITE_SLOTS];
  logic                      slot_found;
  logic [SLOT_W-1:0]         slot_index;
  logic                      load_pending;
  logic                      alloc;
  logic [LCORE_W-1:0]        alloc_core;
  logic [CHUNK_W-1:0]        alloc_chunk;
  logic [LINE_W-1:0]         alloc_line;
  logic                      head_clk;
  logic                      second_clk;
  logic                      pop;
  logic                      to_head;
  logic                      to_second;
  logic                      head_load;
  logic                      second_valid;
  logic [LCORE_W-1:0]        second_core;
  logic [CHUNK_W-1:0]        second_chunk;
  logic [SLOT_W-1:0]         second_slot;
  logic [DATA_W-1:0]         second_data;
  logic [LCORE_W-1:0]        load_core;
  logic [CHUNK_W-1:0]        load_chunk;
  logic [SLOT_W-1:0]         load_slot;
  logic [LCORE_W-1:0]        walk_core;
  logic [WAY_W-1:0]          walk_way;
  logic                      walk_eligible;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_wt_q  <= '0;
      wresp_valid <= 1'b0;
    end else begin
      flush_wt_q  <= flush_wt;
      wresp_valid <= wb_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_resp_valid) begin
      wresp_slot <= wb_resp_slot;
    end
  end

  // WRITE SLOT ALLOCATION
  // A slot answered in this cycle may be taken at once
  always_comb begin
    slot_found = 1'b0;
    slot_index = '0;
    for (int s = WRITE_SLOTS - 1; s >= 0; s--) begin
      if (!wslot_valid[s] || (wresp_valid && wresp_slot == SLOT_W'(s))) begin
        slot_found = 1'b1;
        slot_index = SLOT_W'(s);
      end
    end
  end

  assign resources = slot_found && !load_pending && !second_valid;

  assign alloc       = evict_valid || walk_grant;
  assign alloc_core  = evict_valid ? evict_core : walk_core;
  assign alloc_chunk = evict_valid ? evict_chunk : line_tag[walk_line];
  assign alloc_line  = evict_valid ? evict_line : walk_line;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wslot_valid <= '0;
    end else begin
      if (wresp_valid) begin
        wslot_valid[wresp_slot] <= 1'b0;
      end
      if (alloc) begin
        wslot_valid[slot_index] <= 1'b1;
      end
    end
  end

  // Written slot by slot with constant slices: a variable part-select write reads back from Yosys
  // as a shift with a negative offset, which Verilator evaluates wrongly.
  always_ff @(posedge clk) begin
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      if (alloc && slot_index == SLOT_W'(s)) begin
        wslot_core[s*LCORE_W +: LCORE_W]  <= alloc_core;
        wslot_chunk[s*CHUNK_W +: CHUNK_W] <= alloc_chunk;
      end
    end
    if (alloc) begin
      slot_line[slot_index] <= alloc_line;
    end
  end

  assign write_through = flush_wt_q;
  assign wresp_line    = slot_line[wresp_slot];
  assign wresp_chunk = wslot_chunk[wresp_slot*CHUNK_W +: CHUNK_W];

  always_comb begin
    core_writing = '0;
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      if (wslot_valid[s]) begin
        core_writing[wslot_core[s*LCORE_W +: LCORE_W]] = 1'b1;
      end
    end
  end

  // WRITEBACK BUFFER
  // Two entries, loaded in the cycle after the victim read from the SRAM output. The second entry lets the next
  // victim be read while the head still waits for wb_ready, whose round trip through the top takes several cycles.
  assign pop       = wb_valid && wb_ready;
  assign to_head   = load_pending && (!wb_valid || (pop && !second_valid));
  assign to_second = load_pending && !to_head;
  assign head_load = to_head || (pop && second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_pending <= 1'b0;
      wb_valid     <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      load_pending <= alloc;
      wb_valid     <= head_load || (wb_valid && !pop);
      second_valid <= to_second || (second_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      load_core  <= alloc_core;
      load_chunk <= alloc_chunk;
      load_slot  <= slot_index;
    end
    if (to_head) begin
      wb_core  <= load_core;
      wb_chunk <= load_chunk;
      wb_slot  <= load_slot;
    end else if (pop && second_valid) begin
      wb_core  <= second_core;
      wb_chunk <= second_chunk;
      wb_slot  <= second_slot;
    end
    if (to_second) begin
      second_core  <= load_core;
      second_chunk <= load_chunk;
      second_slot  <= load_slot;
    end
  end

  ipte_icg u_head_icg (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  ipte_icg u_second_icg (
    .clk       (clk),
    .enable    (to_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    wb_data <= to_head ? sram_rdata : second_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= sram_rdata;
  end

  // WRITE-THROUGH WALK
  // One line a cycle in order. A dirty line of a write-through core holds the walk until it is read.
  assign walk_line     = LINE_W'(int'(walk_core) * L) + LINE_W'(walk_way);
  assign walk_eligible = flush_wt_q[walk_core]
                      && line_valid[walk_line]
                      && !line_filling[walk_line]
                      && line_dirty[walk_line]
                      && !line_wpend[walk_line]
                      && !line_blocked[walk_line];
  assign walk_req      = walk_eligible && resources;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      walk_core <= '0;
      walk_way  <= '0;
    end else if (!walk_eligible || walk_grant) begin
      if (walk_way == WAY_W'(L - 1)) begin
        walk_way  <= '0;
        walk_core <= walk_core + 1'b1;
      end else begin
        walk_way <= walk_way + 1'b1;
      end
    end
  end

endmodule
