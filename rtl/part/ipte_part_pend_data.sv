// Pending-cache SRAM with its fill, read-modify-write and write-data registers.
module ipte_part_pend_data
  import ipte_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // FILL DATA PINS
  input  logic                fill_valid,
  input  logic                fill_cfg_valid,
  input  logic [DATA_W-1:0]   fill_data,
  output logic [DATA_W-1:0]   fill_q,

  // SRAM ACCESS
  input  logic                sram_enable,
  input  logic                sram_write,
  input  logic [5:0]          sram_addr,
  input  logic                write_fill,     // fill data, else the read-modify-write register
  input  logic                op_valid,
  input  logic                op_set,
  input  logic [BIT_W-1:0]    op_bit,
  input  logic                bist_write,
  input  logic                bist_flip,
  input  logic                load_rmw,       // a read for the read-modify-write or BIST was issued last cycle

  output logic [DATA_W-1:0]   sram_rdata,
  output logic [DATA_W-1:0]   rmw_q,
  output logic [DATA_W-1:0]   write_data
);

  logic              fill_clk;
  logic              rmw_clk;
  logic [DATA_W-1:0] base;
  logic [DATA_W-1:0] mask;

  // FILL REGISTER
  ipte_icg u_fill_icg (
    .clk       (clk),
    .enable    (fill_valid | fill_cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q <= fill_data;
  end

  // READ-MODIFY-WRITE REGISTER
  ipte_icg u_rmw_icg (
    .clk       (clk),
    .enable    (load_rmw),
    .scan_en   (scan_en),
    .gated_clk (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_q <= sram_rdata;
  end

  // WRITE DATA
  always_comb begin
    mask = '0;
    mask[op_bit] = op_valid;
  end

  assign base = write_fill ? fill_q : rmw_q;

  // The BIST background alternates bit by bit, and the flip selects it or its inverse
  always_comb begin
    if (bist_write) begin
      write_data = {(DATA_W/2){2'b01}} ^ {DATA_W{bist_flip}};
    end else if (op_set) begin
      write_data = base | mask;
    end else begin
      write_data = base & ~mask;
    end
  end

  // SRAM
  ipte_sram_pend u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

endmodule
