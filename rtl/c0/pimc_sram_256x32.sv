// 256 x 32 single-port SRAM, clocked only in the cycles that access it
module pimc_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Gated as the lane's delay-line SRAMs are, for the same reason
  logic macro_clk;

  ICGx1_ASAP7_75t_L u_gate (
    .CLK (clk),
    .ENA (ce),
    .SE  (1'b0),
    .GCLK(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
