// Two-flop synchronizer
module pimc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset here: the first stage must sample the raw input on every edge,
  // and the synchronizer is what the reset itself passes through.
  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
