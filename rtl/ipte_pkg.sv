// Sizes, formats and register addresses shared by the top and the partitions.
package ipte_pkg;

  // SIZES
  localparam int NUM_PARTS       = 8;
  localparam int CORES_PER_PART  = 8;
  localparam int NUM_CORES       = NUM_PARTS * CORES_PER_PART;
  localparam int LINES_PER_CORE  = 8;                        // 4 to 8; below 8 the power virus stalls
  localparam int LINES           = CORES_PER_PART * LINES_PER_CORE;
  localparam int LINE_W          = $clog2(LINES);
  localparam int WAY_W           = $clog2(LINES_PER_CORE);
  localparam int ID_W            = 13;                       // 8,192 IDs a core
  localparam int PRIO_W          = 6;
  localparam int CHUNK_BITS      = 256;
  localparam int CHUNKS          = 32;                       // chunks a core
  localparam int CHUNK_W         = 5;
  localparam int BIT_W           = 8;                        // bit within a chunk
  localparam int CORE_W          = 6;
  localparam int LCORE_W         = 3;                        // core within a partition
  localparam int PART_W          = 3;
  localparam int FILL_SLOTS      = 20;                       // at most 24, codes 24 to 31 are the loader's
  localparam int SLOT_W          = 5;
  localparam int WRITE_SLOTS     = 20;
  localparam int LOAD_SLOTS      = 16;
  localparam int LOAD_SLOT_W     = 4;
  localparam int WAIT_DEPTH      = 8;                        // one accept fill of each core, hit once
  localparam int PART_QUEUE      = 8;                        // partition queue, also the top's credits
  localparam int BEHIND_CREDITS  = 4;                        // at most this many left: first at the AXI arbiters
  localparam int ADDR_W          = 40;
  localparam int DATA_W          = 256;
  localparam int AXI_ID_W        = 8;
  localparam int CFG_WORDS       = 256;                      // 32 bytes of configuration a word
  localparam int CFG_ADDR_W      = 8;
  localparam int OFFER_W         = 1 + PRIO_W + ID_W;        // {valid, priority, id}
  localparam int PMSG_W          = 1 + LCORE_W + ID_W;       // {clear, core, id}
  localparam int RELEASE_BLANK   = 4;                        // cycles without an offer after a release
  localparam int PART_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS  = 3;
  localparam int SCAN_CHAINS      = NUM_PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS + 1;

  // MESSAGE FORMAT
  localparam logic [1:0] OP_SET   = 2'b00;
  localparam logic [1:0] OP_CLEAR = 2'b01;

  // CPU RESPONSES
  localparam logic [1:0] RESP_NONE    = 2'b00;
  localparam logic [1:0] RESP_ACCEPT  = 2'b01;
  localparam logic [1:0] RESP_RELEASE = 2'b10;

  // AXI
  localparam logic [1:0] AXI_OKAY   = 2'b00;
  localparam logic [2:0] AXI_SIZE_32B = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [1:0] LOAD_CODE      = 2'b11;   // read ID bits 4 and 3 of a loader read

  // RING FLIT KINDS
  localparam logic [3:0] FLIT_READ       = 4'h1;
  localparam logic [3:0] FLIT_WRITE      = 4'h2;
  localparam logic [3:0] FLIT_READ_RESP  = 4'h9;
  localparam logic [3:0] FLIT_WRITE_RESP = 4'hA;
  localparam logic [3:0] FLIT_ERROR      = 4'hF;

  localparam logic [7:0] RING_ERR_RESET   = 8'h01;   // core domain in reset
  localparam logic [7:0] RING_ERR_BUSY    = 8'h02;   // an earlier request is still open
  localparam logic [7:0] RING_ERR_ADDRESS = 8'h03;   // no register at that address

  // REGISTER ADDRESSES (byte addresses of 32-bit registers)
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_CFG_BASE_LO = 16'h000C;
  localparam logic [15:0] REG_CFG_BASE_HI = 16'h0010;
  localparam logic [15:0] REG_DROPPED     = 16'h0014;
  localparam logic [15:0] REG_AXI_ERR     = 16'h0018;
  localparam logic [15:0] REG_BIST_FAIL   = 16'h001C;
  localparam logic [15:0] REG_BIST_FAIL_HI = 16'h0020;
  localparam logic [15:0] REG_CORE_EN_LO  = 16'h0040;
  localparam logic [15:0] REG_CORE_EN_HI  = 16'h0044;
  localparam logic [15:0] REG_SLEEP_LO    = 16'h0048;
  localparam logic [15:0] REG_SLEEP_HI    = 16'h004C;
  localparam logic [15:0] REG_FLUSHED_LO  = 16'h0050;
  localparam logic [15:0] REG_FLUSHED_HI  = 16'h0054;
  localparam logic [15:0] REG_CORE_BASE   = 16'h0100;   // core c: LO at 0x100 + 8c, HI at 0x104 + 8c
  localparam logic [31:0] ENGINE_ID       = 32'h4950_5445;

endpackage
