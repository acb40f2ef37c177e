// Memory BIST: March C- over the pending SRAM and the four configuration SRAMs in parallel.
module ipte_part_bist
  import ipte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bist_start,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic [4:0]            bist_fail,      // {cfg3, cfg2, cfg1, cfg0, pending}
  output logic                  clear,          // one pulse at the end, as the SRAM contents are gone

  // SRAM CONTROL
  output logic                  active,
  output logic                  pend_enable,
  output logic                  cfg_enable,
  output logic                  write,
  output logic [CFG_ADDR_W-1:0] addr,
  output logic                  flip,           // background inverted at this word

  // READ DATA
  input  logic [DATA_W-1:0]     pend_q,         // registered, two cycles after the read
  input  logic [DATA_W-1:0]     cfg_word        // SRAM output, one cycle after the read
);

  localparam int PEND_WORDS = 64;
  localparam int LAST_ELEMENT = 5;

  logic                  start_q;
  logic                  running;
  logic [2:0]            element;
  logic                  phase;        // second operation of a read-write pair
  logic                  draining;
  logic [1:0]            drain_count;
  logic                  value;
  logic                  single_op;
  logic                  down;
  logic                  last_addr;
  logic                  last_op;
  logic                  read_op;
  logic [1:0]            check_pend;
  logic                  check_cfg;
  logic [1:0]            check_flip;
  logic                  pend_mismatch;
  logic [3:0]            cfg_mismatch;

  // BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  // MARCH ELEMENTS
  // 0: write 0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0 up
  assign single_op = element == 3'd0 || element == 3'(LAST_ELEMENT);
  assign down      = element == 3'd3 || element == 3'd4;
  assign read_op   = element == 3'(LAST_ELEMENT) || (element != 3'd0 && !phase);
  assign last_addr = down ? addr == '0 : addr == '1;
  assign last_op   = last_addr && (single_op || phase);

  always_comb begin
    case (element)
      3'd1:    value = phase;
      3'd2:    value = !phase;
      3'd3:    value = phase;
      3'd4:    value = !phase;
      default: value = 1'b0;
    endcase
  end

  assign active      = running;
  assign write       = !read_op;
  assign flip        = value ^ addr[0];
  assign pend_enable = running && !draining && addr < CFG_ADDR_W'(PEND_WORDS);
  assign cfg_enable  = running && !draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      bist_done   <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      addr        <= '0;
      draining    <= 1'b0;
      drain_count <= '0;
    end else if (start_q && !running) begin
      running     <= 1'b1;
      bist_done   <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      addr        <= '0;
      draining    <= 1'b0;
      drain_count <= '0;
    end else if (running) begin
      if (draining) begin
        drain_count <= drain_count + 1'b1;
        if (drain_count == 2'd2) begin
          running <= 1'b0;
          bist_done <= 1'b1;
        end
      end else if (!single_op && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_op) begin
          if (element == 3'(LAST_ELEMENT)) begin
            draining <= 1'b1;
          end else begin
            element <= element + 1'b1;
            addr    <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end
        end else begin
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        end
      end
    end
  end

  assign clear = running && draining && drain_count == 2'd2;

  // The pin gets its own copy of the busy flag, so the fanout of the internal one stays off the output path
  (* keep *)
  logic busy_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_pin <= 1'b0;
    end else if (start_q && !running) begin
      busy_pin <= 1'b1;
    end else if (clear) begin
      busy_pin <= 1'b0;
    end
  end

  assign bist_busy = busy_pin;

  // COMPARE, TWO CYCLES AFTER A PENDING READ AND ONE AFTER A CONFIGURATION READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pend <= '0;
      check_cfg  <= '0;
    end else begin
      check_pend <= {check_pend[0], pend_enable && read_op};
      check_cfg  <= cfg_enable && read_op;
    end
  end

  always_ff @(posedge clk) begin
    check_flip <= {check_flip[0], flip};
  end

  assign pend_mismatch = |(pend_q ^ ({(DATA_W/2){2'b01}} ^ {DATA_W{check_flip[1]}}));

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cfg_mismatch[s] = |(cfg_word[64*s +: 64] ^ ({32{2'b01}} ^ {64{check_flip[0]}}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (start_q && !running) begin
      bist_fail <= '0;
    end else begin
      if (check_pend[1] && pend_mismatch) begin
        bist_fail[0] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (check_cfg && cfg_mismatch[s]) begin
          bist_fail[s+1] <= 1'b1;
        end
      end
    end
  end

endmodule
