// Formal top for the NLMS pair: the clock, and the NLMS's own schedule rule as an assumption
module nlms_pair;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire newton1_select;
  wire e_issue_i;
  wire e_issue_q;

  // Every other input of the miter is left open and becomes a free input shared by both copies.
  miter u_miter (
    .in_clk              (clk),
    .gold_newton1_select (newton1_select),
    .gold_e_issue_i      (e_issue_i),
    .gold_e_issue_q      (e_issue_q)
  );

`ifdef ASSUME_SCHEDULE
  // The first Newton product never shares its issue cycle with g. The lane proof
  // (lane_schedule.sby) shows this for every input that keeps the frame spacing.
  always @* assume (!(newton1_select && (e_issue_i || e_issue_q)));
`endif

endmodule
