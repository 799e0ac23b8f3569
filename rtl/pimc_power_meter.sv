// Residual-power meter
//
// One 16-bit squarer takes the eight I and Q parts of an output strobe in
// turn, and one shared update path folds |e|^2 into each antenna's running
// average. For a strobe at port edge X, antenna a's average changes at edge
// X + 6 + 2a. The register read in rx_io depends on that schedule.
module pimc_power_meter
  import pimc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [3:0][SAMPLE_W-1:0] samples,
  output logic [3:0][15:0]         power
);

  // Issue sequence: part k is I (k even) or Q (k odd) of antenna k / 2
  logic        busy;
  logic [2:0]  step;
  logic        issue;
  logic [2:0]  issue_index;
  logic [31:0] sample;
  logic [15:0] part;
  logic [15:0] magnitude;

  assign issue = start || busy;
  assign issue_index = start ? 3'd0 : step;

  always_comb begin
    case (issue_index[2:1])
      2'd0: sample = samples[0];
      2'd1: sample = samples[1];
      2'd2: sample = samples[2];
      default: sample = samples[3];
    endcase
  end

  assign part = issue_index[0] ? sample[15:0] : sample[31:16];
  assign magnitude = part[15] ? 16'd0 - part : part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 3'd1;
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // Operand register
  logic        operand_valid;
  logic [2:0]  operand_index;
  logic [15:0] operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      operand <= '0;
    end else begin
      operand_valid <= issue;
      operand_index <= issue_index;
      operand <= magnitude;
    end
  end

  // Squarer, first stage: byte products of a magnitude of at most 2^15
  logic        product_valid;
  logic [2:0]  product_index;
  logic [14:0] high_high;
  logic [15:0] high_low;
  logic [15:0] low_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
      high_high <= '0;
      high_low <= '0;
      low_low <= '0;
    end else begin
      product_valid <= operand_valid;
      product_index <= operand_index;
      high_high <= operand[15:8] * operand[15:8];
      high_low <= operand[15:8] * operand[7:0];
      low_low <= operand[7:0] * operand[7:0];
    end
  end

  // Squarer, second stage
  logic        square_valid;
  logic [2:0]  square_index;
  logic [30:0] square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_index <= '0;
      square <= '0;
    end else begin
      square_valid <= product_valid;
      square_index <= product_index;
      square <= {high_high, 16'd0} + {6'd0, high_low, 9'd0} + {15'd0, low_low};
    end
  end

  // |e|^2 = I^2 + Q^2, at most 2^31, and the antenna's average beside it
  logic [30:0] square_i;
  logic        sum_valid;
  logic [1:0]  sum_antenna;
  logic [31:0] sum;
  logic [31:0] current;
  logic [31:0] average [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_i <= '0;
      sum_valid <= 1'b0;
      sum_antenna <= '0;
      sum <= '0;
      current <= '0;
    end else begin
      if (square_valid && !square_index[0]) begin
        square_i <= square;
      end
      sum_valid <= square_valid && square_index[0];
      sum_antenna <= square_index[2:1];
      sum <= {1'b0, square_i} + {1'b0, square};
      current <= average[square_index[2:1]];
    end
  end

  // Running average pm = pm + asr(s - pm, 6), one adder per stage. Each
  // antenna is updated once per strobe, so the copy taken beside the sum is
  // still current when the result is written back. The average stays within
  // 0 to 2^31, so the low 32 bits of the sum are exact.
  logic        difference_valid;
  logic [1:0]  difference_antenna;
  logic [31:0] base;
  logic [26:0] step_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  remainder;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_antenna <= '0;
      base <= '0;
      step_value <= '0;
      remainder <= '0;
    end else begin
      difference_valid <= sum_valid;
      difference_antenna <= sum_antenna;
      base <= current;
      {step_value, remainder} <= {1'b0, sum} - {1'b0, current};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        average[antenna] <= '0;
      end
    end else if (difference_valid) begin
      average[difference_antenna] <= base + {{5{step_value[26]}}, step_value};
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_power
    assign power[antenna] = average[antenna][31:16];
  end

  // Checks start once reset has been held for four cycles, longer than any pulse that a
  // random start leaves in the reset synchronizer and the reset copies
  int reset_age = 0;

  always @(posedge clk) begin
    if (!rst_n) reset_age <= reset_age + 1;
    else if (reset_age < 4) reset_age <= 0;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_age >= 4) begin
      assert (!(start && busy));
    end
  end

endmodule
