// Simulation model of the kit's x4 LVT clock gate, which the clock tree uses for its gate copies.
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK,
    .ENA,
    .SE,
    .GCLK
  );

endmodule
