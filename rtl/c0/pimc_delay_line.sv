// The delay line of one lattice branch makes one SRAM write and M tap reads per frame.
// The branch sample of frame f is written at address f mod 64, and tap m then reads f - t[m].
// A tap that reaches back past the writes since reset reads as zero. Branch b reads its taps
// 2b cycles after branch 0, so that each NLMS tap register stays free until the update of the
// frame before has used it.
module pimc_delay_line #(
  parameter int M = 3,
  parameter int BRANCH = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           b_valid,
  input  logic [27:0]    b_sample,
  input  logic [6*M-1:0] tap_delay,
  output logic           tap_valid,
  output logic [2:0]     tap_index,
  output logic           tap_parity,
  output logic [27:0]    tap_sample
);

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  localparam logic [3:0] WRITE_STEP = 4'd1;
  localparam logic [3:0] READ_STEP = 4'(2 + 2 * BRANCH);

  // Step counter, step 0 with b_valid
  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (b_valid) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else if (busy) begin
      busy <= step != 4'd15;
      step <= step + 4'd1;
    end
  end

  // Branch sample and tap delays of the frame
  logic       frame_clk;
  logic [27:0] write_sample;
  logic [6*M-1:0] delays;

  pimc_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (b_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (frame_clk)
  );

  // The delays keep their reset, because the read address is formed from them on every edge.
  always_ff @(posedge frame_clk) begin
    if (!local_rst_n) begin
      delays <= '0;
    end else begin
      delays <= tap_delay;
    end
  end

  always_ff @(posedge frame_clk) begin
    write_sample <= b_sample;
  end

  // Access schedule
  logic       write_now;
  logic       read_now;
  logic [3:0] read_offset;
  logic [2:0] read_tap;
  logic [5:0] read_delay;

  assign write_now = busy && step == WRITE_STEP;
  assign read_offset = step - READ_STEP;
  assign read_now = busy && step >= READ_STEP && read_offset < 4'(M);
  assign read_tap = read_offset[2:0];

  always_comb begin
    read_delay = '0;
    for (int m = 0; m < M; m++) begin
      if (read_tap == 3'(m)) begin
        read_delay = delays[6*m +: 6];
      end
    end
  end

  // Write address and fill count. Reads come after the frame's write, so they look back from
  // write_pointer - 1 and count that write in the fill.
  logic [5:0] write_pointer;
  logic [6:0] fill;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_pointer <= '0;
      fill <= '0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 6'd1;
      fill <= (fill == 7'd64) ? fill : fill + 7'd1;
    end
  end

  // SRAM port registers
  logic       ram_enable;
  logic       ram_write;
  logic [5:0] ram_address;
  logic [27:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable <= write_now || read_now;
      ram_write <= write_now;
      ram_address <= write_now ? write_pointer : write_pointer - 6'd1 - read_delay;
    end
  end

  pimc_sram_64x28 u_sram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(write_sample),
    .read_data (ram_read_data)
  );

  // Read tags, aligned with the SRAM output
  logic       issued_valid;
  logic [2:0] issued_tap;
  logic       issued_written;
  logic       issued_parity;
  logic       access_valid;
  logic [2:0] access_tap;
  logic       access_written;
  logic       access_parity;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      issued_valid <= 1'b0;
      issued_tap <= '0;
      issued_written <= 1'b0;
      issued_parity <= 1'b0;
      access_valid <= 1'b0;
      access_tap <= '0;
      access_written <= 1'b0;
      access_parity <= 1'b0;
    end else begin
      issued_valid <= read_now;
      issued_tap <= read_tap;
      issued_written <= read_now && {1'b0, read_delay} < fill;
      issued_parity <= ~write_pointer[0];
      access_valid <= issued_valid;
      access_tap <= issued_tap;
      access_written <= issued_written;
      access_parity <= issued_parity;
    end
  end

  // The macro output goes straight into this register, and the mask for unwritten taps
  // comes after it, so the sample needs no reset.
  logic [27:0] captured_sample;
  logic        captured_written;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      captured_written <= 1'b0;
      tap_valid <= 1'b0;
      tap_index <= '0;
      tap_parity <= 1'b0;
    end else begin
      captured_written <= access_written;
      tap_valid <= access_valid;
      tap_index <= access_tap;
      tap_parity <= access_parity;
    end
  end

  // The sample is loaded only in the cycle after a read, which is the cycle its tag reaches
  // tap_valid.
  logic read_clk;

  pimc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (access_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    captured_sample <= ram_read_data;
  end

  assign tap_sample = captured_written ? captured_sample : '0;

  // Checks start once reset has been held for four cycles, longer than any pulse that a
  // random start leaves in the reset synchronizer and the reset copies
  int reset_age = 0;

  always @(posedge clk) begin
    if (!local_rst_n) reset_age <= reset_age + 1;
    else if (reset_age < 4) reset_age <= 0;
  end

  // Frame spacing
  always @(posedge clk) begin
    if (local_rst_n && reset_age >= 4 && b_valid) begin
      assert (!busy || step > READ_STEP + 4'(M) - 4'd1);
    end
  end

endmodule
