// Reset synchroniser: asserts with the pin, releases after two clock edges.
module ipte_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Asynchronous-reset flops, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pin drives the reset directly, so scan controls it
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
