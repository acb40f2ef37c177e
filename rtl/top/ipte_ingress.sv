// Message ingress: skid register, decode, partition credits and the dispatch register.
module ipte_ingress
  import ipte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      port_open,
  input  logic                      enable,          // CTRL.enable

  // MESSAGE PORT
  input  logic                      msg_valid,
  output logic                      msg_ready,
  input  logic [31:0]               msg_data,

  // FLUSH HOLD
  input  logic [NUM_CORES-1:0]      hold,
  input  logic [NUM_CORES-1:0]      sleep_rise,       // SLEEP 0->1 in this cycle
  output logic [NUM_CORES-1:0]      early_waiting,    // a message taken before the rise is still here
  output logic                      early_leave,

  // PARTITIONS
  output logic [NUM_PARTS-1:0]      part_msg_valid,
  output logic [PMSG_W-1:0]         part_msg_data,
  input  logic [NUM_PARTS-1:0]      part_msg_credit,
  output logic [NUM_PARTS-1:0]      part_behind,      // half the queue or more in use

  output logic                      drop              // one pulse per dropped message
);

  localparam int CREDIT_W = $clog2(PART_QUEUE + 1);

  logic                  accept_open;
  logic                  skid_ready;
  logic                  head_valid;
  logic [31:0]           head;
  logic                  head_pop;
  logic [1:0]            op;
  logic [CORE_W-1:0]     core;
  logic [PART_W-1:0]     part;
  logic                  malformed;
  logic                  credit_ok;
  logic                  held;
  logic                  fire;
  logic [NUM_PARTS-1:0]  credit_return;
  logic [CREDIT_W-1:0]   credit [NUM_PARTS];
  logic [NUM_PARTS-1:0]  credit_available;
  logic                  take;
  logic                  spare_valid;
  logic [CORE_W-1:0]     spare_core;
  logic                  main_early;
  logic                  spare_early;

  // SKID AND INGRESS REGISTER
  assign accept_open = enable && port_open;
  assign msg_ready   = skid_ready && accept_open;

  ipte_skid #(
    .WIDTH (32)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (msg_valid && accept_open),
    .in_ready  (skid_ready),
    .in_data   (msg_data),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  // DECODE
  assign op        = head[31:30];
  assign core      = head[29:24];
  assign part      = core[CORE_W-1:LCORE_W];
  assign malformed = op[1] || (head[23:13] != '0);
  assign credit_ok = credit_available[part];
  assign held      = hold[core] && !main_early;
  assign fire      = head_valid && !malformed && credit_ok && !held;
  assign head_pop  = head_valid && (malformed || (credit_ok && !held));

  // MESSAGES TAKEN BEFORE A FLUSH
  // A message already in the skid when its core's SLEEP rises is marked early. It passes the hold, and the
  // flush waits for it, so only messages taken after the rise are held. The marks follow the skid's moves.
  assign take        = msg_valid && accept_open && skid_ready;
  assign spare_valid = !skid_ready;

  always_ff @(posedge clk) begin
    if (take && head_valid && !head_pop) begin
      spare_core <= msg_data[29:24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_early  <= 1'b0;
      spare_early <= 1'b0;
    end else begin
      if (head_pop && spare_valid) begin
        main_early <= spare_early || sleep_rise[spare_core];
      end else if (head_pop || !head_valid) begin
        main_early <= 1'b0;
      end else begin
        main_early <= main_early || sleep_rise[core];
      end
      if (take) begin
        spare_early <= 1'b0;
      end else begin
        spare_early <= spare_valid && !head_pop && (spare_early || sleep_rise[spare_core]);
      end
    end
  end

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_early
    assign early_waiting[c] = (head_valid && main_early && (core == CORE_W'(c)))
                           || (spare_valid && spare_early && (spare_core == CORE_W'(c)));
  end

  assign early_leave = head_pop && main_early;

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_msg_valid <= '0;
      drop           <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        part_msg_valid[p] <= fire && (part == PART_W'(p));
      end
      drop <= head_valid && malformed;
    end
  end

  always_ff @(posedge clk) begin
    part_msg_data <= {op[0], core[LCORE_W-1:0], head[ID_W-1:0]};
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= part_msg_credit;
    end
  end

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_credit
    logic spend;

    assign spend               = fire && (part == PART_W'(p));
    assign credit_available[p] = credit[p] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_W'(PART_QUEUE);
      end else if (spend && !credit_return[p]) begin
        credit[p] <= credit[p] - CREDIT_W'(1);
      end else if (credit_return[p] && !spend) begin
        credit[p] <= credit[p] + CREDIT_W'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_behind[p] <= 1'b0;
      end else begin
        part_behind[p] <= credit[p] <= CREDIT_W'(BEHIND_CREDITS);
      end
    end
  end

endmodule
