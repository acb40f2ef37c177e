// Register file in the core domain, reached from the ring node by a request and acknowledge handshake.
module ipte_regfile
  import ipte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [NUM_PARTS-1:0]        base_rst_n,         // one copy for each partition's bases
  input  logic                        scan_en,

  // RING HANDSHAKE (REQUEST DATA HELD BY THE RING SIDE)
  input  logic                        ring_request,
  input  logic                        ring_up,
  input  logic                        ring_write,
  input  logic [15:0]                 ring_address,
  input  logic [31:0]                 ring_wdata,
  output logic                        ring_ack,
  output logic                        ring_bad_address,
  output logic [31:0]                 ring_rdata,

  // CONTROL
  output logic                        enable,
  output logic                        cfg_start,
  output logic                        bist_start,
  output logic [NUM_CORES-1:0]        core_enable,
  output logic [NUM_CORES-1:0]        sleep,
  output logic [26:0]                 cfg_base,           // cfg_base[39:13]
  output logic [NUM_CORES*30-1:0]     core_base,          // base[39:10] of each core

  // STATUS
  input  logic                        cfg_busy,
  input  logic                        bist_busy,
  input  logic                        bist_allowed,       // memory idle, no fill or writeback request
  input  logic                        bist_done,
  input  logic [NUM_PARTS*5-1:0]      bist_fail,
  input  logic [NUM_CORES-1:0]        flushed,
  input  logic                        drop,
  input  logic                        read_err_valid,
  input  logic [AXI_ID_W-1:0]         read_err_id,
  input  logic [1:0]                  read_err_resp,
  input  logic                        write_err_valid,
  input  logic [AXI_ID_W-1:0]         write_err_id,
  input  logic [1:0]                  write_err_resp
);

  localparam int NAMED = 15;             // registers other than the core bases

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    READ,
    ANSWER
  } state_t;

  state_t                state;
  logic                  request_seen;
  logic                  ring_alive;
  logic                  capture;
  logic                  capture_clk;
  logic                  answer_clk;
  logic                  read_clk;
  logic                  write;
  logic [15:0]           address;
  logic [31:0]           wdata;

  logic                  decode;
  logic                  access;
  logic                  read;
  logic                  decode_write;
  logic                  hit_base;
  logic [CORE_W-1:0]     base_core;
  logic                  base_high;
  logic [NAMED-1:0]      named_hit;
  logic [NAMED-1:0]      named_select;          // one-hot, valid in ACCESS
  logic [NAMED*32-1:0]   named_value;
  logic [NUM_CORES-1:0]  base_select;           // one-hot, valid in ACCESS
  logic                  known_decoded;
  logic                  known_read;
  logic [31:0]           other;
  logic [31:0]           other_read;
  logic [29:0]           base_selected;
  logic [31:0]           rdata;

  logic                  write_ctrl;            // write strobes, valid in ACCESS
  logic                  write_cfg_low;
  logic                  write_cfg_high;
  logic                  write_dropped;
  logic                  write_axi_err;
  logic [3:0]            write_mask;            // CORE_EN_LO/HI, SLEEP_LO/HI
  logic [3:0]            mask_clk;

  logic [31:0]           dropped;
  logic                  err_valid;
  logic                  err_write;
  logic [1:0]            err_resp;
  logic [AXI_ID_W-1:0]   err_id;
  logic [29:0]           base_read;

  // HANDSHAKE SYNCHRONISERS
  ipte_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ring_request, ring_up}),
    .sync_out ({request_seen, ring_alive})
  );

  // HANDSHAKE
  // A request is taken only while the ring domain is out of reset; the acknowledge falls as soon as the
  // request does, so the ring side finds it low again when it leaves its own reset.
  assign capture = (state == IDLE) && request_seen && ring_alive;
  assign decode  = state == DECODE;
  assign access  = state == ACCESS;
  assign read    = state == READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      ring_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          state <= READ;
        end
        READ: begin
          state    <= ANSWER;
          ring_ack <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state    <= IDLE;
            ring_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  ipte_icg u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write   <= ring_write;
    address <= ring_address;
    wdata   <= ring_wdata;
  end

  // ADDRESS DECODE
  // Core bases sit at 0x100 + 8c (low word) and 0x104 + 8c (high word), so the core number is
  // {address[9], address[7:3]} wherever address[9:8] is 01 or 10. The address is decoded in DECODE into one-hot
  // selects and write strobes, registered for ACCESS, so that the 128 base clock gates and the read selection
  // each take a register of their own, placed beside them, in the cycle that they use it.
  assign decode_write = decode && write;
  assign hit_base     = (address[15:10] == '0) && (address[9] != address[8]) && (address[1:0] == '0);
  assign base_core    = {address[9], address[7:3]};
  assign base_high    = address[2];

  always_comb begin
    named_hit = '0;
    case (address)
      REG_ID:           named_hit[0]  = 1'b1;
      REG_CTRL:         named_hit[1]  = 1'b1;
      REG_STATUS:       named_hit[2]  = 1'b1;
      REG_CFG_BASE_LO:  named_hit[3]  = 1'b1;
      REG_CFG_BASE_HI:  named_hit[4]  = 1'b1;
      REG_DROPPED:      named_hit[5]  = 1'b1;
      REG_AXI_ERR:      named_hit[6]  = 1'b1;
      REG_BIST_FAIL:    named_hit[7]  = 1'b1;
      REG_BIST_FAIL_HI: named_hit[8]  = 1'b1;
      REG_CORE_EN_LO:   named_hit[9]  = 1'b1;
      REG_CORE_EN_HI:   named_hit[10] = 1'b1;
      REG_SLEEP_LO:     named_hit[11] = 1'b1;
      REG_SLEEP_HI:     named_hit[12] = 1'b1;
      REG_FLUSHED_LO:   named_hit[13] = 1'b1;
      REG_FLUSHED_HI:   named_hit[14] = 1'b1;
      default:          named_hit     = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    named_select  <= decode ? named_hit : '0;
    known_decoded <= hit_base || (named_hit != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl     <= 1'b0;
      write_cfg_low  <= 1'b0;
      write_cfg_high <= 1'b0;
      write_dropped  <= 1'b0;
      write_axi_err  <= 1'b0;
      write_mask     <= '0;
    end else begin
      write_ctrl     <= decode_write && named_hit[1];
      write_cfg_low  <= decode_write && named_hit[3];
      write_cfg_high <= decode_write && named_hit[4];
      write_dropped  <= decode_write && named_hit[5];
      write_axi_err  <= decode_write && named_hit[6] && wdata[31];
      write_mask     <= {4{decode_write}} & named_hit[12:9];
    end
  end

  // READ MULTIPLEXER
  // The read takes two cycles after the decode: the 64-way base selection and the other registers in ACCESS, the
  // final choice in READ.
  assign named_value = {flushed[63:32],
                        flushed[31:0],
                        sleep[63:32],
                        sleep[31:0],
                        core_enable[63:32],
                        core_enable[31:0],
                        {24'b0, bist_fail[39:32]},
                        bist_fail[31:0],
                        {err_valid, err_write, 20'b0, err_resp, err_id},
                        dropped,
                        {24'b0, cfg_base[26:19]},
                        {cfg_base[18:0], 13'b0},
                        {27'b0, err_valid, |bist_fail, bist_done, bist_busy, cfg_busy},
                        {31'b0, enable},
                        ENGINE_ID};

  ipte_gather #(
    .WIDTH (32),
    .N     (NAMED)
  ) u_named (
    .select   (named_select),
    .data     (named_value),
    .gathered (other)
  );

  ipte_gather #(
    .WIDTH (30),
    .N     (NUM_CORES)
  ) u_base (
    .select   (base_select),
    .data     (core_base),
    .gathered (base_selected)
  );

  ipte_icg u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    base_read  <= base_selected;
    other_read <= other;
    known_read <= known_decoded;
  end

  always_comb begin
    if (!hit_base) begin
      rdata = other_read;
    end else if (base_high) begin
      rdata = {24'b0, base_read[29:22]};
    end else begin
      rdata = {base_read[21:0], 10'b0};
    end
  end

  // ANSWER
  ipte_icg u_answer_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ring_bad_address <= !known_read;
    ring_rdata       <= rdata;
  end

  // CONTROL REGISTER
  // BIST starts only from a disabled engine that stays disabled and from an idle memory port, and neither
  // BIST nor a configuration load starts while the other runs. While BIST runs, enable is not written either.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      cfg_start  <= 1'b0;
      bist_start <= 1'b0;
      cfg_base   <= '0;
    end else begin
      if (write_ctrl && !bist_busy) begin
        enable <= wdata[0];
      end
      cfg_start  <= write_ctrl && wdata[1] && !cfg_busy && !bist_busy;
      bist_start <= write_ctrl && wdata[2] && !wdata[0] && !enable && !cfg_busy && !bist_busy && bist_allowed;
      if (write_cfg_low) begin
        cfg_base[18:0] <= wdata[31:13];
      end
      if (write_cfg_high) begin
        cfg_base[26:19] <= wdata[7:0];
      end
    end
  end

  // CORE ENABLE AND SLEEP
  for (genvar m = 0; m < 4; m++) begin : g_mask
    logic [31:0] bits;

    ipte_icg u_gate (
      .clk       (clk),
      .enable    (write_mask[m] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (mask_clk[m])
    );

    always_ff @(posedge mask_clk[m]) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= wdata;
      end
    end

    if (m < 2) begin : g_enable
      assign core_enable[m*32 +: 32] = bits;
    end else begin : g_sleep
      assign sleep[(m-2)*32 +: 32] = bits;
    end
  end

  // CORE BASES
  for (genvar c = 0; c < NUM_CORES; c++) begin : g_base
    logic        low_clk;
    logic        high_clk;
    logic [21:0] low;
    logic [7:0]  high;
    logic        base_rst;
    logic        base_hit;
    logic        write_low;              // write strobes, valid in ACCESS
    logic        write_high;

    assign base_rst = !base_rst_n[c / CORES_PER_PART];
    assign base_hit = hit_base && (base_core == CORE_W'(c));

    always_ff @(posedge clk) begin
      base_select[c] <= decode && base_hit;
    end

    always_ff @(posedge clk) begin
      if (base_rst) begin
        write_low  <= 1'b0;
        write_high <= 1'b0;
      end else begin
        write_low  <= decode_write && base_hit && !base_high;
        write_high <= decode_write && base_hit && base_high;
      end
    end

    ipte_icg u_low_gate (
      .clk       (clk),
      .enable    (write_low || base_rst),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    ipte_icg u_high_gate (
      .clk       (clk),
      .enable    (write_high || base_rst),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (base_rst) begin
        low <= '0;
      end else begin
        low <= wdata[31:10];
      end
    end

    always_ff @(posedge high_clk) begin
      if (base_rst) begin
        high <= '0;
      end else begin
        high <= wdata[7:0];
      end
    end

    assign core_base[c*30 +: 30] = {high, low};
  end

  // DROPPED MESSAGES
  // A write clears the count; a drop in the same cycle is still counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (write_dropped) begin
      dropped <= {31'b0, drop};
    end else if (drop && (dropped != '1)) begin
      dropped <= dropped + 1'b1;
    end
  end

  // FIRST AXI ERROR
  // A read error wins over a write error in the same cycle; a clear and a new error together leave the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_write <= 1'b0;
      err_resp  <= '0;
      err_id    <= '0;
    end else if (!err_valid || write_axi_err) begin
      if (read_err_valid) begin
        err_valid <= 1'b1;
        err_write <= 1'b0;
        err_resp  <= read_err_resp;
        err_id    <= read_err_id;
      end else if (write_err_valid) begin
        err_valid <= 1'b1;
        err_write <= 1'b1;
        err_resp  <= write_err_resp;
        err_id    <= write_err_id;
      end else begin
        err_valid <= 1'b0;
        err_write <= 1'b0;
        err_resp  <= '0;
        err_id    <= '0;
      end
    end
  end

endmodule
