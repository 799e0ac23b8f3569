// The lane partition holds the basis generator, the lattice, four branch delay lines, the NLMS
// bank, the output stage and the lane's node on the configuration ring. A frame that enters on
// tx_valid leaves on out_valid L_LANE cycles later. Each unit starts a frame at a fixed offset,
// and the frame's configuration is copied along with it, so that every unit uses the values in
// effect for the frame it is working on. Control state, flags and adapted state are reset; datapath
// registers that every frame writes before it reads them are not.
module pimc_lane
  import pimc_pkg::*;
#(
  parameter int M = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                tx_valid,
  input  logic [1:0]          tx_frame,
  input  logic [SAMPLE_W-1:0] tx_data,
  input  logic                rx_valid,
  input  logic [SAMPLE_W-1:0] rx_data,
  output logic                out_valid,
  output logic [SAMPLE_W-1:0] out_data,

  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int TAPS_W = 24 * M;

  // Reset tree. The pin is registered next to it, and every unit below takes
  // its own registered copies from that flop, so the lane's flops leave reset
  // two edges after the pin rises. The copies carry the reset and have none.
  logic pin_rst_n;
  logic local_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= pin_rst_n;
  end

  // Input pin registers
  logic                tx_valid_q;
  logic [1:0]          tx_frame_q;
  logic [SAMPLE_W-1:0] tx_data_q;
  logic                rx_valid_q;
  logic [SAMPLE_W-1:0] rx_data_q;
  logic                ring_in_valid_q;
  logic [RING_W-1:0]   ring_in_data_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tx_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
      ring_in_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
      rx_valid_q <= rx_valid;
      ring_in_valid_q <= ring_in_valid;
    end
  end

  // Data pins load on every edge and are read only with their strobes.
  always_ff @(posedge clk) begin
    tx_frame_q <= tx_frame;
    tx_data_q <= tx_data;
    rx_data_q <= rx_data;
    ring_in_data_q <= ring_in_data;
  end

  // Register node
  logic [15:0]       nco_step;
  logic [15:0]       gain;
  logic [12:0]       late_lattice_ctrl;
  logic [7:0]        late_nlms_ctrl;
  logic              late_restart;
  logic [TAPS_W-1:0] late_tap_delay;
  logic              floor_hit;
  logic              coef_sat;
  logic              weight_sat;
  logic              output_clip;

  pimc_ring_node #(
    .M(M)
  ) u_ring_node (
    .clk           (clk),
    .rst_n         (pin_rst_n),
    .scan_en       (scan_en),
    .word_valid    (ring_in_valid_q),
    .word          (ring_in_data_q),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .frame_valid   (tx_valid_q),
    .frame_number  (tx_frame_q),
    .floor_hit     (floor_hit),
    .coef_sat      (coef_sat),
    .weight_sat    (weight_sat),
    .output_clip   (output_clip),
    .nco_step      (nco_step),
    .gain          (gain),
    .lattice_ctrl  (late_lattice_ctrl),
    .nlms_ctrl     (late_nlms_ctrl),
    .restart       (late_restart),
    .tap_delay     (late_tap_delay)
  );

  // Basis generator
  logic         u_valid;
  logic [111:0] u;

  pimc_basis u_basis (
    .clk     (clk),
    .rst_n   (pin_rst_n),
    .scan_en (scan_en),
    .start   (tx_valid_q),
    .x_sample(tx_data_q),
    .nco_step(nco_step),
    .gain    (gain),
    .u_valid (u_valid),
    .u       (u)
  );

  // The lattice starts five cycles after the last term, so that its b_valid falls where the
  // delay lines and the NLMS period need it for L_LANE. It is told a cycle ahead, and takes the
  // frame's restart flag from the register node in that cycle.
  logic [4:0] start_delay;
  logic       context_load;
  logic       lattice_start;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[3:0], u_valid};
    end
  end

  assign context_load = start_delay[3];
  assign lattice_start = start_delay[4];

  // Frame configuration from the lattice start to b_valid
  logic              context_clk;
  logic [12:0]       lattice_ctrl;
  logic [7:0]        nlms_ctrl;
  logic              frame_restart;
  logic [TAPS_W-1:0] tap_delay;
  logic [4:0]        floor_shift;
  logic [4:0]        late_floor_exp;
  logic [4:0]        floor_exp;
  logic [27:0]       power_floor;

  // The floor exponent 26 - q and Pmin = 2^(26 - q) are decoded from the late copy and loaded
  // with the frame's, so that the lattice's power update starts from flops. Their reset values
  // are those of q = 20.
  assign late_floor_exp = (late_lattice_ctrl[12:8] > 5'd26) ? 5'd0 : 5'd26 - late_lattice_ctrl[12:8];

  pimc_clock_gate u_context_gate (
    .clk        (clk),
    .enable     (context_load),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!local_rst_n) begin
      lattice_ctrl <= 13'h1466;
      nlms_ctrl <= 8'h44;
      frame_restart <= 1'b0;
      tap_delay <= '0;
      floor_exp <= 5'd6;
      power_floor <= 28'd1 << 6;
    end else begin
      lattice_ctrl <= late_lattice_ctrl;
      nlms_ctrl <= late_nlms_ctrl;
      frame_restart <= late_restart;
      tap_delay <= late_tap_delay;
      floor_exp <= late_floor_exp;
      power_floor <= 28'd1 << late_floor_exp;
    end
  end

  assign floor_shift = lattice_ctrl[12:8];

  // Lattice
  logic         b_valid;
  logic [111:0] b;
  logic         power_valid;
  logic [111:0] power;

  pimc_lattice u_lattice (
    .clk        (clk),
    .rst_n      (pin_rst_n),
    .scan_en    (scan_en),
    .prepare    (context_load),
    .restart    (late_restart),
    .u          (u),
    .mu         (lattice_ctrl[3:0]),
    .avg        (lattice_ctrl[7:4]),
    .floor_exp  (floor_exp),
    .power_floor(power_floor),
    .b_valid    (b_valid),
    .b          (b),
    .power_valid(power_valid),
    .power      (power),
    .floor_hit  (floor_hit),
    .coef_sat   (coef_sat)
  );

  // Branch delay lines
  logic [3:0]   tap_valid;
  logic [11:0]  tap_index;
  logic [3:0]   tap_parity;
  logic [111:0] tap_sample;

  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    pimc_delay_line #(
      .M     (M),
      .BRANCH(branch)
    ) u_delay_line (
      .clk       (clk),
      .rst_n     (pin_rst_n),
      .scan_en   (scan_en),
      .b_valid   (b_valid),
      .b_sample  (b[2*BRANCH_W*branch +: 2*BRANCH_W]),
      .tap_delay (tap_delay[6*M*branch +: 6*M]),
      .tap_valid (tap_valid[branch]),
      .tap_index (tap_index[3*branch +: 3]),
      .tap_parity(tap_parity[branch]),
      .tap_sample(tap_sample[2*BRANCH_W*branch +: 2*BRANCH_W])
    );
  end

  // NLMS bank
  logic        y_valid;
  logic [35:0] y;
  logic        clip;

  pimc_nlms #(
    .M(M)
  ) u_nlms (
    .clk             (clk),
    .rst_n           (pin_rst_n),
    .scan_en         (scan_en),
    .frame_valid     (b_valid),
    .floor_shift     (floor_shift),
    .restart         (frame_restart),
    .step_shift      (nlms_ctrl[3:0]),
    .clip_shift      (nlms_ctrl[7:4]),
    .power_valid     (power_valid),
    .power           (power),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_parity      (tap_parity),
    .tap_sample      (tap_sample),
    .y_valid         (y_valid),
    .y               (y),
    .e_valid         (out_valid),
    .e_sample        (out_data),
    .clip            (clip),
    .weight_saturated(weight_sat)
  );

  // Output stage
  pimc_lane_out u_lane_out (
    .clk        (clk),
    .rst_n      (pin_rst_n),
    .scan_en    (scan_en),
    .frame_valid(tx_valid_q),
    .rx_valid   (rx_valid_q),
    .rx_sample  (rx_data_q),
    .y_valid    (y_valid),
    .y          (y),
    .out_valid  (out_valid),
    .out_sample (out_data),
    .clip       (clip)
  );

  // A clipped sample sets the flag once, in the cycle it leaves.
  assign output_clip = out_valid & clip;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // Frame spacing and latencies
  logic [6:0]        frame_gap;
  logic [16:0]       start_history;
  logic [L_LANE-2:0] output_history;

  // Checks start once reset has been held for four cycles, longer than any pulse that a
  // random start leaves in the reset synchronizer and the reset copies
  int reset_age = 0;

  always @(posedge clk) begin
    if (!local_rst_n) reset_age <= reset_age + 1;
    else if (reset_age < 4) reset_age <= 0;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      frame_gap <= '1;
      start_history <= '0;
      output_history <= '0;
    end else begin
      frame_gap <= tx_valid_q ? 7'd1 : (frame_gap == '1) ? frame_gap : frame_gap + 7'd1;
      start_history <= {start_history[15:0], lattice_start};
      output_history <= {output_history[L_LANE-3:0], tx_valid_q && rx_valid_q};
      if (reset_age >= 4) begin
        assert (!tx_valid_q || frame_gap == 7'(FRAME) || frame_gap > 7'd48);
        assert (b_valid == start_history[13]);
        assert (power_valid == start_history[16]);
        assert (out_valid == output_history[L_LANE-2]);
        assert (floor_exp == ((lattice_ctrl[12:8] > 5'd26) ? 5'd0 : 5'd26 - lattice_ctrl[12:8]));
        assert (power_floor == 28'd1 << floor_exp);
      end
    end
  end

endmodule
