// Pending-cache SRAM wrapper: 64 lines of 256 bits.
module ipte_sram_pend (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
