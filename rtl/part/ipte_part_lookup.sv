// Tag match of one chunk against the lines of one core, with the state of the matching line.
module ipte_part_lookup
  import ipte_pkg::*;
(
  input  logic [LCORE_W-1:0]              core,
  input  logic [CHUNK_W-1:0]              chunk,
  input  logic [LINES-1:0]                line_valid,
  input  logic [LINES-1:0][CHUNK_W-1:0]   line_tag,
  input  logic [LINES-1:0]                line_filling,
  input  logic [LINES-1:0]                line_waiting,
  input  logic [LINES-1:0]                line_blocked,
  output logic                            hit,
  output logic [LINE_W-1:0]               line,
  output logic                            hit_filling,
  output logic                            hit_waiting,
  output logic                            hit_blocked
);

  localparam int L = LINES_PER_CORE;

  logic [L-1:0]     match;
  logic [WAY_W-1:0] way;

  // The state bits of the core are selected beside the tags, so only the match is in series
  always_comb begin
    for (int w = 0; w < L; w++) begin
      match[w] = line_valid[int'(core) * L + w] && line_tag[int'(core) * L + w] == chunk;
    end
  end

  always_comb begin
    way         = '0;
    hit_filling = 1'b0;
    hit_waiting = 1'b0;
    hit_blocked = 1'b0;
    for (int w = 0; w < L; w++) begin
      if (match[w]) begin
        way         = way | WAY_W'(w);
        hit_filling = hit_filling | line_filling[int'(core) * L + w];
        hit_waiting = hit_waiting | line_waiting[int'(core) * L + w];
        hit_blocked = hit_blocked | line_blocked[int'(core) * L + w];
      end
    end
  end

  assign hit  = |match;
  assign line = LINE_W'(int'(core) * L) + LINE_W'(way);

endmodule
