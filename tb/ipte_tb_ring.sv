module ipte_tb_ring
  import ipte_pkg::*;
  import ipte_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  localparam logic [5:0] NODE = 6'd0;        // RING_NODE of the design, not overridden
  localparam int RELEASE_EDGES = 2;          // ring edges after the reset pin rises while the node is still reset
  localparam int RESPONSE_TIMEOUT = 200;     // ring cycles

  typedef enum int {SLOT_EMPTY, SLOT_FOREIGN, SLOT_OWN, SLOT_IGNORED} slot_t;

  // SETTINGS
  int foreign_percent;
  bit early;                                 // send requests even while the node may still be in reset

  // STATE
  int ring_cycle;
  int edges_since_release;
  int reset_edges;                           // ring edges sampled since the reset pin fell
  logic [63:0] send_queue [$];
  slot_t last_kind;
  logic [63:0] last_flit;
  logic last_valid;
  logic [63:0] open_flit;                    // own request taken off the ring and not answered yet
  bit open_valid;
  logic [63:0] answers [$];                  // responses and errors for own requests, in arrival order
  logic [5:0] next_tag;
  int sent_cycle;
  int answer_cycle;
  bit verbose;

  initial begin
    foreign_percent = 20;
    early = 1'b0;
    ring_cycle = 0;
    edges_since_release = 0;
    reset_edges = 0;
    last_kind = SLOT_IGNORED;
    last_flit = '0;
    last_valid = 1'b0;
    open_valid = 1'b0;
    next_tag = '0;
    sent_cycle = 0;
    answer_cycle = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    verbose = $test$plusargs("verbose");
  end

  function automatic logic [63:0] flit(logic [3:0] kind, logic [5:0] node, logic [5:0] tag, logic [15:0] address, logic [31:0] data);
    return {kind, node, tag, address, data};
  endfunction

  function automatic bit is_request_for_node(logic [63:0] value);
    return value[59:54] == NODE && (value[63:60] == FLIT_READ || value[63:60] == FLIT_WRITE);
  endfunction

  function automatic logic [63:0] foreign_flit();
    logic [3:0] kinds [5] = '{FLIT_READ, FLIT_WRITE, FLIT_READ_RESP, FLIT_WRITE_RESP, FLIT_ERROR};
    logic [3:0] kind = kinds[$urandom_range(4)];
    logic [5:0] node = 6'($urandom_range(63));
    if ((kind == FLIT_READ || kind == FLIT_WRITE) && node == NODE) begin
      node = 6'd1 + 6'($urandom_range(62));
    end
    return flit(kind, node, 6'd32 + 6'($urandom_range(31)), 16'($urandom()), $urandom());
  endfunction

  // SAMPLING: each output slot follows the input slot of the edge before
  always @(posedge ring_clk) begin
    ring_cycle++;
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (!ring_rst_n) begin
      if (ring_out_valid && (reset_edges > 1 || !ring_power_on)) fail("ring_out_valid high during the ring reset");
      open_valid = 1'b0;
      edges_since_release = 0;
      last_kind = SLOT_IGNORED;
    end else begin
      check_output();
      edges_since_release++;
      if (edges_since_release <= RELEASE_EDGES) begin
        last_kind = SLOT_IGNORED;
      end else if (!ring_in_valid) begin
        last_kind = SLOT_EMPTY;
      end else if (is_request_for_node(ring_in_data)) begin
        last_kind = SLOT_OWN;
      end else begin
        last_kind = SLOT_FOREIGN;
      end
      last_flit = ring_in_data;
      last_valid = ring_in_valid;
    end
  end

  function automatic void check_output();
    case (last_kind)
      SLOT_FOREIGN: begin
        if (!ring_out_valid || ring_out_data != last_flit) begin
          fail($sformatf("ring flit %h not forwarded unchanged one ring cycle later (out valid %0d data %h)", last_flit, ring_out_valid, ring_out_data));
        end
      end
      SLOT_OWN: begin
        if (ring_out_valid) begin
          if (ring_out_data[63:60] == FLIT_ERROR && ring_out_data[53:48] == last_flit[53:48] && ring_out_data[59:54] == NODE) begin
            answers.push_back(ring_out_data);
            answer_cycle = ring_cycle;
          end else begin
            fail($sformatf("ring request %h: its slot carries %h, expected empty or an error flit", last_flit, ring_out_data));
          end
        end else begin
          if (open_valid) fail($sformatf("ring request %h taken while request %h is open", last_flit, open_flit));
          open_flit = last_flit;
          open_valid = 1'b1;
        end
      end
      SLOT_EMPTY: begin
        if (ring_out_valid) take_response();
      end
      default: begin
        // the node may still have been in reset for that slot, so the flit may be dropped or handled
        if (ring_out_valid && ring_out_data == last_flit && !is_request_for_node(last_flit)) begin
        end else if (ring_out_valid && last_valid && ring_out_data[63:60] == FLIT_ERROR && ring_out_data[53:48] == last_flit[53:48]) begin
          answers.push_back(ring_out_data);
          answer_cycle = ring_cycle;
        end else if (ring_out_valid) begin
          fail($sformatf("ring flit %h just after the reset is answered by %h", last_flit, ring_out_data));
        end else if (last_valid && is_request_for_node(last_flit)) begin
          open_flit = last_flit;
          open_valid = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void take_response();
    logic [3:0] kind = ring_out_data[63:60];
    bit known = open_valid && ring_out_data[53:48] == open_flit[53:48] && ring_out_data[59:54] == NODE;
    if (!known || !(kind == FLIT_READ_RESP || kind == FLIT_WRITE_RESP || kind == FLIT_ERROR)) begin
      fail($sformatf("ring flit %h inserted in an empty slot, expected nothing or the response to %h", ring_out_data, open_valid ? open_flit : 64'h0));
      return;
    end
    if (kind != FLIT_ERROR && ring_out_data[47:32] != open_flit[47:32]) begin
      fail($sformatf("ring response %h does not echo the address of request %h", ring_out_data, open_flit));
    end
    if ((kind == FLIT_READ_RESP && open_flit[63:60] != FLIT_READ) || (kind == FLIT_WRITE_RESP && open_flit[63:60] != FLIT_WRITE)) begin
      fail($sformatf("ring response %h is of the wrong kind for request %h", ring_out_data, open_flit));
    end
    answers.push_back(ring_out_data);
    answer_cycle = ring_cycle;
    open_valid = 1'b0;
  endfunction

  // DRIVING
  // Requests of this bench wait out the reset and the release edges, when the node may drop them, unless early is set
  always @(negedge ring_clk) begin
    ring_in_valid = 1'b0;
    ring_in_data = foreign_flit();
    if (send_queue.size() > 0 && (early || (ring_rst_n && edges_since_release >= RELEASE_EDGES))) begin
      ring_in_data = send_queue.pop_front();
      ring_in_valid = 1'b1;
      sent_cycle = ring_cycle;
    end else if ($urandom_range(99) < foreign_percent) begin
      ring_in_valid = 1'b1;
    end
  end

  // ACCESSES
  // One server process makes every access, so that callers hold only a request and a wait.
  typedef struct {
    logic [3:0]  kind;
    logic [15:0] address;
    logic [31:0] data;
    int          timeout;
    bit          repeat_refused;     // repeat while the node answers busy or core domain in reset
  } request_t;

  request_t requests [$];
  int issued;
  int served;
  logic [63:0] result_answer [16];
  bit result_got [16];

  initial begin
    issued = 0;
    served = 0;
    forever begin
      while (requests.size() == 0) @(posedge ring_clk);
      serve(requests.pop_front());
    end
  end

  task automatic serve(request_t request);
    logic [63:0] answer;
    bit got;
    int start = ring_cycle;
    int attempt;
    for (attempt = 0; attempt < 200; attempt++) begin
      exchange(request, answer, got);
      if (!request.repeat_refused || !got || answer[63:60] != FLIT_ERROR || !(answer[7:0] == RING_ERR_RESET || answer[7:0] == RING_ERR_BUSY)) break;
      repeat (4) @(posedge ring_clk);
    end
    if (verbose) $display("ring cycle %0d: request %h %h %h, %0d attempts, %0d ring cycles, answer %h", ring_cycle, request.kind, request.address, request.data, attempt + 1, ring_cycle - start, answer);
    result_answer[served % 16] = answer;
    result_got[served % 16] = got;
    served++;
  endtask

  task automatic exchange(request_t request, output logic [63:0] answer, output bit got);
    logic [63:0] sent = flit(request.kind, NODE, next_tag, request.address, request.data);
    int waited = 0;
    next_tag = (next_tag + 6'd1) & 6'd31;
    answers.delete();
    send_queue.push_back(sent);
    got = 1'b0;
    answer = '0;
    while (send_queue.size() > 0) @(posedge ring_clk);
    while (waited < request.timeout && !got) begin
      @(posedge ring_clk);
      waited++;
      while (answers.size() > 0 && !got) begin
        answer = answers.pop_front();
        if (answer[53:48] == sent[53:48]) begin
          got = 1'b1;
        end else begin
          fail($sformatf("ring answer %h for another request than %h", answer, sent));
        end
      end
    end
    if (!got && open_valid && open_flit == sent) begin
      open_valid = 1'b0;
    end
  endtask

  task automatic call(request_t request, output logic [63:0] answer, output bit got);
    int ticket = issued++;
    requests.push_back(request);
    while (served <= ticket) @(posedge ring_clk);
    answer = result_answer[ticket % 16];
    got = result_got[ticket % 16];
  endtask

  // One request and its answer, whatever it is. got is 0 when nothing came back.
  task automatic access(input logic [3:0] kind, input logic [15:0] address, input logic [31:0] data, output logic [63:0] answer, output bit got,
                        input int timeout = RESPONSE_TIMEOUT);
    call('{kind, address, data, timeout, 1'b0}, answer, got);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] answer;
    bit got;
    call('{FLIT_WRITE, address, data, RESPONSE_TIMEOUT, 1'b1}, answer, got);
    if (!got) fail($sformatf("no answer to the ring write of %h to register %h", data, address));
    else if (answer[63:60] != FLIT_WRITE_RESP) fail($sformatf("ring write of %h to register %h answered by %h", data, address, answer));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] answer;
    bit got;
    call('{FLIT_READ, address, 32'h0, RESPONSE_TIMEOUT, 1'b1}, answer, got);
    data = answer[31:0];
    if (!got) fail($sformatf("no answer to the ring read of register %h", address));
    else if (answer[63:60] != FLIT_READ_RESP) fail($sformatf("ring read of register %h answered by %h", address, answer));
  endtask

endmodule
