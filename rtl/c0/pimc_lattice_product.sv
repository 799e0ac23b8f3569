// Registered 20 x 8 product, one half of a real product in the complex multiplier
module pimc_lattice_product (
  input  logic               clk,
  input  logic signed [19:0] a,
  input  logic signed [7:0]  b,
  output logic signed [26:0] product
);

  always_ff @(posedge clk) begin
    product <= 27'(a) * 27'(b);
  end

endmodule
