// Register ring master and the ring's top-side registers
module pimc_ring_master
  import pimc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ring_send,
  input  logic [RING_W-1:0]      ring_word,
  output logic [15:0]            ring_data,

  output logic [3:0]             lane_ring_in_valid,
  output logic [3:0][RING_W-1:0] lane_ring_in_data,
  input  logic [3:0]             lane_ring_out_valid,
  input  logic [3:0][RING_W-1:0] lane_ring_out_data
);

  // Timing of a request that ends at edge t_end, with h the lane's own hop
  // from ring_in to ring_out (h = 2 when the lane registers only its pins).
  // The send register loads at edge t_end + 40, so lane k takes the word at
  // edge t_end + 41 + k (h + 1).
  //
  // Frame N + 2 starts at edge t_end + 37 or later and reaches the lane pins
  // 18 edges after its start, at t_end + 55 or later. Lane 3 has the word at
  // t_end + 50, 5 edges ahead (2 edges for h = 3).
  //
  // Frame N - 2 started by edge t_end - 12 and reached the lanes by t_end + 6,
  // 35 edges before lane 0 has the word.
  //
  // A status word must also find every flag of frame N - 6 set. That frame
  // started by t_end - 76 and its flags are set within six frames of its
  // arrival at the lanes, by t_end + 38, 3 edges before lane 0 captures.
  //
  // The word is back in ring_data after edge t_end + 47 + 4h (t_end + 55),
  // and the first reply word that reads it is formed after edge t_end + 66.

  // Send register, next to lane 0's ring_in pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ring_in_valid[0] <= 1'b0;
      lane_ring_in_data[0] <= '0;
    end else begin
      lane_ring_in_valid[0] <= ring_send;
      if (ring_send) begin
        lane_ring_in_data[0] <= ring_word;
      end
    end
  end

  // Channel registers between neighbouring lanes
  for (genvar lane = 1; lane < 4; lane++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_ring_in_valid[lane] <= 1'b0;
        lane_ring_in_data[lane] <= '0;
      end else begin
        lane_ring_in_valid[lane] <= lane_ring_out_valid[lane - 1];
        lane_ring_in_data[lane] <= lane_ring_out_data[lane - 1];
      end
    end
  end

  // Return from lane 3, three stages over about 400 um, into the data
  // register that holds the reply data until the next request
  logic        return_valid [1:3];
  logic [15:0] return_data [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid[1] <= 1'b0;
      return_data[1] <= '0;
    end else begin
      return_valid[1] <= lane_ring_out_valid[3];
      return_data[1] <= lane_ring_out_data[3][15:0];
    end
  end

  for (genvar k = 2; k <= 3; k++) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[k] <= 1'b0;
        return_data[k] <= '0;
      end else begin
        return_valid[k] <= return_valid[k - 1];
        return_data[k] <= return_data[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_data <= '0;
    end else if (return_valid[3]) begin
      ring_data <= return_data[3];
    end
  end

endmodule
