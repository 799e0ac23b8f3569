// Gram-Schmidt lattice of one lane. Each frame decorrelates the four basis
// terms through six complex coefficients, updates every coefficient from its
// own error and the prescaled reference of its branch, and tracks the branch
// powers and the reciprocals of P0 to P2 by one Newton step. One complex
// multiplier, one real multiplier and one squarer are issued from a fixed
// 16-slot schedule, and every piece of state sits in flops. The lane raises
// prepare in the cycle before slot 0, so that the slot decode and the first
// operands of a frame come straight from flops. Registers that load in
// a few slots of the frame sit behind clock gates opened by those slots.
module pimc_lattice
  import pimc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prepare,
  input  logic         restart,
  input  logic [111:0] u,
  input  logic [3:0]   mu,
  input  logic [3:0]   avg,
  input  logic [4:0]   floor_exp,
  input  logic [27:0]  power_floor,
  output logic         b_valid,
  output logic [111:0] b,
  output logic         power_valid,
  output logic [111:0] power,
  output logic         floor_hit,
  output logic         coef_sat
);

  localparam int LAST_SLOT = 17;
  localparam int NCOEF = 6;
  localparam int CW = 2 * BRANCH_W;

  // coefficient schedule, in the order k10 k20 k30 k21 k31 k32
  localparam int APPLY_SLOT [NCOEF] = '{0, 1, 2, 5, 6, 9};
  localparam int CORRELATE_SLOT [NCOEF] = '{4, 7, 8, 10, 11, 13};
  localparam int TARGET [NCOEF] = '{1, 2, 3, 2, 3, 3};
  localparam int REFERENCE [NCOEF] = '{0, 0, 0, 1, 1, 2};
  localparam int ERROR_DELAY = 3;
  localparam int ACCUMULATE_DELAY = 4;

  // real multiplier schedule
  localparam int PRESCALE_SLOT [3] = '{0, 4, 9};
  localparam int NEWTON_FIRST_SLOT [3] = '{6, 8, 13};
  localparam int NEWTON_SECOND_SLOT [3] = '{11, 12, 15};

  // squarer and power update schedule
  localparam int SQUARE_SLOT [4] = '{0, 4, 9, 13};

  localparam int B_SLOT = 14;
  localparam int POWER_SLOT = 17;
  localparam int FLOOR_SLOT = 16;
  localparam int SAT_SLOT = 17;

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // frame slots
  // slot[k] is high while a frame is in its slot k. Slots 16 and 17 of one
  // frame overlap slots 0 and 1 of the next, where the schedule keeps every
  // unit free.
  logic [LAST_SLOT:0] slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n) slot <= '0;
    else slot <= {slot[LAST_SLOT-1:0], prepare};
  end

  // restart
  // The first frame after reset takes the restart values from its own
  // LATTICE_CTRL, like a lane restart. restart_now is high in slot 0.
  logic fresh;
  logic restart_next;
  logic restart_now;
  logic restart_q;

  assign restart_next = restart | fresh;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fresh <= 1'b1;
      restart_now <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      if (prepare) fresh <= 1'b0;
      restart_now <= prepare & restart_next;
      restart_q <= restart_now;
    end
  end

  // branch registers
  // Each holds u of its branch from slot 0 and is overwritten in place by
  // every apply on that branch, so it ends as b0, b1, b2 or b3.
  logic [CW-1:0] branch [4];
  logic [CW-1:0] error_value;
  logic [3:0] error_write;

  logic [3:0] branch_clk;

  for (genvar j = 0; j < 4; j++) begin : g_branch
    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot[0] | error_write[j]),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (branch_clk[j])
    );

    logic [CW-1:0] value;

    always_ff @(posedge branch_clk[j]) begin
      value <= slot[0] ? u[CW*j +: CW] : error_value;
    end

    assign branch[j] = value;
  end

  // coefficient and prescale registers
  // c0 and c2 share a prescale register, because c0 is last read in slot 8
  // and c2 first written in slot 11.
  logic signed [17:0] coef_i [NCOEF];
  logic signed [17:0] coef_q [NCOEF];
  logic signed [19:0] prescale_i [2];
  logic signed [19:0] prescale_q [2];

  // complex multiplier issue
  logic [NCOEF-1:0] apply_issue;
  logic [NCOEF-1:0] correlate_issue;
  logic [NCOEF-1:0] coef_read;

  for (genvar c = 0; c < NCOEF; c++) begin : g_issue
    assign apply_issue[c] = slot[APPLY_SLOT[c]];
    assign correlate_issue[c] = slot[CORRELATE_SLOT[c]];
  end

  // A restarted frame reads zero coefficients until the clear at the end of
  // slot 1 has landed.
  assign coef_read[0] = apply_issue[0] & ~restart_now;
  assign coef_read[1] = apply_issue[1] & ~restart_q;
  assign coef_read[NCOEF-1:2] = apply_issue[NCOEF-1:2];

  logic signed [19:0] cm_a_i;
  logic signed [19:0] cm_a_q;
  logic signed [13:0] cm_b_i;
  logic signed [13:0] cm_b_q;

  always_comb begin
    cm_a_i = '0;
    cm_a_q = '0;
    cm_b_i = '0;
    cm_b_q = '0;
    for (int c = 0; c < NCOEF; c++) begin
      if (coef_read[c]) begin
        cm_a_i |= 20'(coef_i[c]);
        cm_a_q |= 20'(coef_q[c]);
      end
      if (correlate_issue[c]) begin
        cm_a_i |= prescale_i[REFERENCE[c] % 2];
        cm_a_q |= prescale_q[REFERENCE[c] % 2];
        cm_b_i |= branch[TARGET[c]][CW-1:BRANCH_W];
        cm_b_q |= branch[TARGET[c]][BRANCH_W-1:0];
      end
      if (apply_issue[c]) begin
        if (c == 0) begin
          cm_b_i |= u[CW-1:BRANCH_W];
          cm_b_q |= u[BRANCH_W-1:0];
        end else begin
          cm_b_i |= branch[REFERENCE[c]][CW-1:BRANCH_W];
          cm_b_q |= branch[REFERENCE[c]][BRANCH_W-1:0];
        end
      end
    end
  end

  (* keep *) logic signed [34:0] update_i;
  (* keep *) logic signed [34:0] update_q;

  pimc_lattice_cmul u_cmul (
    .clk,
    .a_i(cm_a_i),
    .a_q(cm_a_q),
    .b_i(cm_b_i),
    .b_q(cm_b_q),
    .update_i,
    .update_q
  );

  // apply error
  // The branch that an error overwrites is picked a slot early, because no
  // apply writes its target in the slot before its own error.
  logic [NCOEF-1:0] source_stage;
  logic [NCOEF-1:0] error_stage;
  logic [CW-1:0] source_next;
  logic [CW-1:0] error_source;
  logic signed [13:0] source_i;
  logic signed [13:0] source_q;

  for (genvar c = 0; c < NCOEF; c++) begin : g_error
    assign source_stage[c] = slot[APPLY_SLOT[c] + ERROR_DELAY - 1];
    assign error_stage[c] = slot[APPLY_SLOT[c] + ERROR_DELAY];
  end

  always_comb begin
    error_write = '0;
    source_next = '0;
    for (int c = 0; c < NCOEF; c++) begin
      if (error_stage[c]) error_write[TARGET[c]] = 1'b1;
      if (source_stage[c]) source_next |= branch[TARGET[c]];
    end
  end

  logic source_clk;

  pimc_clock_gate u_source_gate (
    .clk        (clk),
    .enable     (|source_stage),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (source_clk)
  );

  always_ff @(posedge source_clk) begin
    error_source <= source_next;
  end

  assign source_i = error_source[CW-1:BRANCH_W];
  assign source_q = error_source[BRANCH_W-1:0];
  assign error_value = {apply_error(source_i, update_i[34:14]), apply_error(source_q, update_q[34:14])};

  // truncate stage
  // The dropped bits are ORed into the kept LSB, so that small updates do
  // not all round towards minus infinity.
  (* keep *) logic signed [22:0] truncate_i;
  (* keep *) logic signed [22:0] truncate_q;


  // accumulate
  // The old coefficient is read alongside the truncate stage. Nothing but
  // its own accumulate writes it in between.
  logic [NCOEF-1:0] truncate_stage;
  logic [NCOEF-1:0] accumulate_stage;
  logic signed [17:0] old_next_i;
  logic signed [17:0] old_next_q;
  logic signed [17:0] old_i;
  logic signed [17:0] old_q;
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic signed [17:0] new_i;
  logic signed [17:0] new_q;
  logic coef_clipped;

  for (genvar c = 0; c < NCOEF; c++) begin : g_accumulate
    assign truncate_stage[c] = slot[CORRELATE_SLOT[c] + ACCUMULATE_DELAY - 1];
    assign accumulate_stage[c] = slot[CORRELATE_SLOT[c] + ACCUMULATE_DELAY];
  end

  always_comb begin
    old_next_i = '0;
    old_next_q = '0;
    for (int c = 0; c < NCOEF; c++) begin
      if (truncate_stage[c]) begin
        old_next_i |= coef_i[c];
        old_next_q |= coef_q[c];
      end
    end
  end

  // Both load in the slot before an accumulate.
  logic truncate_clk;

  pimc_clock_gate u_truncate_gate (
    .clk        (clk),
    .enable     (|truncate_stage),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (truncate_clk)
  );

  always_ff @(posedge truncate_clk) begin
    truncate_i <= {update_i[34:13], update_i[12] | (|update_i[11:0])};
    truncate_q <= {update_q[34:13], update_q[12] | (|update_q[11:0])};
    old_i <= old_next_i;
    old_q <= old_next_q;
  end

  // Only the low 20 bits of the truncated update enter the adder. An update
  // beyond 20 bits saturates the coefficient in its own direction, which is
  // tested alongside the add.
  logic update_fits_i;
  logic update_fits_q;

  assign update_fits_i = fits(41'(truncate_i), 20);
  assign update_fits_q = fits(41'(truncate_q), 20);
  assign total_i = 21'(old_i) + 21'($signed(truncate_i[19:0]));
  assign total_q = 21'(old_q) + 21'($signed(truncate_q[19:0]));
  assign new_i = update_fits_i ? saturate_coef(total_i) : {truncate_i[22], {17{~truncate_i[22]}}};
  assign new_q = update_fits_q ? saturate_coef(total_q) : {truncate_q[22], {17{~truncate_q[22]}}};
  assign coef_clipped = (|accumulate_stage)
                      & ~(update_fits_i & update_fits_q & fits(41'(total_i), 18) & fits(41'(total_q), 18));

  // The clear of a restart lands at the end of slot 1, after the last
  // accumulate of the previous frame, whose saturation still counts for that
  // frame but whose write is dropped.
  logic [NCOEF-1:0] coef_clk;

  for (genvar c = 0; c < NCOEF; c++) begin : g_coef
    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (accumulate_stage[c] | restart_q),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (coef_clk[c])
    );

    logic signed [17:0] value_i;
    logic signed [17:0] value_q;

    always_ff @(posedge coef_clk[c]) begin
      if (!local_rst_n || restart_q) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= new_i;
        value_q <= new_q;
      end
    end

    assign coef_i[c] = value_i;
    assign coef_q[c] = value_q;
  end

  // squarer
  // Each part is squared as three 7-bit products. The two mixed products are
  // summed here and the rest in the power stage. b1 to b3 are each squared
  // in the slot after their last error, so the squarer reads a copy of the
  // error last written rather than the branch registers. The copy takes b0
  // from the port in the slot before the frame, where no error is written.
  logic [3:0] square_issue;
  logic [CW-1:0] last_error;
  logic [12:0] square_high_i;
  logic [12:0] square_high_q;
  logic signed [14:0] square_mixed;
  logic [13:0] square_low_i;
  logic [13:0] square_low_q;

  for (genvar j = 0; j < 4; j++) begin : g_square
    assign square_issue[j] = slot[SQUARE_SLOT[j]];
  end

  logic last_error_clk;
  logic square_clk;

  pimc_clock_gate u_last_error_gate (
    .clk        (clk),
    .enable     (prepare | (|error_write)),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (last_error_clk)
  );

  always_ff @(posedge last_error_clk) begin
    last_error <= prepare ? u[CW-1:0] : error_value;
  end

  pimc_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (|square_issue),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_high_i <= square_high(last_error[27:21]);
    square_high_q <= square_high(last_error[13:7]);
    square_mixed <= 15'(square_mixed_part(last_error[27:21], last_error[20:14]))
                  + 15'(square_mixed_part(last_error[13:7], last_error[6:0]));
    square_low_i <= square_low(last_error[20:14]);
    square_low_q <= square_low(last_error[6:0]);
  end

  // power update, first stage: s - P
  logic [27:0] power_reg [4];
  logic [3:0] power_step_stage;
  logic [3:0] power_write_stage;
  logic [27:0] step_power;
  logic [27:0] square_sum;
  logic signed [28:0] power_difference;
  logic signed [28:0] power_coarse;
  logic signed [28:0] power_step;
  logic [27:0] power_old;
  logic signed [28:0] power_room;

  for (genvar j = 0; j < 4; j++) begin : g_power_stage
    assign power_step_stage[j] = slot[SQUARE_SLOT[j] + 1];
    assign power_write_stage[j] = slot[SQUARE_SLOT[j] + 2];
  end

  // P0 of a restarted frame is still the old one in slot 1.
  always_comb begin
    step_power = '0;
    for (int j = 0; j < 4; j++) begin
      if (power_step_stage[j]) step_power |= power_reg[j];
    end
    if (restart_q) step_power = power_floor;
  end

  // The high and low squares of a part do not overlap, so they are joined
  // rather than added.
  assign square_sum = 28'({1'b0, square_high_i, square_low_i}) + 28'({1'b0, square_high_q, square_low_q})
                    + 28'(29'(square_mixed) <<< 8);
  assign power_difference = $signed({1'b0, square_sum}) - $signed({1'b0, step_power});

  // The shift by a is split between the two stages, by a multiple of 4
  // here and by the rest in the second stage. The old power rides along with
  // the step, since nothing else writes it before the second stage. So does
  // Pmin - P, which lets the floor test compare the step with it alongside
  // the add instead of after it. Pmin - P needs 29 bits. A 30th would only
  // copy the sign, and synthesis would merge it, since it has no reset.
  logic power_step_clk;

  pimc_clock_gate u_power_step_gate (
    .clk        (clk),
    .enable     (|power_step_stage),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (power_step_clk)
  );

  always_ff @(posedge power_step_clk) begin
    power_coarse <= power_difference >>> {avg[3:2], 2'b00};
    power_old <= step_power;
    power_room <= $signed({1'b0, power_floor}) - $signed({1'b0, step_power});
  end

  // power update, second stage: add and floor
  logic [27:0] power_sum;
  logic [27:0] power_next;
  logic power_low;
  logic floor_pending;

  assign power_step = power_coarse >>> avg[1:0];
  assign power_sum = power_old + 28'(power_step);
  assign power_low = power_step < power_room;
  assign power_next = power_low ? power_floor : power_sum;

  // The clear of a restart waits for slot 1 so that the previous frame's
  // powers are still on the port in its slot 17.
  logic [3:0] power_clk;

  for (genvar j = 0; j < 4; j++) begin : g_power
    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (power_write_stage[j] | restart_q),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (power_clk[j])
    );

    logic [27:0] value;

    always_ff @(posedge power_clk[j]) begin
      if (!local_rst_n) value <= 28'd1 << 6;
      else if (restart_q) value <= power_floor;
      else value <= power_next;
    end

    assign power_reg[j] = value;
  end

  // Copy of the power written last. Each reciprocal is aligned before the
  // next power is written, so the alignment reads this copy and needs no
  // select. Every frame writes P_j before it aligns R_j, so the copy needs
  // no reset value of its own.
  logic [27:0] last_power;

  logic last_power_clk;

  pimc_clock_gate u_last_power_gate (
    .clk        (clk),
    .enable     (|power_write_stage),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (last_power_clk)
  );

  always_ff @(posedge last_power_clk) begin
    last_power <= power_next;
  end

  // reciprocal registers
  logic [15:0] recip [3];
  logic [4:0] recip_exp [3];

  // reciprocal alignment
  // Normalizes the new P_j and shifts R_j to its exponent in one stage. The
  // aligned value replaces R_j until the Newton step writes the result.
  // R_j is scaled by its old exponent a slot earlier, where it is stable.
  logic [2:0] scale_stage;
  logic [2:0] align_stage;
  logic [42:0] scaled_next;
  logic [42:0] recip_scaled;
  logic [27:0] power_above;
  logic [27:0] leading_one;
  logic [42:0] power_wide;
  logic [43:0] scaled_above;
  logic [15:0] mantissa;
  logic [4:0] exponent;
  logic [15:0] recip_low;
  logic recip_high;
  logic [15:0] recip_aligned;

  for (genvar j = 0; j < 3; j++) begin : g_align
    assign scale_stage[j] = slot[NEWTON_FIRST_SLOT[j] - 2];
    assign align_stage[j] = slot[NEWTON_FIRST_SLOT[j] - 1];
  end

  always_comb begin
    scaled_next = '0;
    for (int j = 0; j < 3; j++) begin
      if (scale_stage[j]) scaled_next |= {recip[j], 27'd0} >> recip_exp[j];
    end
  end

  logic scale_clk;

  pimc_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (|scale_stage),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    recip_scaled <= scaled_next;
  end

  // The leading one of P is found as a one-hot vector, which selects the
  // mantissa and R without a binary shift count in between. With the leading
  // one at n, m is P[n:n-15] and R is shifted right by 27 - n.
  assign power_above[27] = 1'b0;
  assign scaled_above[43] = 1'b0;

  for (genvar n = 0; n < 27; n++) begin : g_power_above
    assign power_above[n] = |last_power[27:n+1];
  end

  for (genvar n = 0; n < 43; n++) begin : g_scaled_above
    assign scaled_above[n] = |recip_scaled[42:n];
  end

  assign leading_one = last_power & ~power_above;
  assign power_wide = {last_power, 15'd0};

  always_comb begin
    mantissa = '0;
    exponent = '0;
    recip_low = '0;
    recip_high = 1'b0;
    for (int n = 0; n < 28; n++) begin
      if (leading_one[n]) begin
        mantissa |= power_wide[n +: 16];
        exponent |= 5'(n);
        recip_low |= recip_scaled[27 - n +: 16];
        recip_high |= scaled_above[43 - n];
      end
    end
  end

  // R is clamped to [1, 2^15] as in clamp_recip.
  always_comb begin
    if (recip_high || (recip_low[15] && recip_low[14:0] != '0)) recip_aligned = 16'h8000;
    else if (recip_low == '0) recip_aligned = 16'd1;
    else recip_aligned = recip_low;
  end

  // real multiplier operands, loaded the slot before issue
  logic [15:0] rm_a;
  logic signed [16:0] rm_b;
  logic [15:0] rm_a_next;
  logic signed [16:0] rm_b_next;
  logic signed [16:0] rm_b_issue;
  logic [30:0] rm_product;
  logic [14:0] newton_t;

  // issue slot of each product, loads one slot earlier
  logic [2:0] prescale_i_load;
  logic [2:0] prescale_q_load;
  logic [2:0] newton_first_load;
  logic [2:0] newton_second_load;

  for (genvar j = 0; j < 3; j++) begin : g_rm_load
    if (j == 0) begin : g_first
      assign prescale_i_load[j] = 1'b0;
    end else begin : g_later
      assign prescale_i_load[j] = slot[PRESCALE_SLOT[j] - 1];
    end
    assign prescale_q_load[j] = slot[PRESCALE_SLOT[j]];
    assign newton_first_load[j] = slot[NEWTON_FIRST_SLOT[j] - 1];
    assign newton_second_load[j] = slot[NEWTON_SECOND_SLOT[j] - 1];
  end

  always_comb begin
    rm_a_next = recip[0];
    rm_b_next = rm_b;
    for (int j = 0; j < 3; j++) begin
      if (prescale_i_load[j]) begin
        rm_a_next = recip[j];
        rm_b_next = 17'($signed(error_value[CW-1:BRANCH_W]));
      end
      if (prescale_q_load[j]) begin
        rm_a_next = recip[j];
        rm_b_next = (j == 0) ? -17'($signed(u[BRANCH_W-1:0])) : -17'($signed(branch[j][BRANCH_W-1:0]));
      end
      if (newton_first_load[j]) begin
        rm_a_next = recip_aligned;
        rm_b_next = 17'(mantissa);
      end
      if (newton_second_load[j]) begin
        rm_a_next = recip[j];
        if (j < 2) rm_b_next = 17'(newton_t);
      end
    end
    // The prescale of c0.i in slot 0 takes b0.i straight from the port,
    // which is stable from the slot before.
    if (prepare) begin
      rm_a_next = restart_next ? 16'h8000 : recip[0];
      rm_b_next = 17'($signed(u[CW-1:BRANCH_W]));
    end
    if (restart_now) rm_a_next = 16'h8000;
  end

  // rm_b holds between loads, but every issue that reads it is loaded in
  // the slot before, and the last Newton product takes t from the product.
  always_ff @(posedge clk) begin
    rm_a <= rm_a_next;
    rm_b <= rm_b_next;
  end

  // t of the last Newton product comes straight from the product register.
  // The select is a flop of its own so that synthesis does not share it with
  // the slot register, whose fanout is large.
  logic rm_b_product;

  (* keep *) always_ff @(posedge clk) begin
    if (!local_rst_n) rm_b_product <= 1'b0;
    else rm_b_product <= newton_second_load[2];
  end

  assign rm_b_issue = rm_b_product ? 17'(rm_product[30:16]) : rm_b;

  pimc_lattice_rmul u_rmul (
    .clk,
    .a(rm_a),
    .b(rm_b_issue),
    .product(rm_product)
  );

  // prescale shift ER_j + mu, formed while the product is in the multiplier
  logic [5:0] prescale_shift;
  logic [2:0] prescale_shift_stage;

  for (genvar j = 0; j < 3; j++) begin : g_shift_stage
    assign prescale_shift_stage[j] = slot[PRESCALE_SLOT[j] + 1] | slot[PRESCALE_SLOT[j] + 2];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (prescale_shift_stage[j]) prescale_shift <= 6'(recip_exp[j]) + 6'(mu);
    end
  end

  // real multiplier results
  logic [2:0] prescale_i_done;
  logic [2:0] prescale_q_done;
  logic [1:0] newton_t_done;
  logic [2:0] newton_done;
  logic [2:0] recip_stage;
  logic [15:0] recip_next;
  logic signed [40:0] prescale_wide;
  logic signed [40:0] prescale_shifted;
  logic signed [19:0] prescale_value;
  logic [15:0] newton_recip;
  logic [30:0] newton_difference;
  logic [15:0] newton_value;

  for (genvar j = 0; j < 3; j++) begin : g_rm_done
    assign prescale_i_done[j] = slot[PRESCALE_SLOT[j] + 2];
    assign prescale_q_done[j] = slot[PRESCALE_SLOT[j] + 3];
    assign recip_stage[j] = slot[NEWTON_SECOND_SLOT[j] + 1];
    assign newton_done[j] = slot[NEWTON_SECOND_SLOT[j] + 2];
    if (j < 2) begin : g_t
      assign newton_t_done[j] = slot[NEWTON_FIRST_SLOT[j] + 2];
    end
  end

  // sat(asr(p, ER_j + mu - 11), 20), taken as (p << 11) >> (ER_j + mu)
  assign prescale_wide = {rm_product[29:0], 11'd0};
  assign prescale_shifted = prescale_wide >>> prescale_shift;
  assign prescale_value = saturate_prescale(prescale_shifted);

  // R_j is read a slot before the Newton result, while the product is in
  // the multiplier's second stage.
  always_comb begin
    recip_next = '0;
    for (int j = 0; j < 3; j++) begin
      if (recip_stage[j]) recip_next |= recip[j];
    end
  end

  logic newton_recip_clk;

  pimc_clock_gate u_newton_recip_gate (
    .clk        (clk),
    .enable     (|recip_stage),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (newton_recip_clk)
  );

  always_ff @(posedge newton_recip_clk) begin
    newton_recip <= recip_next;
  end

  // R (2^15 - t) as (R << 15) - R t
  assign newton_difference = {newton_recip, 15'd0} - rm_product;
  assign newton_value = clamp_recip(43'(newton_difference >> 14));

  // c0 and c2 share the registers of index 0.
  logic [1:0] prescale_i_clk;
  logic [1:0] prescale_q_clk;
  logic newton_t_clk;

  for (genvar k = 0; k < 2; k++) begin : g_prescale
    pimc_clock_gate u_i_gate (
      .clk        (clk),
      .enable     (k == 0 ? prescale_i_done[0] | prescale_i_done[2] : prescale_i_done[1]),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (prescale_i_clk[k])
    );

    pimc_clock_gate u_q_gate (
      .clk        (clk),
      .enable     (k == 0 ? prescale_q_done[0] | prescale_q_done[2] : prescale_q_done[1]),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (prescale_q_clk[k])
    );

    logic signed [19:0] value_i;
    logic signed [19:0] value_q;

    always_ff @(posedge prescale_i_clk[k]) begin
      value_i <= prescale_value;
    end

    always_ff @(posedge prescale_q_clk[k]) begin
      value_q <= prescale_value;
    end

    assign prescale_i[k] = value_i;
    assign prescale_q[k] = value_q;
  end

  pimc_clock_gate u_newton_t_gate (
    .clk        (clk),
    .enable     (|newton_t_done),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (newton_t_clk)
  );

  always_ff @(posedge newton_t_clk) begin
    newton_t <= rm_product[30:16];
  end

  // The restart clear lands at the end of slot 0, so the Newton result of R2
  // that the previous frame writes in its slot 17 is dropped.
  logic [2:0] recip_clk;

  for (genvar j = 0; j < 3; j++) begin : g_recip
    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (align_stage[j] | newton_done[j] | restart_now),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (recip_clk[j])
    );

    logic [15:0] value;
    logic [4:0] value_exp;

    always_ff @(posedge recip_clk[j]) begin
      if (!local_rst_n) begin
        value <= 16'h8000;
        value_exp <= 5'd6;
      end else if (restart_now) begin
        value <= 16'h8000;
        value_exp <= floor_exp;
      end else begin
        if (align_stage[j]) begin
          value <= recip_aligned;
          value_exp <= exponent;
        end
        if (newton_done[j] && !(j == 2 && restart_q)) value <= newton_value;
      end
    end

    assign recip[j] = value;
    assign recip_exp[j] = value_exp;
  end

  // flags
  logic floor_seen;
  logic clip_seen;

  assign floor_pending = (|power_write_stage) & power_low;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      floor_seen <= 1'b0;
      clip_seen <= 1'b0;
      floor_hit <= 1'b0;
      coef_sat <= 1'b0;
    end else begin
      floor_hit <= slot[FLOOR_SLOT] & floor_seen;
      coef_sat <= slot[SAT_SLOT] & (clip_seen | coef_clipped);
      if (slot[FLOOR_SLOT]) floor_seen <= 1'b0;
      else if (floor_pending) floor_seen <= 1'b1;
      if (slot[SAT_SLOT]) clip_seen <= 1'b0;
      else if (coef_clipped) clip_seen <= 1'b1;
    end
  end

  // outputs
  assign b_valid = slot[B_SLOT];
  assign b = {branch[3], branch[2], branch[1], branch[0]};
  assign power_valid = slot[POWER_SLOT];
  assign power = {power_reg[3], power_reg[2], power_reg[1], power_reg[0]};

  // arithmetic helpers
  // Saturation tests the bits above the kept width, which is shallower than
  // two comparisons.
  function automatic logic fits(input logic signed [40:0] value, input int width);
    logic signed [40:0] top;
    top = value >>> (width - 1);
    return (top == '0) || (top == '1);
  endfunction

  function automatic logic signed [13:0] saturate_branch(input logic signed [16:0] value);
    if (fits(41'(value), 14)) return 14'(value);
    return {value[16], {13{~value[16]}}};
  endfunction

  // e = sat(u - asr(k b, 14), 14). Only the low 16 bits of the product enter
  // the subtraction. A product beyond 16 bits saturates the error against
  // its own sign, which is tested alongside.
  function automatic logic signed [13:0] apply_error(input logic signed [13:0] source, input logic signed [20:0] product);
    logic signed [16:0] difference;
    difference = 17'(source) - 17'($signed(product[15:0]));
    if (!fits(41'(product), 16)) return {~product[20], {13{product[20]}}};
    return saturate_branch(difference);
  endfunction

  function automatic logic signed [17:0] saturate_coef(input logic signed [20:0] value);
    if (fits(41'(value), 18)) return 18'(value);
    return {value[20], {17{~value[20]}}};
  endfunction

  function automatic logic signed [19:0] saturate_prescale(input logic signed [40:0] value);
    if (fits(value, 20)) return 20'(value);
    return {value[40], {19{~value[40]}}};
  endfunction

  function automatic logic [15:0] clamp_recip(input logic [42:0] value);
    if (value > 43'd32768) return 16'h8000;
    if (value == '0) return 16'd1;
    return 16'(value);
  endfunction

  function automatic logic [12:0] square_high(input logic signed [6:0] high);
    return 13'(14'(high) * 14'(high));
  endfunction

  function automatic logic signed [13:0] square_mixed_part(input logic signed [6:0] high, input logic [6:0] low);
    return 14'(high) * $signed(14'(low));
  endfunction

  function automatic logic [13:0] square_low(input logic [6:0] low);
    return 14'(low) * 14'(low);
  endfunction

  // schedule checks
  logic [11:0] rm_issue;
  logic [5:0] written;

  for (genvar j = 0; j < 3; j++) begin : g_rm_issue
    assign rm_issue[4*j +: 4] = {slot[PRESCALE_SLOT[j]], slot[PRESCALE_SLOT[j] + 1], slot[NEWTON_FIRST_SLOT[j]], slot[NEWTON_SECOND_SLOT[j]]};
  end

  logic first_frame;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      written <= '0;
      first_frame <= 1'b0;
    end else begin
      written <= (written & ~apply_issue) | accumulate_stage;
      if (slot[0]) first_frame <= restart_now;
    end
  end

  // Checks start once reset has been held for four cycles, longer than any pulse that a
  // random start leaves in the reset synchronizer and the reset copies
  int reset_age = 0;

  always @(posedge clk) begin
    if (!local_rst_n) reset_age <= reset_age + 1;
    else if (reset_age < 4) reset_age <= 0;
  end

  always_ff @(posedge clk) begin
    if (local_rst_n && reset_age >= 4) begin
      assert (!(slot[0] && (|slot[FRAME-1:1])));
      assert (one_or_none(12'({apply_issue, correlate_issue})));
      assert (one_or_none(rm_issue));
      assert (one_or_none(12'(square_issue)));
      assert (one_or_none(12'(error_stage)));
      assert (one_or_none(12'(accumulate_stage)));
      assert (one_or_none(12'({prescale_i_done, prescale_q_done, newton_t_done, newton_done})));
      assert (one_or_none(12'(power_step_stage)));
      assert (one_or_none(12'(power_write_stage)));
      assert (one_or_none(12'(align_stage)));
      assert (!(prepare && (|{prescale_i_load, prescale_q_load, newton_first_load, newton_second_load})));
      for (int c = 0; c < NCOEF; c++) begin
        if (apply_issue[c] && !(slot[0] ? restart_now : first_frame)) assert (written[c]);
        if (error_stage[c]) assert (error_source == branch[TARGET[c]]);
        if (accumulate_stage[c]) assert (old_i == coef_i[c] && old_q == coef_q[c]);
      end
      assert (!(prepare && (|error_write)));
      if (square_issue[0]) assert (last_error == u[CW-1:0]);
      for (int j = 1; j < 4; j++) begin
        if (square_issue[j]) assert (last_error == branch[j]);
      end
      for (int j = 0; j < 3; j++) begin
        if (newton_done[j] && !(j == 2 && restart_q)) assert (newton_recip == recip[j]);
        if (align_stage[j]) assert (last_power == power_reg[j] && last_power != '0 && recip_scaled == {recip[j], 27'd0} >> recip_exp[j]);
      end
    end
  end

  function automatic logic one_or_none(input logic [11:0] value);
    return (value & (value - 12'd1)) == '0;
  endfunction

endmodule
