// Line scanner: copies a flagged line and finds its best enabled pending ID, 32 IDs a cycle.
module ipte_part_scanner
  import ipte_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,          // end of memory BIST
  input  logic                            scan_en,
  input  logic                            cfg_busy,

  // LINE STATE
  input  logic [LINES-1:0]                line_valid,
  input  logic [LINES-1:0]                line_filling,
  input  logic [LINES-1:0]                line_flag,
  input  logic [LINES-1:0]                line_urgent,
  input  logic [LINES-1:0]                line_blocked,
  input  logic [LINES-1:0]                line_reserved,  // victim of a miss, to be evicted
  input  logic [LINES-1:0][CHUNK_W-1:0]   line_tag,

  // COPY READ
  output logic                            copy_req,
  output logic [LINE_W-1:0]               copy_line,
  input  logic                            copy_grant,
  input  logic                            copy_load,      // copy read data on the SRAM output
  input  logic [DATA_W-1:0]               sram_rdata,

  // LINE WRITE OF A READ-MODIFY-WRITE, AND ITS SUMMARY UPDATE IN THE NEXT CYCLE
  input  logic                            apply_valid,
  input  logic [LINE_W-1:0]               apply_line,
  input  logic [DATA_W-1:0]               write_data,
  input  logic                            update_valid,
  input  logic [LINE_W-1:0]               update_line,
  input  logic                            update_set,
  input  logic [BIT_W-1:0]                update_bit,
  input  logic                            update_enabled, // a set of an enabled ID
  input  logic [PRIO_W-1:0]               update_prio,
  output logic                            update_covered, // a running scan will give the summary

  input  logic                            commit_valid,
  input  logic [LINE_W-1:0]               commit_line,

  // CONFIGURATION READS
  output logic                            scan_read,
  output logic [CFG_ADDR_W-1:0]           scan_addr,
  input  logic                            scan_granted,
  input  logic                            cfg_taken,      // a load or a set's byte read has the SRAMs
  input  logic [DATA_W-1:0]               raw_word,       // configuration words one cycle after the read

  // EVENTS TO THE LINE TABLE
  output logic                            start_valid,
  output logic [LINE_W-1:0]               start_line,
  output logic                            end_valid,
  output logic [LINE_W-1:0]               end_line,
  output logic                            end_hit,
  output logic [PRIO_W-1:0]               end_prio,
  output logic [BIT_W-1:0]                end_bit,
  input  logic                            end_ready,
  output logic                            reflag_valid,
  output logic [LINE_W-1:0]               reflag_line,
  output logic [LINES-1:0]                line_scanning
);

  localparam int WORDS = CHUNK_BITS / 32;
  localparam int L     = LINES_PER_CORE;

  // LINE PICK
  // Cores take turns, so that a core whose lines were flagged by fills is served while other cores keep
  // accepting. Within a core the line that holds back its offer goes first.
  logic [LINES-1:0]                     pick_eligible;
  logic [LINES-1:0]                     pick_urgent;
  logic [CORES_PER_PART-1:0]            core_eligible;
  logic [CORES_PER_PART-1:0][WAY_W-1:0] core_way;
  logic [LCORE_W-1:0]                   core_ptr;
  logic [CORES_PER_PART-1:0][WAY_W-1:0] way_ptr;
  logic                                 pick_found;
  logic [LCORE_W-1:0]                   pick_core;
  logic [WAY_W-1:0]                     pick_way;
  logic                                 cand_valid;
  logic [LINE_W-1:0]                    cand_line;
  logic [LCORE_W-1:0]                   cand_core;
  logic [WAY_W-1:0]                     cand_way;
  logic                                 start;

  // First set bit at or after start, wrapping around
  function automatic logic [3:0] first_from(input logic [7:0] vector, input logic [2:0] start_at);
    logic [3:0] result;
    result = '0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        result = {1'b1, 3'(i)};
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (vector[i] && 3'(i) >= start_at) begin
        result = {1'b1, 3'(i)};
      end
    end
    return result;
  endfunction

  function automatic logic better(input logic [PRIO_W-1:0] prio_a, input logic [BIT_W-1:0] bit_a,
                                  input logic [PRIO_W-1:0] prio_b, input logic [BIT_W-1:0] bit_b);
    return prio_a < prio_b || (prio_a == prio_b && bit_a < bit_b);
  endfunction

  // A victim waiting for its eviction is passed over, which keeps the scanner from stalling on it
  assign pick_eligible = line_flag & line_valid & ~line_filling & ~line_reserved;
  assign pick_urgent   = pick_eligible & line_urgent;

  always_comb begin
    for (int c = 0; c < CORES_PER_PART; c++) begin
      logic [7:0] any_lines;
      logic [7:0] urgent_lines;
      logic [3:0] any_pick;
      logic [3:0] urgent_pick;
      any_lines             = '0;
      urgent_lines          = '0;
      any_lines[L-1:0]      = pick_eligible[c*L +: L];
      urgent_lines[L-1:0]   = pick_urgent[c*L +: L];
      any_pick              = first_from(any_lines, 3'(way_ptr[c]));
      urgent_pick           = first_from(urgent_lines, 3'(way_ptr[c]));
      core_eligible[c]      = any_pick[3];
      core_way[c]           = urgent_pick[3] ? WAY_W'(urgent_pick[2:0]) : WAY_W'(any_pick[2:0]);
    end
  end

  always_comb begin
    logic [3:0] core_pick;
    core_pick  = first_from(core_eligible, core_ptr);
    pick_found = core_pick[3];
    pick_core  = core_pick[2:0];
    pick_way   = core_way[pick_core];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= pick_found && !start;
    end
  end

  always_ff @(posedge clk) begin
    cand_line <= LINE_W'(int'(pick_core) * L) + LINE_W'(pick_way);
    cand_core <= pick_core;
    cand_way  <= pick_way;
  end

  // ISSUE STATE
  logic                  issue_active;
  logic [LINE_W-1:0]     issue_line;
  logic [CHUNK_W-1:0]    issue_chunk;
  logic                  issue_par;
  logic [2:0]            issue_word;
  logic [DATA_W-1:0]     copy_q;
  logic                  copy_clk;
  logic                  copy_update;

  // ACCUMULATORS, ONE PER SCAN IN FLIGHT
  logic [1:0]            acc_active;
  logic [1:0]            acc_done;
  logic [LINE_W-1:0]     acc_line [2];
  logic [1:0]            acc_hit;
  logic [PRIO_W-1:0]     acc_prio [2];
  logic [BIT_W-1:0]      acc_bit [2];

  // PIPELINE
  logic                  s0_valid;
  logic                  s0_par;
  logic [2:0]            s0_word;
  logic                  s1_valid;
  logic                  s1_par;
  logic [2:0]            s1_word;
  logic [15:0]           s1_hit;          // best of each pair of IDs
  logic [PRIO_W-1:0]     s1_prio [16];
  logic [15:0]           s1_odd;
  logic                  s2_valid;
  logic                  s2_par;
  logic [2:0]            s2_word;
  logic [3:0]            s2_hit;
  logic [PRIO_W-1:0]     s2_prio [4];
  logic [2:0]            s2_index [4];
  logic                  s3_valid;
  logic                  s3_par;
  logic [2:0]            s3_word;
  logic                  s3_hit;
  logic [PRIO_W-1:0]     s3_prio;
  logic [4:0]            s3_index;

  // UPDATE CHECKS
  logic [1:0]            acc_match;
  logic [1:0]            kill;
  logic [1:0]            restart;
  logic [1:0]            abort;
  logic [1:0]            in_flight;
  logic [1:0]            commit_hit;
  logic                  next_par;
  logic                  end_par;

  assign next_par = !issue_par;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      acc_match[p]  = update_valid && acc_active[p] && acc_line[p] == update_line;
      in_flight[p]  = (s0_valid && s0_par == 1'(p) && s0_word == update_bit[7:5])
                   || (s1_valid && s1_par == 1'(p) && s1_word == update_bit[7:5])
                   || (s2_valid && s2_par == 1'(p) && s2_word == update_bit[7:5])
                   || (s3_valid && s3_par == 1'(p) && s3_word == update_bit[7:5]);
      // A clear of the running best, or of an ID already on its way to it, voids the scan
      kill[p]       = acc_match[p] && !update_set
                   && ((acc_hit[p] && acc_bit[p] == update_bit) || in_flight[p]);
      commit_hit[p] = commit_valid && acc_active[p] && acc_line[p] == commit_line;
      // An eviction or a configuration load ends the scan, even one that a clear would restart
      restart[p]    = kill[p] && issue_active && issue_par == 1'(p) && !commit_hit[p] && !cfg_busy;
      abort[p]      = (kill[p] && !restart[p]) || commit_hit[p] || (cfg_busy && acc_active[p]);
    end
  end

  assign update_covered = (acc_match[0] && !abort[0]) || (acc_match[1] && !abort[1]);

  always_comb begin
    reflag_valid = 1'b0;
    reflag_line  = '0;
    for (int p = 0; p < 2; p++) begin
      if (kill[p] && !restart[p]) begin
        reflag_valid = 1'b1;
        reflag_line  = acc_line[p];
      end
    end
  end

  // START
  // The next copy may be read while the last word of the previous line is issued, but only in a
  // cycle that the word is sure to get the configuration SRAMs. No scan starts in the cycle of a
  // summary update, which may restart the scan that is issuing.
  assign copy_line = cand_line;
  assign copy_req  = cand_valid
                  && line_flag[cand_line]
                  && line_valid[cand_line]
                  && !line_filling[cand_line]
                  && !line_blocked[cand_line]
                  && !cfg_busy
                  && !update_valid
                  && !acc_active[next_par]
                  && (!issue_active || (issue_word == 3'(WORDS - 1) && !cfg_taken));
  assign start       = copy_req && copy_grant;
  assign start_valid = start;
  assign start_line  = cand_line;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      core_ptr <= '0;
      way_ptr  <= '0;
    end else if (start) begin
      core_ptr <= cand_core + 1'b1;
      if (cand_way == WAY_W'(L - 1)) begin
        way_ptr[cand_core] <= '0;
      end else begin
        way_ptr[cand_core] <= cand_way + 1'b1;
      end
    end
  end

  // ISSUE
  assign scan_read = issue_active && !cfg_busy;
  assign scan_addr = {issue_chunk, issue_word};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_active <= 1'b0;
      issue_par    <= 1'b0;
      issue_word   <= '0;
    end else begin
      if (scan_granted) begin
        issue_word <= issue_word + 1'b1;
        if (issue_word == 3'(WORDS - 1)) begin
          issue_active <= 1'b0;
        end
      end
      if ((restart[0] && issue_par == 1'b0) || (restart[1] && issue_par == 1'b1)) begin
        issue_word   <= '0;
        issue_active <= 1'b1;
      end else if ((abort[0] && issue_par == 1'b0) || (abort[1] && issue_par == 1'b1)) begin
        issue_active <= 1'b0;
      end
      if (start) begin
        issue_active <= 1'b1;
        issue_par    <= next_par;
        issue_word   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_line  <= cand_line;
      issue_chunk <= line_tag[cand_line];
    end
  end

  // LINE COPY
  assign copy_update = apply_valid && apply_line == issue_line && !copy_load;

  ipte_icg u_copy_icg (
    .clk       (clk),
    .enable    (copy_load | copy_update),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_q <= copy_load ? sram_rdata : write_data;
  end

  // STAGE 0: WORD IN THE SRAM
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= scan_granted && !kill[issue_par] && !abort[issue_par];
      s1_valid <= s0_valid && !kill[s0_par] && !abort[s0_par];
      s2_valid <= s1_valid && !kill[s1_par] && !abort[s1_par];
      s3_valid <= s2_valid && !kill[s2_par] && !abort[s2_par];
    end
  end

  always_ff @(posedge clk) begin
    s0_par  <= issue_par;
    s0_word <= issue_word;
    s1_par  <= s0_par;
    s1_word <= s0_word;
    s2_par  <= s1_par;
    s2_word <= s1_word;
    s3_par  <= s2_par;
    s3_word <= s2_word;
  end

  // PAIRS OF IDS, FROM THE SRAM OUTPUT
  // Taken straight from the SRAM output, so each later stage has two compares
  always_ff @(posedge clk) begin
    logic [31:0] pend;
    pend = copy_q[32*s0_word +: 32];
    for (int k = 0; k < 16; k++) begin
      logic h0;
      logic h1;
      h0 = pend[2*k] && raw_word[16*k];
      h1 = pend[2*k+1] && raw_word[16*k+8];
      if (h0 && (!h1 || raw_word[16*k+2 +: PRIO_W] <= raw_word[16*k+10 +: PRIO_W])) begin
        s1_hit[k]  <= 1'b1;
        s1_prio[k] <= raw_word[16*k+2 +: PRIO_W];
        s1_odd[k]  <= 1'b0;
      end else begin
        s1_hit[k]  <= h1;
        s1_prio[k] <= raw_word[16*k+10 +: PRIO_W];
        s1_odd[k]  <= 1'b1;
      end
    end
  end

  // STAGE 1: BEST OF EACH GROUP OF EIGHT IDS
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      logic              hit;
      logic [PRIO_W-1:0] prio;
      logic [2:0]        index;
      logic [1:0]        hit_b;
      logic [PRIO_W-1:0] prio_b [2];
      logic [2:0]        index_b [2];
      for (int k = 0; k < 2; k++) begin
        logic [3:0] a;
        logic [3:0] b;
        a = 4'(4*g + 2*k);
        b = 4'(4*g + 2*k + 1);
        if (s1_hit[a] && (!s1_hit[b] || s1_prio[a] <= s1_prio[b])) begin
          hit_b[k]   = 1'b1;
          prio_b[k]  = s1_prio[a];
          index_b[k] = {1'(k), 1'b0, s1_odd[a]};
        end else begin
          hit_b[k]   = s1_hit[b];
          prio_b[k]  = s1_prio[b];
          index_b[k] = {1'(k), 1'b1, s1_odd[b]};
        end
      end
      if (hit_b[0] && (!hit_b[1] || prio_b[0] <= prio_b[1])) begin
        hit   = 1'b1;
        prio  = prio_b[0];
        index = index_b[0];
      end else begin
        hit   = hit_b[1];
        prio  = prio_b[1];
        index = index_b[1];
      end
      s2_hit[g]   <= hit;
      s2_prio[g]  <= prio;
      s2_index[g] <= index;
    end
  end

  // STAGE 2: BEST OF THE WORD
  always_ff @(posedge clk) begin
    logic             hit_a [2];
    logic [PRIO_W-1:0] prio_a [2];
    logic [4:0]       index_a [2];
    for (int k = 0; k < 2; k++) begin
      if (s2_hit[2*k] && (!s2_hit[2*k+1] || s2_prio[2*k] <= s2_prio[2*k+1])) begin
        hit_a[k]   = 1'b1;
        prio_a[k]  = s2_prio[2*k];
        index_a[k] = {2'(2*k), s2_index[2*k]};
      end else begin
        hit_a[k]   = s2_hit[2*k+1];
        prio_a[k]  = s2_prio[2*k+1];
        index_a[k] = {2'(2*k + 1), s2_index[2*k+1]};
      end
    end
    if (hit_a[0] && (!hit_a[1] || prio_a[0] <= prio_a[1])) begin
      s3_hit   <= 1'b1;
      s3_prio  <= prio_a[0];
      s3_index <= index_a[0];
    end else begin
      s3_hit   <= hit_a[1];
      s3_prio  <= prio_a[1];
      s3_index <= index_a[1];
    end
  end

  // STAGE 3: FOLD INTO THE ACCUMULATOR
  logic [BIT_W-1:0] s3_bit;

  assign s3_bit = {s3_word, s3_index};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      acc_active <= '0;
      acc_done   <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (abort[p] || (end_valid && end_ready && end_par == 1'(p))) begin
          acc_active[p] <= 1'b0;
          acc_done[p]   <= 1'b0;
        end else if (s3_valid && s3_par == 1'(p) && s3_word == 3'(WORDS - 1) && !kill[p]) begin
          acc_done[p] <= 1'b1;
        end
      end
      if (start) begin
        acc_active[next_par] <= 1'b1;
        acc_done[next_par]   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic             hit;
      logic [PRIO_W-1:0] prio;
      logic [BIT_W-1:0] bit_index;
      hit       = acc_hit[p];
      prio      = acc_prio[p];
      bit_index = acc_bit[p];
      if (s3_valid && s3_par == 1'(p) && s3_hit && (!hit || better(s3_prio, s3_bit, prio, bit_index))) begin
        hit       = 1'b1;
        prio      = s3_prio;
        bit_index = s3_bit;
      end
      if (acc_match[p] && update_set && update_enabled && (!hit || better(update_prio, update_bit, prio, bit_index))) begin
        hit       = 1'b1;
        prio      = update_prio;
        bit_index = update_bit;
      end
      if (restart[p] || (start && next_par == 1'(p))) begin
        hit = 1'b0;
      end
      acc_hit[p]  <= hit;
      acc_prio[p] <= prio;
      acc_bit[p]  <= bit_index;
    end
    if (start) begin
      acc_line[next_par] <= cand_line;
    end
  end

  // SUMMARY WRITE
  assign end_par   = !(acc_done[0] && !abort[0]);
  assign end_valid = acc_done[end_par] && !abort[end_par];
  assign end_line  = acc_line[end_par];
  assign end_hit   = acc_hit[end_par];
  assign end_prio  = acc_prio[end_par];
  assign end_bit   = acc_bit[end_par];

  always_comb begin
    line_scanning = '0;
    for (int p = 0; p < 2; p++) begin
      if (acc_active[p]) begin
        line_scanning[acc_line[p]] = 1'b1;
      end
    end
  end

endmodule
