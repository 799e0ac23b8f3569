// Formal top for the period_clip_shift pair: e_valid comes only after a period setup since the
// last reset edge, as lane_out_period.sby shows for the lane's output stage
module nlms_clip_pair;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  wire e_valid;
  wire period_seen;

  miter u_miter (
    .in_clk          (clk),
    .in_e_valid      (e_valid),
    .gold_period_seen(period_seen)
  );

`ifndef NO_ASSUMPTION
  always @* assume (!e_valid || period_seen);
`endif

endmodule
