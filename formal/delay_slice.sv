// Branch 1 delay line with the tap registers that it loads in the three NLMS tap engines.
// Everything else that the engines take is a free input, and their datapath is left open.
module delay_slice (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          b_valid,
  input  logic [27:0]   b_sample,
  input  logic [17:0]   tap_delay,
  input  logic [3:0]    other_valid,
  input  logic [11:0]   other_index,
  input  logic [3:0]    other_parity,
  input  logic [111:0]  other_sample,
  input  logic          issue_valid,
  input  logic          issue_estimate,
  input  logic [1:0]    issue_branch,
  input  logic          issue_half,
  input  logic          issue_parity,
  input  logic          issue_clear,
  input  logic [23:0]   g_i,
  input  logic [23:0]   g_q,
  output logic [671:0]  hold
);

  logic        tap_valid;
  logic [2:0]  tap_index;
  logic        tap_parity;
  logic [27:0] tap_sample;

  pimc_delay_line #(
    .M     (3),
    .BRANCH(1)
  ) u_delay_line (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .b_valid   (b_valid),
    .b_sample  (b_sample),
    .tap_delay (tap_delay),
    .tap_valid (tap_valid),
    .tap_index (tap_index),
    .tap_parity(tap_parity),
    .tap_sample(tap_sample)
  );

  // branch 1 in the lane's packing, the other branches free
  logic [3:0]   all_valid;
  logic [11:0]  all_index;
  logic [3:0]   all_parity;
  logic [111:0] all_sample;

  assign all_valid = {other_valid[3:2], tap_valid, other_valid[0]};
  assign all_index = {other_index[11:6], tap_index, other_index[2:0]};
  assign all_parity = {other_parity[3:2], tap_parity, other_parity[0]};
  assign all_sample = {other_sample[111:56], tap_sample, other_sample[27:0]};

  for (genvar m = 0; m < 3; m++) begin : g_engine
    pimc_nlms_engine #(
      .TAP(m)
    ) u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .tap_valid     (all_valid),
      .tap_index     (all_index),
      .tap_parity    (all_parity),
      .tap_sample    (all_sample),
      .issue_valid   (issue_valid),
      .issue_estimate(issue_estimate),
      .issue_branch  (issue_branch),
      .issue_half    (issue_half),
      .issue_parity  (issue_parity),
      .issue_clear   (issue_clear),
      .g_i           (g_i),
      .g_q           (g_q),
      .acc_i         (),
      .acc_q         (),
      .saturated     ()
    );

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      for (genvar b = 0; b < 4; b++) begin : g_branch
        assign hold[224*m + 112*parity + 28*b +: 28] = u_engine.hold[parity][b];
      end
    end
  end

endmodule
