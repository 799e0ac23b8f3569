// A tap engine as the NLMS sees it. The stage controls that can carry a stray value out of
// reset are shown only with their stage's valid, the weight-update operands only with
// write_valid, and each accumulator only once an estimate's branch 0 has written it since the
// last reset edge (settled_i, settled_q), which is when the NLMS may read it.
module engine_observed #(
  parameter int TAP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         tap_valid,
  input  logic [11:0]        tap_index,
  input  logic [3:0]         tap_parity,
  input  logic [111:0]       tap_sample,
  input  logic               issue_valid,
  input  logic               issue_estimate,
  input  logic [1:0]         issue_branch,
  input  logic               issue_half,
  input  logic               issue_parity,
  input  logic               issue_clear,
  input  logic signed [23:0] g_i,
  input  logic signed [23:0] g_q,
  output logic               saturated,
  output logic               settled_i,
  output logic               settled_q,
  output logic [41:0]        acc_i_seen,
  output logic [41:0]        acc_q_seen,
  output logic [2:0]         multiply_seen,
  output logic [2:0]         combine_seen,
  output logic [2:0]         sum_seen,
  output logic [67:0]        write_seen
);

  logic signed [41:0] acc_i;
  logic signed [41:0] acc_q;

  pimc_nlms_engine #(
    .TAP(TAP)
  ) u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_parity    (tap_parity),
    .tap_sample    (tap_sample),
    .issue_valid   (issue_valid),
    .issue_estimate(issue_estimate),
    .issue_branch  (issue_branch),
    .issue_half    (issue_half),
    .issue_parity  (issue_parity),
    .issue_clear   (issue_clear),
    .g_i           (g_i),
    .g_q           (g_q),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .saturated     (saturated)
  );

  // settled accumulators
  logic write_i_first;
  logic write_q_first;

  assign write_i_first = u_engine.write_valid && u_engine.write_estimate && !u_engine.write_half && !u_engine.write_from_i;
  assign write_q_first = u_engine.write_valid && u_engine.write_estimate && u_engine.write_half && !u_engine.write_from_q;

  always_ff @(posedge clk) begin
    if (!u_engine.local_rst_n) begin
      settled_i <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      settled_i <= settled_i || write_i_first;
      settled_q <= settled_q || write_q_first;
    end
  end

  assign acc_i_seen = settled_i ? acc_i : '0;
  assign acc_q_seen = settled_q ? acc_q : '0;

  // stage controls under their valids
  assign multiply_seen = u_engine.multiply_valid ? {u_engine.multiply_half, u_engine.multiply_branch} : '0;
  assign combine_seen = u_engine.combine_valid ? {u_engine.combine_half, u_engine.combine_branch} : '0;
  assign sum_seen = u_engine.sum_valid ? {u_engine.sum_half, u_engine.sum_branch} : '0;
  assign write_seen = u_engine.write_valid
                    ? {u_engine.write_half, u_engine.write_branch, u_engine.write_from_i, u_engine.write_from_q,
                       u_engine.weight_now, u_engine.product_sum}
                    : '0;

endmodule
