// AND-OR chain that gathers the selected source onto one bus, first source farthest from the end.
module ipte_gather #(
  parameter int WIDTH = 8,
  parameter int N     = 4
) (
  input  logic [N-1:0]       select,     // one-hot or zero
  input  logic [N*WIDTH-1:0] data,
  output logic [WIDTH-1:0]   gathered
);

  logic [WIDTH-1:0] chain [N+1];

  assign chain[0] = '0;

  for (genvar i = 0; i < N; i++) begin : g_link
    assign chain[i+1] = chain[i] | (data[i*WIDTH +: WIDTH] & {WIDTH{select[i]}});
  end

  assign gathered = chain[N];

endmodule
