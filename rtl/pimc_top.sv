// Eigg-PIMC top level: four lanes and the shared strip below them
module pimc_top
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tx_in_valid,
  input  logic [127:0] tx_in_data,
  input  logic [7:0]   tx_in_side,

  input  logic         rx_in_valid,
  input  logic [127:0] rx_in_data,
  output logic         rx_out_valid,
  output logic [127:0] rx_out_data,
  output logic [7:0]   rx_out_side,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Every lane samples its frame strobe LANE_EDGE edges after the frame's
  // slot-0 edge, and its output strobe reaches the top ANNOUNCE_LEAD edges
  // before the port strobe.
  localparam int LANE_EDGE = 18;
  localparam int ANNOUNCE_LEAD = L_OUT - L_LANE - LANE_EDGE;

  // Resets
  logic       top_rst_n;
  logic [3:0] lane_rst_n;
  logic       accept;

  pimc_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .lane_rst_n (lane_rst_n),
    .accept     (accept)
  );

  // Frame bus from rx_io to the west side
  logic       frame_run;
  logic [3:0] frame_slot;
  logic       frame_start;
  logic       frame_rx;
  logic [1:0] frame_number;

  // Lane pins
  logic [3:0]               lane_tx_valid;
  logic [3:0][1:0]          lane_tx_frame;
  logic [3:0][SAMPLE_W-1:0] lane_tx_data;
  logic [3:0]               lane_rx_valid;
  logic [3:0][SAMPLE_W-1:0] lane_rx_data;
  logic [3:0]               lane_rx_load;
  logic [3:0]               lane_out_valid;
  logic [3:0][SAMPLE_W-1:0] lane_out_data;
  logic [3:0]               lane_ring_in_valid;
  logic [3:0][RING_W-1:0]   lane_ring_in_data;
  logic [3:0]               lane_ring_out_valid;
  logic [3:0][RING_W-1:0]   lane_ring_out_data;

  // Configuration
  logic              side_valid;
  logic [7:0]        side_word;
  logic              tx_drop;
  logic [7:0]        source_select;
  logic [31:0]       tx_delay;
  logic              announce;
  logic [7:0]        reply_word;
  logic              east_request;
  logic [2:0]        east_select;
  logic [15:0]       east_data;
  logic              ring_send;
  logic [RING_W-1:0] ring_word;
  logic [15:0]       ring_data;

  // Power meter
  logic                     meter_start;
  logic [3:0][SAMPLE_W-1:0] meter_samples;
  logic [3:0][15:0]         power;

  pimc_tx_align #(
    .LANE_EDGE (LANE_EDGE)
  ) u_tx_align (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .accept        (accept),
    .scan_en       (scan_en),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .tx_in_side    (tx_in_side),
    .frame_run     (frame_run),
    .frame_slot    (frame_slot),
    .frame_start   (frame_start),
    .frame_rx      (frame_rx),
    .frame_number  (frame_number),
    .source_select (source_select),
    .tx_delay      (tx_delay),
    .side_valid    (side_valid),
    .side_word     (side_word),
    .tx_drop       (tx_drop),
    .lane_tx_valid (lane_tx_valid),
    .lane_tx_frame (lane_tx_frame),
    .lane_tx_data  (lane_tx_data),
    .lane_rx_valid (lane_rx_valid),
    .lane_rx_load  (lane_rx_load)
  );

  pimc_rx_io #(
    .LANE_EDGE (LANE_EDGE)
  ) u_rx_io (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .accept         (accept),
    .scan_en        (scan_en),
    .rx_in_valid    (rx_in_valid),
    .rx_in_data     (rx_in_data),
    .rx_out_valid   (rx_out_valid),
    .rx_out_data    (rx_out_data),
    .rx_out_side    (rx_out_side),
    .frame_run      (frame_run),
    .frame_slot     (frame_slot),
    .frame_start    (frame_start),
    .frame_rx       (frame_rx),
    .frame_number   (frame_number),
    .lane_rx_load   (lane_rx_load),
    .lane_rx_data   (lane_rx_data),
    .lane_out_valid (lane_out_valid),
    .lane_out_data  (lane_out_data),
    .announce       (announce),
    .reply_word     (reply_word),
    .east_request   (east_request),
    .east_select    (east_select),
    .east_data      (east_data),
    .power          (power),
    .meter_start    (meter_start),
    .meter_samples  (meter_samples)
  );

  pimc_power_meter u_power_meter (
    .clk     (clk),
    .rst_n   (top_rst_n),
    .start   (meter_start),
    .samples (meter_samples),
    .power   (power)
  );

  pimc_cfg #(
    .ANNOUNCE_LEAD (ANNOUNCE_LEAD)
  ) u_cfg (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .side_valid    (side_valid),
    .side_word     (side_word),
    .tx_drop       (tx_drop),
    .frame_start   (frame_start),
    .announce      (announce),
    .reply_word    (reply_word),
    .east_request  (east_request),
    .east_select   (east_select),
    .east_data     (east_data),
    .ring_send     (ring_send),
    .ring_word     (ring_word),
    .ring_data     (ring_data),
    .source_select (source_select),
    .tx_delay      (tx_delay)
  );

  pimc_ring_master u_ring_master (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .ring_send           (ring_send),
    .ring_word           (ring_word),
    .ring_data           (ring_data),
    .lane_ring_in_valid  (lane_ring_in_valid),
    .lane_ring_in_data   (lane_ring_in_data),
    .lane_ring_out_valid (lane_ring_out_valid),
    .lane_ring_out_data  (lane_ring_out_data)
  );

  // Lanes
  pimc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .tx_valid       (lane_tx_valid[0]),
    .tx_frame       (lane_tx_frame[0]),
    .tx_data        (lane_tx_data[0]),
    .rx_valid       (lane_rx_valid[0]),
    .rx_data        (lane_rx_data[0]),
    .out_valid      (lane_out_valid[0]),
    .out_data       (lane_out_data[0]),
    .ring_in_valid  (lane_ring_in_valid[0]),
    .ring_in_data   (lane_ring_in_data[0]),
    .ring_out_valid (lane_ring_out_valid[0]),
    .ring_out_data  (lane_ring_out_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  pimc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .tx_valid       (lane_tx_valid[1]),
    .tx_frame       (lane_tx_frame[1]),
    .tx_data        (lane_tx_data[1]),
    .rx_valid       (lane_rx_valid[1]),
    .rx_data        (lane_rx_data[1]),
    .out_valid      (lane_out_valid[1]),
    .out_data       (lane_out_data[1]),
    .ring_in_valid  (lane_ring_in_valid[1]),
    .ring_in_data   (lane_ring_in_data[1]),
    .ring_out_valid (lane_ring_out_valid[1]),
    .ring_out_data  (lane_ring_out_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  pimc_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .tx_valid       (lane_tx_valid[2]),
    .tx_frame       (lane_tx_frame[2]),
    .tx_data        (lane_tx_data[2]),
    .rx_valid       (lane_rx_valid[2]),
    .rx_data        (lane_rx_data[2]),
    .out_valid      (lane_out_valid[2]),
    .out_data       (lane_out_data[2]),
    .ring_in_valid  (lane_ring_in_valid[2]),
    .ring_in_data   (lane_ring_in_data[2]),
    .ring_out_valid (lane_ring_out_valid[2]),
    .ring_out_data  (lane_ring_out_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  pimc_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .tx_valid       (lane_tx_valid[3]),
    .tx_frame       (lane_tx_frame[3]),
    .tx_data        (lane_tx_data[3]),
    .rx_valid       (lane_rx_valid[3]),
    .rx_data        (lane_rx_data[3]),
    .out_valid      (lane_out_valid[3]),
    .out_data       (lane_out_data[3]),
    .ring_in_valid  (lane_ring_in_valid[3]),
    .ring_in_data   (lane_ring_in_data[3]),
    .ring_out_valid (lane_ring_out_valid[3]),
    .ring_out_data  (lane_ring_out_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis, which replaces these
  // ties and connects scan_in[19:16].
  assign scan_out[19:16] = 4'b0000;

endmodule
