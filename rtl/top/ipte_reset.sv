// Reset synchronisers, pipelined distribution of the core reset, and the port enables.
module ipte_reset (
  input  logic       core_clk,
  input  logic       core_rst_pin_n,
  input  logic       ring_clk,
  input  logic       ring_rst_pin_n,
  input  logic       test_mode,

  output logic       core_port_open,     // ports may take transfers
  output logic       core_up,            // core domain out of reset, toward the ring side
  output logic       top_rst_n,          // south strip
  output logic       cpu_rst_n,          // north strip
  output logic [7:0] part_rst_n,
  output logic       ring_rst_n
);

  logic       core_sync_n;
  logic       root;
  logic       top_stage;
  logic       cpu_stage;
  logic       cpu_far;
  logic [7:0] part_stage;
  logic [3:0] north_far;
  logic       open_stage;
  logic       open_far;
  logic       open_q;

  // SYNCHRONISERS
  ipte_rst_sync u_core_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  ipte_rst_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // CORE RESET DISTRIBUTION
  // Plain registers: the synchronised reset walks through them, so every copy is released on a known edge.
  always_ff @(posedge core_clk) begin
    root       <= core_sync_n;
    top_stage  <= root;
    cpu_stage  <= root;
    cpu_far    <= cpu_stage;
    part_stage <= {8{root}};
    north_far  <= part_stage[7:4];
    open_stage <= root;
    open_far   <= open_stage;
    open_q     <= open_far;
  end

  assign top_rst_n  = top_stage;
  assign cpu_rst_n  = cpu_far;
  assign part_rst_n = {north_far, part_stage[3:0]};

  // PORT ENABLE
  // The ports open one cycle after the last copy (north row, north strip) is released, and close
  // with the synchroniser's asynchronous assertion, in the cycle that the pin falls.
  assign core_up        = open_q;
  assign core_port_open = open_q & core_sync_n;

endmodule
