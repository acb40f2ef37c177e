// Accept registers, one a core, ordered behind the messages queued before them.
module ipte_part_accepts
  import ipte_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,           // end of memory BIST

  input  logic [CORES_PER_PART-1:0]        acc_valid,
  input  logic [CORES_PER_PART*ID_W-1:0]   acc_id,

  input  logic [3:0]                       queue_occupancy,
  input  logic                             queue_pop,

  output logic                             sel_valid,
  output logic [LCORE_W-1:0]               sel_core,
  output logic [ID_W-1:0]                  sel_id,
  input  logic                             take,

  input  logic [LCORE_W-1:0]               query_core,      // an accept waits for this line
  input  logic [CHUNK_W-1:0]               query_chunk,
  output logic                             query_hit,

  output logic [CORES_PER_PART-1:0]        pending
);

  logic [CORES_PER_PART-1:0] entry_valid;
  logic [ID_W-1:0]           entry_id [CORES_PER_PART];
  logic [3:0]                ahead [CORES_PER_PART];   // queued messages that arrived earlier
  logic [CORES_PER_PART-1:0] eligible;
  logic [LCORE_W-1:0]        rr_ptr;
  logic                      pick_valid;
  logic [LCORE_W-1:0]        pick_core;
  logic [3:0]                ahead_load;

  // An accept that reaches the pins together with a message is ordered before it
  assign ahead_load = queue_occupancy - 4'(queue_pop);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      for (int c = 0; c < CORES_PER_PART; c++) begin
        if (acc_valid[c]) begin
          entry_valid[c] <= 1'b1;
        end else if (take && sel_valid && sel_core == LCORE_W'(c)) begin
          entry_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES_PER_PART; c++) begin
      if (acc_valid[c]) begin
        entry_id[c] <= acc_id[c*ID_W +: ID_W];
        ahead[c]    <= ahead_load;
      end else if (queue_pop && ahead[c] != '0) begin
        ahead[c] <= ahead[c] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CORES_PER_PART; c++) begin
      eligible[c] = entry_valid[c] && ahead[c] == '0;
    end
  end

  // ROUND-ROBIN PICK
  always_comb begin
    pick_valid = 1'b0;
    pick_core  = '0;
    for (int i = CORES_PER_PART - 1; i >= 0; i--) begin
      if (eligible[LCORE_W'(rr_ptr + LCORE_W'(i))]) begin
        pick_valid = 1'b1;
        pick_core  = LCORE_W'(rr_ptr + LCORE_W'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sel_valid <= 1'b0;
      sel_core  <= '0;
      rr_ptr    <= '0;
    end else if (sel_valid) begin
      if (take) begin
        sel_valid <= 1'b0;
      end
    end else if (pick_valid) begin
      sel_valid <= 1'b1;
      sel_core  <= pick_core;
      rr_ptr    <= pick_core + 1'b1;
    end
  end

  assign sel_id  = entry_id[sel_core];

  // A later message to the line of an eligible accept waits for it
  assign query_hit = eligible[query_core] && entry_id[query_core][ID_W-1 -: CHUNK_W] == query_chunk;
  assign pending = entry_valid;

endmodule
