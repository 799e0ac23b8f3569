// In the C0 lane the NLMS's e_valid is the output stage's out_valid. It rises only after a
// period setup since the last reset edge (period_seen, as in nlms_observed.sv).
module lane_out_period (
  input logic clk
);

  logic out_valid;

  nlms_out_slice dut (
    .clk      (clk),
    .out_valid(out_valid)
  );

  logic period_seen;

  always_ff @(posedge clk) begin
    if (!dut.u_nlms.local_rst_n) begin
      period_seen <= 1'b0;
    end else if (dut.u_nlms.period_setup) begin
      period_seen <= 1'b1;
    end
  end

  // The reach check asks for no out_valid at all and must fail.
`ifdef REACH
  always_comb assert (!out_valid);
`else
  always_comb assert (!out_valid || period_seen);
`endif

endmodule
