// Round-robin arbiter: the requester after the last one granted goes first.
module ipte_rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,         // a grant may be taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] after_last;
  logic [N-1:0] request_after;
  logic [N-1:0] grant_after;
  logic [N-1:0] grant_any;

  // PRIORITY
  assign after_last    = ~((last << 1) - N'(1));
  assign request_after = request & after_last;
  assign grant_after   = request_after & (~request_after + N'(1));
  assign grant_any     = request & (~request + N'(1));
  assign grant         = enable ? ((request_after != '0) ? grant_after : grant_any) : '0;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (grant != '0) begin
      last <= grant;
    end
  end

endmodule
