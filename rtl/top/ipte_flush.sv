// Flush sequencer: holds a sleeping core's messages until its partition reports it clean.
module ipte_flush
  import ipte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_CORES-1:0]  sleep,          // SLEEP
  input  logic [NUM_CORES-1:0]  part_clean,     // flush_clean from the partitions
  input  logic [NUM_CORES-1:0]  early_waiting,  // messages taken before the flush, still in the ingress
  input  logic                  early_leave,    // one of them leaves the ingress
  output logic [NUM_CORES-1:0]  sleep_rise,
  output logic [NUM_CORES-1:0]  flush_wt,
  output logic [NUM_CORES-1:0]  hold,           // to the ingress head
  output logic [NUM_CORES-1:0]  flushed         // FLUSHED
);

  // Cycles from the hold, or from an early message leaving the ingress, until flush_clean covers every
  // message, accept and flush_wt already on their way: dispatch, north relay, partition input and its
  // flush_clean register, the north return relay, the capture below, and the last accept of an offer driven
  // before the core's offer was blanked.
  localparam int SETTLE   = 9;
  localparam int SETTLE_W = $clog2(SETTLE + 1);

  logic [NUM_CORES-1:0] sleep_last;
  logic [NUM_CORES-1:0] clean;
  logic [NUM_CORES-1:0] early;
  logic [NUM_CORES-1:0] start;
  logic [NUM_CORES-1:0] complete;
  logic [SETTLE_W-1:0]  settle;

  assign start      = sleep & ~sleep_last;
  assign complete   = hold & sleep & clean & ~early & {NUM_CORES{settle == '0}};
  assign sleep_rise = start;

  // SETTLING TIMER
  // One timer serves every core: a later start only delays the flushes already waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if ((start != '0) || early_leave) begin
      settle <= SETTLE_W'(SETTLE);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // PER-CORE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_last <= '0;
      clean      <= '0;
      early      <= '0;
      flush_wt   <= '0;
      hold       <= '0;
      flushed    <= '0;
    end else begin
      sleep_last <= sleep;
      clean      <= part_clean;
      early      <= early_waiting;
      flush_wt   <= sleep;
      hold       <= (hold | start) & sleep & ~complete;
      flushed    <= (flushed | complete) & sleep;
    end
  end

endmodule
