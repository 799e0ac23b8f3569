// Tap engine m of the NLMS bank holds the four complex weights w[b][m], the tap registers of
// two frames and two real 24 x 14 multipliers. In slots 0 to 7 it accumulates w[b][m] x_bm of
// the current frame, and in slots 8 to 15 it updates w[b][m] from the previous frame's g and
// taps. The operands are registered first. Stage 1 keeps three partial products per
// multiplier, stage 2 adds them into the two real products, stage 3 adds or subtracts those,
// and stage 4 adds the sum into the accumulator or, shifted down by 17, into the weight. The
// engine keeps its own copy of the stage controls.
module pimc_nlms_engine #(
  parameter int TAP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // taps from the four delay lines
  input  logic [3:0]         tap_valid,
  input  logic [11:0]        tap_index,
  input  logic [3:0]         tap_parity,
  input  logic [111:0]       tap_sample,

  // issue slot
  input  logic               issue_valid,
  input  logic               issue_estimate,
  input  logic [1:0]         issue_branch,
  input  logic               issue_half,
  input  logic               issue_parity,
  input  logic               issue_clear,
  input  logic signed [23:0] g_i,
  input  logic signed [23:0] g_q,

  output logic signed [41:0] acc_i,
  output logic signed [41:0] acc_q,
  output logic               saturated
);

  localparam int ACC_W = 42;
  localparam int PRODUCT_W = 38;
  localparam int PART_W = 30;

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Stage controls
  logic       multiply_valid;
  logic       multiply_estimate;
  logic [1:0] multiply_branch;
  logic       multiply_half;
  logic       multiply_clear;
  logic       combine_valid;
  logic       combine_estimate;
  logic [1:0] combine_branch;
  logic       combine_half;
  logic       combine_clear;
  logic       sum_valid;
  logic       sum_estimate;
  logic [1:0] sum_branch;
  logic       sum_half;
  logic       sum_clear;
  logic       write_valid;
  logic       write_estimate;
  logic [1:0] write_branch;
  logic       write_half;
  logic       write_clear;
  logic       write_from_i;
  logic       write_from_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      multiply_valid <= 1'b0;
      multiply_estimate <= 1'b0;
      multiply_branch <= '0;
      multiply_half <= 1'b0;
      multiply_clear <= 1'b0;
      combine_valid <= 1'b0;
      combine_estimate <= 1'b0;
      combine_branch <= '0;
      combine_half <= 1'b0;
      combine_clear <= 1'b0;
      sum_valid <= 1'b0;
      sum_estimate <= 1'b0;
      sum_branch <= '0;
      sum_half <= 1'b0;
      sum_clear <= 1'b0;
      write_valid <= 1'b0;
      write_estimate <= 1'b0;
      write_branch <= '0;
      write_half <= 1'b0;
      write_clear <= 1'b0;
      write_from_i <= 1'b0;
      write_from_q <= 1'b0;
    end else begin
      multiply_valid <= issue_valid;
      multiply_estimate <= issue_estimate;
      multiply_branch <= issue_branch;
      multiply_half <= issue_half;
      multiply_clear <= issue_clear;
      combine_valid <= multiply_valid;
      combine_estimate <= multiply_estimate;
      combine_branch <= multiply_branch;
      combine_half <= multiply_half;
      combine_clear <= multiply_clear;
      sum_valid <= combine_valid;
      sum_estimate <= combine_estimate;
      sum_branch <= combine_branch;
      sum_half <= combine_half;
      sum_clear <= combine_clear;
      write_valid <= sum_valid;
      write_estimate <= sum_estimate;
      write_branch <= sum_branch;
      write_half <= sum_half;
      write_clear <= sum_clear;
      write_from_i <= sum_branch != 2'd0 && !sum_half;
      write_from_q <= sum_branch != 2'd0 && sum_half;
    end
  end

  // Tap registers, one per frame parity and branch. Every frame loads all four of its parity
  // before its estimate, and an update reads the other parity only after an estimate has read
  // it, so they need no reset.
  logic [27:0] hold [2][4];

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar b = 0; b < 4; b++) begin : g_branch
      logic hold_clk;
      logic [27:0] hold_q;

      pimc_clock_gate u_gate (
        .clk        (clk),
        .enable     (tap_valid[b] && tap_index[3*b +: 3] == 3'(TAP) && tap_parity[b] == 1'(parity)),
        .test_enable(scan_en),
        .reset_n    (local_rst_n),
        .gated_clk  (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_q <= tap_sample[28*b +: 28];
      end

      assign hold[parity][b] = hold_q;
    end
  end

  // Weights, one register per branch and part
  logic signed [23:0] weight_i [4];
  logic signed [23:0] weight_q [4];
  logic signed [23:0] weight_next;

  for (genvar b = 0; b < 4; b++) begin : g_weight
    logic weight_i_clk;
    logic weight_q_clk;
    logic signed [23:0] weight_i_q;
    logic signed [23:0] weight_q_q;

    pimc_clock_gate u_gate_i (
      .clk        (clk),
      .enable     (write_valid && !write_estimate && write_branch == 2'(b) && !write_half),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (weight_i_clk)
    );

    pimc_clock_gate u_gate_q (
      .clk        (clk),
      .enable     (write_valid && !write_estimate && write_branch == 2'(b) && write_half),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (weight_q_clk)
    );

    always_ff @(posedge weight_i_clk) begin
      if (!local_rst_n) begin
        weight_i_q <= '0;
      end else begin
        weight_i_q <= weight_next;
      end
    end

    always_ff @(posedge weight_q_clk) begin
      if (!local_rst_n) begin
        weight_q_q <= '0;
      end else begin
        weight_q_q <= weight_next;
      end
    end

    assign weight_i[b] = weight_i_q;
    assign weight_q[b] = weight_q_q;
  end

  // Operand select
  logic [27:0] tap_word;
  logic signed [13:0] x_i;
  logic signed [13:0] x_q;
  logic signed [23:0] a_coefficient;
  logic signed [23:0] b_coefficient;
  logic signed [13:0] a_tap;
  logic signed [13:0] b_tap;

  assign tap_word = hold[issue_parity][issue_branch];
  assign x_i = tap_word[27:14];
  assign x_q = tap_word[13:0];

  assign a_coefficient = issue_estimate ? weight_i[issue_branch] : (issue_half ? g_q : g_i);
  assign b_coefficient = issue_estimate ? weight_q[issue_branch] : (issue_half ? g_i : g_q);
  assign a_tap = (issue_estimate && issue_half) ? x_q : x_i;
  assign b_tap = (issue_estimate && issue_half) ? x_i : x_q;

  // Operand registers
  logic operand_clk;
  logic signed [23:0] a_operand;
  logic signed [23:0] b_operand;
  logic signed [13:0] a_tap_q;
  logic signed [13:0] b_tap_q;

  pimc_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_operand <= a_coefficient;
    b_operand <= b_coefficient;
    a_tap_q <= a_tap;
    b_tap_q <= b_tap;
  end

  // Multiplier stage 1, the tap split into 5, 5 and 4 bits
  logic stage1_clk;
  logic signed [PART_W-1:0] a_low;
  logic signed [PART_W-1:0] a_middle;
  logic signed [PART_W-1:0] a_high;
  logic signed [PART_W-1:0] b_low;
  logic signed [PART_W-1:0] b_middle;
  logic signed [PART_W-1:0] b_high;

  pimc_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    a_low <= PART_W'(a_operand * $signed({1'b0, a_tap_q[4:0]}));
    a_middle <= PART_W'(a_operand * $signed({1'b0, a_tap_q[9:5]}));
    a_high <= PART_W'(a_operand * $signed(a_tap_q[13:10]));
    b_low <= PART_W'(b_operand * $signed({1'b0, b_tap_q[4:0]}));
    b_middle <= PART_W'(b_operand * $signed({1'b0, b_tap_q[9:5]}));
    b_high <= PART_W'(b_operand * $signed(b_tap_q[13:10]));
  end

  // Multiplier stage 2
  logic combine_clk;
  logic signed [PRODUCT_W-1:0] a_product;
  logic signed [PRODUCT_W-1:0] b_product;

  pimc_clock_gate u_combine_gate (
    .clk        (clk),
    .enable     (combine_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    a_product <= (PRODUCT_W'(a_high) <<< 10) + (PRODUCT_W'(a_middle) <<< 5) + PRODUCT_W'(a_low);
    b_product <= (PRODUCT_W'(b_high) <<< 10) + (PRODUCT_W'(b_middle) <<< 5) + PRODUCT_W'(b_low);
  end

  // Stage 3. One adder with carry-in serves both a + b and a - b. The weight that stage 4
  // updates is picked here, off the adder's path.
  logic sum_clk;
  logic sum_subtract;
  logic signed [PRODUCT_W:0] b_term;
  logic signed [PRODUCT_W:0] product_sum;
  logic signed [23:0] weight_now;

  assign sum_subtract = sum_estimate ^ sum_half;
  assign b_term = sum_subtract ? ~(PRODUCT_W+1)'(b_product) : (PRODUCT_W+1)'(b_product);

  pimc_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product_sum <= (PRODUCT_W+1)'(a_product) + b_term + (PRODUCT_W+1)'(sum_subtract);
    weight_now <= sum_half ? weight_q[sum_branch] : weight_i[sum_branch];
  end

  // Stage 4, accumulate. Branch 0 starts the sum from zero.
  logic signed [ACC_W-1:0] acc_base;
  logic signed [ACC_W-1:0] acc_next;

  assign acc_base = ({ACC_W{write_from_i}} & acc_i) | ({ACC_W{write_from_q}} & acc_q);
  assign acc_next = acc_base + ACC_W'(product_sum);

  // Stage 4, weight update: w + asr(sum, 17) is w plus the sum's upper bits
  logic signed [24:0] weight_sum;
  logic weight_fits;

  assign weight_sum = 25'(weight_now) + 25'($signed(product_sum[PRODUCT_W:17]));
  assign weight_fits = weight_sum[24] == weight_sum[23];

  always_comb begin
    if (write_clear) begin
      weight_next = '0;
    end else if (weight_fits) begin
      weight_next = weight_sum[23:0];
    end else begin
      weight_next = {weight_sum[24], {23{~weight_sum[24]}}};
    end
  end

  // Accumulators. Branch 0 of each estimate starts from zero, so they need no reset.
  logic acc_i_clk;
  logic acc_q_clk;

  pimc_clock_gate u_acc_i_gate (
    .clk        (clk),
    .enable     (write_valid && write_estimate && !write_half),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (acc_i_clk)
  );

  pimc_clock_gate u_acc_q_gate (
    .clk        (clk),
    .enable     (write_valid && write_estimate && write_half),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (acc_q_clk)
  );

  always_ff @(posedge acc_i_clk) begin
    acc_i <= acc_next;
  end

  always_ff @(posedge acc_q_clk) begin
    acc_q <= acc_next;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= write_valid && !write_estimate && !write_clear && !weight_fits;
    end
  end

endmodule
