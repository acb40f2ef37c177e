// Reset synchronisers, pipelined distribution of the core reset, and the port enables.
module ipte_reset (
  input  logic       core_clk,
  input  logic       core_rst_pin_n,
  input  logic       ring_clk,
  input  logic       ring_rst_pin_n,
  input  logic       test_mode,

  output logic       ingress_open,       // ports may take transfers: message port
  output logic       read_open,          // AXI read channels
  output logic       write_open,         // AXI write channels
  output logic       core_up,            // core domain out of reset, toward the ring side
  output logic       ingress_rst_n,      // south strip, one copy for each unit
  output logic       read_rst_n,
  output logic       read_port_rst_n,    // AXI read address and fill bus registers
  output logic       write_rst_n,
  output logic       write_port_rst_n,   // AXI write address, data and response registers
  output logic       loader_rst_n,
  output logic       flush_rst_n,
  output logic       bist_rst_n,
  output logic       regfile_rst_n,      // register file control
  output logic [7:0] base_rst_n,         // base registers of each partition's cores
  output logic [3:0] column_rst_n,       // fill and relay registers of each column
  output logic [7:0] cpu_rst_n,          // north strip, ports of each partition's cores
  output logic [7:0] part_rst_n,
  output logic       ring_rst_n
);

  logic       core_sync_n;
  logic       root;
  logic       ingress_stage;
  logic       read_stage;
  logic       read_port_stage;
  logic       write_stage;
  logic       write_port_stage;
  logic       loader_stage;
  logic       flush_stage;
  logic       bist_stage;
  logic       regfile_stage;
  logic [7:0] base_stage;
  logic [3:0] column_stage;
  logic [7:0] cpu_far;
  logic [1:0] row_stage;                 // south row, north row
  logic [7:0] part_last;
  logic [4:0] open_pipe;
  logic       ingress_open_stage;
  logic       read_open_stage;
  logic       write_open_stage;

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
  // The copies are kept, because synthesis would otherwise merge registers that share an input, and each row
  // and each partition needs its own register placed beside it.
  always_ff @(posedge core_clk) root <= core_sync_n;

  // Each unit of the south strip and each AXI port group has its own copy, because one register cannot reach the
  // whole strip and the ports in a cycle.
  (* keep *)
  always_ff @(posedge core_clk) ingress_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) read_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) read_port_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) write_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) write_port_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) loader_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) flush_stage <= root;

  (* keep *)
  always_ff @(posedge core_clk) bist_stage <= root;

  // The register file's bases spread along half the strip, so each partition's group of bases has its own copy.
  (* keep *)
  always_ff @(posedge core_clk) regfile_stage <= root;

  for (genvar p = 0; p < 8; p++) begin : g_base
    logic stage;

    (* keep *)
    always_ff @(posedge core_clk) stage <= root;

    assign base_stage[p] = stage;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic stage;

    (* keep *)
    always_ff @(posedge core_clk) stage <= root;

    assign column_stage[c] = stage;
  end

  // The ports of each partition's cores get their own chain of two copies, so that the far copy can sit beside
  // the ports; one register cannot reach all 64 ports.
  for (genvar p = 0; p < 8; p++) begin : g_cpu
    logic near;
    logic far;

    (* keep *)
    always_ff @(posedge core_clk) near <= root;

    (* keep *)
    always_ff @(posedge core_clk) far <= near;

    assign cpu_far[p] = far;
  end

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic stage;

    (* keep *)
    always_ff @(posedge core_clk) stage <= root;

    assign row_stage[r] = stage;
  end

  for (genvar p = 0; p < 8; p++) begin : g_part
    logic last;

    (* keep *)
    always_ff @(posedge core_clk) last <= row_stage[p / 4];

    assign part_last[p] = last;
  end

  assign ingress_rst_n    = ingress_stage;
  assign read_rst_n       = read_stage;
  assign read_port_rst_n  = read_port_stage;
  assign write_rst_n      = write_stage;
  assign write_port_rst_n = write_port_stage;
  assign loader_rst_n     = loader_stage;
  assign flush_rst_n      = flush_stage;
  assign bist_rst_n       = bist_stage;
  assign regfile_rst_n    = regfile_stage;
  assign base_rst_n       = base_stage;
  assign column_rst_n     = column_stage;
  assign cpu_rst_n        = cpu_far;
  assign part_rst_n       = part_last;

  // PORT ENABLE
  // The partition copies are released two edges after root, and each partition registers its pin and then its
  // own copies, so its control registers first run at the fifth edge after root. The ports open at that edge
  // and close with the synchroniser's asynchronous assertion, in the cycle that the pin falls. The message port
  // and the two AXI port groups each have a copy of the last stage placed beside them, and open_pipe[4] itself
  // goes only to the ring side.
  always_ff @(posedge core_clk) open_pipe <= {open_pipe[3:0], root};

  (* keep *)
  always_ff @(posedge core_clk) ingress_open_stage <= open_pipe[3];

  (* keep *)
  always_ff @(posedge core_clk) read_open_stage <= open_pipe[3];

  (* keep *)
  always_ff @(posedge core_clk) write_open_stage <= open_pipe[3];

  assign core_up      = open_pipe[4];
  assign ingress_open = ingress_open_stage & core_sync_n;
  assign read_open    = read_open_stage & core_sync_n;
  assign write_open   = write_open_stage & core_sync_n;

endmodule
