// Configuration packets, top registers and replies
//
// Sideband words from accepted TX strobes are assembled into requests. A
// request that ends at edge t_end is taken after edge t_end + 1 and then
// runs on a fixed schedule counted in edges since t_end: register and flag
// captures, the frame tag for writes, the ring word and finally the reply,
// one word per output strobe. New requests are dropped while a reply is
// pending, so at most one request is in progress.
module pimc_cfg
  import pimc_pkg::*;
#(
  parameter int ANNOUNCE_LEAD = 14
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              side_valid,
  input  logic [7:0]        side_word,
  input  logic              tx_drop,
  input  logic              frame_start,

  // output strobe at edge X, announced after edge X - ANNOUNCE_LEAD
  input  logic              announce,
  output logic [7:0]        reply_word,

  output logic              east_request,
  output logic [2:0]        east_select,
  input  logic [15:0]       east_data,

  output logic              ring_send,
  output logic [RING_W-1:0] ring_word,
  input  logic [15:0]       ring_data,

  output logic [7:0]        source_select,
  output logic [31:0]       tx_delay
);

  localparam logic [15:0] DESIGN_ID = 16'hE1A0;

  // Schedule, in edges since t_end. West counters and flags hold an event at
  // edge t from edge t + 2, so they are captured after edge t_end + 6 with
  // every event up to t_end + 4. The frame bus gives the frames started up
  // to t_end + 4 after edge t_end + 8.
  localparam int CAPTURE_AGE = 6;
  localparam int TAG_AGE = 8;

  // The ring word leaves the send register at edge t_end + 40; its margins
  // against the lanes' frames are set out in pimc_ring_master.
  localparam int RING_AGE = 39;
  localparam int REPLY_DELAY = 64;
  localparam int REPLY_AGE = REPLY_DELAY - ANNOUNCE_LEAD;

  // A reply is pending up to the edge X of its last word. The word is
  // registered at edge X - ANNOUNCE_LEAD + 1, and the drop check looks at an
  // end word one edge after its own edge, so the flag clears at edge X + 2,
  // RELEASE edges after the word was registered.
  localparam int RELEASE = ANNOUNCE_LEAD + 1;

  localparam logic [1:0] SOURCE_LOCAL = 2'd0;
  localparam logic [1:0] SOURCE_EAST = 2'd1;
  localparam logic [1:0] SOURCE_RING = 2'd2;

  // Word decode
  logic [1:0] tag;
  logic [5:0] payload;
  logic       word_start;
  logic       word_data;
  logic       word_end;

  assign tag = side_word[7:6];
  assign payload = side_word[5:0];
  assign word_start = side_valid && (tag == 2'd1);
  assign word_data = side_valid && (tag == 2'd2);
  assign word_end = side_valid && (tag == 2'd3);

  // Packet assembly
  logic        in_packet;
  logic [1:0]  packet_command;
  logic [2:0]  data_count;
  logic [23:0] fields;
  logic [2:0]  expected;
  logic [7:0]  packet_address;

  always_comb begin
    case (packet_command)
      CMD_WRITE: expected = 3'd4;
      CMD_READ: expected = 3'd2;
      CMD_STATUS: expected = 3'd0;
      default: expected = 3'd1;
    endcase
  end

  assign packet_address = (packet_command == CMD_WRITE) ? fields[23:16] : fields[11:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_command <= '0;
      data_count <= '0;
      fields <= '0;
    end else if (word_start) begin
      in_packet <= 1'b1;
      packet_command <= payload[5:4];
      data_count <= '0;
    end else if (word_data && in_packet) begin
      fields <= {fields[17:0], payload};
      if (data_count != 3'd5) begin
        data_count <= data_count + 3'd1;
      end
    end else if (word_end) begin
      in_packet <= 1'b0;
    end
  end

  // Packet checks
  logic pending;
  logic complete;
  logic bad;
  logic request_drop;
  logic take;

  assign complete = word_end && in_packet && (data_count == expected);
  assign bad = ((word_data || word_end) && !in_packet)
            || (word_start && in_packet)
            || (word_end && in_packet && (data_count != expected));
  assign request_drop = complete && pending;
  assign take = complete && !pending;

  // Targets of the new request
  logic       east_needed;
  logic [2:0] east_code;
  logic [1:0] packet_source;

  always_comb begin
    east_needed = 1'b0;
    east_code = 3'd0;
    packet_source = SOURCE_LOCAL;
    if (packet_command == CMD_STATUS) begin
      east_needed = 1'b1;
      east_code = 3'd3;
    end else if (packet_command == CMD_READ) begin
      if (packet_address[7:5] < 3'd4) begin
        packet_source = SOURCE_RING;
      end else begin
        case (packet_address)
          8'h88: begin
            east_needed = 1'b1;
            east_code = 3'd0;
          end
          8'h8A: begin
            east_needed = 1'b1;
            east_code = 3'd1;
          end
          8'h8B: begin
            east_needed = 1'b1;
            east_code = 3'd2;
          end
          8'h90, 8'h91, 8'h92, 8'h93: begin
            east_needed = 1'b1;
            east_code = {1'b1, packet_address[1:0]};
          end
          default: begin
            east_needed = 1'b0;
          end
        endcase
        if (east_needed) begin
          packet_source = SOURCE_EAST;
        end
      end
    end
  end

  // Request registers
  logic [1:0]  request_command;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic [1:0]  request_lane;
  logic [1:0]  read_source;
  logic [5:0]  age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_command <= '0;
      request_address <= '0;
      request_data <= '0;
      request_lane <= '0;
      read_source <= SOURCE_LOCAL;
      east_request <= 1'b0;
      east_select <= '0;
    end else begin
      east_request <= take && east_needed;
      if (take) begin
        request_command <= packet_command;
        request_address <= packet_address;
        request_data <= fields[15:0];
        request_lane <= fields[1:0];
        read_source <= packet_source;
        east_select <= east_code;
      end
    end
  end

  // Age counts edges since t_end and rests at its maximum between requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '1;
    end else if (take) begin
      age <= 6'd2;
    end else if (age != '1) begin
      age <= age + 6'd1;
    end
  end

  // West counters
  logic [15:0] tx_drop_count;
  logic [15:0] bad_count;
  logic [15:0] request_drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_drop_count <= '0;
      bad_count <= '0;
      request_drop_count <= '0;
    end else begin
      if (tx_drop && (tx_drop_count != 16'hFFFF)) begin
        tx_drop_count <= tx_drop_count + 16'd1;
      end
      if (bad && (bad_count != 16'hFFFF)) begin
        bad_count <= bad_count + 16'd1;
      end
      if (request_drop && (request_drop_count != 16'hFFFF)) begin
        request_drop_count <= request_drop_count + 16'd1;
      end
    end
  end

  // West status flags, captured and cleared by a status read. A flag set in
  // the same cycle stays set for the next read.
  logic capture;
  logic status_capture;
  logic flag_tx;
  logic flag_bad;
  logic flag_request;
  logic captured_tx;
  logic captured_bad;
  logic captured_request;

  assign capture = (age == 6'(CAPTURE_AGE));
  assign status_capture = capture && (request_command == CMD_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_tx <= 1'b0;
      flag_bad <= 1'b0;
      flag_request <= 1'b0;
      captured_tx <= 1'b0;
      captured_bad <= 1'b0;
      captured_request <= 1'b0;
    end else begin
      flag_tx <= (flag_tx & ~status_capture) | tx_drop;
      flag_bad <= (flag_bad & ~status_capture) | bad;
      flag_request <= (flag_request & ~status_capture) | request_drop;
      if (status_capture) begin
        captured_tx <= flag_tx;
        captured_bad <= flag_bad;
        captured_request <= flag_request;
      end
    end
  end

  // Top registers: last written values, two frame snapshots and the values
  // in effect. A write lands in the written copy at edge t_end + TAG_AGE + 1
  // and a frame that starts at edge u snapshots it after edge u + 4, so the
  // snapshot of frame f holds the writes that were counted in N <= f. The
  // values in effect for frame f are the snapshot of frame f - 2.
  logic [1:0]  frame_count;
  logic [1:0]  frame_tag;
  logic [39:0] written;
  logic [39:0] snapshot_a;
  logic [39:0] snapshot_b;
  logic [39:0] effective;
  logic        register_write;
  logic [2:0]  register_index;

  // SRC_SEL in the low byte, then TX_DELAY0 to TX_DELAY3
  localparam logic [39:0] REGISTER_RESET = 40'h00_0000_00E4;

  assign register_index = 3'(request_address - 8'h81);
  assign register_write = (age == 6'(TAG_AGE))
                       && (request_command == CMD_WRITE)
                       && (request_address >= 8'h81)
                       && (request_address <= 8'h85);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_tag <= '0;
    end else begin
      frame_count <= frame_count + 2'(frame_start);
      if (age == 6'(TAG_AGE)) begin
        frame_tag <= frame_count + 2'(frame_start) + 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= REGISTER_RESET;
    end else if (register_write) begin
      for (int i = 0; i < 5; i++) begin
        if (register_index == 3'(i)) begin
          written[8*i +: 8] <= request_data[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_a <= REGISTER_RESET;
      snapshot_b <= REGISTER_RESET;
      effective <= REGISTER_RESET;
    end else if (frame_start) begin
      snapshot_a <= written;
      snapshot_b <= snapshot_a;
      effective <= snapshot_b;
    end
  end

  assign source_select = effective[7:0];
  assign tx_delay = effective[39:8];

  // Local read value
  logic [15:0] local_value;
  logic [15:0] local_next;

  always_comb begin
    case (request_address)
      8'h80: local_next = DESIGN_ID;
      8'h81: local_next = {8'd0, written[7:0]};
      8'h82: local_next = {8'd0, written[15:8]};
      8'h83: local_next = {8'd0, written[23:16]};
      8'h84: local_next = {8'd0, written[31:24]};
      8'h85: local_next = {8'd0, written[39:32]};
      8'h89: local_next = tx_drop_count;
      8'h8C: local_next = bad_count;
      8'h8D: local_next = request_drop_count;
      default: local_next = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_value <= '0;
    end else if (capture) begin
      local_value <= local_next;
    end
  end

  // Ring word
  logic       ring_needed;
  logic [2:0] ring_unit;
  logic [4:0] ring_register;
  logic [15:0] ring_payload;

  always_comb begin
    ring_needed = 1'b0;
    ring_unit = 3'd0;
    ring_register = 5'd0;
    ring_payload = 16'd0;
    case (request_command)
      CMD_WRITE, CMD_READ: begin
        ring_needed = (request_address[7:5] < 3'd4);
        ring_unit = request_address[7:5];
        ring_register = request_address[4:0];
        ring_payload = (request_command == CMD_WRITE) ? request_data : 16'd0;
      end
      CMD_STATUS: begin
        ring_needed = 1'b1;
      end
      default: begin
        ring_needed = 1'b1;
        ring_unit = {1'b0, request_lane};
      end
    endcase
  end

  assign ring_send = (age == 6'(RING_AGE)) && ring_needed;
  assign ring_word = {request_command, ring_unit, ring_register, frame_tag, ring_payload};

  // Reply
  logic       reply_done;
  logic [2:0] reply_index;
  logic [2:0] reply_last;
  logic [3:0] release_count;
  logic       emit;
  logic [15:0] read_value;
  logic [5:0] top_status;
  logic [7:0] next_word;

  always_comb begin
    case (request_command)
      CMD_READ: reply_last = 3'd4;
      CMD_STATUS: reply_last = 3'd6;
      default: reply_last = 3'd1;
    endcase
  end

  always_comb begin
    case (read_source)
      SOURCE_RING: read_value = ring_data;
      SOURCE_EAST: read_value = east_data;
      default: read_value = local_value;
    endcase
  end

  assign top_status = {1'b0, captured_request, captured_bad, east_data[2], captured_tx, east_data[0]};

  always_comb begin
    if (reply_index == 3'd0) begin
      next_word = {2'b01, request_command, 4'b0000};
    end else if (reply_index == reply_last) begin
      next_word = 8'b1100_0000;
    end else if (request_command == CMD_READ) begin
      case (reply_index)
        3'd1: next_word = {2'b10, read_value[15:10]};
        3'd2: next_word = {2'b10, read_value[9:4]};
        default: next_word = {2'b10, read_value[3:0], 2'b00};
      endcase
    end else begin
      case (reply_index)
        3'd1: next_word = {4'b1000, ring_data[15:12]};
        3'd2: next_word = {4'b1000, ring_data[11:8]};
        3'd3: next_word = {4'b1000, ring_data[7:4]};
        3'd4: next_word = {4'b1000, ring_data[3:0]};
        default: next_word = {2'b10, top_status};
      endcase
    end
  end

  assign emit = announce && pending && !reply_done && (age >= 6'(REPLY_AGE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_word <= '0;
    end else if (announce) begin
      reply_word <= emit ? next_word : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      reply_done <= 1'b0;
      reply_index <= '0;
      release_count <= '0;
    end else if (take) begin
      pending <= 1'b1;
      reply_done <= 1'b0;
      reply_index <= '0;
    end else begin
      if (emit) begin
        reply_index <= reply_index + 3'd1;
        if (reply_index == reply_last) begin
          reply_done <= 1'b1;
          release_count <= 4'(RELEASE);
        end
      end
      if (release_count != 4'd0) begin
        release_count <= release_count - 4'd1;
        if (release_count == 4'd1) begin
          pending <= 1'b0;
          reply_done <= 1'b0;
        end
      end
    end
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
      assert (!(take && release_count != 4'd0));
      assert (!(emit && (release_count != 4'd0)));
    end
  end

endmodule
