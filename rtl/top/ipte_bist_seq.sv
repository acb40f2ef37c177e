// Memory BIST sequencer: starts every partition's BIST and gathers busy, done and fail flags.
module ipte_bist_seq
  import ipte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,          // CTRL.bist_start, already qualified

  // PARTITIONS
  output logic                     part_start,
  input  logic [NUM_PARTS-1:0]     part_busy,
  input  logic [NUM_PARTS-1:0]     part_done,
  input  logic [NUM_PARTS*5-1:0]   part_fail,

  // STATUS
  output logic                     busy,
  output logic                     done,
  output logic [NUM_PARTS*5-1:0]   fail
);

  // Cycles before the gathered flags belong to the new run: start register, north relay, partition
  // input and flag registers, north return relay, and the capture below.
  localparam int SETTLE   = 7;
  localparam int SETTLE_W = $clog2(SETTLE + 1);

  logic [NUM_PARTS-1:0] busy_seen;
  logic [NUM_PARTS-1:0] done_seen;
  logic [SETTLE_W-1:0]  settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_start <= 1'b0;
      busy_seen  <= '0;
      done_seen  <= '0;
      fail       <= '0;
      busy       <= 1'b0;
      settle     <= '0;
    end else begin
      part_start <= start;
      busy_seen  <= part_busy;
      done_seen  <= part_done;
      fail       <= part_fail;
      if (start) begin
        busy   <= 1'b1;
        settle <= SETTLE_W'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end else if ((busy_seen == '0) && (done_seen == '1)) begin
        busy <= 1'b0;
      end
    end
  end

  assign done = !busy && (done_seen == '1);

endmodule
