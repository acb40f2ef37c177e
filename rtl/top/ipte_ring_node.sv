// Register-ring node in the ring clock domain: forwards flits and hands this node's requests to the core domain.
module ipte_ring_node
  import ipte_pkg::*;
#(
  parameter logic [5:0] RING_NODE = 6'd0
) (
  input  logic        clk,                // ring_clk
  input  logic        rst_n,
  input  logic        scan_en,

  // RING
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // HANDSHAKE (RESPONSE DATA HELD BY THE CORE SIDE)
  output logic        ring_up,
  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] wdata,
  input  logic        core_up,
  input  logic        ack,
  input  logic        bad_address,
  input  logic [31:0] rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        core_alive;
  logic        ack_seen;
  logic [3:0]  kind;
  logic        for_node;
  logic        busy;
  logic        take;
  logic        take_clk;
  logic        result_clk;
  logic        result_load;
  logic [5:0]  tag;
  logic [2:0]  result_kind;        // bit 3 is set in every response kind
  logic [31:0] result_data;
  logic [63:0] response;
  logic [63:0] refusal;

  // SYNCHRONISERS
  ipte_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ack, core_up}),
    .sync_out ({ack_seen, core_alive})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // INCOMING FLIT
  // The node stays busy until the acknowledge has fallen again, so a new request never meets an old answer.
  assign kind     = ring_in_data[63:60];
  assign for_node = ring_in_valid && ((kind == FLIT_READ) || (kind == FLIT_WRITE)) && (ring_in_data[59:54] == RING_NODE);
  assign busy     = (state != IDLE) || ack_seen;
  assign take     = for_node && core_alive && !busy;

  always_comb begin
    refusal = {FLIT_ERROR, ring_in_data[59:32], 24'b0, core_alive ? RING_ERR_BUSY : RING_ERR_RESET};
  end

  // HANDSHAKE
  // Losing the core domain while waiting ends the request with a reset error, so the node never hangs.
  assign result_load = (state == WAIT) && (ack_seen || !core_alive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (result_load) begin
            state   <= ANSWER;
            request <= 1'b0;
          end
        end
        default: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  ipte_icg u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    write   <= kind == FLIT_WRITE;
    tag     <= ring_in_data[53:48];
    address <= ring_in_data[47:32];
    wdata   <= ring_in_data[31:0];
  end

  // RESULT
  ipte_icg u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_alive) begin
      result_kind <= FLIT_ERROR[2:0];
      result_data <= {24'b0, RING_ERR_RESET};
    end else if (bad_address) begin
      result_kind <= FLIT_ERROR[2:0];
      result_data <= {24'b0, RING_ERR_ADDRESS};
    end else if (write) begin
      result_kind <= FLIT_WRITE_RESP[2:0];
      result_data <= '0;
    end else begin
      result_kind <= FLIT_READ_RESP[2:0];
      result_data <= rdata;
    end
  end

  assign response = {1'b1, result_kind, RING_NODE, tag, address, result_data};

  // OUTGOING FLIT
  // A taken request leaves its slot empty; the answer goes into the first empty slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !take) || (state == ANSWER);
    end
  end

  always_ff @(posedge clk) begin
    if (for_node && !take) begin
      ring_out_data <= refusal;
    end else if (!ring_in_valid && (state == ANSWER)) begin
      ring_out_data <= response;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
