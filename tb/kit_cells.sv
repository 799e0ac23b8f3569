// Local stand-ins for the two LVT kit cells in the RTL, with the function of the kit's RVT models
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module TIELOx1_ASAP7_75t_L (output logic L);
  assign L = 1'b0;
endmodule
