// TX ingress, alignment memories and TX delivery to the lanes
//
// Accepted TX samples are written to four 256-word memories, one per TX
// antenna. The memory side runs MEMORY_LAG edges behind the ports, on the
// frame bus that rx_io sends west, so an access that the specification puts
// at edge u happens here at edge u + MEMORY_LAG and meets the same slots.
// Lane i reads its selected memory in slot 2i + 1, and the sample reaches the
// lane in a hold register next to its pins that is loaded once per frame.
module pimc_tx_align
  import pimc_pkg::*;
#(
  parameter int LANE_EDGE = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     accept,
  input  logic                     scan_en,

  input  logic                     tx_in_valid,
  input  logic [127:0]             tx_in_data,
  input  logic [7:0]               tx_in_side,

  // frame bus, describing port edge u in the cycle after edge u + 4
  input  logic                     frame_run,
  input  logic [3:0]               frame_slot,
  input  logic                     frame_start,
  input  logic                     frame_rx,
  input  logic [1:0]               frame_number,

  input  logic [7:0]               source_select,
  input  logic [31:0]              tx_delay,

  output logic                     side_valid,
  output logic [7:0]               side_word,
  output logic                     tx_drop,

  output logic [3:0]               lane_tx_valid,
  output logic [3:0][1:0]          lane_tx_frame,
  output logic [3:0][SAMPLE_W-1:0] lane_tx_data,
  output logic [3:0]               lane_rx_valid,
  output logic [3:0]               lane_rx_load
);

  // The frame bus arrives four edges late, and the memory inputs are formed
  // in the cycle that follows.
  localparam int MEMORY_LAG = 5;

  // The write of a strobe at edge t is due at port edge t + 3. Its pending
  // flag is set at edge t + 1 and the write is issued in the cycle before
  // memory edge t + 3 + MEMORY_LAG.
  localparam int WRITE_WAIT = 3 + MEMORY_LAG - 2;

  // Register stages from the east side of the memory row (x = 45 um) to the
  // data pins of each lane (x = 70, 172, 274 and 376 um, about 30 um above
  // the strip): 55, 157, 259 and 361 um at one stage per 150 um.
  function automatic int tx_stages(input int lane);
    case (lane)
      0: return 1;
      1: return 2;
      2: return 2;
      default: return 3;
    endcase
  endfunction

  // Port registers
  logic         port_valid;
  logic [127:0] port_data;
  logic [7:0]   port_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_side <= '0;
    end else begin
      port_valid <= tx_in_valid & accept;
      port_data <= tx_in_data;
      port_side <= tx_in_side;
    end
  end

  // Strobe spacing
  logic [3:0] holdoff;
  logic       take;

  assign take = port_valid && (holdoff == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (take) begin
      holdoff <= 4'(FRAME - 1);
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_word <= '0;
      tx_drop <= 1'b0;
    end else begin
      side_valid <= take;
      side_word <= port_side;
      tx_drop <= port_valid & ~take;
    end
  end

  // Write data hold, loaded once per accepted strobe
  logic         hold_clk;
  logic [127:0] write_data;

  pimc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= port_data;
    end
  end

  // Write scheduling
  logic       write_pending;
  logic [2:0] write_wait;
  logic [7:0] write_count;
  logic       full;
  logic       defer;
  logic       write_now;

  assign defer = frame_run && (frame_slot >= 4'd1) && (frame_slot <= 4'd8);
  assign write_now = write_pending && (write_wait == 3'd0) && !defer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_wait <= '0;
    end else if (take) begin
      write_pending <= 1'b1;
      write_wait <= 3'(WRITE_WAIT);
    end else begin
      if (write_now) begin
        write_pending <= 1'b0;
      end
      if (write_wait != 3'd0) begin
        write_wait <= write_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      full <= 1'b0;
    end else if (write_now) begin
      write_count <= write_count + 8'd1;
      if (write_count == 8'hFF) begin
        full <= 1'b1;
      end
    end
  end

  // Read scheduling
  logic       frame_live;
  logic       read_now;
  logic [1:0] read_lane;
  logic [7:0] read_delay;
  logic [1:0] read_source;
  logic [7:0] read_address;
  logic       read_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
    end else if (frame_slot == 4'd0) begin
      frame_live <= frame_start;
    end
  end

  assign read_now = frame_live && frame_run && frame_slot[0] && !frame_slot[3];
  assign read_lane = frame_slot[2:1];
  assign read_delay = tx_delay[8*read_lane +: 8];
  assign read_source = source_select[2*read_lane +: 2];
  assign read_address = write_count - 8'd1 - read_delay;
  assign read_zero = !full && (read_delay >= write_count);

  // Memories
  logic [3:0]       memory_ce;
  logic             memory_we;
  logic [7:0]       memory_address;
  logic [3:0][SAMPLE_W-1:0] memory_data;
  logic [31:0]      memory_q [4];

  assign memory_we = write_now;
  assign memory_address = write_now ? write_count : read_address;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_memory
    assign memory_ce[antenna] = write_now || (read_now && (read_source == 2'(antenna)));

    pimc_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (memory_ce[antenna]),
      .we    (memory_we),
      .addr  (memory_address),
      .wdata (write_data[32*antenna +: 32]),
      .rdata (memory_data[antenna])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_q[antenna] <= '0;
      end else begin
        memory_q[antenna] <= memory_data[antenna];
      end
    end
  end

  // Read control follows the data through the memory and its output register
  logic       read_valid_a;
  logic [1:0] read_lane_a;
  logic [1:0] read_source_a;
  logic       read_zero_a;
  logic       read_valid_b;
  logic [1:0] read_lane_b;
  logic [1:0] read_source_b;
  logic       read_zero_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_a <= 1'b0;
      read_lane_a <= '0;
      read_source_a <= '0;
      read_zero_a <= 1'b0;
      read_valid_b <= 1'b0;
      read_lane_b <= '0;
      read_source_b <= '0;
      read_zero_b <= 1'b0;
    end else begin
      read_valid_a <= read_now;
      read_lane_a <= read_lane;
      read_source_a <= read_source;
      read_zero_a <= read_zero;
      read_valid_b <= read_valid_a;
      read_lane_b <= read_lane_a;
      read_source_b <= read_source_a;
      read_zero_b <= read_zero_a;
    end
  end

  // Frame number and RX flag, held for the frame
  logic [2:0] frame_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_payload <= '0;
    end else if (frame_start) begin
      frame_payload <= {frame_rx, frame_number};
    end
  end

  logic [31:0] read_sample;
  logic [34:0] lane_word;

  assign read_sample = read_zero_b ? '0 : memory_q[read_source_b];
  assign lane_word = {frame_payload, read_sample};

  // Delivery to the lanes. The sample leaves the shared mux in the cycle
  // after edge T + 2i + 7 (lane i, frame at edge T). Its pulse is delayed to
  // load the lane registers at edge T + LANE_EDGE - 1, the same edge for
  // every lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int STAGES = tx_stages(lane);
    localparam int PULSE = LANE_EDGE - MEMORY_LAG - 4 - 2 * lane;

    logic            load;
    logic [PULSE:1]  pulse;
    logic [PULSE:0]  pulse_taps;
    logic [34:0]     arriving;
    logic [34:0]     hold;

    assign load = read_valid_b && (read_lane_b == 2'(lane));
    assign pulse_taps = {pulse, load};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pulse <= '0;
      end else begin
        pulse <= pulse_taps[PULSE-1:0];
      end
    end

    if (STAGES == 1) begin : g_direct
      assign arriving = lane_word;
    end else begin : g_staged
      logic [34:0] stage [1:STAGES-1];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int k = 1; k < STAGES; k++) begin
            stage[k] <= '0;
          end
        end else begin
          stage[1] <= lane_word;
          for (int k = 2; k < STAGES; k++) begin
            stage[k] <= stage[k - 1];
          end
        end
      end

      assign arriving = stage[STAGES-1];
    end

    // Lane-side registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= '0;
        lane_tx_valid[lane] <= 1'b0;
        lane_rx_valid[lane] <= 1'b0;
      end else begin
        if (pulse_taps[STAGES-1]) begin
          hold <= arriving;
        end
        lane_tx_valid[lane] <= pulse[PULSE];
        lane_rx_valid[lane] <= pulse[PULSE] & hold[34];
      end
    end

    assign lane_tx_data[lane] = hold[31:0];
    assign lane_tx_frame[lane] = hold[33:32];
    assign lane_rx_load[lane] = pulse[PULSE];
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
      assert (!(write_now && read_now));
      assert (!(take && write_pending));
    end
  end

endmodule
