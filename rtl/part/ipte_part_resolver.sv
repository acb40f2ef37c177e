// Priority resolver of one core: best line summary, two register stages, offer with epoch.
module ipte_part_resolver
  import ipte_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [LINES_PER_CORE-1:0]             sum_hit,
  input  logic [LINES_PER_CORE-1:0][PRIO_W-1:0] sum_prio,
  input  logic [LINES_PER_CORE-1:0][CHUNK_W-1:0] sum_chunk,
  input  logic [LINES_PER_CORE-1:0][BIT_W-1:0]  sum_bit,
  input  logic                                  hold,      // a line lost its best and is not rescanned yet
  input  logic                                  epoch,

  output logic [OFFER_W-1:0]                    offer,
  output logic                                  offer_epoch
);

  localparam int L     = LINES_PER_CORE;
  localparam int HALF  = (L + 1) / 2;
  localparam int KEY_W = PRIO_W + ID_W;

  localparam int ENTRY_W = 1 + KEY_W;   // {hit, priority, chunk, bit}: lower key wins

  function automatic logic [ENTRY_W-1:0] pick(input logic [ENTRY_W-1:0] a, input logic [ENTRY_W-1:0] b);
    // Lines of one core hold different chunks, so priority and chunk decide
    if (a[KEY_W] && (!b[KEY_W] || a[KEY_W-1:BIT_W] <= b[KEY_W-1:BIT_W])) begin
      return a;
    end
    return b;
  endfunction

  function automatic logic [ENTRY_W-1:0] best_of_four(input logic [ENTRY_W-1:0] e0, input logic [ENTRY_W-1:0] e1,
                                                      input logic [ENTRY_W-1:0] e2, input logic [ENTRY_W-1:0] e3);
    return pick(pick(e0, e1), pick(e2, e3));
  endfunction

  logic [ENTRY_W-1:0] line_entry [8];
  logic [ENTRY_W-1:0] half_q [2];
  logic               hold_q;
  logic               epoch_q;
  logic [ENTRY_W-1:0] final_entry;
  logic               offer_valid;
  logic [KEY_W-1:0]   offer_key;

  // Ways fill the two halves from their first slot, so a short core leaves the last slots empty
  always_comb begin
    logic [2:0] slot;
    for (int i = 0; i < 8; i++) begin
      line_entry[i] = '0;
    end
    for (int w = 0; w < L; w++) begin
      slot             = 3'((w < HALF) ? w : 4 + (w - HALF));
      line_entry[slot] = {sum_hit[w], sum_prio[w], sum_chunk[w], sum_bit[w]};
    end
  end

  // STAGE 1: TWO HALVES
  // The hold and the epoch go through the same stage as the summaries they belong to
  always_ff @(posedge clk) begin
    half_q[0] <= best_of_four(line_entry[0], line_entry[1], line_entry[2], line_entry[3]);
    half_q[1] <= best_of_four(line_entry[4], line_entry[5], line_entry[6], line_entry[7]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q  <= 1'b1;
      epoch_q <= 1'b0;
    end else begin
      hold_q  <= hold;
      epoch_q <= epoch;
    end
  end

  // STAGE 2: OFFER REGISTER
  assign final_entry = pick(half_q[0], half_q[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_epoch <= 1'b0;
    end else begin
      offer_valid <= final_entry[KEY_W] && !hold_q;
      offer_epoch <= epoch_q;
    end
  end

  // An empty offer carries zeros, so the pins never show stale summary data
  always_ff @(posedge clk) begin
    offer_key <= final_entry[KEY_W] ? final_entry[KEY_W-1:0] : '0;
  end

  assign offer = {offer_valid, offer_key};

endmodule
