// CPU interface in the north strip: relay of the south row's offers and one port register set per core.
module ipte_cpu_if
  import ipte_pkg::*;
(
  input  logic                            clk,
  input  logic [NUM_PARTS-1:0]            rst_n,                // one copy for each partition's cores

  // PARTITION OFFERS, CORE ORDER
  input  logic [NUM_CORES*OFFER_W-1:0]    part_offer,
  input  logic [NUM_CORES-1:0]            part_epoch,
  input  logic [NUM_CORES-1:0]            allow,

  // PINS
  output logic [NUM_CORES*OFFER_W-1:0]    cpu_offer,
  input  logic [NUM_CORES*2-1:0]          cpu_resp,

  // ACCEPTS
  output logic [NUM_CORES-1:0]            acc_valid,
  output logic [NUM_CORES*ID_W-1:0]       acc_id
);

  localparam int SOUTH_CORES = NUM_CORES / 2;

  logic [SOUTH_CORES*OFFER_W-1:0] south_offer;
  logic [SOUTH_CORES-1:0]         south_epoch;
  logic [NUM_CORES*OFFER_W-1:0]   offer;
  logic [NUM_CORES-1:0]           epoch;
  logic [NUM_CORES-1:0]           allow_near;

  // SOUTH ROW RELAY
  // The south row's offers cross the north row and are registered once before the port logic.
  for (genvar c = 0; c < SOUTH_CORES; c++) begin : g_relay
    always_ff @(posedge clk) begin
      if (!rst_n[c / CORES_PER_PART]) begin
        south_offer[c*OFFER_W + OFFER_W-1] <= 1'b0;
      end else begin
        south_offer[c*OFFER_W + OFFER_W-1] <= part_offer[c*OFFER_W + OFFER_W-1];
      end
    end

    always_ff @(posedge clk) begin
      south_offer[c*OFFER_W +: OFFER_W-1] <= part_offer[c*OFFER_W +: OFFER_W-1];
      south_epoch[c]                      <= part_epoch[c];
    end
  end

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_allow
    always_ff @(posedge clk) begin
      if (!rst_n[c / CORES_PER_PART]) begin
        allow_near[c] <= 1'b0;
      end else begin
        allow_near[c] <= allow[c];
      end
    end
  end

  assign offer = {part_offer[NUM_CORES*OFFER_W-1:SOUTH_CORES*OFFER_W], south_offer};
  assign epoch = {part_epoch[NUM_CORES-1:SOUTH_CORES], south_epoch};

  // PORTS
  for (genvar c = 0; c < NUM_CORES; c++) begin : g_core
    ipte_cpu_port u_port (
      .clk        (clk),
      .rst_n      (rst_n[c / CORES_PER_PART]),
      .part_offer (offer[c*OFFER_W +: OFFER_W]),
      .part_epoch (epoch[c]),
      .allow      (allow_near[c]),
      .cpu_offer  (cpu_offer[c*OFFER_W +: OFFER_W]),
      .cpu_resp   (cpu_resp[c*2 +: 2]),
      .acc_valid  (acc_valid[c]),
      .acc_id     (acc_id[c*ID_W +: ID_W])
    );
  end

endmodule
