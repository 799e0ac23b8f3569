// Two-stage real multiplier of the lattice (prescale and Newton products). Like the complex
// multiplier it runs on every edge without a reset.
module pimc_lattice_rmul (
  input  logic               clk,
  input  logic        [15:0] a,
  input  logic signed [16:0] b,
  output logic        [30:0] product
);

  // quarter products, both operands split at bit 8
  logic signed [8:0] a_low;
  logic signed [8:0] a_high;
  logic signed [8:0] b_low;
  logic signed [8:0] b_high;

  assign a_low = {1'b0, a[7:0]};
  assign a_high = {1'b0, a[15:8]};
  assign b_low = {1'b0, b[7:0]};
  assign b_high = b[16:8];

  logic signed [16:0] low_low;
  logic signed [16:0] low_high;
  logic signed [16:0] high_low;
  logic signed [16:0] high_high;

  always_ff @(posedge clk) begin
    low_low <= 17'(a_low) * 17'(b_low);
    low_high <= 17'(a_low) * 17'(b_high);
    high_low <= 17'(a_high) * 17'(b_low);
    high_high <= 17'(a_high) * 17'(b_high);
  end

  // sum
  // Every product of the lattice fits in 31 bits, as a signed prescale
  // product or an unsigned Newton product.
  logic [30:0] sum;

  assign sum = 31'(low_low) + (31'(low_high) << 8) + (31'(high_low) << 8) + (31'(high_high) << 16);

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
