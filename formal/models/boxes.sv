// Port list of the tap engine, cut out of the NLMS proof
(* blackbox *)
module pimc_nlms_engine #(
  parameter int TAP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         tap_valid,
  input  logic [11:0]        tap_index,
  input  logic [3:0]         tap_parity,
  input  logic [111:0]       tap_sample,
  input  logic               issue_valid,
  input  logic               issue_estimate,
  input  logic [1:0]         issue_branch,
  input  logic               issue_half,
  input  logic               issue_parity,
  input  logic               issue_clear,
  input  logic signed [23:0] g_i,
  input  logic signed [23:0] g_q,
  output logic signed [41:0] acc_i,
  output logic signed [41:0] acc_q,
  output logic               saturated
);
endmodule
