// Formal top for a miter: the clock alone, every other input free and shared by both copies
module pair_clock;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  miter u_miter (.in_clk(clk));

endmodule
