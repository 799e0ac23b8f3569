// Reset synchronizer, per-lane reset copies and port acceptance
module pimc_reset
  import pimc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       accept
);

  logic synced_n;

  pimc_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  // Reset copies, one edge after the synchronizer, so the lanes and the top
  // leave reset at the same edge (edge 3 after rst_n rises). They carry the
  // reset itself and have none of their own. Each copy is kept through
  // synthesis, because merging them would leave one flop driving all four
  // lanes across the strip.
  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= synced_n;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[lane] <= synced_n;
    end
  end

  // Port acceptance. The synchronizer and the copy take edges 1 to 3, and
  // ACCEPT_EDGE - 4 more flops hold the port registers off until edge
  // ACCEPT_EDGE.
  localparam int ACCEPT_DELAY = ACCEPT_EDGE - 4;

  logic [ACCEPT_DELAY-1:0] accept_shift;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      accept_shift <= '0;
    end else begin
      accept_shift <= {accept_shift[ACCEPT_DELAY-2:0], 1'b1};
    end
  end

  assign accept = accept_shift[ACCEPT_DELAY-1];

endmodule
