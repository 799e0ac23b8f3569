// Three-stage complex multiplier of the lattice (applies and correlates). It runs on every edge
// and has no reset: the lattice reads its results only in the slots that its schedule names.
module pimc_lattice_cmul (
  input  logic               clk,
  input  logic signed [19:0] a_i,
  input  logic signed [19:0] a_q,
  input  logic signed [13:0] b_i,
  input  logic signed [13:0] b_q,
  output logic signed [34:0] update_i,
  output logic signed [34:0] update_q
);

  // operand registers
  logic signed [19:0] a_i_s1;
  logic signed [19:0] a_q_s1;
  logic signed [13:0] b_i_s1;
  logic signed [13:0] b_q_s1;

  always_ff @(posedge clk) begin
    a_i_s1 <= a_i;
    a_q_s1 <= a_q;
    b_i_s1 <= b_i;
    b_q_s1 <= b_q;
  end

  // half products, the narrow operand split at bit 7
  // Each sits in a module of its own so that synthesis maps it as a small
  // block for delay.
  logic signed [7:0] b_i_low;
  logic signed [7:0] b_q_low;
  logic signed [7:0] b_i_high;
  logic signed [7:0] b_q_high;

  assign b_i_low = {1'b0, b_i_s1[6:0]};
  assign b_q_low = {1'b0, b_q_s1[6:0]};
  assign b_i_high = 8'($signed(b_i_s1[13:7]));
  assign b_q_high = 8'($signed(b_q_s1[13:7]));

  logic signed [26:0] ii_low;
  logic signed [26:0] ii_high;
  logic signed [26:0] qq_low;
  logic signed [26:0] qq_high;
  logic signed [26:0] iq_low;
  logic signed [26:0] iq_high;
  logic signed [26:0] qi_low;
  logic signed [26:0] qi_high;

  pimc_lattice_product u_ii_low (.clk, .a(a_i_s1), .b(b_i_low), .product(ii_low));
  pimc_lattice_product u_ii_high (.clk, .a(a_i_s1), .b(b_i_high), .product(ii_high));
  pimc_lattice_product u_qq_low (.clk, .a(a_q_s1), .b(b_q_low), .product(qq_low));
  pimc_lattice_product u_qq_high (.clk, .a(a_q_s1), .b(b_q_high), .product(qq_high));
  pimc_lattice_product u_iq_low (.clk, .a(a_i_s1), .b(b_q_low), .product(iq_low));
  pimc_lattice_product u_iq_high (.clk, .a(a_i_s1), .b(b_q_high), .product(iq_high));
  pimc_lattice_product u_qi_low (.clk, .a(a_q_s1), .b(b_i_low), .product(qi_low));
  pimc_lattice_product u_qi_high (.clk, .a(a_q_s1), .b(b_i_high), .product(qi_high));

  // full-width sums: the update register
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign sum_i = ((35'(ii_high) - 35'(qq_high)) <<< 7) + 35'(ii_low) - 35'(qq_low);
  assign sum_q = ((35'(iq_high) + 35'(qi_high)) <<< 7) + 35'(iq_low) + 35'(qi_low);

  always_ff @(posedge clk) begin
    update_i <= sum_i;
    update_q <= sum_q;
  end

endmodule
