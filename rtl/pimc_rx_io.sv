// RX ports, frame counter, re-acquisition and the lane output path
//
// The first accepted RX strobe starts a free-running slot counter, and every
// frame start is sent west on the frame bus for the TX memories and the
// configuration unit. Two dropped strobes 16 edges apart in one off-phase
// slot start a re-acquisition, which drains the lanes and restarts the
// counter on a later strobe. Accepted RX samples are held for a frame and
// delivered to the lanes, and the lane outputs come back east, where they
// meet the reply word in the output port registers exactly L_OUT edges after
// their RX strobe.
module pimc_rx_io
  import pimc_pkg::*;
#(
  parameter int LANE_EDGE = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     accept,
  input  logic                     scan_en,

  input  logic                     rx_in_valid,
  input  logic [127:0]             rx_in_data,
  output logic                     rx_out_valid,
  output logic [127:0]             rx_out_data,
  output logic [7:0]               rx_out_side,

  // frame bus, describing port edge u in the cycle after edge u + 4
  output logic                     frame_run,
  output logic [3:0]               frame_slot,
  output logic                     frame_start,
  output logic                     frame_rx,
  output logic [1:0]               frame_number,

  input  logic [3:0]               lane_rx_load,
  output logic [3:0][SAMPLE_W-1:0] lane_rx_data,
  input  logic [3:0]               lane_out_valid,
  input  logic [3:0][SAMPLE_W-1:0] lane_out_data,

  // output strobe at edge X, announced after edge X - ANNOUNCE_LEAD
  output logic                     announce,
  input  logic [7:0]               reply_word,

  input  logic                     east_request,
  input  logic [2:0]               east_select,
  output logic [15:0]              east_data,

  input  logic [3:0][15:0]         power,
  output logic                     meter_start,
  output logic [3:0][SAMPLE_W-1:0] meter_samples
);

  // From the lane-side output register (edge X - ANNOUNCE_LEAD) to the
  // output port register (edge X - 1).
  localparam int ANNOUNCE_LEAD = L_OUT - L_LANE - LANE_EDGE;
  localparam int OUTPUT_CHAIN = ANNOUNCE_LEAD - 2;

  // Register stages between the east edge (x = 460 um) and each lane's data
  // pins (x = 70, 172, 274 and 376 um, about 30 um above the strip): 420,
  // 318, 216 and 114 um at one stage per 150 um. The last stage of the RX
  // path stands next to the lane.
  function automatic int rx_stages(input int lane);
    case (lane)
      0: return 3;
      1: return 3;
      2: return 2;
      default: return 1;
    endcase
  endfunction

  // Output path registers from the lane pins to the output port register:
  // lane-side capture, a hold for the frame, the bus stages and an east-end
  // hold that all lanes load together.
  function automatic int out_stages(input int lane);
    case (lane)
      0: return 4;
      1: return 4;
      2: return 3;
      default: return 3;
    endcase
  endfunction

  // Port registers
  logic         port_valid;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= rx_in_valid & accept;
      port_data <= rx_in_data;
    end
  end

  // Frame counter and re-acquisition. After a trigger at edge t, frames keep
  // starting until edge t + DRAIN_EDGES - 1 and a strobe restarts the
  // counter from edge t + RESTART_EDGES on. The counter keeps its old phase
  // through the halt, so TX writes still stay clear of the reads of the
  // frames that are draining.
  localparam int DRAIN_EDGES = 48;
  localparam int RESTART_EDGES = 128;

  logic       running;
  logic [3:0] slot;
  logic [1:0] frame_count;
  logic       armed;
  logic [4:0] gap;
  logic       reacquiring;
  logic [6:0] reacq_time;

  logic [3:0] next_slot;
  logic [7:0] elapsed;
  logic       on_slot_zero;
  logic       frames_halted;
  logic       restart_ready;
  logic       first;
  logic       restart;
  logic       accepted;
  logic       dropped;
  logic       lost;
  logic       trigger;
  logic       starting;
  logic [3:0] edge_slot;

  assign next_slot = running ? slot + 4'd1 : 4'd0;
  assign elapsed = {1'b0, reacq_time} + 8'd1;
  assign on_slot_zero = running && (next_slot == 4'd0);
  assign frames_halted = reacquiring && (elapsed >= 8'(DRAIN_EDGES));
  assign restart_ready = reacquiring && (elapsed >= 8'(RESTART_EDGES));

  assign first = port_valid && !running;
  assign restart = port_valid && restart_ready;
  assign accepted = first || restart || (port_valid && on_slot_zero && !reacquiring);
  assign dropped = port_valid && running && !reacquiring && !on_slot_zero;
  assign lost = port_valid && reacquiring && !restart_ready;
  assign trigger = dropped && armed && (gap == 5'(FRAME - 1));
  assign starting = first || restart || (on_slot_zero && !frames_halted);
  assign edge_slot = (first || restart) ? 4'd0 : next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      frame_count <= '0;
    end else begin
      running <= running | first;
      slot <= edge_slot;
      frame_count <= frame_count + 2'(starting);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      gap <= '0;
    end else if (port_valid) begin
      armed <= dropped && !trigger;
      gap <= '0;
    end else if (gap != 5'd31) begin
      gap <= gap + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reacquiring <= 1'b0;
      reacq_time <= '0;
    end else if (trigger) begin
      reacquiring <= 1'b1;
      reacq_time <= '0;
    end else if (restart) begin
      reacquiring <= 1'b0;
    end else if (reacquiring && (reacq_time != 7'd127)) begin
      reacq_time <= reacq_time + 7'd1;
    end
  end

  // Frame bus to the west side: the decision register and three stages
  // over about 415 um
  logic [8:0] frame_pipe [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        frame_pipe[k] <= '0;
      end
    end else begin
      frame_pipe[1] <= {running | first, edge_slot, starting, accepted, frame_count};
      for (int k = 2; k <= 4; k++) begin
        frame_pipe[k] <= frame_pipe[k - 1];
      end
    end
  end

  assign {frame_run, frame_slot, frame_start, frame_rx, frame_number} = frame_pipe[4];

  // Counters
  logic [15:0] rx_drop_count;
  logic [15:0] reacq_count;
  logic [15:0] lost_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_drop_count <= '0;
      reacq_count <= '0;
      lost_count <= '0;
    end else begin
      if (dropped && (rx_drop_count != 16'hFFFF)) begin
        rx_drop_count <= rx_drop_count + 16'd1;
      end
      if (trigger && (reacq_count != 16'hFFFF)) begin
        reacq_count <= reacq_count + 16'd1;
      end
      if (lost && (lost_count != 16'hFFFF)) begin
        lost_count <= lost_count + 16'd1;
      end
    end
  end

  // Register reads from the west. The request reaches the east side after
  // edge t_end + 5, when the counters and flags hold every event up to edge
  // t_end + 4. Antenna a of the power meter takes its strobe at edge X from
  // edge X + METER_LAG + 2a, so its read waits METER_LAG - 5 + 2a more edges.
  localparam int METER_LAG = 6;
  localparam int METER_WAIT = METER_LAG - 5;

  logic [3:1]  request_pipe;
  logic [2:0]  select_pipe [1:3];
  logic [7:1]  read_delayed;
  logic [7:0]  read_step;
  logic [2:0]  read_select;
  logic        status_capture;
  logic        counter_capture;
  logic        power_capture;
  logic [1:0]  power_antenna;
  logic [15:0] read_value;
  logic [15:0] power_value;
  logic [15:0] return_pipe [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pipe <= '0;
      for (int k = 1; k <= 3; k++) begin
        select_pipe[k] <= '0;
      end
    end else begin
      request_pipe <= {request_pipe[2:1], east_request};
      select_pipe[1] <= east_select;
      for (int k = 2; k <= 3; k++) begin
        select_pipe[k] <= select_pipe[k - 1];
      end
    end
  end

  assign read_step = {read_delayed, request_pipe[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delayed <= '0;
      read_select <= '0;
    end else begin
      read_delayed <= read_step[6:0];
      if (request_pipe[3]) begin
        read_select <= select_pipe[3];
      end
    end
  end

  assign status_capture = request_pipe[3] && (select_pipe[3] == 3'd3);
  assign counter_capture = request_pipe[3] && !select_pipe[3][2];
  assign power_antenna = read_select[1:0];
  assign power_capture = read_select[2] && read_step[METER_WAIT + 2 * power_antenna];

  // Status flags, cleared by the status capture. A flag set in the same
  // cycle stays set for the next read.
  logic flag_rx;
  logic flag_reacq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_rx <= 1'b0;
      flag_reacq <= 1'b0;
    end else begin
      flag_rx <= (flag_rx & ~status_capture) | dropped | lost;
      flag_reacq <= (flag_reacq & ~status_capture) | trigger;
    end
  end

  always_comb begin
    case (select_pipe[3][1:0])
      2'd0: read_value = rx_drop_count;
      2'd1: read_value = reacq_count;
      2'd2: read_value = lost_count;
      default: read_value = {13'd0, flag_reacq, 1'b0, flag_rx};
    endcase
  end

  always_comb begin
    case (power_antenna)
      2'd0: power_value = power[0];
      2'd1: power_value = power[1];
      2'd2: power_value = power[2];
      default: power_value = power[3];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        return_pipe[k] <= '0;
      end
    end else begin
      if (counter_capture) begin
        return_pipe[1] <= read_value;
      end else if (power_capture) begin
        return_pipe[1] <= power_value;
      end
      for (int k = 2; k <= 3; k++) begin
        return_pipe[k] <= return_pipe[k - 1];
      end
    end
  end

  assign east_data = return_pipe[3];

  // RX sample hold, loaded once per accepted strobe
  logic         rx_hold_clk;
  logic [127:0] rx_hold;

  pimc_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (rx_hold_clk)
  );

  always_ff @(posedge rx_hold_clk) begin
    if (!rst_n) begin
      rx_hold <= '0;
    end else begin
      rx_hold <= port_data;
    end
  end

  // RX delivery. The hold keeps frame T's sample from edge T + 1 for at
  // least 16 edges, and the bus stages only shift that window, so every
  // lane-side load at edge T + LANE_EDGE - 1 finds it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_lane
    localparam int STAGES = rx_stages(lane);

    logic [31:0] arriving;

    if (STAGES == 1) begin : g_direct
      assign arriving = rx_hold[32*lane +: 32];
    end else begin : g_staged
      logic [31:0] stage [1:STAGES-1];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int k = 1; k < STAGES; k++) begin
            stage[k] <= '0;
          end
        end else begin
          stage[1] <= rx_hold[32*lane +: 32];
          for (int k = 2; k < STAGES; k++) begin
            stage[k] <= stage[k - 1];
          end
        end
      end

      assign arriving = stage[STAGES-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_rx_data[lane] <= '0;
      end else if (lane_rx_load[lane]) begin
        lane_rx_data[lane] <= arriving;
      end
    end
  end

  // Output strobe chain, from lane 0's output register to the port register
  logic [3:0]              out_valid_q;
  logic [OUTPUT_CHAIN:1]   chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[OUTPUT_CHAIN-1:1], out_valid_q[0]};
    end
  end

  assign announce = out_valid_q[0];

  // East-end holds, loaded at edge X - 2 for all lanes
  logic             gather_clk;
  logic [3:0][SAMPLE_W-1:0] gather;

  pimc_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (chain[OUTPUT_CHAIN - 1]),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (gather_clk)
  );

  // Lane outputs. The lane-side register captures every cycle, and the hold
  // behind it keeps the sample for a frame from edge X - ANNOUNCE_LEAD + 1.
  for (genvar lane = 0; lane < 4; lane++) begin : g_out_lane
    localparam int STAGES = out_stages(lane);

    logic [31:0] stage [1:STAGES-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q[lane] <= 1'b0;
        for (int k = 1; k < STAGES; k++) begin
          stage[k] <= '0;
        end
      end else begin
        out_valid_q[lane] <= lane_out_valid[lane];
        stage[1] <= lane_out_data[lane];
        if (out_valid_q[lane]) begin
          stage[2] <= stage[1];
        end
        for (int k = 3; k < STAGES; k++) begin
          stage[k] <= stage[k - 1];
        end
      end
    end

    always_ff @(posedge gather_clk) begin
      if (!rst_n) begin
        gather[lane] <= '0;
      end else begin
        gather[lane] <= stage[STAGES-1];
      end
    end
  end

  // Reply word, three stages east
  logic [7:0] reply_pipe [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        reply_pipe[k] <= '0;
      end
    end else begin
      reply_pipe[1] <= reply_word;
      for (int k = 2; k <= 3; k++) begin
        reply_pipe[k] <= reply_pipe[k - 1];
      end
    end
  end

  // Output port registers
  logic output_strobe;

  assign output_strobe = chain[OUTPUT_CHAIN];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_out_valid <= 1'b0;
      rx_out_data <= '0;
      rx_out_side <= '0;
    end else begin
      rx_out_valid <= output_strobe;
      rx_out_data <= output_strobe ? gather : '0;
      rx_out_side <= output_strobe ? reply_pipe[3] : '0;
    end
  end

  assign meter_start = rx_out_valid;
  assign meter_samples = gather;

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
      assert (out_valid_q == {4{out_valid_q[0]}});
      assert (!(counter_capture && power_capture));
    end
  end

endmodule
