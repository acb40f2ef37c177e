// Fill bus register of one column, in the south strip below the column's south partition.
module ipte_column_fill
  import ipte_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FROM THE AXI READ SIDE
  input  logic                    south_valid_in,
  input  logic                    north_valid_in,
  input  logic [SLOT_W-1:0]       slot_in,
  input  logic                    err_in,
  input  logic [DATA_W-1:0]       data_in,
  input  logic                    cfg_valid_in,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr_in,
  input  logic                    cfg_busy_in,

  // TO THE SOUTH PARTITION AND THE NORTH RELAY
  output logic                    south_valid,
  output logic                    north_valid,
  output logic [SLOT_W-1:0]       slot,
  output logic                    err,
  output logic [DATA_W-1:0]       data,
  output logic                    cfg_valid,
  output logic [CFG_ADDR_W-1:0]   cfg_addr,
  output logic                    cfg_busy
);

  logic data_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
      cfg_valid   <= 1'b0;
      cfg_busy    <= 1'b0;
    end else begin
      south_valid <= south_valid_in;
      north_valid <= north_valid_in;
      cfg_valid   <= cfg_valid_in;
      cfg_busy    <= cfg_busy_in;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    slot     <= slot_in;
    err      <= err_in;
    cfg_addr <= cfg_addr_in;
  end

  // FILL DATA
  // Clocked only when a word is on the bus for this column.
  ipte_icg u_data_gate (
    .clk       (clk),
    .enable    (south_valid_in || north_valid_in || cfg_valid_in),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_in;
  end

endmodule
