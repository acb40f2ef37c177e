// Line table: tags, line state and line summaries of the pending cache, and the offer epochs.
module ipte_part_lines
  import ipte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,            // end of memory BIST
  input  logic                              cfg_done,         // configuration load ended

  // READ-MODIFY-WRITE: LINE WRITE, THEN SUMMARY UPDATE IN THE NEXT CYCLE
  input  logic                              apply_valid,
  input  logic [LINE_W-1:0]                 apply_line,
  input  logic                              update_valid,
  input  logic [LINE_W-1:0]                 update_line,
  input  logic [LCORE_W-1:0]                update_core,
  input  logic [1:0]                        update_kind,
  input  logic [BIT_W-1:0]                  update_bit,
  input  logic                              update_enabled,   // a set of an enabled ID, configuration stable
  input  logic [PRIO_W-1:0]                 update_prio,
  input  logic                              update_zero,
  input  logic                              update_covered,   // a running scan gives the summary

  // FILL WRITE
  input  logic                              fill_valid,
  input  logic [LINE_W-1:0]                 fill_line,
  input  logic [LCORE_W-1:0]                fill_core,
  input  logic                              fill_op_valid,
  input  logic [1:0]                        fill_kind,
  input  logic                              fill_done,        // the cycle after the fill write
  input  logic [LINE_W-1:0]                 fill_done_line,
  input  logic                              fill_done_zero,

  // ALLOCATION OF A VICTIM
  input  logic                              commit_valid,
  input  logic [LINE_W-1:0]                 commit_line,
  input  logic [CHUNK_W-1:0]                commit_chunk,

  // SCANNER
  input  logic                              start_valid,
  input  logic [LINE_W-1:0]                 start_line,
  input  logic                              end_valid,
  input  logic [LINE_W-1:0]                 end_line,
  input  logic                              end_hit,
  input  logic [PRIO_W-1:0]                 end_prio,
  input  logic [BIT_W-1:0]                  end_bit,
  output logic                              end_ready,
  input  logic                              reflag_valid,
  input  logic [LINE_W-1:0]                 reflag_line,

  // WRITEBACKS
  input  logic                              walk_valid,
  input  logic [LINE_W-1:0]                 walk_line,
  input  logic                              wresp_valid,
  input  logic [LINE_W-1:0]                 wresp_line,
  input  logic [CHUNK_W-1:0]                wresp_chunk,

  // STATE
  output logic [LINES-1:0]                  line_valid,
  output logic [LINES-1:0]                  line_filling,
  output logic [LINES-1:0][CHUNK_W-1:0]     line_tag,
  output logic [LINES-1:0]                  line_dirty,
  output logic [LINES-1:0]                  line_wpend,
  output logic [LINES-1:0]                  line_pend,
  output logic [LINES-1:0]                  line_flag,
  output logic [LINES-1:0]                  line_urgent,
  output logic [LINES-1:0]                  line_sum_hit,
  output logic [LINES-1:0][PRIO_W-1:0]      line_sum_prio,
  output logic [LINES-1:0][BIT_W-1:0]       line_sum_bit,
  output logic [LINES-1:0]                  line_sum_valid,   // cleared when the best is removed or the configuration changes
  output logic [CORES_PER_PART-1:0]         epoch,
  output logic [CORES_PER_PART-1:0]         hold,
  output logic [CORES_PER_PART-1:0]         core_dirty
);

  localparam int L = LINES_PER_CORE;
  localparam logic [1:0] KIND_SET    = 2'd0;
  localparam logic [1:0] KIND_ACCEPT = 2'd2;

  logic              update_set;
  logic              update_sum_valid;
  logic              update_sum_hit;
  logic [PRIO_W-1:0] update_sum_prio;
  logic [BIT_W-1:0]  update_sum_bit;
  logic              clear_best;
  logic              set_better;
  logic              end_write;
  logic              sum_write_hit;
  logic [PRIO_W-1:0] sum_write_prio;
  logic [BIT_W-1:0]  sum_write_bit;

  // SUMMARY OF THE UPDATED LINE
  // Taken in the cycle of the line write, as it will stand after that cycle, so the summary stage
  // compares registers. No other update of that line can fall into that cycle.
  assign update_set = update_kind == KIND_SET;

  always_ff @(posedge clk) begin
    if (apply_valid) begin
      if (end_write && end_line == apply_line) begin
        update_sum_valid <= !cfg_done;
        update_sum_hit   <= end_hit && !cfg_done;
        update_sum_prio  <= end_prio;
        update_sum_bit   <= end_bit;
      end else begin
        update_sum_valid <= line_sum_valid[apply_line] && !cfg_done;
        update_sum_hit   <= line_sum_hit[apply_line] && !cfg_done;
        update_sum_prio  <= line_sum_prio[apply_line];
        update_sum_bit   <= line_sum_bit[apply_line];
      end
    end
  end

  // A clear or accept of the best ID voids the summary until the line is rescanned, and a set
  // leaves a void summary alone because the rescan will see it
  assign clear_best = !update_set && update_sum_hit && update_sum_bit == update_bit;
  assign set_better = update_set && update_enabled && update_sum_valid
                   && (!update_sum_hit
                       || update_prio < update_sum_prio
                       || (update_prio == update_sum_prio && update_bit < update_sum_bit));

  // A scan result waits for the summary port, and an update in that cycle goes into it as well
  assign end_ready = !update_valid;
  assign end_write = end_valid && end_ready;

  assign sum_write_hit  = update_valid ? 1'b1 : end_hit;
  assign sum_write_prio = update_valid ? update_prio : end_prio;
  assign sum_write_bit  = update_valid ? update_bit : end_bit;

  // LINE STATE
  always_ff @(posedge clk) begin
    logic [LINE_W-1:0] index;
    logic              a;
    logic              u;
    logic              f;
    logic              v;
    logic              e;
    logic              w;
    logic              q;
    logic              z;
    if (!rst_n || clear) begin
      line_valid     <= '0;
      line_filling   <= '0;
      line_dirty     <= '0;
      line_wpend     <= '0;
      line_pend      <= '0;
      line_flag      <= '0;
      line_urgent    <= '0;
      line_sum_hit   <= '0;
      line_sum_valid <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        index = LINE_W'(i);
        a     = apply_valid && apply_line == index;
        u     = update_valid && update_line == index;
        f     = fill_valid && fill_line == index;
        v     = commit_valid && commit_line == index;
        e     = end_write && end_line == index;
        w     = walk_valid && walk_line == index;
        z     = fill_done && fill_done_line == index;
        q     = wresp_valid && wresp_line == index && line_valid[i] && !line_filling[i]
                && line_tag[i] == wresp_chunk;

        // allocation and fill
        if (v) begin
          line_valid[i]   <= 1'b1;
          line_filling[i] <= 1'b1;
        end else if (f) begin
          line_filling[i] <= 1'b0;
        end

        // dirty and write outstanding
        if (a || (f && fill_op_valid)) begin
          line_dirty[i] <= 1'b1;
        end else if (w || v) begin
          line_dirty[i] <= 1'b0;
        end
        if (w) begin
          line_wpend[i] <= 1'b1;
        end else if (q || v) begin
          line_wpend[i] <= 1'b0;
        end

        // any bit pending, known the cycle after the write
        if (u) begin
          line_pend[i] <= !update_zero;
        end else if (z) begin
          line_pend[i] <= !fill_done_zero;
        end else if (v) begin
          line_pend[i] <= 1'b0;
        end

        // summary holding a pending enabled ID
        if (v || f || cfg_done) begin
          line_sum_hit[i] <= 1'b0;
        end else if (u) begin
          if (update_zero || clear_best) begin
            line_sum_hit[i] <= 1'b0;
          end else if (set_better) begin
            line_sum_hit[i] <= 1'b1;
          end
        end else if (e) begin
          line_sum_hit[i] <= sum_write_hit;
        end

        // summary valid, possibly empty
        if (cfg_done) begin
          line_sum_valid[i] <= 1'b0;
        end else if (f || e || (u && update_zero)) begin
          line_sum_valid[i] <= 1'b1;
        end else if (u && clear_best) begin
          line_sum_valid[i] <= 1'b0;
        end

        // best removed, offer of the core held
        if (v || f || e) begin
          line_urgent[i] <= 1'b0;
        end else if (u) begin
          if (update_zero) begin
            line_urgent[i] <= 1'b0;
          end else if (clear_best) begin
            line_urgent[i] <= 1'b1;
          end
        end

        // rescan wanted
        // A configuration load that ends with the fill write leaves the summary void, so the line is
        // scanned even when it holds nothing
        if (v) begin
          line_flag[i] <= 1'b0;
        end else if (cfg_done && line_valid[i] && !line_filling[i]) begin
          line_flag[i] <= 1'b1;
        end else if (z) begin
          line_flag[i] <= !fill_done_zero || !line_sum_valid[i];
        end else if (u && update_zero) begin
          line_flag[i] <= 1'b0;
        end else if ((u && clear_best && !update_covered) || (reflag_valid && reflag_line == index)) begin
          line_flag[i] <= 1'b1;
        end else if (start_valid && start_line == index) begin
          line_flag[i] <= 1'b0;
        end
      end
    end
  end

  // TAGS AND SUMMARY DATA
  always_ff @(posedge clk) begin
    logic [LINE_W-1:0] index;
    for (int i = 0; i < LINES; i++) begin
      index = LINE_W'(i);
      if (commit_valid && commit_line == index) begin
        line_tag[i] <= commit_chunk;
      end
      if ((update_valid && update_line == index && set_better) || (end_write && end_line == index)) begin
        line_sum_prio[i] <= sum_write_prio;
        line_sum_bit[i]  <= sum_write_bit;
      end
    end
  end

  // EPOCHS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      for (int c = 0; c < CORES_PER_PART; c++) begin
        if ((update_valid && update_kind == KIND_ACCEPT && update_core == LCORE_W'(c))
            || (fill_valid && fill_op_valid && fill_kind == KIND_ACCEPT && fill_core == LCORE_W'(c))) begin
          epoch[c] <= !epoch[c];
        end
      end
    end
  end

  // PER CORE
  always_comb begin
    for (int c = 0; c < CORES_PER_PART; c++) begin
      hold[c]       = |line_urgent[c*L +: L];
      core_dirty[c] = |line_dirty[c*L +: L];
    end
  end

endmodule
