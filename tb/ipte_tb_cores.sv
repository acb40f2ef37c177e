module ipte_tb_cores
  import ipte_pkg::*;
  import ipte_tb_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [NUM_CORES*OFFER_W-1:0] cpu_offer,
  output logic [NUM_CORES*2-1:0]       cpu_resp
);

  typedef enum int {IGNORE, ACCEPT, RELEASE, RANDOM, PATIENT} mode_t;

  typedef struct {
    int core;
    int id;
    int level;
    int when;
  } accept_t;

  // SETTINGS
  mode_t mode [NUM_CORES];
  int respond_percent;                 // RANDOM: chance to answer an offer in a given cycle
  int accept_percent;                  // RANDOM: share of answers that accept
  int noise_percent;                   // responses to no offer, and the reserved code
  int patience;                        // PATIENT: cycles an offer must stand before it is checked and accepted
  bit settled;                         // set by the bench while no message is in flight and memory is idle
  int trace_core;                      // offers and responses of this core are printed

  // STATE
  offer_t seen [NUM_CORES];            // sampled at this edge
  offer_t previous [NUM_CORES];        // sampled at the edge before
  int stretch [NUM_CORES];
  int stretch_start [NUM_CORES];
  int answered [NUM_CORES];
  int silent_until [NUM_CORES];
  logic [1:0] next_resp [NUM_CORES];
  int released_at [NUM_CORES];         // edge that sampled the last release
  int blank_from [NUM_CORES];
  bit blank_done [NUM_CORES];
  string reported [NUM_CORES];
  int reset_edges;                     // edges sampled since the core reset pin fell

  // RECORDS
  accept_t accepted [$];
  int releases;

  initial begin
    respond_percent = 30;
    accept_percent = 60;
    noise_percent = 0;
    patience = 200;
    releases = 0;
    reset_edges = 0;
    settled = 1'b0;
    if (!$value$plusargs("trace_core=%d", trace_core)) trace_core = -1;
    cpu_resp = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      mode[c] = IGNORE;
      seen[c] = '0;
      previous[c] = '0;
      stretch[c] = 0;
      stretch_start[c] = 0;
      answered[c] = -1;
      silent_until[c] = 0;
      next_resp[c] = RESP_NONE;
      released_at[c] = LONG_AGO;
      blank_done[c] = 1'b1;
      reported[c] = "";
    end
  end

  function automatic void set_all(mode_t value);
    for (int c = 0; c < NUM_CORES; c++) begin
      mode[c] = value;
    end
  endfunction

  // A release must be followed within 3 edges by at least RELEASE_BLANK edges without an offer
  function automatic void check_release(int c, offer_t offer);
    int since = cycle - released_at[c];
    if (blank_done[c] || since < 1) return;
    if (!offer[OFFER_W-1]) begin
      if (blank_from[c] < 0) blank_from[c] = cycle;
      if (cycle - blank_from[c] + 1 >= RELEASE_BLANK) blank_done[c] = 1'b1;
    end else if (blank_from[c] >= 0) begin
      fail($sformatf("core %0d offered %s after %0d cycles without an offer following its release, expected %0d", c, offer_text(offer), cycle - blank_from[c], RELEASE_BLANK));
      blank_done[c] = 1'b1;
    end else if (since > 3) begin
      fail($sformatf("core %0d still offered %s %0d cycles after its release", c, offer_text(offer), since));
      blank_done[c] = 1'b1;
    end
  endfunction

  function automatic logic [1:0] decide(int c);
    offer_t offer = seen[c];
    string verdict;
    case (mode[c])
      ACCEPT: return RESP_ACCEPT;
      RELEASE: return RESP_RELEASE;
      RANDOM: begin
        if ($urandom_range(99) >= respond_percent) return RESP_NONE;
        return $urandom_range(99) < accept_percent ? RESP_ACCEPT : RESP_RELEASE;
      end
      PATIENT: begin
        if (cycle - stretch_start[c] < patience || cycle - memory_active_at < 40 || !settled) return RESP_NONE;
        verdict = settled_verdict(c, offer, 1'b1);
        if (verdict != "") fail(verdict);
        return RESP_ACCEPT;
      end
      default: return RESP_NONE;
    endcase
  endfunction

  // Each core registers the offer at the edge after its launch and drives its response from that register, so the
  // engine captures the response two edges after the offer was launched
  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    for (int c = 0; c < NUM_CORES; c++) begin
      automatic offer_t offer = cpu_offer[OFFER_W*c +: OFFER_W];
      automatic logic [1:0] answer = RESP_NONE;
      previous[c] = seen[c];
      seen[c] = offer;
      if (offer[OFFER_W-1] && !(previous[c][OFFER_W-1] && previous[c] == offer)) begin
        stretch[c]++;
        stretch_start[c] = cycle;
      end

      // offers stand until the fourth edge after the reset pin falls, or the fifth of the power-on reset, and are
      // seen one edge later
      if (offer[OFFER_W-1]) begin
        if (reset_edges >= (core_power_on ? 6 : 5)) begin
          fail($sformatf("core %0d offered %s during the core reset", c, offer_text(offer)));
        end else if (core_rst_n) begin
          automatic string verdict = offer_verdict(c, offer);
          if (verdict != "" && verdict != reported[c]) fail(verdict);
          reported[c] = verdict;
        end
      end else begin
        reported[c] = "";
      end
      check_release(c, offer);

      if (core_rst_n && cycle >= silent_until[c]) begin
        if (offer[OFFER_W-1] && answered[c] != stretch[c]) begin
          answer = decide(c);
        end else if (!offer[OFFER_W-1] && noise_percent > 0 && $urandom_range(99) < noise_percent) begin
          answer = 2'($urandom_range(2) + 1);
        end
      end
      if (answer == RESP_ACCEPT && offer[OFFER_W-1]) begin
        accept_t record;
        record.core = c;
        record.id = int'(offer[ID_W-1:0]);
        record.level = int'(offer[OFFER_W-2:ID_W]);
        record.when = cycle + 1;
        accepted.push_back(record);
        model_accept(c, record.id, record.level, record.when);
      end
      if (answer == RESP_RELEASE && offer[OFFER_W-1]) begin
        released_at[c] = cycle + 1;
        blank_from[c] = -1;
        blank_done[c] = 1'b0;
        releases++;
      end
      if (answer != RESP_NONE) begin
        if (offer[OFFER_W-1]) answered[c] = stretch[c];
        silent_until[c] = cycle + 3;
      end
      next_resp[c] = answer;
      if (c == trace_core && (offer != previous[c] || answer != RESP_NONE)) begin
        $display("cycle %0d: core %0d offer %s, mode %s, response %0d", cycle, c, offer_text(offer), mode[c].name(), answer);
      end
    end
  end

  always @(negedge core_clk) begin
    for (int c = 0; c < NUM_CORES; c++) begin
      cpu_resp[2*c +: 2] = next_resp[c];
    end
  end

endmodule
