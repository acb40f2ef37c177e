module ipte_tb_ingress
  import ipte_pkg::*;
  import ipte_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [31:0] msg_data
);

  // QUEUE OF MESSAGES TO SEND
  logic [31:0] words [$];
  int gaps [$];                        // idle cycles before each message is presented

  // RECORDS
  int sent;
  int last_sent;
  logic [31:0] log_word [$];           // every message taken while logging, for the flush checks
  int stalls [$];                      // cycles in which a presented message was not taken
  int stalled;                         // count of those cycles
  int trace_core;                      // messages of this core are printed
  bit logging;

  bit presenting;
  int reset_edges;                     // edges sampled since the core reset pin fell

  initial begin
    msg_valid = 1'b0;
    msg_data = '0;
    presenting = 1'b0;
    reset_edges = 0;
    sent = 0;
    stalled = 0;
    last_sent = 0;
    logging = 1'b0;
    if (!$value$plusargs("trace_core=%d", trace_core)) trace_core = -1;
  end

  function automatic void push(logic [31:0] word, int gap = 0);
    words.push_back(word);
    gaps.push_back(gap);
  endfunction

  function automatic bit empty();
    return words.size() == 0 && !presenting;
  endfunction

  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (!core_rst_n && msg_ready && (reset_edges > 1 || !core_power_on)) begin
      fail("msg_ready high during the core reset");
    end
    if (msg_valid && msg_ready && core_rst_n) begin
      if (logging) begin
        log_word.push_back(msg_data);
      end
      if (int'(msg_data[29:24]) == trace_core) begin
        $display("cycle %0d: message %h for core %0d, ID %0d", cycle, msg_data, trace_core, msg_data[12:0]);
      end
      model_message(msg_data);
      sent++;
      last_sent = cycle;
      presenting = 1'b0;
      void'(words.pop_front());
      void'(gaps.pop_front());
    end else if (msg_valid && core_rst_n) begin
      stalled++;
      if (stalls.size() < 64) stalls.push_back(cycle);
    end
  end

  always @(negedge core_clk) begin
    if (!presenting && words.size() > 0) begin
      if (gaps[0] > 0) begin
        gaps[0]--;
      end else begin
        presenting = 1'b1;
      end
    end
    msg_valid = presenting;
    msg_data = presenting ? words[0] : msg_data;
  end

endmodule
