// The C0 NLMS reads its engines' accumulators only when they are settled: branch 0 of an
// estimate has written both halves since the last reset edge (as in engine_observed.sv)
module nlms_settled (
  input logic clk
);

  pimc_nlms #(.M(3)) dut (.clk(clk));

  logic [2:0] settled_i;
  logic [2:0] settled_q;

  for (genvar m = 0; m < 3; m++) begin : g_engine
    logic write_i_first;
    logic write_q_first;

    assign write_i_first = dut.g_engine[m].u_engine.write_valid && dut.g_engine[m].u_engine.write_estimate
                         && !dut.g_engine[m].u_engine.write_half && !dut.g_engine[m].u_engine.write_from_i;
    assign write_q_first = dut.g_engine[m].u_engine.write_valid && dut.g_engine[m].u_engine.write_estimate
                         && dut.g_engine[m].u_engine.write_half && !dut.g_engine[m].u_engine.write_from_q;

    always_ff @(posedge clk) begin
      if (!dut.g_engine[m].u_engine.local_rst_n) begin
        settled_i[m] <= 1'b0;
        settled_q[m] <= 1'b0;
      end else begin
        settled_i[m] <= settled_i[m] || write_i_first;
        settled_q[m] <= settled_q[m] || write_q_first;
      end
    end
  end

  // The early check reads in slot 4, before branch 0 has written, and must fail.
`ifdef EARLY_READ
  always_comb assert (!(dut.period_active && dut.slot == 4'd4) || (&settled_i && &settled_q));
`else
  always_comb assert (!dut.sum_load || (&settled_i && &settled_q));
`endif

endmodule
