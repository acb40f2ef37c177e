// Pending-cache partition serving eight cores.
module ipte_part
  import ipte_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,      // synchronised by the top

  // MESSAGES
  input  logic                             msg_valid,
  input  logic [PMSG_W-1:0]                msg_data,        // {clear, core[2:0], id[12:0]}
  output logic                             msg_credit,      // one pulse per queue entry freed

  // FILL READ REQUESTS
  output logic                             rd_valid,
  input  logic                             rd_ready,
  output logic [LCORE_W-1:0]               rd_core,
  output logic [CHUNK_W-1:0]               rd_chunk,
  output logic [SLOT_W-1:0]                rd_slot,

  // FILL AND CONFIGURATION DATA
  input  logic                             fill_valid,      // read data for this partition
  input  logic [SLOT_W-1:0]                fill_slot,
  input  logic                             fill_err,
  input  logic [DATA_W-1:0]                fill_data,       // shared with configuration data
  input  logic                             fill_cfg_valid,  // configuration word on fill_data
  input  logic [CFG_ADDR_W-1:0]            fill_cfg_addr,
  input  logic                             fill_cfg_busy,   // configuration load in progress

  // WRITEBACKS
  output logic                             wb_valid,
  input  logic                             wb_ready,
  output logic [LCORE_W-1:0]               wb_core,
  output logic [CHUNK_W-1:0]               wb_chunk,
  output logic [SLOT_W-1:0]                wb_slot,
  output logic [DATA_W-1:0]                wb_data,
  input  logic                             wb_resp_valid,   // write response for this partition
  input  logic [SLOT_W-1:0]                wb_resp_slot,

  // OFFERS
  input  logic [CORES_PER_PART-1:0]        cpu_enable,      // core's table enabled
  output logic [CORES_PER_PART*OFFER_W-1:0] cpu_offer,
  output logic [CORES_PER_PART-1:0]        cpu_epoch,

  // ACCEPTS
  input  logic [CORES_PER_PART-1:0]        acc_valid,
  input  logic [CORES_PER_PART*ID_W-1:0]   acc_id,

  // FLUSH
  input  logic [CORES_PER_PART-1:0]        flush_wt,        // write-through
  output logic [CORES_PER_PART-1:0]        flush_clean,     // nothing dirty, queued or outstanding

  // MEMORY BIST
  input  logic                             bist_start,
  output logic                             bist_busy,
  output logic                             bist_done,
  output logic [4:0]                       bist_fail,       // {cfg3, cfg2, cfg1, cfg0, pending}

  // SCAN
  input  logic                             scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]      scan_in,
  output logic [PART_SCAN_CHAINS-1:0]      scan_out
);

  localparam int L = LINES_PER_CORE;

  // Internal operation of a read-modify-write
  localparam logic [1:0] KIND_SET    = 2'd0;
  localparam logic [1:0] KIND_CLEAR  = 2'd1;
  localparam logic [1:0] KIND_ACCEPT = 2'd2;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // RESET
  // The pin is registered once, then copied for each group of units. The copies are kept, because synthesis
  // would otherwise merge registers that share an input, so each can be placed beside its own group.
  localparam int RESET_COPIES = 8;

  logic                    rst_pin_n;
  logic [RESET_COPIES-1:0] rst_copy_n;
  logic                    rst_front_n;                     // queue, accepts, wait buffer, pipeline
  logic                    rst_miss_n;
  logic                    rst_writeback_n;
  logic                    rst_scanner_n;
  logic                    rst_lines_n;
  logic                    rst_spill_n;
  logic                    rst_resolver_n;
  logic                    rst_bist_n;

  always_ff @(posedge core_clk) rst_pin_n <= core_rst_n;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_reset
    logic copy_n;

    (* keep *)
    always_ff @(posedge core_clk) copy_n <= rst_pin_n;

    assign rst_copy_n[k] = copy_n;
  end

  assign {rst_bist_n, rst_resolver_n, rst_spill_n, rst_lines_n,
          rst_scanner_n, rst_writeback_n, rst_miss_n, rst_front_n} = rst_copy_n;

  // BOUNDARY REGISTERS
  logic                  fill_arrive;
  logic [SLOT_W-1:0]     fill_arrive_slot;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_write_addr;
  logic                  cfg_busy;
  logic                  cfg_busy_prev;
  logic                  cfg_done;

  always_ff @(posedge core_clk) begin
    if (!rst_front_n) begin
      fill_arrive   <= 1'b0;
      cfg_write     <= 1'b0;
      cfg_busy      <= 1'b0;
      cfg_busy_prev <= 1'b0;
    end else begin
      fill_arrive   <= fill_valid;
      cfg_write     <= fill_cfg_valid;
      cfg_busy      <= fill_cfg_busy;
      cfg_busy_prev <= cfg_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_valid) begin
      fill_arrive_slot <= fill_slot;
    end
    if (fill_cfg_valid) begin
      cfg_write_addr <= fill_cfg_addr;
    end
  end

  assign cfg_done = cfg_busy_prev && !cfg_busy;

  // SIGNALS BETWEEN UNITS
  logic [LINES-1:0]                  line_valid;
  logic [LINES-1:0]                  line_filling;
  logic [LINES-1:0][CHUNK_W-1:0]     line_tag;
  logic [LINES-1:0]                  line_dirty;
  logic [LINES-1:0]                  line_wpend;
  logic [LINES-1:0]                  line_pend;
  logic [LINES-1:0]                  line_flag;
  logic [LINES-1:0]                  line_urgent;
  logic [LINES-1:0]                  line_sum_hit;
  logic [LINES-1:0][PRIO_W-1:0]      line_sum_prio;
  logic [LINES-1:0][BIT_W-1:0]       line_sum_bit;
  logic [LINES-1:0]                  line_sum_valid;
  logic [LINES-1:0]                  line_busy;
  logic [LINES-1:0]                  line_reserved;
  logic [LINES-1:0]                  line_blocked;
  logic [LINES-1:0]                  line_waiting;
  logic [LINES-1:0]                  line_scanning;
  logic [LINES-1:0]                  line_kept;       // not to be taken as a victim
  logic [CORES_PER_PART-1:0]         epoch;
  logic [CORES_PER_PART-1:0]         hold;
  logic [CORES_PER_PART-1:0]         offer_valid;
  logic [CORES_PER_PART*CHUNK_W-1:0] offer_chunk;
  logic                              commit_valid;   // line allocated, the cycle after the commit
  logic [LCORE_W-1:0]                commit_core;
  logic [CHUNK_W-1:0]                commit_chunk;

  logic                  bist_active;
  logic                  bist_clear;
  logic                  bist_pend_enable;
  logic                  bist_cfg_enable;
  logic                  bist_write;
  logic [CFG_ADDR_W-1:0] bist_addr;
  logic                  bist_flip;

  // MESSAGE QUEUE
  logic                      head_valid;
  logic [PMSG_W-1:0]         head_data;
  logic                      head_pop;
  logic [3:0]                queue_occupancy;
  logic [CORES_PER_PART-1:0] core_queued;

  ipte_part_queue u_queue (
    .clk         (core_clk),
    .rst_n       (rst_front_n),
    .msg_valid   (msg_valid),
    .msg_data    (msg_data),
    .msg_credit  (msg_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (head_pop),
    .occupancy   (queue_occupancy),
    .core_queued (core_queued)
  );

  // ACCEPTS
  logic                      acc_sel_valid;
  logic [LCORE_W-1:0]        acc_sel_core;
  logic [ID_W-1:0]           acc_sel_id;
  logic                      acc_take;
  logic                      head_after_accept;
  logic [CORES_PER_PART-1:0] acc_pending;
  logic                      head_clear;
  logic [LCORE_W-1:0]        head_core;
  logic [ID_W-1:0]           head_id;

  assign head_clear = head_data[PMSG_W-1];
  assign head_core  = head_data[ID_W +: LCORE_W];
  assign head_id    = head_data[ID_W-1:0];

  ipte_part_accepts u_accepts (
    .clk             (core_clk),
    .rst_n           (rst_front_n),
    .clear           (bist_clear),
    .acc_valid       (acc_valid),
    .acc_id          (acc_id),
    .queue_occupancy (queue_occupancy),
    .queue_pop       (head_pop),
    .sel_valid       (acc_sel_valid),
    .sel_core        (acc_sel_core),
    .sel_id          (acc_sel_id),
    .take            (acc_take),
    .query_core      (head_core),
    .query_chunk     (head_id[ID_W-1 -: CHUNK_W]),
    .query_hit       (head_after_accept),
    .pending         (acc_pending)
  );

  // LOOKUPS
  logic              head_hit;
  logic [LINE_W-1:0] head_line;
  logic              head_filling;
  logic              head_waiting;
  logic              head_blocked;
  logic              acc_hit;
  logic [LINE_W-1:0] acc_line;
  logic              acc_filling;
  logic              acc_waiting;
  logic              acc_blocked;

  ipte_part_lookup u_head_lookup (
    .core         (head_core),
    .chunk        (head_id[ID_W-1 -: CHUNK_W]),
    .line_valid   (line_valid),
    .line_tag     (line_tag),
    .line_filling (line_filling),
    .line_waiting (line_waiting),
    .line_blocked (line_blocked),
    .hit          (head_hit),
    .line         (head_line),
    .hit_filling  (head_filling),
    .hit_waiting  (head_waiting),
    .hit_blocked  (head_blocked)
  );

  ipte_part_lookup u_acc_lookup (
    .core         (acc_sel_core),
    .chunk        (acc_sel_id[ID_W-1 -: CHUNK_W]),
    .line_valid   (line_valid),
    .line_tag     (line_tag),
    .line_filling (line_filling),
    .line_waiting (line_waiting),
    .line_blocked (line_blocked),
    .hit          (acc_hit),
    .line         (acc_line),
    .hit_filling  (acc_filling),
    .hit_waiting  (acc_waiting),
    .hit_blocked  (acc_blocked)
  );

  // WAIT BUFFER
  logic                      wait_append;
  logic [1:0]                wait_append_kind;
  logic [LINE_W-1:0]         wait_append_line;
  logic [LCORE_W-1:0]        wait_append_core;
  logic [ID_W-1:0]           wait_append_id;
  logic                      wait_full;
  logic                      replay_valid;
  logic [1:0]                replay_kind;
  logic [LINE_W-1:0]         replay_line;
  logic [LCORE_W-1:0]        replay_core;
  logic [ID_W-1:0]           replay_id;
  logic                      replay_take;
  logic [CORES_PER_PART-1:0] core_waiting;

  ipte_part_waitbuf u_waitbuf (
    .clk           (core_clk),
    .rst_n         (rst_front_n),
    .clear         (bist_clear),
    .append        (wait_append),
    .append_kind   (wait_append_kind),
    .append_line   (wait_append_line),
    .append_core   (wait_append_core),
    .append_id     (wait_append_id),
    .full          (wait_full),
    .line_filling  (line_filling),
    .line_blocked  (line_blocked),
    .replay_valid  (replay_valid),
    .replay_kind   (replay_kind),
    .replay_line   (replay_line),
    .replay_core   (replay_core),
    .replay_id     (replay_id),
    .replay_take   (replay_take),
    .waiting_lines (line_waiting),
    .core_waiting  (core_waiting)
  );

  // DISPATCH OF THE QUEUE HEAD AND THE SELECTED ACCEPT
  logic head_ok;
  logic head_wait_req;
  logic head_miss_req;
  logic head_rmw_req;
  logic acc_ok;
  logic acc_wait_req;
  logic acc_miss_req;
  logic acc_rmw_req;
  logic acc_to_wait;
  logic head_to_wait;
  logic acc_to_miss;
  logic head_to_miss;
  logic fb_to_miss;
  logic acc_committing;
  logic head_committing;
  logic miss_idle;
  logic miss_open;
  logic fillback_allowed;
  logic fb_valid;
  logic [LCORE_W-1:0] fb_core;
  logic [CHUNK_W-1:0] fb_chunk;
  logic [PRIO_W:0]    fb_prio;
  logic               fb_stale;
  logic               fb_take;
  logic [CORES_PER_PART-1:0] write_through;

  // A message behind an eligible accept to its line waits, so the accept is applied first
  assign head_ok       = head_valid && !head_after_accept && !bist_active;
  assign head_wait_req = head_ok && head_hit && (head_filling || head_waiting);
  assign head_miss_req = head_ok && !head_hit;
  assign head_rmw_req  = head_ok && head_hit && !head_filling && !head_waiting && !head_blocked;

  assign acc_ok        = acc_sel_valid && !bist_active;
  assign acc_wait_req  = acc_ok && acc_hit && (acc_filling || acc_waiting);
  assign acc_miss_req  = acc_ok && !acc_hit;
  assign acc_rmw_req   = acc_ok && acc_hit && !acc_filling && !acc_waiting && !acc_blocked;

  // The line table takes a commit a cycle late, so a miss of the chunk just committed waits for that cycle
  assign acc_committing  = commit_valid && commit_core == acc_sel_core && commit_chunk == acc_sel_id[ID_W-1 -: CHUNK_W];
  assign head_committing = commit_valid && commit_core == head_core && commit_chunk == head_id[ID_W-1 -: CHUNK_W];

  assign acc_to_wait  = acc_wait_req && !wait_full;
  assign head_to_wait = head_wait_req && !wait_full && !acc_to_wait;
  assign acc_to_miss  = acc_miss_req && miss_open && !acc_committing;
  assign head_to_miss = head_miss_req && miss_open && !head_committing && !acc_to_miss;
  // A core in write-through gets no fill-backs, so that its flush can end; its spilled chunks wait
  assign fb_to_miss   = fb_valid && miss_idle && !acc_miss_req && !head_miss_req && fillback_allowed
                     && !bist_active && !write_through[fb_core];
  assign fb_take      = fb_to_miss || (fb_valid && write_through[fb_core]);

  assign wait_append      = acc_to_wait || head_to_wait;
  assign wait_append_kind = acc_to_wait ? KIND_ACCEPT : (head_clear ? KIND_CLEAR : KIND_SET);
  assign wait_append_line = acc_to_wait ? acc_line : head_line;
  assign wait_append_core = acc_to_wait ? acc_sel_core : head_core;
  assign wait_append_id   = acc_to_wait ? acc_sel_id : head_id;

  // PENDING SRAM ARBITRATION
  // The fill write goes ahead of the completing read-modify-write, so a returning fill needs no
  // second 256-bit register. The waiting write keeps its data in place for a cycle.
  logic               fill_write;
  logic [LINE_W-1:0]  fill_line;
  logic [LCORE_W-1:0] fill_core;
  logic               fill_op_valid;
  logic [1:0]         fill_kind;
  logic [BIT_W-1:0]   fill_bit;
  logic               slot_fill;
  logic               apply;
  logic               miss_victim_req;
  logic [LINE_W-1:0]  miss_victim_line;
  logic               miss_victim_grant;
  logic               walk_req;
  logic [LINE_W-1:0]  walk_line;
  logic               walk_grant;
  logic               walk_turn;
  logic               slot_victim;
  logic               slot_shared;
  logic               rmw_free;
  logic               msg_req;
  logic               acc_req;
  logic               copy_req;
  logic [LINE_W-1:0]  copy_line;
  logic               grant_msg;
  logic               grant_acc;
  logic               grant_copy;
  logic [1:0]         rr_ptr;

  logic               c2_valid;
  logic [LINE_W-1:0]  c2_line;
  logic [LCORE_W-1:0] c2_core;
  logic [1:0]         c2_kind;
  logic [ID_W-1:0]    c2_id;
  logic               c2_byte;       // a set whose configuration byte is read in this cycle
  logic               c3_valid;
  logic [LINE_W-1:0]  c3_line;
  logic [LCORE_W-1:0] c3_core;
  logic [1:0]         c3_kind;
  logic [BIT_W-1:0]   c3_bit;
  logic               c3_byte;
  logic               c4_valid;      // summary stage, the cycle after the line write
  logic [LINE_W-1:0]  c4_line;
  logic [LCORE_W-1:0] c4_core;
  logic [1:0]         c4_kind;
  logic [BIT_W-1:0]   c4_bit;
  logic               c4_byte;
  logic               c4_zero;
  logic               fill_done;     // the cycle after the fill write
  logic [LINE_W-1:0]  fill_done_line;
  logic               fill_done_zero;
  logic [DATA_W-1:0]  write_data;
  logic               rmw_zero;
  logic               fill_zero;

  assign slot_fill   = fill_write && !bist_active;
  assign apply       = c3_valid && !slot_fill;
  assign slot_victim = !slot_fill && !c3_valid && !bist_active && (miss_victim_req || walk_req);
  assign miss_victim_grant = slot_victim && miss_victim_req && !(walk_req && walk_turn);
  assign walk_grant  = slot_victim && walk_req && !miss_victim_grant;
  assign slot_shared = !slot_fill && !c3_valid && !bist_active && !miss_victim_req && !walk_req;
  assign rmw_free    = !c2_valid && !c3_valid;
  assign msg_req     = slot_shared && rmw_free && (replay_valid || head_rmw_req);
  assign acc_req     = slot_shared && rmw_free && acc_rmw_req;

  always_comb begin
    grant_msg  = 1'b0;
    grant_acc  = 1'b0;
    grant_copy = 1'b0;
    case (rr_ptr)
      2'd0: begin
        if (msg_req) grant_msg = 1'b1;
        else if (acc_req) grant_acc = 1'b1;
        else if (slot_shared && copy_req) grant_copy = 1'b1;
      end
      2'd1: begin
        if (acc_req) grant_acc = 1'b1;
        else if (slot_shared && copy_req) grant_copy = 1'b1;
        else if (msg_req) grant_msg = 1'b1;
      end
      default: begin
        if (slot_shared && copy_req) grant_copy = 1'b1;
        else if (msg_req) grant_msg = 1'b1;
        else if (acc_req) grant_acc = 1'b1;
      end
    endcase
  end

  // Evictions and the write-through walk alternate when both wait
  always_ff @(posedge core_clk) begin
    if (!rst_front_n) begin
      walk_turn <= 1'b0;
    end else if (walk_grant) begin
      walk_turn <= 1'b0;
    end else if (miss_victim_grant && walk_req) begin
      walk_turn <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_front_n) begin
      rr_ptr <= '0;
    end else if (grant_msg) begin
      rr_ptr <= 2'd1;
    end else if (grant_acc) begin
      rr_ptr <= 2'd2;
    end else if (grant_copy) begin
      rr_ptr <= 2'd0;
    end
  end

  assign replay_take = grant_msg && replay_valid;
  assign head_pop    = head_to_wait || head_to_miss || (grant_msg && !replay_valid);
  assign acc_take    = acc_to_wait || acc_to_miss || grant_acc;

  // READ-MODIFY-WRITE ISSUE
  logic [LINE_W-1:0]  rmw_line;
  logic [LCORE_W-1:0] rmw_core;
  logic [1:0]         rmw_kind;
  logic [ID_W-1:0]    rmw_id;
  logic               msg_byte_read;

  always_comb begin
    if (grant_acc) begin
      rmw_line = acc_line;
      rmw_core = acc_sel_core;
      rmw_kind = KIND_ACCEPT;
      rmw_id   = acc_sel_id;
    end else if (replay_valid) begin
      rmw_line = replay_line;
      rmw_core = replay_core;
      rmw_kind = replay_kind;
      rmw_id   = replay_id;
    end else begin
      rmw_line = head_line;
      rmw_core = head_core;
      rmw_kind = head_clear ? KIND_CLEAR : KIND_SET;
      rmw_id   = head_id;
    end
  end

  // The byte is read in the next cycle from registers, which keeps the grant off the
  // configuration SRAM pins. While a configuration load runs, a set leaves the summary alone.
  assign msg_byte_read = grant_msg && rmw_kind == KIND_SET && !cfg_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_front_n || bist_clear) begin
      c2_valid  <= 1'b0;
      c3_valid  <= 1'b0;
      c4_valid  <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= slot_fill;
      c2_valid <= grant_msg || grant_acc;
      c4_valid <= apply;
      if (c2_valid) begin
        c3_valid <= 1'b1;
      end else if (apply) begin
        c3_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_msg || grant_acc) begin
      c2_line <= rmw_line;
      c2_core <= rmw_core;
      c2_kind <= rmw_kind;
      c2_id   <= rmw_id;
      c2_byte <= msg_byte_read;
    end
    if (c2_valid) begin
      c3_line <= c2_line;
      c3_core <= c2_core;
      c3_kind <= c2_kind;
      c3_bit  <= c2_id[BIT_W-1:0];
      c3_byte <= c2_byte;
    end
    if (apply) begin
      c4_line <= c3_line;
      c4_core <= c3_core;
      c4_kind <= c3_kind;
      c4_bit  <= c3_bit;
      c4_byte <= c3_byte;
      c4_zero <= rmw_zero;
    end
    if (slot_fill) begin
      fill_done_line <= fill_line;
      fill_done_zero <= fill_zero;
    end
  end

  always_comb begin
    line_busy = '0;
    if (c2_valid) begin
      line_busy[c2_line] = 1'b1;
    end
    if (c3_valid) begin
      line_busy[c3_line] = 1'b1;
    end
    if (fill_done) begin
      line_busy[fill_done_line] = 1'b1;
    end
  end

  assign line_blocked = line_busy | line_reserved;

  // PENDING SRAM PORT
  logic              sram_enable;
  logic              sram_write;
  logic [5:0]        sram_addr;
  logic              write_fill;
  logic              op_valid;
  logic              op_set;
  logic [BIT_W-1:0]  op_bit;
  logic              load_rmw;
  logic              load_copy;
  logic [DATA_W-1:0] fill_q;
  logic [DATA_W-1:0] sram_rdata;
  logic [DATA_W-1:0] rmw_q;

  always_comb begin
    sram_enable = 1'b0;
    sram_write  = 1'b0;
    sram_addr   = 6'(rmw_line);
    write_fill  = 1'b0;
    op_valid    = 1'b0;
    op_set      = 1'b0;
    op_bit      = c3_bit;
    if (bist_active) begin
      sram_enable = bist_pend_enable;
      sram_write  = bist_write;
      sram_addr   = bist_addr[5:0];
    end else if (slot_fill) begin
      sram_enable = 1'b1;
      sram_write  = 1'b1;
      sram_addr   = 6'(fill_line);
      write_fill  = 1'b1;
      op_valid    = fill_op_valid;
      op_set      = fill_kind == KIND_SET;
      op_bit      = fill_bit;
    end else if (c3_valid) begin
      sram_enable = 1'b1;
      sram_write  = 1'b1;
      sram_addr   = 6'(c3_line);
      op_valid    = 1'b1;
      op_set      = c3_kind == KIND_SET;
    end else if (slot_victim) begin
      sram_enable = 1'b1;
      sram_addr   = miss_victim_grant ? 6'(miss_victim_line) : 6'(walk_line);
    end else if (grant_copy) begin
      sram_enable = 1'b1;
      sram_addr   = 6'(copy_line);
    end else if (grant_msg || grant_acc) begin
      sram_enable = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_front_n) begin
      load_rmw  <= 1'b0;
      load_copy <= 1'b0;
    end else begin
      load_rmw  <= grant_msg || grant_acc || (bist_active && bist_pend_enable && !bist_write);
      load_copy <= grant_copy;
    end
  end

  ipte_part_pend_data u_pend_data (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_cfg_valid (fill_cfg_valid),
    .fill_data      (fill_data),
    .fill_q         (fill_q),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_addr      (sram_addr),
    .write_fill     (write_fill),
    .op_valid       (op_valid),
    .op_set         (op_set),
    .op_bit         (op_bit),
    .bist_write     (bist_active),
    .bist_flip      (bist_flip),
    .load_rmw       (load_rmw),
    .sram_rdata     (sram_rdata),
    .rmw_q          (rmw_q),
    .write_data     (write_data)
  );

  // ZERO CHECKS
  // Each write source is checked from its own registers, so the check stays off the port select.
  // A set never leaves a line empty.
  logic [DATA_W-1:0] rmw_mask;
  logic [DATA_W-1:0] fill_mask;

  always_comb begin
    rmw_mask = '0;
    rmw_mask[c3_bit] = 1'b1;
    fill_mask = '0;
    fill_mask[fill_bit] = fill_op_valid;
  end

  assign rmw_zero  = c3_kind != KIND_SET && ~|(rmw_q & ~rmw_mask);
  assign fill_zero = !(fill_op_valid && fill_kind == KIND_SET) && ~|(fill_q & ~fill_mask);

  // CONFIGURATION STORE
  logic                  scan_read;
  logic [CFG_ADDR_W-1:0] scan_addr;
  logic                  scan_granted;
  logic [DATA_W-1:0]     cfg_word;
  logic [PRIO_W-1:0]     msg_prio;
  logic                  msg_enable;

  ipte_part_cfg_store u_cfg_store (
    .clk          (core_clk),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_write_addr),
    .fill_q       (fill_q),
    .msg_read     (c2_valid && c2_byte),
    .msg_id       (c2_id),
    .msg_prio     (msg_prio),
    .msg_enable   (msg_enable),
    .scan_read    (scan_read),
    .scan_addr    (scan_addr),
    .scan_granted (scan_granted),
    .raw_word     (cfg_word),
    .bist_active  (bist_active),
    .bist_enable  (bist_cfg_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_flip    (bist_flip)
  );

  // SUMMARY STAGE
  // The configuration byte of a set is read in the cycle after its line read and registered, so
  // the summary compare works from registers in the cycle after the line write.
  logic update_enabled;
  logic update_covered;

  assign update_enabled = c4_byte && msg_enable && !cfg_busy;

  // MISS ENGINE
  logic               miss_req_valid;
  logic [LCORE_W-1:0] miss_req_core;
  logic [CHUNK_W-1:0] miss_req_chunk;
  logic               miss_req_op_valid;
  logic [1:0]         miss_req_kind;
  logic [BIT_W-1:0]   miss_req_bit;
  logic               evict_valid;
  logic [LCORE_W-1:0] evict_core;
  logic [CHUNK_W-1:0] evict_chunk;
  logic [LINE_W-1:0]  evict_line;
  logic [LINE_W-1:0]  commit_line;
  logic [CHUNK_W-1:0] commit_old_tag;
  logic               commit_spill;
  logic [1:0]         commit_spill_state;
  logic [PRIO_W-1:0]  commit_spill_prio;
  logic               write_resources;
  logic [WRITE_SLOTS-1:0]         wslot_valid;
  logic [WRITE_SLOTS*LCORE_W-1:0] wslot_core;
  logic [WRITE_SLOTS*CHUNK_W-1:0] wslot_chunk;
  logic               wresp_valid;
  logic [SLOT_W-1:0]  wresp_slot;
  logic [LINE_W-1:0]  wresp_line;
  logic [CHUNK_W-1:0] wresp_chunk;
  logic [CORES_PER_PART-1:0] core_filling;
  logic [CORES_PER_PART-1:0] core_missing;
  logic [CORES_PER_PART-1:0] core_writing;
  logic [CORES_PER_PART-1:0] core_dirty;

  // A line whose best ID was removed holds back its core's offer until its rescan, so it is kept like a line
  // under scan. The scanner pauses during a configuration load, and the line may then go, so that no miss waits
  // for the load.
  assign line_kept = line_scanning | (line_urgent & {LINES{!cfg_busy}});

  always_comb begin
    miss_req_valid    = acc_to_miss || head_to_miss || fb_to_miss;
    miss_req_core     = fb_core;
    miss_req_chunk    = fb_chunk;
    miss_req_op_valid = 1'b0;
    miss_req_kind     = KIND_SET;
    miss_req_bit      = head_id[BIT_W-1:0];
    if (acc_to_miss) begin
      miss_req_core     = acc_sel_core;
      miss_req_chunk    = acc_sel_id[ID_W-1 -: CHUNK_W];
      miss_req_op_valid = 1'b1;
      miss_req_kind     = KIND_ACCEPT;
      miss_req_bit      = acc_sel_id[BIT_W-1:0];
    end else if (head_to_miss) begin
      miss_req_core     = head_core;
      miss_req_chunk    = head_id[ID_W-1 -: CHUNK_W];
      miss_req_op_valid = 1'b1;
      miss_req_kind     = head_clear ? KIND_CLEAR : KIND_SET;
    end
  end

  ipte_part_miss u_miss (
    .clk                (core_clk),
    .rst_n              (rst_miss_n),
    .clear              (bist_clear),
    .req_valid          (miss_req_valid),
    .req_core           (miss_req_core),
    .req_chunk          (miss_req_chunk),
    .req_op_valid       (miss_req_op_valid),
    .req_kind           (miss_req_kind),
    .req_bit            (miss_req_bit),
    .req_fillback       (fb_to_miss),
    .req_fillback_prio  (fb_prio),
    .idle               (miss_idle),
    .open               (miss_open),
    .fillback_allowed   (fillback_allowed),
    .fillback_stale     (fb_stale),
    .line_valid         (line_valid),
    .line_filling       (line_filling),
    .line_tag           (line_tag),
    .line_dirty         (line_dirty),
    .line_wpend         (line_wpend),
    .line_pend          (line_pend),
    .line_flag          (line_flag),
    .line_urgent        (line_urgent),
    .line_sum_hit       (line_sum_hit),
    .line_sum_valid     (line_sum_valid),
    .line_sum_prio      (line_sum_prio),
    .line_busy          (line_busy),
    .line_waiting       (line_waiting),
    .line_scanning      (line_kept),
    .offer_valid        (offer_valid),
    .offer_chunk        (offer_chunk),
    .line_reserved      (line_reserved),
    .write_resources    (write_resources),
    .victim_read_req    (miss_victim_req),
    .victim_read_line   (miss_victim_line),
    .victim_read_grant  (miss_victim_grant),
    .evict_valid        (evict_valid),
    .evict_core         (evict_core),
    .evict_chunk        (evict_chunk),
    .evict_line         (evict_line),
    .commit_valid       (commit_valid),
    .commit_core        (commit_core),
    .commit_line        (commit_line),
    .commit_chunk       (commit_chunk),
    .commit_old_tag     (commit_old_tag),
    .commit_spill       (commit_spill),
    .commit_spill_state (commit_spill_state),
    .commit_spill_prio  (commit_spill_prio),
    .wslot_valid        (wslot_valid),
    .wslot_core         (wslot_core),
    .wslot_chunk        (wslot_chunk),
    .wresp_valid        (wresp_valid),
    .wresp_slot         (wresp_slot),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_core            (rd_core),
    .rd_chunk           (rd_chunk),
    .rd_slot            (rd_slot),
    .fill_arrive        (fill_arrive),
    .fill_arrive_slot   (fill_arrive_slot),
    .fill_write         (fill_write),
    .fill_line          (fill_line),
    .fill_core          (fill_core),
    .fill_op_valid      (fill_op_valid),
    .fill_kind          (fill_kind),
    .fill_bit           (fill_bit),
    .core_filling       (core_filling),
    .core_missing       (core_missing)
  );

  // WRITEBACK
  ipte_part_writeback u_writeback (
    .clk           (core_clk),
    .rst_n         (rst_writeback_n),
    .clear         (bist_clear),
    .scan_en       (scan_en),
    .evict_valid   (evict_valid),
    .evict_core    (evict_core),
    .evict_chunk   (evict_chunk),
    .evict_line    (evict_line),
    .flush_wt      (flush_wt),
    .write_through (write_through),
    .line_valid    (line_valid),
    .line_filling  (line_filling),
    .line_tag      (line_tag),
    .line_dirty    (line_dirty),
    .line_wpend    (line_wpend),
    .line_blocked  (line_blocked),
    .walk_req      (walk_req),
    .walk_line     (walk_line),
    .walk_grant    (walk_grant),
    .resources     (write_resources),
    .sram_rdata    (sram_rdata),
    .wslot_valid   (wslot_valid),
    .wslot_core    (wslot_core),
    .wslot_chunk   (wslot_chunk),
    .wresp_valid   (wresp_valid),
    .wresp_slot    (wresp_slot),
    .wresp_line    (wresp_line),
    .wresp_chunk   (wresp_chunk),
    .core_writing  (core_writing),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_core       (wb_core),
    .wb_chunk      (wb_chunk),
    .wb_slot       (wb_slot),
    .wb_data       (wb_data),
    .wb_resp_valid (wb_resp_valid),
    .wb_resp_slot  (wb_resp_slot)
  );

  // LINE SCANNER
  logic               start_valid;
  logic [LINE_W-1:0]  start_line;
  logic               end_valid;
  logic [LINE_W-1:0]  end_line;
  logic               end_hit;
  logic [PRIO_W-1:0]  end_prio;
  logic [BIT_W-1:0]   end_bit;
  logic               end_ready;
  logic               reflag_valid;
  logic [LINE_W-1:0]  reflag_line;

  ipte_part_scanner u_scanner (
    .clk           (core_clk),
    .rst_n         (rst_scanner_n),
    .clear         (bist_clear),
    .scan_en       (scan_en),
    .cfg_busy      (cfg_busy),
    .line_valid    (line_valid),
    .line_filling  (line_filling),
    .line_flag     (line_flag),
    .line_urgent   (line_urgent),
    .line_blocked  (line_blocked),
    .line_reserved (line_reserved),
    .line_tag      (line_tag),
    .copy_req      (copy_req),
    .copy_line     (copy_line),
    .copy_grant    (grant_copy),
    .copy_load     (load_copy),
    .sram_rdata    (sram_rdata),
    .apply_valid   (apply),
    .apply_line    (c3_line),
    .write_data    (write_data),
    .update_valid  (c4_valid),
    .update_line   (c4_line),
    .update_set    (c4_kind == KIND_SET),
    .update_bit    (c4_bit),
    .update_enabled (update_enabled),
    .update_prio   (msg_prio),
    .update_covered (update_covered),
    .commit_valid  (commit_valid),
    .commit_line   (commit_line),
    .scan_read     (scan_read),
    .scan_addr     (scan_addr),
    .scan_granted  (scan_granted),
    .cfg_taken     ((c2_valid && c2_byte) || cfg_write),
    .raw_word      (cfg_word),
    .start_valid   (start_valid),
    .start_line    (start_line),
    .end_valid     (end_valid),
    .end_line      (end_line),
    .end_hit       (end_hit),
    .end_prio      (end_prio),
    .end_bit       (end_bit),
    .end_ready     (end_ready),
    .reflag_valid  (reflag_valid),
    .reflag_line   (reflag_line),
    .line_scanning (line_scanning)
  );

  // LINE TABLE
  ipte_part_lines u_lines (
    .clk           (core_clk),
    .rst_n         (rst_lines_n),
    .clear         (bist_clear),
    .cfg_done      (cfg_done),
    .apply_valid   (apply),
    .apply_line    (c3_line),
    .update_valid  (c4_valid),
    .update_line   (c4_line),
    .update_core   (c4_core),
    .update_kind   (c4_kind),
    .update_bit    (c4_bit),
    .update_enabled (update_enabled),
    .update_prio   (msg_prio),
    .update_zero   (c4_zero),
    .update_covered (update_covered),
    .fill_valid    (slot_fill),
    .fill_line     (fill_line),
    .fill_core     (fill_core),
    .fill_op_valid (fill_op_valid),
    .fill_kind     (fill_kind),
    .fill_done     (fill_done),
    .fill_done_line (fill_done_line),
    .fill_done_zero (fill_done_zero),
    .commit_valid  (commit_valid),
    .commit_line   (commit_line),
    .commit_chunk  (commit_chunk),
    .start_valid   (start_valid),
    .start_line    (start_line),
    .end_valid     (end_valid),
    .end_line      (end_line),
    .end_hit       (end_hit),
    .end_prio      (end_prio),
    .end_bit       (end_bit),
    .end_ready     (end_ready),
    .reflag_valid  (reflag_valid),
    .reflag_line   (reflag_line),
    .walk_valid    (walk_grant),
    .walk_line     (walk_line),
    .wresp_valid   (wresp_valid),
    .wresp_line    (wresp_line),
    .wresp_chunk   (wresp_chunk),
    .line_valid    (line_valid),
    .line_filling  (line_filling),
    .line_tag      (line_tag),
    .line_dirty    (line_dirty),
    .line_wpend    (line_wpend),
    .line_pend     (line_pend),
    .line_flag     (line_flag),
    .line_urgent   (line_urgent),
    .line_sum_hit  (line_sum_hit),
    .line_sum_prio (line_sum_prio),
    .line_sum_bit  (line_sum_bit),
    .line_sum_valid (line_sum_valid),
    .epoch         (epoch),
    .hold          (hold),
    .core_dirty    (core_dirty)
  );

  // SPILL VECTORS
  ipte_part_spill u_spill (
    .clk                (core_clk),
    .rst_n              (rst_spill_n),
    .clear              (bist_clear),
    .cpu_enable         (cpu_enable),
    .cfg_done           (cfg_done),
    .commit_valid       (commit_valid),
    .commit_core        (commit_core),
    .commit_chunk       (commit_chunk),
    .commit_old_tag     (commit_old_tag),
    .commit_spill       (commit_spill),
    .commit_spill_state (commit_spill_state),
    .commit_spill_prio  (commit_spill_prio),
    .fb_valid           (fb_valid),
    .fb_core            (fb_core),
    .fb_chunk           (fb_chunk),
    .fb_prio            (fb_prio),
    .fb_take            (fb_take),
    .fb_stale           (fb_stale)
  );

  // PRIORITY RESOLVERS
  for (genvar c = 0; c < CORES_PER_PART; c++) begin : g_core
    logic [L-1:0]              sum_hit;
    logic [L-1:0][PRIO_W-1:0]  sum_prio;
    logic [L-1:0][CHUNK_W-1:0] sum_chunk;
    logic [L-1:0][BIT_W-1:0]   sum_bit;

    assign sum_hit   = line_sum_hit[c*L +: L];
    assign sum_prio  = line_sum_prio[c*L +: L];
    assign sum_chunk = line_tag[c*L +: L];
    assign sum_bit   = line_sum_bit[c*L +: L];

    ipte_part_resolver u_resolver (
      .clk         (core_clk),
      .rst_n       (rst_resolver_n),
      .sum_hit     (sum_hit),
      .sum_prio    (sum_prio),
      .sum_chunk   (sum_chunk),
      .sum_bit     (sum_bit),
      .hold        (hold[c]),
      .epoch       (epoch[c]),
      .offer       (cpu_offer[c*OFFER_W +: OFFER_W]),
      .offer_epoch (cpu_epoch[c])
    );

    assign offer_valid[c]                   = cpu_offer[c*OFFER_W + OFFER_W - 1];
    assign offer_chunk[c*CHUNK_W +: CHUNK_W] = cpu_offer[c*OFFER_W + BIT_W +: CHUNK_W];
  end

  // MEMORY BIST
  ipte_part_bist u_bist (
    .clk         (core_clk),
    .rst_n       (rst_bist_n),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .clear       (bist_clear),
    .active      (bist_active),
    .pend_enable (bist_pend_enable),
    .cfg_enable  (bist_cfg_enable),
    .write       (bist_write),
    .addr        (bist_addr),
    .flip        (bist_flip),
    .pend_q      (rmw_q),
    .cfg_word    (cfg_word)
  );

  // FLUSH STATUS
  logic [CORES_PER_PART-1:0] core_in_pipeline;

  always_comb begin
    core_in_pipeline = '0;
    if (c2_valid) begin
      core_in_pipeline[c2_core] = 1'b1;
    end
    if (c3_valid) begin
      core_in_pipeline[c3_core] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_front_n) begin
      flush_clean <= '0;
    end else begin
      flush_clean <= ~(core_dirty | core_writing | core_filling | core_missing | core_queued
                       | core_in_pipeline | core_waiting | acc_pending);
    end
  end

endmodule
