// The NLMS with the output stage, wired as in the lane: the output stage's e is the NLMS's
// cleaned sample. Every other input of both is free.
module nlms_out_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_valid,
  input  logic [4:0]   floor_shift,
  input  logic         restart,
  input  logic [3:0]   step_shift,
  input  logic [3:0]   clip_shift,
  input  logic         power_valid,
  input  logic [111:0] power,
  input  logic [3:0]   tap_valid,
  input  logic [11:0]  tap_index,
  input  logic [3:0]   tap_parity,
  input  logic [111:0] tap_sample,
  input  logic         tx_valid,
  input  logic         rx_valid,
  input  logic [31:0]  rx_sample,
  output logic         y_valid,
  output logic [35:0]  y,
  output logic         weight_saturated,
  output logic         out_valid,
  output logic [31:0]  out_sample,
  output logic         clip
);

  pimc_nlms #(
    .M(3)
  ) u_nlms (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_valid     (frame_valid),
    .floor_shift     (floor_shift),
    .restart         (restart),
    .step_shift      (step_shift),
    .clip_shift      (clip_shift),
    .power_valid     (power_valid),
    .power           (power),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_parity      (tap_parity),
    .tap_sample      (tap_sample),
    .y_valid         (y_valid),
    .y               (y),
    .e_valid         (out_valid),
    .e_sample        (out_sample),
    .clip            (clip),
    .weight_saturated(weight_saturated)
  );

  pimc_lane_out u_lane_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .frame_valid(tx_valid),
    .rx_valid   (rx_valid),
    .rx_sample  (rx_sample),
    .y_valid    (y_valid),
    .y          (y),
    .out_valid  (out_valid),
    .out_sample (out_sample),
    .clip       (clip)
  );

endmodule
