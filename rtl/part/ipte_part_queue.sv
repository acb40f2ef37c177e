// Partition message queue: a head register with a FIFO behind it, and credit return.
module ipte_part_queue
  import ipte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      msg_valid,
  input  logic [PMSG_W-1:0]         msg_data,
  output logic                      msg_credit,

  output logic                      head_valid,
  output logic [PMSG_W-1:0]         head_data,
  input  logic                      pop,

  output logic [3:0]                occupancy,     // messages held, head included
  output logic [CORES_PER_PART-1:0] core_queued
);

  // The head holds one of the top's credits, so the FIFO holds the others
  localparam int DEPTH = PART_QUEUE - 1;
  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0]      entry_valid;
  logic [PMSG_W-1:0]     entry_data [DEPTH];
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W:0]        count;
  logic                  fifo_empty;
  logic                  head_free;
  logic                  push;
  logic                  fifo_pop;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // A message enters the head register straight from the pins when nothing waits before it,
  // so the lookup starts from a register in the cycle after the pin
  assign fifo_empty = count == '0;
  assign head_free  = !head_valid || pop;
  assign fifo_pop   = head_free && !fifo_empty;
  assign push       = msg_valid && !(head_free && fifo_empty);

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !fifo_empty || msg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= fifo_empty ? msg_data : entry_data[read_ptr];
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr    <= '0;
      write_ptr   <= '0;
      count       <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_ptr              <= next_ptr(write_ptr);
        entry_valid[write_ptr] <= 1'b1;
      end
      if (fifo_pop) begin
        read_ptr              <= next_ptr(read_ptr);
        entry_valid[read_ptr] <= 1'b0;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_ptr] <= msg_data;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_credit <= 1'b0;
    end else begin
      msg_credit <= pop;
    end
  end

  // OCCUPANCY BY CORE
  assign occupancy = 4'(count) + 4'(head_valid);

  always_comb begin
    core_queued = '0;
    if (head_valid) begin
      core_queued[head_data[ID_W +: LCORE_W]] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        core_queued[entry_data[i][ID_W +: LCORE_W]] = 1'b1;
      end
    end
  end

endmodule
