// The basis generator rotates the aligned TX sample by the NCO and forms its third- to ninth-order
// terms. One 19 x 21 multiplier in two stages issues in every slot of the frame, for the two
// squares of p, a three-product rotation, p^2 to p^4 and the eight term products. Each product carries its issue
// slot through the two multiplier stages as a tag, and the tag picks the register it lands in.
// The terms are then shifted by their order's gain and saturated to the branch width.
module pimc_basis (

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  x_sample,
  input  logic [15:0]  nco_step,
  input  logic [15:0]  gain,
  output logic         u_valid,
  output logic [111:0] u
);

  localparam int A_W = 19;
  localparam int B_W = 21;
  localparam int PRODUCT_W = A_W + B_W;

  // Issue slot of term n, where u[14n +: 14] holds Q of u(n/2) for even n and I for odd n
  function automatic logic [3:0] term_tag(input int n);
    return (n < 2) ? 4'(6 + 2 * n) : 4'(n + 8);
  endfunction

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Slot counter
  logic       active;
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      active <= 1'b0;
      slot <= '0;
    end else if (start) begin
      active <= 1'b1;
      slot <= '0;
    end else if (active) begin
      active <= slot != 4'd15;
      slot <= slot + 4'd1;
    end
  end

  // Frame inputs and first lookup
  logic [15:0] theta;
  logic [6:0]  table_index;
  logic [14:0] table_value;
  logic input_clk;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [1:0]  quadrant;
  logic [6:0]  mirror_index;
  logic [14:0] value_direct;

  pimc_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    x_i <= x_sample[31:16];
    x_q <= x_sample[15:0];
    quadrant <= theta[15:14];
    mirror_index <= 7'd64 - {1'b0, theta[13:8]};
    value_direct <= table_value;
  end

  // One table serves both lookups, Q[j] at the frame start and Q[64 - j] in the next cycle.
  assign table_index = (active && slot == 4'd0) ? mirror_index : {1'b0, theta[13:8]};

  pimc_sine_table u_sine_table (
    .index(table_index),
    .value(table_value)
  );

  // NCO phase
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      theta <= '0;
    end else if (active && slot == 4'd0) begin
      theta <= theta + nco_step;
    end
  end

  // Second lookup
  logic mirror_clk;
  logic [14:0] value_mirror;

  pimc_clock_gate u_mirror_gate (
    .clk        (clk),
    .enable     (active && slot == 4'd0),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    value_mirror <= table_value;
  end

  // Sine and cosine by quadrant, with x.i + x.q alongside
  logic sine_clk;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic signed [15:0] sine_q;
  logic signed [15:0] cosine_q;
  logic signed [16:0] x_sum;

  assign sine_magnitude = quadrant[0] ? value_mirror : value_direct;
  assign cosine_magnitude = quadrant[0] ? value_direct : value_mirror;

  pimc_clock_gate u_sine_gate (
    .clk        (clk),
    .enable     (active && slot == 4'd1),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (sine_clk)
  );

  always_ff @(posedge sine_clk) begin
    sine_q <= quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine_q <= (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    x_sum <= 17'(x_i) + 17'(x_q);
  end

  // Rotation sums and gain copy
  logic sum_clk;
  logic gain_clk;
  logic signed [16:0] sine_minus_cosine;
  logic signed [16:0] cosine_plus_sine;
  logic [15:0] gain_q;

  pimc_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (active && slot == 4'd2),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sine_minus_cosine <= 17'(sine_q) - 17'(cosine_q);
    cosine_plus_sine <= 17'(cosine_q) + 17'(sine_q);
  end

  // The shift of the last term is looked up in slot 0 of the next frame, so the gain is copied
  // in slot 1 rather than read from the register node when it is used.
  pimc_clock_gate u_gain_gate (
    .clk        (clk),
    .enable     (active && slot == 4'd1),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!local_rst_n) begin
      gain_q <= '0;
    end else begin
      gain_q <= gain;
    end
  end

  // Intermediate results
  logic [30:0] square_i;
  logic [16:0] power1;
  logic signed [33:0] rotation_k1;
  logic signed [17:0] xr_i;
  logic signed [17:0] xr_q;
  logic [17:0] power2;
  logic [18:0] power3;
  logic [19:0] power4;

  // Operand select. The one-hot selects are registered from the next slot, which keeps the slot
  // decode out of the multiplier's first stage.
  localparam int A_SOURCES = 7;
  localparam int B_SOURCES = 9;

  function automatic logic [A_SOURCES-1:0] select_a_for(input logic [3:0] issue);
    case (issue)
      4'd0, 4'd3: return 7'b0000001;
      4'd1, 4'd5: return 7'b0000010;
      4'd2: return 7'b0000100;
      4'd4: return 7'b0001000;
      4'd7, 4'd9: return 7'b0010000;
      4'd6, 4'd10, 4'd12, 4'd14: return 7'b0100000;
      default: return 7'b1000000;
    endcase
  endfunction

  function automatic logic [B_SOURCES-1:0] select_b_for(input logic [3:0] issue);
    case (issue)
      4'd0: return 9'b000000001;
      4'd1: return 9'b000000010;
      4'd2: return 9'b000000100;
      4'd3: return 9'b000001000;
      4'd5: return 9'b000010000;
      4'd4, 4'd6, 4'd7, 4'd8: return 9'b000100000;
      4'd9, 4'd10, 4'd11: return 9'b001000000;
      4'd12, 4'd13: return 9'b010000000;
      default: return 9'b100000000;
    endcase
  endfunction

  logic       issue_next;
  logic [3:0] slot_next;

  assign issue_next = start || (active && slot != 4'd15);
  assign slot_next = start ? 4'd0 : slot + 4'd1;

  logic [A_W-1:0] a_source [A_SOURCES];
  logic [B_W-1:0] b_source [B_SOURCES];

  assign a_source[0] = A_W'(x_i);
  assign a_source[1] = A_W'(x_q);
  assign a_source[2] = A_W'(cosine_q);
  assign a_source[3] = A_W'(power1);
  assign a_source[4] = A_W'(power2);
  assign a_source[5] = A_W'(xr_q);
  assign a_source[6] = A_W'(xr_i);

  assign b_source[0] = B_W'(x_i);
  assign b_source[1] = B_W'(x_q);
  assign b_source[2] = B_W'(x_sum);
  assign b_source[3] = B_W'(sine_minus_cosine);
  assign b_source[4] = B_W'(cosine_plus_sine);
  assign b_source[5] = B_W'(power1);
  assign b_source[6] = B_W'(power2);
  assign b_source[7] = B_W'(power3);
  assign b_source[8] = B_W'(power4);

  // Multiplier stage 1: one partial product for each slice of operand B, bits 5:0, 10:6, 15:11
  // and 20:16. Each slice has its own select flops and its own copy of operand A, which keeps the
  // fanout in front of the arrays low.
  localparam int SLICES = 4;

  logic stage1_valid;
  logic [3:0] stage1_tag;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int OFFSET = (slice == 0) ? 0 : 5 * slice + 1;
    localparam int WIDTH = (slice == 0) ? 6 : 5;

    // The copies differ in reset value or polarity, which keeps synthesis from merging them
    // into one. Slices 1 and 3 select every source after reset, unknown ones included, which is
    // harmless because no product is valid then.
    localparam logic INVERT = slice >= 2;
    localparam logic RESET_VALUE = slice == 1 || slice == 2;

    logic [A_SOURCES-1:0] stored_a;
    logic [B_SOURCES-1:0] stored_b;
    logic [A_SOURCES-1:0] select_a;
    logic [B_SOURCES-1:0] select_b;
    logic [A_SOURCES-1:0] select_a_next;
    logic [B_SOURCES-1:0] select_b_next;
    logic signed [A_W-1:0] operand_a;
    logic [WIDTH-1:0] operand_b;
    logic signed [WIDTH:0] operand_part;

    // A partial is as wide as A times the signed operand part: 26 bits in slice 0, 25 in the
    // others. A wider one would only copy the sign, and synthesis merges such a copy, since the
    // partial has no reset.
    localparam int PARTIAL_W = A_W + WIDTH + 1;
    logic signed [PARTIAL_W-1:0] partial;

    assign select_a_next = issue_next ? select_a_for(slot_next) : '0;
    assign select_b_next = issue_next ? select_b_for(slot_next) : '0;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        stored_a <= {A_SOURCES{RESET_VALUE}};
        stored_b <= {B_SOURCES{RESET_VALUE}};
      end else begin
        stored_a <= select_a_next ^ {A_SOURCES{INVERT}};
        stored_b <= select_b_next ^ {B_SOURCES{INVERT}};
      end
    end

    assign select_a = stored_a ^ {A_SOURCES{INVERT}};
    assign select_b = stored_b ^ {B_SOURCES{INVERT}};

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int k = 0; k < A_SOURCES; k++) begin
        operand_a |= {A_W{select_a[k]}} & a_source[k];
      end
      for (int k = 0; k < B_SOURCES; k++) begin
        operand_b |= {WIDTH{select_b[k]}} & b_source[k][OFFSET +: WIDTH];
      end
    end

    // The top slice is signed, the others are unsigned.
    if (slice == SLICES - 1) begin : g_signed
      assign operand_part = (WIDTH+1)'($signed(operand_b));
    end else begin : g_unsigned
      assign operand_part = {1'b0, operand_b};
    end

    always_ff @(posedge clk) begin
      partial <= PARTIAL_W'(operand_a * operand_part);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tag <= '0;
    end else begin
      stage1_valid <= active;
      stage1_tag <= slot;
    end
  end

  // Multiplier stage 2. The term shift of the product's order is looked up alongside.
  logic signed [PRODUCT_W-1:0] product;
  logic product_valid;
  logic [3:0] product_tag;
  logic [3:0] term_gain;
  logic [4:0] term_shift;

  always_comb begin
    case (stage1_tag)
      4'd6, 4'd8: term_gain = gain_q[3:0];
      4'd10, 4'd11: term_gain = gain_q[7:4];
      4'd12, 4'd13: term_gain = gain_q[11:8];
      default: term_gain = gain_q[15:12];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      product_valid <= 1'b0;
      product_tag <= '0;
    end else begin
      product_valid <= stage1_valid;
      product_tag <= stage1_tag;
    end
  end

  always_ff @(posedge clk) begin
    product <= (PRODUCT_W'(g_slice[3].partial) <<< 16) + (PRODUCT_W'(g_slice[2].partial) <<< 11)
             + (PRODUCT_W'(g_slice[1].partial) <<< 6) + PRODUCT_W'(g_slice[0].partial);
    term_shift <= 5'd17 - {1'b0, term_gain};
  end

  // One gated clock per destination
  logic [15:0] result_clk;

  for (genvar tag = 0; tag < 16; tag++) begin : g_result_gate
    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (product_valid && product_tag == 4'(tag)),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (result_clk[tag])
    );
  end

  // p from the two squares
  logic [16:0] power1_next;

  assign power1_next = 17'(({1'b0, square_i} + {1'b0, product[30:0]}) >> 15);

  always_ff @(posedge result_clk[0]) begin
    square_i <= product[30:0];
  end

  always_ff @(posedge result_clk[1]) begin
    power1 <= power1_next;
  end

  // Rotation results
  logic signed [17:0] xr_q_next;
  logic signed [17:0] xr_i_next;

  assign xr_q_next = 18'((35'(rotation_k1) + 35'($signed(product[33:0]))) >>> 15);
  assign xr_i_next = 18'((35'(rotation_k1) - 35'($signed(product[33:0]))) >>> 15);

  always_ff @(posedge result_clk[2]) begin
    rotation_k1 <= product[33:0];
  end

  always_ff @(posedge result_clk[3]) begin
    xr_q <= xr_q_next;
  end

  always_ff @(posedge result_clk[5]) begin
    xr_i <= xr_i_next;
  end

  // Powers of p
  always_ff @(posedge result_clk[4]) begin
    power2 <= product[32:15];
  end

  always_ff @(posedge result_clk[7]) begin
    power3 <= product[33:15];
  end

  always_ff @(posedge result_clk[9]) begin
    power4 <= product[34:15];
  end

  // Term gain and saturation
  logic signed [PRODUCT_W-1:0] term_shifted;
  logic term_fits;
  logic signed [13:0] term_value;

  assign term_shifted = product >>> term_shift;
  assign term_fits = &term_shifted[PRODUCT_W-1:13] | ~|term_shifted[PRODUCT_W-1:13];
  assign term_value = term_fits ? term_shifted[13:0] : {term_shifted[PRODUCT_W-1], {13{~term_shifted[PRODUCT_W-1]}}};

  // Term registers
  for (genvar n = 0; n < 8; n++) begin : g_term
    localparam logic [3:0] TAG = term_tag(n);
    logic [13:0] term_q;

    always_ff @(posedge result_clk[TAG]) begin
      term_q <= term_value;
    end

    assign u[14*n +: 14] = term_q;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= product_valid && product_tag == 4'd15;
    end
  end

  // Checks start once reset has been held for four cycles, longer than any pulse that a
  // random start leaves in the reset synchronizer and the reset copies
  int reset_age = 0;

  always @(posedge clk) begin
    if (!local_rst_n) reset_age <= reset_age + 1;
    else if (reset_age < 4) reset_age <= 0;
  end

  // Frame spacing
  always @(posedge clk) begin
    if (local_rst_n && reset_age >= 4 && start) begin
      assert (!active || slot == 4'd15);
    end
  end

endmodule
