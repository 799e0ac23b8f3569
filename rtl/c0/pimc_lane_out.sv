// The output stage subtracts the estimate from the RX sample of its frame and saturates.
// The RX sample waits in a four-entry FIFO, because y is ready 62 cycles after the frame starts
// and four frames are in flight by then. Each FIFO entry has a clock gate of its own.
module pimc_lane_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_valid,
  input  logic        rx_valid,
  input  logic [31:0] rx_sample,
  input  logic        y_valid,
  input  logic [35:0] y,
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic        clip
);

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // RX FIFO, one entry per frame. y of a frame comes 62 cycles after its entry is written, and
  // the entry is not written again for 64 cycles, so a sample is only read for its own frame and
  // needs no reset. The valid bits keep theirs.
  logic        entry_valid [4];
  logic [31:0] entry_sample [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int index = 0; index < 4; index++) begin
        entry_valid[index] <= 1'b0;
      end
      write_pointer <= '0;
    end else if (frame_valid) begin
      entry_valid[write_pointer] <= rx_valid;
      write_pointer <= write_pointer + 2'd1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] sample;

    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (frame_valid && write_pointer == 2'(index)),
      .test_enable(scan_en),
      .reset_n    (local_rst_n),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sample <= rx_sample;
    end

    assign entry_sample[index] = sample;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_pointer <= '0;
    end else if (y_valid) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  // Residual and saturation
  logic               sample_valid;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;
  logic signed [18:0] d_i;
  logic signed [18:0] d_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic               clipped;

  assign sample_valid = entry_valid[read_pointer];
  assign r_i = entry_sample[read_pointer][31:16];
  assign r_q = entry_sample[read_pointer][15:0];
  assign d_i = 19'(r_i) - 19'($signed(y[35:18]));
  assign d_q = 19'(r_q) - 19'($signed(y[17:0]));

  assign e_i = (d_i[18:15] == 4'b0000 || d_i[18:15] == 4'b1111) ? d_i[15:0] : {d_i[18], {15{~d_i[18]}}};
  assign e_q = (d_q[18:15] == 4'b0000 || d_q[18:15] == 4'b1111) ? d_q[15:0] : {d_q[18], {15{~d_q[18]}}};
  assign clipped = (19'(e_i) != d_i) || (19'(e_q) != d_q);

  // Output registers, which also serve as the lane's output pin registers. Like every pin
  // register they stay on the free clock, to keep the port skew small.
  (* keep *) logic clip_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      out_valid <= 1'b0;
      out_sample <= '0;
      clip_q <= 1'b0;
    end else begin
      out_valid <= y_valid && sample_valid;
      out_sample <= (y_valid && sample_valid) ? {e_i, e_q} : '0;
      if (y_valid && sample_valid) begin
        clip_q <= clipped;
      end
    end
  end

  assign clip = clip_q;

endmodule
