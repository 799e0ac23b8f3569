// Clock gate for registers that load once per frame
module pimc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  // The gate opens while the local reset is asserted, so the registers behind it see the
  // synchronous reset edge like every other flop.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable | ~reset_n),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
