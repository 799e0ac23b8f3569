// The ring node holds the lane registers and passes configuration words on to the next lane.
// Each register is kept twice, as the value last written, which a read returns, and as the value
// in effect, which takes over at the first frame whose number matches the write's frame tag. The
// fields that later units need are copied again 16 cycles into the frame, before the next frame
// can change them. Status words collect and clear the sticky flags on their way past.
module pimc_ring_node
  import pimc_pkg::*;
#(
  parameter int M = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              word_valid,
  input  logic [RING_W-1:0] word,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  input  logic              frame_valid,
  input  logic [1:0]        frame_number,

  input  logic              floor_hit,
  input  logic              coef_sat,
  input  logic              weight_sat,
  input  logic              output_clip,

  // in effect for the frame from the cycle after frame_valid, for 16 cycles
  output logic [15:0]       nco_step,
  output logic [15:0]       gain,

  // the same, from 16 cycles after frame_valid
  output logic [12:0]       lattice_ctrl,
  output logic [7:0]        nlms_ctrl,
  output logic              restart,
  output logic [24*M-1:0]   tap_delay
);

  localparam int REGISTERS = 4 + 4 * M;
  localparam int NCO_STEP = 0;
  localparam int GAIN = 1;
  localparam int LATTICE_CTRL = 2;
  localparam int NLMS_CTRL = 3;
  localparam int TAP_DELAY = 4;

  function automatic logic [15:0] register_mask(input int index);
    if (index == LATTICE_CTRL) begin
      return 16'h1fff;
    end
    if (index == NLMS_CTRL) begin
      return 16'h00ff;
    end
    if (index >= TAP_DELAY) begin
      return 16'h003f;
    end
    return 16'hffff;
  endfunction

  function automatic logic [15:0] register_reset(input int index);
    if (index == LATTICE_CTRL) begin
      return 16'h1466;
    end
    if (index == NLMS_CTRL) begin
      return 16'h0044;
    end
    if (index >= TAP_DELAY) begin
      return 16'((index - TAP_DELAY) % M);
    end
    return 16'h0000;
  endfunction

  // local reset
  logic local_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Word fields
  logic [1:0]  command;
  logic [2:0]  unit;
  logic [4:0]  register_address;
  logic [1:0]  word_frame;
  logic [15:0] word_data;
  logic        addressed;
  logic        status_word;

  assign command = word[27:26];
  assign unit = word[25:23];
  assign register_address = word[22:18];
  assign word_frame = word[17:16];
  assign word_data = word[15:0];
  assign addressed = word_valid && unit == 3'd0;
  assign status_word = word_valid && command == CMD_STATUS;

  // Address decode
  logic       register_hit;
  logic [4:0] register_index;

  always_comb begin
    register_hit = register_address < 5'd4;
    register_index = register_address;
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < M; m++) begin
        if (register_address == 5'(8 + 5 * b + m)) begin
          register_hit = 1'b1;
          register_index = 5'(TAP_DELAY + M * b + m);
        end
      end
    end
  end

  // Written and in-effect values
  logic [15:0] written [REGISTERS];
  logic [15:0] applied [REGISTERS];
  logic        pending [REGISTERS];
  logic [1:0]  pending_frame [REGISTERS];
  logic        write_word;

  assign write_word = addressed && command == CMD_WRITE && register_hit;

  // Register writes, applies and restarts load only with a ring word or a frame strobe, so they
  // share one gate.
  logic word_clk;

  pimc_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_valid | frame_valid),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (word_clk)
  );

  // A word that arrives in the same cycle as a frame waits for the next frame with its tag.
  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    logic write_here;
    logic apply_here;

    assign write_here = write_word && register_index == 5'(index);
    assign apply_here = frame_valid && pending[index] && pending_frame[index] == frame_number;

    always_ff @(posedge word_clk) begin
      if (!local_rst_n) begin
        written[index] <= register_reset(index);
        pending[index] <= 1'b0;
        pending_frame[index] <= '0;
      end else if (write_here) begin
        written[index] <= word_data & register_mask(index);
        pending[index] <= 1'b1;
        pending_frame[index] <= word_frame;
      end else if (apply_here) begin
        pending[index] <= 1'b0;
      end
    end

    always_ff @(posedge word_clk) begin
      if (!local_rst_n) begin
        applied[index] <= register_reset(index);
      end else if (apply_here) begin
        applied[index] <= written[index];
      end
    end
  end

  // Lane restart
  logic       restart_pending;
  logic [1:0] restart_frame;
  logic       restart_here;
  logic       frame_restart;

  assign restart_here = frame_valid && restart_pending && restart_frame == frame_number;

  always_ff @(posedge word_clk) begin
    if (!local_rst_n) begin
      restart_pending <= 1'b0;
      restart_frame <= '0;
    end else if (addressed && command == CMD_RESTART) begin
      restart_pending <= 1'b1;
      restart_frame <= word_frame;
    end else if (restart_here) begin
      restart_pending <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    if (!local_rst_n) begin
      frame_restart <= 1'b0;
    end else if (frame_valid) begin
      frame_restart <= restart_here;
    end
  end

  assign nco_step = applied[NCO_STEP];
  assign gain = applied[GAIN];

  // Late copy
  logic       aging;
  logic [3:0] age;
  logic       late_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      aging <= 1'b0;
      age <= '0;
    end else if (frame_valid) begin
      aging <= 1'b1;
      age <= 4'd1;
    end else if (aging) begin
      aging <= age != 4'd15;
      age <= age + 4'd1;
    end
  end

  pimc_clock_gate u_late_gate (
    .clk        (clk),
    .enable     (aging && age == 4'd15),
    .test_enable(scan_en),
    .reset_n    (local_rst_n),
    .gated_clk  (late_clk)
  );

  always_ff @(posedge late_clk) begin
    if (!local_rst_n) begin
      lattice_ctrl <= 13'h1466;
      nlms_ctrl <= 8'h44;
      restart <= 1'b0;
    end else begin
      lattice_ctrl <= applied[LATTICE_CTRL][12:0];
      nlms_ctrl <= applied[NLMS_CTRL][7:0];
      restart <= frame_restart;
    end
  end

  for (genvar index = 0; index < 4 * M; index++) begin : g_late_tap
    always_ff @(posedge late_clk) begin
      if (!local_rst_n) begin
        tap_delay[6*index +: 6] <= 6'(index % M);
      end else begin
        tap_delay[6*index +: 6] <= applied[TAP_DELAY + index][5:0];
      end
    end
  end

  // Sticky flags. A flag set in the cycle of a status word is reported by that word and stays
  // set for the next one.
  logic [3:0] sticky;
  logic [3:0] flag_events;
  logic [3:0] status;

  assign flag_events = {output_clip, weight_sat, coef_sat, floor_hit};
  assign status = sticky | flag_events;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (status_word ? 4'b0000 : sticky) | flag_events;
    end
  end

  // Outgoing word
  logic [15:0] read_value;
  logic [15:0] data_out;

  always_comb begin
    read_value = 16'h0000;
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_hit && register_index == 5'(index)) begin
        read_value = written[index];
      end
    end
  end

  always_comb begin
    if (status_word) begin
      data_out = {word_data[11:0], status};
    end else if (addressed && command == CMD_READ) begin
      data_out = read_value;
    end else begin
      data_out = word_data;
    end
  end

  // These are the lane's ring pin registers, which stay on the free clock.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= word_valid;
      if (word_valid) begin
        ring_out_data <= {command, unit - 3'd1, register_address, word_frame, data_out};
      end
    end
  end

endmodule
