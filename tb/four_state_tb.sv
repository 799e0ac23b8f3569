`timescale 1ps/1ps
// Four-state check of pimc_top: no control signal unknown after the minimum reset
module four_state_tb;

  localparam int HALF_LOW_PS = 508;
  localparam int HALF_HIGH_PS = 509;
  localparam int RESET_CYCLES = 6;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int OUTPUT_FROM_EDGE = 5;
  localparam int IDLE_CYCLES = 400;
  localparam int FRAMES = 48;
  localparam int TX_OFFSET = 5;
  localparam int TAIL_CYCLES = 240;
  localparam int L_OUT = 96;
  localparam int REPORT_LIMIT = 12;

  logic clk;
  logic rst_n;
  logic tx_in_valid;
  logic [127:0] tx_in_data;
  logic [7:0] tx_in_side;
  logic rx_in_valid;
  logic [127:0] rx_in_data;
  logic rx_out_valid;
  logic [127:0] rx_out_data;
  logic [7:0] rx_out_side;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  pimc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_in_valid(tx_in_valid),
    .tx_in_data(tx_in_data),
    .tx_in_side(tx_in_side),
    .rx_in_valid(rx_in_valid),
    .rx_in_data(rx_in_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_data(rx_out_data),
    .rx_out_side(rx_out_side),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock, 1,017 ps
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_LOW_PS clk = 1'b1;
      #HALF_HIGH_PS clk = 1'b0;
    end
  end

  // Counts
  int edge_count;
  int release_edge;
  int unknowns;
  int nonzero_idle;
  int invalid_unknown_data;
  int rx_strobes;
  int out_strobes;
  int first_rx_edge;
  int first_out_edge;
  int latency_errors;
  localparam int REPLY_DEPTH = 16;
  logic [7:0] replies [REPLY_DEPTH];
  int reply_count;

  task automatic report(input string name, input logic [127:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("four_state_tb: edge %0d: %s is %h", edge_count, name, value);
    end
  endtask

  // A value shorter than 128 bits is padded with zeros, which never hide an unknown bit.
  task automatic expect_known(input string name, input logic [127:0] value);
    if ((^value) === 1'bx) begin
      report(name, value);
    end
  endtask

  task automatic expect_data(input string name, input logic strobe, input logic [127:0] value);
    if (strobe === 1'b1) begin
      expect_known(name, value);
    end else if ((^value) === 1'bx) begin
      invalid_unknown_data++;
    end
  endtask

  task automatic check_lane(
    input string lane,
    input logic rst_n_pin,
    input logic tx_valid,
    input logic [1:0] tx_frame,
    input logic [31:0] tx_data,
    input logic rx_valid,
    input logic [31:0] rx_data,
    input logic out_valid,
    input logic [31:0] out_data,
    input logic ring_in_valid,
    input logic [27:0] ring_in_data,
    input logic ring_out_valid,
    input logic [27:0] ring_out_data
  );
    expect_known({lane, ".rst_n"}, rst_n_pin);
    expect_known({lane, ".tx_valid"}, tx_valid);
    expect_known({lane, ".tx_frame"}, tx_frame);
    expect_known({lane, ".rx_valid"}, rx_valid);
    expect_known({lane, ".out_valid"}, out_valid);
    expect_known({lane, ".ring_in_valid"}, ring_in_valid);
    expect_known({lane, ".ring_out_valid"}, ring_out_valid);
    expect_data({lane, ".tx_data"}, tx_valid, tx_data);
    expect_data({lane, ".rx_data"}, rx_valid, rx_data);
    expect_data({lane, ".out_data"}, out_valid, out_data);
    expect_data({lane, ".ring_in_data"}, ring_in_valid, ring_in_data);
    expect_data({lane, ".ring_out_data"}, ring_out_valid, ring_out_data);
  endtask

  // Checks at every rising edge, on the values that a register would sample there
  always @(posedge clk) begin
    edge_count++;

    if (edge_count >= OUTPUT_FROM_EDGE) begin
      expect_known("rx_out_valid", rx_out_valid);
      expect_known("rx_out_side", rx_out_side);
      expect_known("rx_out_data", rx_out_data);
      if (rx_out_valid === 1'b0 && (rx_out_data !== '0 || rx_out_side !== '0)) begin
        nonzero_idle++;
        if (nonzero_idle <= REPORT_LIMIT) begin
          $display("four_state_tb: edge %0d: output not 0 while rx_out_valid is 0 (side %h)", edge_count, rx_out_side);
        end
      end
    end

    if (release_edge > 0 && edge_count > release_edge) begin
      expect_known("scan_out", scan_out);
      check_lane("u_lane0", dut.u_lane0.rst_n, dut.u_lane0.tx_valid, dut.u_lane0.tx_frame, dut.u_lane0.tx_data,
                 dut.u_lane0.rx_valid, dut.u_lane0.rx_data, dut.u_lane0.out_valid, dut.u_lane0.out_data,
                 dut.u_lane0.ring_in_valid, dut.u_lane0.ring_in_data, dut.u_lane0.ring_out_valid,
                 dut.u_lane0.ring_out_data);
      check_lane("u_lane1", dut.u_lane1.rst_n, dut.u_lane1.tx_valid, dut.u_lane1.tx_frame, dut.u_lane1.tx_data,
                 dut.u_lane1.rx_valid, dut.u_lane1.rx_data, dut.u_lane1.out_valid, dut.u_lane1.out_data,
                 dut.u_lane1.ring_in_valid, dut.u_lane1.ring_in_data, dut.u_lane1.ring_out_valid,
                 dut.u_lane1.ring_out_data);
      check_lane("u_lane2", dut.u_lane2.rst_n, dut.u_lane2.tx_valid, dut.u_lane2.tx_frame, dut.u_lane2.tx_data,
                 dut.u_lane2.rx_valid, dut.u_lane2.rx_data, dut.u_lane2.out_valid, dut.u_lane2.out_data,
                 dut.u_lane2.ring_in_valid, dut.u_lane2.ring_in_data, dut.u_lane2.ring_out_valid,
                 dut.u_lane2.ring_out_data);
      check_lane("u_lane3", dut.u_lane3.rst_n, dut.u_lane3.tx_valid, dut.u_lane3.tx_frame, dut.u_lane3.tx_data,
                 dut.u_lane3.rx_valid, dut.u_lane3.rx_data, dut.u_lane3.out_valid, dut.u_lane3.out_data,
                 dut.u_lane3.ring_in_valid, dut.u_lane3.ring_in_data, dut.u_lane3.ring_out_valid,
                 dut.u_lane3.ring_out_data);
    end

    // Traffic bookkeeping
    if (rx_in_valid === 1'b1) begin
      if (rx_strobes == 0) begin
        first_rx_edge = edge_count;
      end
      rx_strobes++;
    end
    if (rx_out_valid === 1'b1) begin
      if (out_strobes == 0) begin
        first_out_edge = edge_count;
      end
      out_strobes++;
      if (rx_out_side !== 8'h00) begin
        if (reply_count < REPLY_DEPTH) begin
          replies[reply_count] = rx_out_side;
        end
        reply_count++;
      end
    end
  end

  // Inputs for the next edge, changed at the falling edge
  task automatic idle_inputs();
    tx_in_valid = 1'b0;
    tx_in_data = '0;
    tx_in_side = '0;
    rx_in_valid = 1'b0;
    rx_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  // One request word per TX strobe: an ID read in frames 2 to 5 and a status read in frames 30 and 31
  function automatic logic [7:0] side_word(input int frame);
    case (frame)
      2: return 8'h50;
      3: return 8'hA0;
      4: return 8'h80;
      5: return 8'hC0;
      30: return 8'h60;
      31: return 8'hC0;
      default: return 8'h00;
    endcase
  endfunction

  int seed;
  int cycle;
  int frame;

  initial begin
    seed = 1;
    rst_n = 1'b0;
    tx_in_valid = 1'bx;
    tx_in_data = 'x;
    tx_in_side = 'x;
    rx_in_valid = 1'bx;
    rx_in_data = 'x;
    scan_en = 1'bx;
    scan_in = 'x;

    // Minimum reset, the first cycles of it with unknown inputs
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    idle_inputs();
    repeat (RESET_CYCLES - UNKNOWN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;

    repeat (IDLE_CYCLES) next_cycle();

    // Traffic: an RX strobe at slot 0 of every frame, a TX strobe TX_OFFSET edges later
    for (frame = 0; frame < FRAMES; frame++) begin
      for (cycle = 0; cycle < 16; cycle++) begin
        @(negedge clk);
        idle_inputs();
        if (cycle == 0) begin
          rx_in_valid = 1'b1;
          rx_in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
        if (cycle == TX_OFFSET) begin
          tx_in_valid = 1'b1;
          tx_in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
          tx_in_side = side_word(frame);
        end
      end
    end

    repeat (TAIL_CYCLES) next_cycle();
    @(posedge clk);
    #1;
    finish_run();
  end

  // Reply words: 0xE1A0 from the ID read, then the status read's start, five flag words and end
  function automatic bit reply_matches(input int index, input logic [7:0] word);
    case (index)
      0: return word == 8'h50;
      1: return word == 8'hB8;
      2: return word == 8'h9A;
      3: return word == 8'h80;
      4: return word == 8'hC0;
      5: return word == 8'h60;
      11: return word == 8'hC0;
      default: return word[7:6] == 2'd2;
    endcase
  endfunction

  task automatic finish_run();
    bit replies_ok;

    replies_ok = reply_count == 12;
    for (int index = 0; index < 12 && replies_ok; index++) begin
      replies_ok = reply_matches(index, replies[index]);
    end
    if (out_strobes > 0 && first_out_edge - first_rx_edge != L_OUT) begin
      latency_errors++;
    end

    $display("four_state_tb: %0d edges, reset released after edge %0d", edge_count, release_edge);
    if (out_strobes > 0) begin
      $display("four_state_tb: %0d RX strobes, %0d output strobes, the first %0d edges after the first RX strobe",
               rx_strobes, out_strobes, first_out_edge - first_rx_edge);
    end else begin
      $display("four_state_tb: %0d RX strobes, no output strobe", rx_strobes);
    end
    $display("four_state_tb: %0d reply words on rx_out_side", reply_count);
    $display("four_state_tb: %0d unknown control or strobed data samples", unknowns);
    $display("four_state_tb: %0d data samples unknown while their strobe was low", invalid_unknown_data);
    $display("four_state_tb: %0d cycles with rx_out_data or rx_out_side not 0 while rx_out_valid was 0", nonzero_idle);
    if (unknowns == 0 && nonzero_idle == 0 && latency_errors == 0 && rx_strobes == FRAMES
        && out_strobes == FRAMES && replies_ok) begin
      $display("four_state_tb: PASS");
      $finish;
    end
    if (rx_strobes != FRAMES || out_strobes != FRAMES || latency_errors != 0) begin
      $display("four_state_tb: expected %0d output strobes, the first %0d edges after its RX strobe", FRAMES, L_OUT);
    end
    if (!replies_ok) begin
      $display("four_state_tb: the ID and status replies are not the expected 12 words");
    end
    $display("four_state_tb: FAIL");
    $fatal(1, "four-state check failed");
  endtask

endmodule
