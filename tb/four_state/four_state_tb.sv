`timescale 1ns / 1ps

// Four-state reset bench: control outputs known once a reset has run its minimum length from an unknown start.
module four_state_tb;

  import ipte_pkg::*;

  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime RING_HALF = 2.5ns;
  localparam realtime RING_PHASE = 1.37ns;          // the clocks are asynchronous
  localparam realtime FALL = 5.3ns;                 // between edges of both clocks
  localparam realtime CORE_MINIMUM = 32ns;          // 32 core_clk cycles
  localparam realtime RING_MINIMUM = 20ns;          // 4 ring_clk cycles
  localparam realtime AFTER = 300ns;                // idle time checked after the last release

  logic                         core_clk = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         core_rst_n = 1'b1;
  logic                         ring_rst_n = 1'b1;

  logic                         msg_ready;
  logic                         axi_arvalid;
  logic [AXI_ID_W-1:0]          axi_arid;
  logic [ADDR_W-1:0]            axi_araddr;
  logic [7:0]                   axi_arlen;
  logic [2:0]                   axi_arsize;
  logic [1:0]                   axi_arburst;
  logic                         axi_rready;
  logic                         axi_awvalid;
  logic [AXI_ID_W-1:0]          axi_awid;
  logic [ADDR_W-1:0]            axi_awaddr;
  logic [7:0]                   axi_awlen;
  logic [2:0]                   axi_awsize;
  logic [1:0]                   axi_awburst;
  logic                         axi_wvalid;
  logic [DATA_W-1:0]            axi_wdata;
  logic [DATA_W/8-1:0]          axi_wstrb;
  logic                         axi_wlast;
  logic                         axi_bready;
  logic [NUM_CORES*OFFER_W-1:0] cpu_offer;
  logic                         ring_out_valid;
  logic [63:0]                  ring_out_data;
  logic [SCAN_CHAINS-1:0]       scan_out;

  string                        test_case;
  bit                           check_core;
  bit                           check_ring;
  realtime                      core_from;
  realtime                      ring_from;
  realtime                      finish_at;
  int                           core_samples;
  int                           ring_samples;
  int                           unknown;
  string                        first_unknown;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Idle inputs: every valid and response low, every slave ready, and data unknown.
  ipte dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .msg_valid      (1'b0),
    .msg_ready      (msg_ready),
    .msg_data       ('x),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        ('x),
    .axi_rdata      ('x),
    .axi_rresp      ('x),
    .axi_rlast      ('x),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        ('x),
    .axi_bresp      ('x),
    .cpu_offer      (cpu_offer),
    .cpu_resp       ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // OFFER VALID BITS
  logic [NUM_CORES-1:0] offer_valid;

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_offer
    assign offer_valid[c] = cpu_offer[c*OFFER_W + OFFER_W - 1];
  end

  // CHECKS
  task automatic check(input string name, input logic [1279:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "") first_unknown = $sformatf("%s = %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  `define CHECK(signal) check(`"signal`", 1280'(signal))

  `define CHECK_PART(p) \
    `CHECK(dut.u_part_``p.msg_credit); \
    `CHECK(dut.u_part_``p.rd_valid); \
    `CHECK(dut.u_part_``p.wb_valid); \
    `CHECK(dut.u_part_``p.flush_clean); \
    `CHECK(dut.u_part_``p.bist_busy); \
    `CHECK(dut.u_part_``p.bist_done); \
    `CHECK(dut.u_part_``p.cpu_offer); \
    `CHECK(dut.u_part_``p.cpu_epoch)

  always @(negedge core_clk) begin
    if (check_core && $realtime >= core_from) begin
      core_samples++;
      `CHECK(msg_ready);
      `CHECK(axi_arvalid);
      `CHECK(axi_awvalid);
      `CHECK(axi_wvalid);
      `CHECK(axi_rready);
      `CHECK(axi_bready);
      `CHECK(offer_valid);
      `CHECK(cpu_offer);
      `CHECK(dut.bist_running);
      `CHECK(dut.bist_finished);
      `CHECK_PART(0);
      `CHECK_PART(1);
      `CHECK_PART(2);
      `CHECK_PART(3);
      `CHECK_PART(4);
      `CHECK_PART(5);
      `CHECK_PART(6);
      `CHECK_PART(7);
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring && $realtime >= ring_from) begin
      ring_samples++;
      `CHECK(ring_out_valid);
    end
  end

  // RESET CASES
  initial begin
    if (!$value$plusargs("case=%s", test_case)) $fatal(1, "no +case");
    #(FALL);
    if (test_case == "core") begin
      check_core = 1'b1;
      core_from = $realtime + CORE_MINIMUM;
      finish_at = core_from + AFTER;
      core_rst_n = 1'b0;
      #(CORE_MINIMUM) core_rst_n = 1'b1;
    end else if (test_case == "ring") begin
      check_ring = 1'b1;
      ring_from = $realtime + RING_MINIMUM;
      finish_at = ring_from + AFTER;
      ring_rst_n = 1'b0;
      #(RING_MINIMUM) ring_rst_n = 1'b1;
    end else if (test_case == "both") begin
      check_core = 1'b1;
      check_ring = 1'b1;
      core_from = $realtime + CORE_MINIMUM;
      ring_from = $realtime + RING_MINIMUM;
      finish_at = core_from + AFTER;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RING_MINIMUM) ring_rst_n = 1'b1;
      #(CORE_MINIMUM - RING_MINIMUM) core_rst_n = 1'b1;
    end else begin
      $fatal(1, "unknown case %s", test_case);
    end
    #(finish_at - $realtime);

    if (unknown == 0 && core_samples + ring_samples > 0) begin
      $display("PASS four-state %s: control outputs known in %0d core and %0d ring samples to %0.1f ns", test_case,
               core_samples, ring_samples, $realtime);
    end else begin
      $display("FAIL four-state %s: %0d unknown samples, first %s", test_case, unknown, first_unknown);
    end
    $finish;
  end

endmodule
