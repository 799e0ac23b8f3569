// The NLMS with y shown only while y_valid is high, as the output stage reads it
module nlms_y_observed (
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
  input  logic         e_valid,
  input  logic [31:0]  e_sample,
  input  logic         clip,
  output logic         y_valid,
  output logic [35:0]  y_seen,
  output logic         weight_saturated
);

  logic [35:0] y;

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
    .e_valid         (e_valid),
    .e_sample        (e_sample),
    .clip            (clip),
    .weight_saturated(weight_saturated)
  );

  assign y_seen = y_valid ? y : '0;

endmodule
