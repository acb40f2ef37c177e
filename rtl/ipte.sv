// Interrupt pending-table engine: eight partitions, memory master, ingress, CPU interface and register ring.
module ipte
  import ipte_pkg::*;
#(
  parameter logic [5:0] RING_NODE = 6'd0
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // MESSAGE INGRESS
  input  logic                         msg_valid,
  output logic                         msg_ready,
  input  logic [31:0]                  msg_data,

  // AXI4 MASTER: READ ADDRESS
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [AXI_ID_W-1:0]          axi_arid,
  output logic [ADDR_W-1:0]            axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,

  // AXI4 MASTER: READ DATA
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [AXI_ID_W-1:0]          axi_rid,
  input  logic [DATA_W-1:0]            axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,

  // AXI4 MASTER: WRITE ADDRESS
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [AXI_ID_W-1:0]          axi_awid,
  output logic [ADDR_W-1:0]            axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,

  // AXI4 MASTER: WRITE DATA
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [DATA_W-1:0]            axi_wdata,
  output logic [DATA_W/8-1:0]          axi_wstrb,
  output logic                         axi_wlast,

  // AXI4 MASTER: WRITE RESPONSE
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [AXI_ID_W-1:0]          axi_bid,
  input  logic [1:0]                   axi_bresp,

  // CPU INTERFACE
  output logic [NUM_CORES*OFFER_W-1:0] cpu_offer,
  input  logic [NUM_CORES*2-1:0]       cpu_resp,

  // REGISTER RING
  input  logic                         ring_in_valid,
  input  logic [63:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [63:0]                  ring_out_data,

  // TEST
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
