// Formal top for a miter: the clock, scan_en held low with SCAN_OFF, every other input free
// and shared by both copies
module pair_top;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

`ifdef SCAN_OFF
  wire scan_en = 1'b0;
`else
  wire scan_en;
`endif

  miter u_miter (.in_clk(clk), .in_scan_en(scan_en));

endmodule
