// Configuration store: four 256x64 SRAMs, one byte per interrupt ID.
module ipte_part_cfg_store
  import ipte_pkg::*;
(
  input  logic                    clk,

  // CONFIGURATION LOAD
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [DATA_W-1:0]       fill_q,

  // BYTE READ OF A SET, IN THE CYCLE AFTER ITS LINE READ
  input  logic                    msg_read,
  input  logic [ID_W-1:0]         msg_id,
  output logic [PRIO_W-1:0]       msg_prio,       // valid two cycles after the read
  output logic                    msg_enable,

  // SCANNER WORD READ
  input  logic                    scan_read,
  input  logic [CFG_ADDR_W-1:0]   scan_addr,
  output logic                    scan_granted,
  output logic [DATA_W-1:0]       raw_word,     // the four words read in the last cycle

  // MEMORY BIST
  input  logic                    bist_active,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic [CFG_ADDR_W-1:0]   bist_addr,
  input  logic                    bist_flip
);

  localparam int BANKS = 4;

  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [CFG_ADDR_W-1:0] bank_addr [BANKS];
  logic [63:0]           bank_wdata [BANKS];
  logic [63:0]           bank_rdata [BANKS];
  logic                  msg_read_q;
  logic [4:0]            msg_select_q;
  logic [63:0]           msg_word;

  // PORT PRIORITY: BIST, LOAD, SET BYTE, SCANNER
  assign scan_granted = scan_read && !bist_active && !cfg_write && !msg_read;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      if (bist_active) begin
        bank_enable[s] = bist_enable;
        bank_write[s]  = bist_write;
        bank_addr[s]   = bist_addr;
        bank_wdata[s]  = {32{2'b01}} ^ {64{bist_flip}};
      end else if (cfg_write) begin
        bank_enable[s] = 1'b1;
        bank_write[s]  = 1'b1;
        bank_addr[s]   = cfg_addr;
        bank_wdata[s]  = fill_q[64*s +: 64];
      end else if (msg_read) begin
        bank_enable[s] = msg_id[4:3] == 2'(s);
        bank_write[s]  = 1'b0;
        bank_addr[s]   = msg_id[ID_W-1:5];
        bank_wdata[s]  = fill_q[64*s +: 64];
      end else begin
        bank_enable[s] = scan_read;
        bank_write[s]  = 1'b0;
        bank_addr[s]   = scan_addr;
        bank_wdata[s]  = fill_q[64*s +: 64];
      end
    end
  end

  for (genvar s = 0; s < BANKS; s++) begin : g_bank
    ipte_sram_cfg u_sram (
      .clk   (clk),
      .enable(bank_enable[s]),
      .write (bank_write[s]),
      .addr  (bank_addr[s]),
      .wdata (bank_wdata[s]),
      .rdata (bank_rdata[s])
    );
  end

  // SET BYTE SELECT
  always_ff @(posedge clk) begin
    msg_read_q   <= msg_read && !bist_active && !cfg_write;
    msg_select_q <= msg_id[4:0];
  end

  assign raw_word = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // BYTE OF A SET
  assign msg_word = bank_rdata[msg_select_q[4:3]];

  always_ff @(posedge clk) begin
    if (msg_read_q) begin
      msg_prio   <= msg_word[8*msg_select_q[2:0] + 2 +: PRIO_W];
      msg_enable <= msg_word[8*msg_select_q[2:0]];
    end
  end

endmodule
