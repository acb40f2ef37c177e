// Two-entry register slice with a registered ready, for full throughput toward a port.
module ipte_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             pop;
  logic             main_from_spare;
  logic             main_from_input;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  // CONTROL
  assign in_ready        = !spare_valid;
  assign take            = in_valid && !spare_valid;
  assign pop             = main_valid && out_ready;
  assign main_from_spare = pop && spare_valid;
  assign main_from_input = take && (!main_valid || pop);
  assign spare_load      = take && main_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid  <= main_from_spare || main_from_input || (main_valid && !pop);
      spare_valid <= spare_load || (spare_valid && !pop);
    end
  end

  // DATA
  ipte_icg u_main_gate (
    .clk       (clk),
    .enable    (main_from_spare || main_from_input),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  ipte_icg u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
