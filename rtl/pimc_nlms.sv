// The NLMS bank estimates y from the 4M taps and updates the weights from the cleaned sample.
// M tap engines share one 16-slot period per frame, which starts 11 cycles after the lattice's
// b_valid. Slots 0 to 7 form y(f), and slots 8 to 15 apply the update of frame f - 1, so that
// update lands after y(f) and before y(f + 1). A small real multiplier of its own runs the
// Newton step of the energy reciprocal RE and then forms g = RE e once the output stage has e.
module pimc_nlms #(
  parameter int M = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // frame start and the frame's configuration, valid with frame_valid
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

  output logic         y_valid,
  output logic [35:0]  y,

  input  logic         e_valid,
  input  logic [31:0]  e_sample,
  input  logic         clip,

  output logic         weight_saturated
);

  localparam int ACC_W = 42;
  localparam int SUM_W = ACC_W + 3;
  localparam int ENERGY_W = 33;
  localparam int SMALL_W = 17;
  localparam int SMALL_PRODUCT_W = 2 * SMALL_W;
  localparam int WIDE_W = 52;

  localparam logic [3:0] ENERGY_STEP = 4'd4;
  localparam logic [3:0] EXPONENT_STEP = 4'd5;
  localparam logic [3:0] SHIFT_STEP = 4'd6;
  localparam logic [3:0] CLAMP_STEP = 4'd7;
  localparam logic [3:0] NEWTON1_STEP = 4'd8;
  localparam logic [3:0] NEWTON2_STEP = 4'd12;
  localparam logic [3:0] PERIOD_STEP = 4'd10;
  localparam logic [3:0] SUM_SLOT = 4'd11;

  localparam logic [1:0] OP_NEWTON1 = 2'd0;
  localparam logic [1:0] OP_NEWTON2 = 2'd1;
  localparam logic [1:0] OP_GAIN_I = 2'd2;
  localparam logic [1:0] OP_GAIN_Q = 2'd3;

  function automatic int floor_log2(input int value);
    int result;
    result = 0;
    while ((2 << result) <= value) begin
      result = result + 1;
    end
    return result;
  endfunction

  // Reset exponent of RE, msb(4 M Pmin) with q at its reset value of 20
  localparam int ENERGY_FLOOR_MSB = floor_log2(4 * M);
  localparam logic [5:0] RESET_EXPONENT = 6'(ENERGY_FLOOR_MSB + 6);

  // Frame step counter, step 0 with frame_valid
  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (frame_valid) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else if (busy) begin
      busy <= step != 4'd15;
      step <= step + 4'd1;
    end
  end

  function automatic logic at_step(input logic running, input logic [3:0] count, input logic [3:0] target);
    return running && count == target;
  endfunction

  // Frame configuration
  logic       context_clk;
  logic [4:0] floor_shift_q;
  logic       restart_q;
  logic [3:0] step_shift_q;
  logic [3:0] clip_shift_q;

  pimc_clock_gate u_context_gate (
    .clk        (clk),
    .enable     (frame_valid),
    .test_enable(scan_en),
    .reset_n    (rst_n),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      floor_shift_q <= '0;
      restart_q <= 1'b0;
      step_shift_q <= '0;
      clip_shift_q <= '0;
    end else begin
      floor_shift_q <= floor_shift;
      restart_q <= restart;
      step_shift_q <= step_shift;
      clip_shift_q <= clip_shift;
    end
  end

  // Period setup
  logic period_setup;
  logic period_clk;
  logic period_restart;
  logic [3:0] period_step_shift;
  logic [3:0] period_clip_shift;
  logic period_update;
  logic period_clear;
  logic period_parity;
  logic update_pending;

  assign period_setup = at_step(busy, step, PERIOD_STEP);

  pimc_clock_gate u_period_gate (
    .clk        (clk),
    .enable     (period_setup),
    .test_enable(scan_en),
    .reset_n    (rst_n),
    .gated_clk  (period_clk)
  );

  // The parity resets to 1 so that frame 0 uses tap registers of parity 0.
  always_ff @(posedge period_clk) begin
    if (!rst_n) begin
      period_restart <= 1'b0;
      period_step_shift <= '0;
      period_clip_shift <= '0;
      period_update <= 1'b0;
      period_clear <= 1'b0;
      period_parity <= 1'b1;
    end else begin
      period_restart <= restart_q;
      period_step_shift <= step_shift_q;
      period_clip_shift <= clip_shift_q;
      period_update <= update_pending;
      period_clear <= restart_q;
      period_parity <= ~period_parity;
    end
  end

  // A frame with an RX sample leaves an update for the next period. A restart discards it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (e_valid) begin
      update_pending <= 1'b1;
    end else if (period_setup) begin
      update_pending <= 1'b0;
    end
  end

  // Period slot counter
  logic       period_active;
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_active <= 1'b0;
      slot <= '0;
    end else if (period_setup) begin
      period_active <= 1'b1;
      slot <= '0;
    end else if (period_active) begin
      period_active <= slot != 4'd15;
      slot <= slot + 4'd1;
    end
  end

  // Engine control
  logic       issue_valid;
  logic       issue_estimate;
  logic [1:0] issue_branch;
  logic       issue_half;
  logic       issue_parity;
  logic       multiply_valid;
  logic       multiply_estimate;
  logic [1:0] multiply_branch;
  logic       multiply_half;
  logic       multiply_clear;
  logic       combine_valid;
  logic       combine_estimate;
  logic [1:0] combine_branch;
  logic       combine_half;
  logic       combine_clear;
  logic       write_valid;
  logic       write_estimate;
  logic [1:0] write_branch;
  logic       write_half;
  logic       write_clear;

  assign issue_estimate = !slot[3];
  assign issue_valid = period_active && (issue_estimate || period_update || period_clear);
  assign issue_branch = slot[2:1];
  assign issue_half = slot[0];
  assign issue_parity = issue_estimate ? period_parity : ~period_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_estimate <= 1'b0;
      multiply_branch <= '0;
      multiply_half <= 1'b0;
      multiply_clear <= 1'b0;
      combine_valid <= 1'b0;
      combine_estimate <= 1'b0;
      combine_branch <= '0;
      combine_half <= 1'b0;
      combine_clear <= 1'b0;
      write_valid <= 1'b0;
      write_estimate <= 1'b0;
      write_branch <= '0;
      write_half <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      multiply_valid <= issue_valid;
      multiply_estimate <= issue_estimate;
      multiply_branch <= issue_branch;
      multiply_half <= issue_half;
      multiply_clear <= period_clear && !issue_estimate;
      combine_valid <= multiply_valid;
      combine_estimate <= multiply_estimate;
      combine_branch <= multiply_branch;
      combine_half <= multiply_half;
      combine_clear <= multiply_clear;
      write_valid <= combine_valid;
      write_estimate <= combine_estimate;
      write_branch <= combine_branch;
      write_half <= combine_half;
      write_clear <= combine_clear;
    end
  end

  // Tap engines
  logic signed [23:0] g_i;
  logic signed [23:0] g_q;
  logic signed [ACC_W-1:0] acc_i [M];
  logic signed [ACC_W-1:0] acc_q [M];
  logic [M-1:0] engine_saturated;

  for (genvar m = 0; m < M; m++) begin : g_engine
    pimc_nlms_engine #(
      .TAP(m)
    ) u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .tap_valid       (tap_valid),
      .tap_index       (tap_index),
      .tap_parity      (tap_parity),
      .tap_sample      (tap_sample),
      .issue_valid     (issue_valid),
      .issue_estimate  (issue_estimate),
      .issue_branch    (issue_branch),
      .issue_half      (issue_half),
      .issue_parity    (issue_parity),
      .g_i             (g_i),
      .g_q             (g_q),
      .multiply_valid  (multiply_valid),
      .combine_valid   (combine_valid),
      .combine_subtract(combine_estimate ^ combine_half),
      .combine_branch  (combine_branch),
      .combine_half    (combine_half),
      .write_valid     (write_valid),
      .write_estimate  (write_estimate),
      .write_branch    (write_branch),
      .write_half      (write_half),
      .write_clear     (write_clear),
      .acc_i           (acc_i[m]),
      .acc_q           (acc_q[m]),
      .saturated       (engine_saturated[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_saturated <= 1'b0;
    end else begin
      weight_saturated <= |engine_saturated;
    end
  end

  // A restart frame sees zero weights, so its estimate is forced to zero.
  logic sum_load;
  logic y_load;
  logic signed [SUM_W-1:0] engine_sum_i;
  logic signed [SUM_W-1:0] engine_sum_q;
  logic signed [SUM_W-1:0] estimate_i;
  logic signed [SUM_W-1:0] estimate_q;

  assign sum_load = period_active && slot == SUM_SLOT;

  always_comb begin
    engine_sum_i = '0;
    engine_sum_q = '0;
    for (int m = 0; m < M; m++) begin
      engine_sum_i = engine_sum_i + SUM_W'(acc_i[m]);
      engine_sum_q = engine_sum_q + SUM_W'(acc_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
      y_load <= 1'b0;
    end else begin
      y_load <= sum_load;
      if (sum_load) begin
        estimate_i <= period_restart ? '0 : engine_sum_i;
        estimate_q <= period_restart ? '0 : engine_sum_q;
      end
    end
  end

  function automatic logic [17:0] estimate_sample(input logic signed [SUM_W-1:0] value);
    logic signed [SUM_W-19:0] scaled;
    scaled = (SUM_W-18)'(value >>> 18);
    if (&scaled[SUM_W-19:17] || ~|scaled[SUM_W-19:17]) begin
      return scaled[17:0];
    end
    return {scaled[SUM_W-19], {17{~scaled[SUM_W-19]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y <= '0;
    end else begin
      y_valid <= y_load;
      if (y_load) begin
        y <= {estimate_sample(estimate_i), estimate_sample(estimate_q)};
      end
    end
  end

  // Energy, from two pair sums taken with power_valid
  logic [28:0] power_low;
  logic [28:0] power_high;
  logic [ENERGY_W-1:0] energy;
  logic [5:0] exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_low <= '0;
      power_high <= '0;
    end else if (power_valid) begin
      power_low <= 29'(power[27:0]) + 29'(power[55:28]);
      power_high <= 29'(power[83:56]) + 29'(power[111:84]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (at_step(busy, step, ENERGY_STEP)) begin
      energy <= (ENERGY_W'(power_low) + ENERGY_W'(power_high)) * ENERGY_W'(M);
    end
  end

  function automatic logic [5:0] leading_one(input logic [ENERGY_W-1:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < ENERGY_W; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (at_step(busy, step, EXPONENT_STEP)) begin
      exponent <= leading_one(energy);
    end
  end

  // Newton start
  logic [15:0] recip;
  logic [5:0]  recip_exponent;
  logic [15:0] previous_recip;
  logic [5:0]  previous_exponent;
  logic [4:0]  floor_limit;
  logic [15:0] normalized;
  logic [15:0] mantissa;
  logic [15:0] recip_start;
  logic signed [6:0] exponent_change;
  logic [6:0]  recip_shift;
  logic [31:0] recip_shifted;
  logic [31:0] recip_shifted_q;
  logic [15:0] recip_followed;

  assign floor_limit = (floor_shift_q > 5'd26) ? 5'd26 : floor_shift_q;
  assign previous_recip = restart_q ? 16'd32768 : recip;
  assign previous_exponent = restart_q ? 6'(ENERGY_FLOOR_MSB + 26) - 6'(floor_limit) : recip_exponent;

  assign normalized = 16'({energy, 15'd0} >> exponent);

  assign exponent_change = $signed({1'b0, previous_exponent}) - $signed({1'b0, exponent});

  // One right shift of R 2^16 covers both directions. A left shift of 16 or more always
  // overflows the clamp.
  assign recip_shift = 7'(exponent_change + 7'sd16);
  assign recip_shifted = (exponent_change < -7'sd16) ? 32'hffff_ffff : {previous_recip, 16'd0} >> recip_shift;

  assign recip_followed = (recip_shifted_q > 32'd32768) ? 16'd32768 : (recip_shifted_q == 32'd0) ? 16'd1 : recip_shifted_q[15:0];

  // Shift in step 6 and clamp in step 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa <= '0;
      recip_shifted_q <= '0;
    end else if (at_step(busy, step, SHIFT_STEP)) begin
      mantissa <= normalized;
      recip_shifted_q <= recip_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_start <= '0;
    end else if (at_step(busy, step, CLAMP_STEP)) begin
      recip_start <= recip_followed;
    end
  end

  // Cleaned sample for g
  logic e_issue_i;
  logic e_issue_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic [6:0] gain_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_issue_i <= 1'b0;
      e_issue_q <= 1'b0;
    end else begin
      e_issue_i <= e_valid;
      e_issue_q <= e_issue_i;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_i <= '0;
      e_q <= '0;
      gain_shift <= '0;
    end else if (e_valid) begin
      e_i <= e_sample[31:16];
      e_q <= e_sample[15:0];
      gain_shift <= 7'(recip_exponent) + 7'(period_step_shift) + (clip ? 7'(period_clip_shift) : 7'd0) - 7'd3;
    end
  end

  // Small multiplier
  logic newton1_issue;
  logic newton2_issue;
  logic small_valid;
  logic [1:0] small_op;
  logic signed [SMALL_W-1:0] small_a;
  logic signed [SMALL_W-1:0] small_b;
  logic [15:0] newton_factor;

  assign newton1_issue = at_step(busy, step, NEWTON1_STEP);
  assign newton2_issue = at_step(busy, step, NEWTON2_STEP);
  assign small_valid = newton1_issue || newton2_issue || e_issue_i || e_issue_q;

  always_comb begin
    if (newton1_issue) begin
      small_op = OP_NEWTON1;
    end else if (newton2_issue) begin
      small_op = OP_NEWTON2;
    end else if (e_issue_i) begin
      small_op = OP_GAIN_I;
    end else begin
      small_op = OP_GAIN_Q;
    end
  end

  always_comb begin
    case (small_op)
      OP_NEWTON1: small_a = SMALL_W'(mantissa);
      OP_NEWTON2: small_a = SMALL_W'(newton_factor);
      default: small_a = SMALL_W'(recip);
    endcase
  end

  always_comb begin
    case (small_op)
      OP_GAIN_I: small_b = SMALL_W'(e_i);
      OP_GAIN_Q: small_b = SMALL_W'(e_q);
      default: small_b = SMALL_W'(recip_start);
    endcase
  end

  logic signed [SMALL_W+8:0] small_low;
  logic signed [SMALL_W+8:0] small_high;
  logic small_stage1_valid;
  logic [1:0] small_stage1_op;
  logic signed [SMALL_PRODUCT_W-1:0] small_product;
  logic small_product_valid;
  logic [1:0] small_product_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      small_low <= '0;
      small_high <= '0;
      small_stage1_valid <= 1'b0;
      small_stage1_op <= '0;
      small_product <= '0;
      small_product_valid <= 1'b0;
      small_product_op <= '0;
    end else begin
      small_low <= small_a * $signed({1'b0, small_b[7:0]});
      small_high <= small_a * $signed(small_b[SMALL_W-1:8]);
      small_stage1_valid <= small_valid;
      small_stage1_op <= small_op;
      small_product <= (SMALL_PRODUCT_W'(small_high) <<< 8) + SMALL_PRODUCT_W'(small_low);
      small_product_valid <= small_stage1_valid;
      small_product_op <= small_stage1_op;
    end
  end

  // Newton results
  logic [16:0] recip_raw;
  logic [15:0] recip_next;

  assign recip_raw = small_product[30:14];
  assign recip_next = (recip_raw > 17'd32768) ? 16'd32768 : (recip_raw == 17'd0) ? 16'd1 : recip_raw[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newton_factor <= '0;
    end else if (small_product_valid && small_product_op == OP_NEWTON1) begin
      newton_factor <= 16'd32768 - {1'b0, small_product[30:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip <= 16'd32768;
      recip_exponent <= RESET_EXPONENT;
    end else if (small_product_valid && small_product_op == OP_NEWTON2) begin
      recip <= recip_next;
      recip_exponent <= exponent;
    end
  end

  // Step g. ERE is never below 3, so sh + 17 is never negative, and one right shift of
  // RE e 2^17 by sh + 17 gives both shift directions.
  logic signed [WIDE_W-1:0] gain_wide;
  logic gain_fits;
  logic signed [23:0] gain_value;
  logic g_clk;

  assign gain_wide = (WIDE_W'(small_product) <<< 17) >>> gain_shift;
  assign gain_fits = &gain_wide[WIDE_W-1:23] | ~|gain_wide[WIDE_W-1:23];
  assign gain_value = gain_fits ? gain_wide[23:0] : {gain_wide[WIDE_W-1], {23{~gain_wide[WIDE_W-1]}}};

  pimc_clock_gate u_g_gate (
    .clk        (clk),
    .enable     (small_product_valid && small_product_op[1]),
    .test_enable(scan_en),
    .reset_n    (rst_n),
    .gated_clk  (g_clk)
  );

  always_ff @(posedge g_clk) begin
    if (!rst_n) begin
      g_i <= '0;
      g_q <= '0;
    end else if (small_product_op == OP_GAIN_I) begin
      g_i <= gain_value;
    end else begin
      g_q <= gain_value;
    end
  end

  // Schedule checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(power_valid && !at_step(busy, step, 4'd3)));
      assert (32'(newton1_issue) + 32'(newton2_issue) + 32'(e_issue_i) + 32'(e_issue_q) <= 1);
      assert (!(period_setup && period_active && slot != 4'd15));
      assert (!(at_step(busy, step, EXPONENT_STEP) && energy == '0));
      assert (!(e_valid && recip_exponent < 6'd3));
    end
  end

endmodule
