// The NLMS's first Newton product never meets g in the lane, for inputs that keep the frame spacing
module lane_schedule (
  input logic clk
);

  pimc_lane dut (.clk(clk));

  // the lane's frame spacing rule, on its own gap counter
`ifndef NO_SPACING
  always_comb begin
    if (dut.local_rst_n) assume (!dut.tx_valid_q || dut.frame_gap == 7'd16 || dut.frame_gap > 7'd48);
  end
`endif

  always_comb begin
    assert (!(dut.u_nlms.newton1_select && (dut.u_nlms.e_issue_i || dut.u_nlms.e_issue_q)));
  end

endmodule
