// Branch delay-line SRAM, 64 words of 28 bits, clocked only in the cycles that access it
module pimc_sram_64x28 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // The macro's model charges every clock edge whatever ce_in is, so the clock itself is gated
  // with the access enable. The macro holds its output with ce_in low, which a stopped clock
  // gives too. It is on no scan chain and holds no reset state, so the gate has neither a test
  // enable nor a reset term.
  logic macro_clk;

  ICGx1_ASAP7_75t_L u_gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (1'b0),
    .GCLK(macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (macro_clk),
    .ce_in  (enable)
  );

endmodule
