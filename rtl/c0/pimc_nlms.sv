// The NLMS bank estimates y from the 4M taps and updates the weights from the cleaned sample.
// M tap engines share one 16-slot period per frame, which starts 10 cycles after the lattice's
// b_valid. Slots 0 to 7 form y(f), and slots 8 to 15 apply the update of frame f - 1, so that
// update lands after y(f) and before y(f + 1). A small real multiplier of its own runs the
// Newton step of the energy reciprocal RE and then forms g = RE e once the output stage has e.
module pimc_nlms #(
  parameter int M = 3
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
  localparam int ENERGY_W = 33;
  localparam int SMALL_W = 17;
  localparam int SMALL_PRODUCT_W = 2 * SMALL_W;
  localparam int WIDE_W = 52;

  localparam logic [3:0] ENERGY_STEP = 4'd4;
  localparam logic [3:0] SCALE_STEP = 4'd5;
  localparam logic [3:0] EXPONENT_STEP = 4'd6;
  localparam logic [3:0] SHIFT_STEP = 4'd7;
  localparam logic [3:0] CLAMP_STEP = 4'd8;
  localparam logic [3:0] NEWTON1_STEP = 4'd9;
  localparam logic [3:0] NEWTON2_STEP = 4'd13;
  localparam logic [3:0] PERIOD_STEP = 4'd9;
  localparam logic [3:0] SUM_SLOT = 4'd12;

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

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Frame step counter, step 0 with frame_valid
  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
    .reset_n    (local_rst_n),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!local_rst_n) begin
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
    .reset_n    (local_rst_n),
    .gated_clk  (period_clk)
  );

  // The parity resets to 1 so that frame 0 uses tap registers of parity 0.
  always_ff @(posedge period_clk) begin
    if (!local_rst_n) begin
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
      period_update <= update_pending || e_valid;
      period_clear <= restart_q;
      period_parity <= ~period_parity;
    end
  end

  // A frame with an RX sample leaves an update for the next period. A restart discards it.
  // With frames 16 cycles apart, e_valid comes in the cycle of the next period's setup, which
  // then takes it directly.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      update_pending <= 1'b0;
    end else if (period_setup) begin
      update_pending <= 1'b0;
    end else if (e_valid) begin
      update_pending <= 1'b1;
    end
  end

  // Period slot counter
  logic       period_active;
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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

  // Engine issue
  logic       issue_valid;
  logic       issue_estimate;
  logic [1:0] issue_branch;
  logic       issue_half;
  logic       issue_parity;

  assign issue_estimate = !slot[3];
  assign issue_valid = period_active && (issue_estimate || period_update || period_clear);
  assign issue_branch = slot[2:1];
  assign issue_half = slot[0];
  assign issue_parity = issue_estimate ? period_parity : ~period_parity;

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
      .issue_clear     (period_clear && !issue_estimate),
      .g_i             (g_i),
      .g_q             (g_q),
      .acc_i           (acc_i[m]),
      .acc_q           (acc_q[m]),
      .saturated       (engine_saturated[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      weight_saturated <= 1'b0;
    end else begin
      weight_saturated <= |engine_saturated;
    end
  end

  // Estimate. The engine sums are added in two parts, below and above the 18 bits that y drops.
  // Only the carry out of the lower part is kept, and it joins the upper part in the y stage. A restart frame sees
  // zero weights, so its estimate is forced to zero.
  // The upper part is as wide as the sum of M upper parts of the accumulators needs, and no
  // wider: a bit that only copied the sign would be merged by synthesis, since it has no reset.
  localparam int LOW_W = 18;
  localparam int CARRY_W = 3;
  localparam int HIGH_W = ACC_W - LOW_W + $clog2(M);

  logic sum_load;
  logic y_load;
  logic [LOW_W+CARRY_W-1:0] low_next_i;
  logic [LOW_W+CARRY_W-1:0] low_next_q;
  logic signed [HIGH_W-1:0] high_next_i;
  logic signed [HIGH_W-1:0] high_next_q;
  logic [CARRY_W-1:0] carry_i;
  logic [CARRY_W-1:0] carry_q;
  logic signed [HIGH_W-1:0] high_sum_i;
  logic signed [HIGH_W-1:0] high_sum_q;

  assign sum_load = period_active && slot == SUM_SLOT;

  always_comb begin
    low_next_i = '0;
    low_next_q = '0;
    high_next_i = '0;
    high_next_q = '0;
    for (int m = 0; m < M; m++) begin
      low_next_i = low_next_i + (LOW_W+CARRY_W)'(acc_i[m][LOW_W-1:0]);
      low_next_q = low_next_q + (LOW_W+CARRY_W)'(acc_q[m][LOW_W-1:0]);
      high_next_i = high_next_i + HIGH_W'($signed(acc_i[m][ACC_W-1:LOW_W]));
      high_next_q = high_next_q + HIGH_W'($signed(acc_q[m][ACC_W-1:LOW_W]));
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      y_load <= 1'b0;
    end else begin
      y_load <= sum_load;
    end
  end

  logic sum_load_clk;

  pimc_clock_gate u_sum_load_gate (
    .clk        (clk),
    .enable     (sum_load),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (sum_load_clk)
  );

  always_ff @(posedge sum_load_clk) begin
    if (sum_load) begin
      carry_i <= period_restart ? '0 : low_next_i[LOW_W +: CARRY_W];
      carry_q <= period_restart ? '0 : low_next_q[LOW_W +: CARRY_W];
      high_sum_i <= period_restart ? '0 : high_next_i;
      high_sum_q <= period_restart ? '0 : high_next_q;
    end
  end

  function automatic logic [17:0] estimate_sample(input logic signed [HIGH_W-1:0] high, input logic [CARRY_W-1:0] carry);
    logic signed [HIGH_W-1:0] scaled;
    scaled = high + HIGH_W'(carry);
    if (&scaled[HIGH_W-1:17] || ~|scaled[HIGH_W-1:17]) begin
      return scaled[17:0];
    end
    return {scaled[HIGH_W-1], {17{~scaled[HIGH_W-1]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= y_load;
    end
  end

  logic y_clk;

  pimc_clock_gate u_y_gate (
    .clk        (clk),
    .enable     (y_load),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (y_clk)
  );

  always_ff @(posedge y_clk) begin
    if (y_load) begin
      y <= {estimate_sample(high_sum_i, carry_i), estimate_sample(high_sum_q, carry_q)};
    end
  end

  // Energy. The four powers come straight from the lattice's power registers, and we keep them
  // as two pair sums, taken with power_valid. Step 4 then adds two values instead of four, which
  // a single step at SS could not hold. power_valid falls in step 3 of the same frame, so the
  // pairs are always new when step 4 reads them. M times the sum follows in step 5.
  logic [28:0] power_pair_low;
  logic [28:0] power_pair_high;
  logic [29:0] power_sum;
  logic [ENERGY_W-1:0] energy;
  logic [5:0] exponent;

  logic pair_clk;

  pimc_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (power_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (power_valid) begin
      power_pair_low <= 29'(power[27:0]) + 29'(power[55:28]);
      power_pair_high <= 29'(power[83:56]) + 29'(power[111:84]);
    end
  end

  // The energy and Newton start registers load in steps 4 to 8 and share one gate.
  logic energy_clk;

  pimc_clock_gate u_energy_gate (
    .clk        (clk),
    .enable     (busy && step >= ENERGY_STEP && step <= CLAMP_STEP),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (at_step(busy, step, ENERGY_STEP)) begin
      power_sum <= 30'(power_pair_low) + 30'(power_pair_high);
    end
  end

  always_ff @(posedge energy_clk) begin
    if (at_step(busy, step, SCALE_STEP)) begin
      energy <= ENERGY_W'(power_sum) * ENERGY_W'(M);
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

  always_ff @(posedge energy_clk) begin
    if (at_step(busy, step, EXPONENT_STEP)) begin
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

  // The exponent that R is shifted from is taken a step ahead, alongside the new one, which keeps
  // the restart select and the floor off the shift's path. restart_q and floor_shift_q change
  // only with frame_valid, and recip_exponent only in step 15, so the copy equals the value in
  // the shift step.
  always_ff @(posedge energy_clk) begin
    if (at_step(busy, step, EXPONENT_STEP)) begin
      previous_exponent <= restart_q ? 6'(ENERGY_FLOOR_MSB + 26) - 6'(floor_limit) : recip_exponent;
    end
  end

  assign normalized = 16'({energy, 15'd0} >> exponent);

  assign exponent_change = $signed({1'b0, previous_exponent}) - $signed({1'b0, exponent});

  // One right shift of R 2^16 covers both directions. A left shift of 16 or more always
  // overflows the clamp.
  assign recip_shift = 7'(exponent_change + 7'sd16);
  assign recip_shifted = (exponent_change < -7'sd16) ? 32'hffff_ffff : {previous_recip, 16'd0} >> recip_shift;

  assign recip_followed = (recip_shifted_q > 32'd32768) ? 16'd32768 : (recip_shifted_q == 32'd0) ? 16'd1 : recip_shifted_q[15:0];

  // Shift in step 6 and clamp in step 7
  always_ff @(posedge energy_clk) begin
    if (at_step(busy, step, SHIFT_STEP)) begin
      mantissa <= normalized;
      recip_shifted_q <= recip_shifted;
    end
  end

  always_ff @(posedge energy_clk) begin
    if (at_step(busy, step, CLAMP_STEP)) begin
      recip_start <= recip_followed;
    end
  end

  // Cleaned sample for g
  logic e_issue_i;
  logic e_issue_q;
  logic signed [15:0] e_q;
  logic [6:0] gain_shift;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      e_issue_i <= 1'b0;
      e_issue_q <= 1'b0;
    end else begin
      e_issue_i <= e_valid;
      e_issue_q <= e_issue_i;
    end
  end

  logic error_clk;

  pimc_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (e_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (e_valid) begin
      e_q <= e_sample[15:0];
      gain_shift <= 7'(recip_exponent) + 7'(period_step_shift) + (clip ? 7'(period_clip_shift) : 7'd0) - 7'd3;
    end
  end

  // Small multiplier. Both operands are ready a cycle ahead of every operation and are
  // registered then, so nothing sits in front of the array. Operand B of the first Newton
  // product is the clamped R, taken alongside recip_start, and that of g.i is e.i straight from
  // the output stage.
  logic newton1_select;
  logic newton2_select;
  logic newton_select;
  logic gain_select;
  logic small_valid;
  logic [1:0] small_op;
  logic signed [SMALL_W-1:0] small_a;
  logic signed [SMALL_W-1:0] small_b;
  logic [15:0] newton_factor;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      newton1_select <= 1'b0;
      newton2_select <= 1'b0;
      newton_select <= 1'b0;
      gain_select <= 1'b0;
    end else begin
      newton1_select <= at_step(busy, step, NEWTON1_STEP - 4'd1);
      newton2_select <= at_step(busy, step, NEWTON2_STEP - 4'd1);
      newton_select <= at_step(busy, step, NEWTON1_STEP - 4'd1) || at_step(busy, step, NEWTON2_STEP - 4'd1);
      gain_select <= e_valid || e_issue_i;
    end
  end

  always_ff @(posedge clk) begin
    if (at_step(busy, step, NEWTON1_STEP - 4'd1)) begin
      small_a <= SMALL_W'(mantissa);
      small_b <= SMALL_W'(recip_followed);
    end else if (at_step(busy, step, NEWTON2_STEP - 4'd1)) begin
      small_a <= SMALL_W'(newton_factor);
      small_b <= SMALL_W'(recip_start);
    end else if (e_valid) begin
      small_a <= SMALL_W'(recip);
      small_b <= SMALL_W'($signed(e_sample[31:16]));
    end else begin
      small_a <= SMALL_W'(recip);
      small_b <= SMALL_W'(e_q);
    end
  end

  assign small_valid = newton_select || gain_select;
  always_comb begin
    small_op = OP_NEWTON1;
    if (newton2_select) small_op = OP_NEWTON2;
    if (e_issue_i) small_op = OP_GAIN_I;
    if (e_issue_q) small_op = OP_GAIN_Q;
  end

  // Operand B is split into bits 5:0, 11:6 and 16:12.
  logic signed [SMALL_W+6:0] small_low;
  logic signed [SMALL_W+6:0] small_middle;
  logic signed [SMALL_W+6:0] small_high;
  logic small_stage1_valid;
  logic [1:0] small_stage1_op;
  logic signed [SMALL_PRODUCT_W-1:0] small_product;
  logic small_product_valid;
  logic [1:0] small_product_op;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      small_stage1_valid <= 1'b0;
      small_stage1_op <= '0;
      small_product_valid <= 1'b0;
      small_product_op <= '0;
    end else begin
      small_stage1_valid <= small_valid;
      small_stage1_op <= small_op;
      small_product_valid <= small_stage1_valid;
      small_product_op <= small_stage1_op;
    end
  end

  always_ff @(posedge clk) begin
    small_low <= small_a * $signed({1'b0, small_b[5:0]});
    small_middle <= small_a * $signed({1'b0, small_b[11:6]});
    small_high <= small_a * $signed(small_b[SMALL_W-1:12]);
    small_product <= (SMALL_PRODUCT_W'(small_high) <<< 12) + (SMALL_PRODUCT_W'(small_middle) <<< 6)
                   + SMALL_PRODUCT_W'(small_low);
  end

  // Newton results
  logic [16:0] recip_raw;
  logic [15:0] recip_next;

  assign recip_raw = small_product[30:14];
  assign recip_next = (recip_raw > 17'd32768) ? 16'd32768 : (recip_raw == 17'd0) ? 16'd1 : recip_raw[15:0];

  always_ff @(posedge clk) begin
    if (small_product_valid && small_product_op == OP_NEWTON1) begin
      newton_factor <= 16'd32768 - {1'b0, small_product[30:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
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
    .reset_n    (local_rst_n),
    .gated_clk  (g_clk)
  );

  // The update slots read g in a period after an e_valid, which wrote it, or in a restart
  // period, whose updates only clear the weights with their saturation masked. So g needs no
  // reset.
  always_ff @(posedge g_clk) begin
    if (small_product_op == OP_GAIN_I) begin
      g_i <= gain_value;
    end else begin
      g_q <= gain_value;
    end
  end

  // Checks start once reset has been held for four cycles, longer than any pulse that a
  // random start leaves in the reset synchronizer and the reset copies
  int reset_age = 0;

  always @(posedge clk) begin
    if (!local_rst_n) reset_age <= reset_age + 1;
    else if (reset_age < 4) reset_age <= 0;
  end

  // Schedule checks
  always @(posedge clk) begin
    if (local_rst_n && reset_age >= 4) begin
      assert (!(power_valid && !at_step(busy, step, 4'd3)));
      assert (32'(newton1_select) + 32'(newton2_select) + 32'(e_issue_i) + 32'(e_issue_q) <= 1);
      assert (newton1_select == at_step(busy, step, NEWTON1_STEP));
      assert (newton2_select == at_step(busy, step, NEWTON2_STEP));
      assert (!(period_setup && period_active && slot != 4'd15));
      assert (!(at_step(busy, step, EXPONENT_STEP) && energy == '0));
      assert (!(e_valid && recip_exponent < 6'd3));
      if (at_step(busy, step, SHIFT_STEP)) begin
        assert (previous_exponent == (restart_q ? 6'(ENERGY_FLOOR_MSB + 26) - 6'(floor_limit) : recip_exponent));
      end
    end
  end

endmodule
