`timescale 1ns / 1ps

// Shift bench for the placed or routed netlist of either level.
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic              shift_clk = 1'b0;
  logic              reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied;
  int                cycles;
  int                seed;
  string             log_name;
  int                log_file;

  // Shift clock, 100 MHz on every clock pin
  always #5ns shift_clk = ~shift_clk;

  // Functional inputs are left open: with scan_en high every scan flop takes SI and every clock gate is open.
`ifdef SCAN_TOP
  ipte dut (
    .core_clk   (shift_clk),
    .ring_clk   (shift_clk),
    .core_rst_n (reset_n),
    .ring_rst_n (reset_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ipte_part dut (
    .core_clk   (shift_clk),
    .core_rst_n (reset_n),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Shift and log
  // Inputs change at the falling edge. Each line holds the bits taken at one rising edge and the scan outputs
  // that follow it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) $fatal(1, "cannot write %s", log_name);

    repeat (4) @(negedge shift_clk);
    reset_n = 1'b1;
    repeat (2) @(negedge shift_clk);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) $fwrite(log_file, "%b %b\n", applied, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      applied = scan_in;
      @(negedge shift_clk);
    end

    $fclose(log_file);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
