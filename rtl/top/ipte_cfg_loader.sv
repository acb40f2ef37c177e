// Configuration loader: reads the 8 KB configuration table and broadcasts it to every configuration store.
module ipte_cfg_loader
  import ipte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,            // CTRL.cfg_load, already qualified

  // READ REQUESTS
  output logic                      load_valid,
  output logic [CFG_ADDR_W-1:0]     load_word,
  input  logic                      load_grant,
  output logic [LOAD_SLOTS*4-1:0]   load_word_high,

  // RETURNED WORDS (FILL BUS)
  input  logic                      fill_cfg_valid,
  input  logic [CFG_ADDR_W-1:0]     fill_cfg_addr,

  output logic                      busy              // also fill_cfg_busy
);

  logic [CFG_ADDR_W:0]   next_word;
  logic [CFG_ADDR_W:0]   returned;
  logic [LOAD_SLOTS-1:0]  outstanding;
  logic [3:0]             word_high [LOAD_SLOTS];
  logic [LOAD_SLOT_W-1:0] next_slot;
  logic [LOAD_SLOT_W-1:0] returned_slot;
  logic                   last_return;

  // ISSUE
  // Word w uses loader slot w mod 16, so a word waits only for the word sixteen before it.
  assign next_slot     = next_word[LOAD_SLOT_W-1:0];
  assign returned_slot = fill_cfg_addr[LOAD_SLOT_W-1:0];
  assign load_word   = next_word[CFG_ADDR_W-1:0];
  assign load_valid  = busy && !next_word[CFG_ADDR_W] && !outstanding[next_slot];
  assign last_return = fill_cfg_valid && (returned == (CFG_ADDR_W+1)'(CFG_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      next_word   <= '0;
      returned    <= '0;
      outstanding <= '0;
    end else begin
      if (start && !busy) begin
        busy      <= 1'b1;
        next_word <= '0;
        returned  <= '0;
      end else begin
        if (load_grant) begin
          next_word <= next_word + 1'b1;
        end
        if (fill_cfg_valid) begin
          returned <= returned + 1'b1;
        end
        if (last_return) begin
          busy <= 1'b0;
        end
      end
      for (int s = 0; s < LOAD_SLOTS; s++) begin
        if (load_grant && (next_slot == LOAD_SLOT_W'(s))) begin
          outstanding[s] <= 1'b1;
        end else if (fill_cfg_valid && (returned_slot == LOAD_SLOT_W'(s))) begin
          outstanding[s] <= 1'b0;
        end
      end
    end
  end

  // WORD NUMBERS OF OUTSTANDING READS
  always_ff @(posedge clk) begin
    for (int s = 0; s < LOAD_SLOTS; s++) begin
      if (load_grant && (next_slot == LOAD_SLOT_W'(s))) begin
        word_high[s] <= next_word[CFG_ADDR_W-1:LOAD_SLOT_W];
      end
    end
  end

  for (genvar s = 0; s < LOAD_SLOTS; s++) begin : g_high
    assign load_word_high[s*4 +: 4] = word_high[s];
  end

endmodule
