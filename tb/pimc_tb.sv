// Self-checking testbench of pimc_top against the generated cases in tests/cases, or in +cases=DIR
module pimc_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int REPORT_LIMIT = 8;

  localparam logic [3:0] KIND_STROBE = 4'd1;
  localparam logic [3:0] KIND_IGNORE = 4'd2;
  localparam logic [3:0] KIND_CHECK = 4'd3;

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
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // case tables
  logic [31:0] meta [3];
  logic [299:0] stim [STIM_DEPTH];
  logic [179:0] expected [EXPECT_DEPTH];

  string test_name;
  string cases_root;
  string case_dir;
  int stim_count;
  int expect_count;
  int cycle_count;

  // run state
  int stim_index;
  int expect_index;
  bit checking;
  int mismatches;
  int checked_cycles;
  int strobe_count;
  int first_strobe;
  int last_strobe;

  task automatic fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $fatal(1, "test %s stopped", test_name);
  endtask

  function automatic string case_file(input string leaf);
    return {case_dir, "/", leaf};
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("error: case file %s not found (run from the project root)", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    require_file(case_file("meta.mem"));
    require_file(case_file("stim.mem"));
    require_file(case_file("expect.mem"));
    $readmemh(case_file("meta.mem"), meta);
    stim_count = int'(meta[0]);
    expect_count = int'(meta[1]);
    cycle_count = int'(meta[2]);
    if (stim_count < 1 || stim_count > STIM_DEPTH) begin
      fail($sformatf("error: %0d stimulus lines, the bench holds 1 to %0d", stim_count, STIM_DEPTH));
    end
    if (expect_count < 1 || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("error: %0d expect lines, the bench holds 1 to %0d", expect_count, EXPECT_DEPTH));
    end
    if (cycle_count < 1) begin
      fail("error: the case has no cycles");
    end
    $readmemh(case_file("stim.mem"), stim, 0, stim_count - 1);
    $readmemh(case_file("expect.mem"), expected, 0, expect_count - 1);
  endtask

  // Inputs for edge `cycle`, driven half a period before it
  task automatic drive(input int cycle);
    logic [299:0] line;
    tx_in_valid = 1'b0;
    tx_in_data = '0;
    tx_in_side = '0;
    rx_in_valid = 1'b0;
    rx_in_data = '0;
    if (stim_index >= stim_count) begin
      return;
    end
    line = stim[stim_index];
    if (int'(line[298:267]) < cycle) begin
      fail($sformatf("error: stimulus line %0d is for cycle %0d, out of order", stim_index, line[298:267]));
    end
    if (int'(line[298:267]) != cycle) begin
      return;
    end
    stim_index++;
    rst_n = line[266];
    tx_in_valid = line[265];
    tx_in_data = line[264:137];
    tx_in_side = line[136:129];
    rx_in_valid = line[128];
    rx_in_data = line[127:0];
  endtask

  // Outputs as a register sees them at edge `cycle`
  task automatic check(input int cycle);
    logic [179:0] record;
    logic want_valid;
    logic [127:0] want_data;
    logic [7:0] want_side;
    logic [7:0] side_mask;
    bit wrong;

    want_valid = 1'b0;
    want_data = '0;
    want_side = '0;
    side_mask = 8'hFF;
    while (expect_index < expect_count && int'(expected[expect_index][179:148]) == cycle) begin
      record = expected[expect_index];
      expect_index++;
      case (record[147:144])
        KIND_STROBE: begin
          if (!checking) begin
            fail($sformatf("error: expect line %0d has a strobe at cycle %0d, which is not checked", expect_index - 1, cycle));
          end
          want_valid = 1'b1;
          want_data = record[143:16];
          want_side = record[15:8];
          side_mask = record[7:0];
        end
        KIND_IGNORE: checking = 1'b0;
        KIND_CHECK: checking = 1'b1;
        default: fail($sformatf("error: expect line %0d has unknown kind %0d", expect_index - 1, record[147:144]));
      endcase
    end
    if (expect_index < expect_count && int'(expected[expect_index][179:148]) < cycle) begin
      fail($sformatf("error: expect line %0d is for cycle %0d, out of order", expect_index, expected[expect_index][179:148]));
    end

    if (rx_out_valid === 1'b1) begin
      if (strobe_count == 0) begin
        first_strobe = cycle;
      end
      last_strobe = cycle;
      strobe_count++;
    end

    if (!checking) begin
      return;
    end
    checked_cycles++;
    wrong = (rx_out_valid !== want_valid) || (rx_out_data !== want_data) || ((rx_out_side & side_mask) !== (want_side & side_mask));
    if (!want_valid && rx_out_side !== 8'h00) begin
      wrong = 1'b1;
    end
    if (!wrong) begin
      return;
    end
    mismatches++;
    $display("mismatch at cycle %0d", cycle);
    $display("  expected valid %b data %h side %h mask %h", want_valid, want_data, want_side, side_mask);
    $display("  got      valid %b data %h side %h", rx_out_valid, rx_out_data, rx_out_side);
    if (mismatches >= REPORT_LIMIT) begin
      fail($sformatf("test %s: stopped after %0d mismatches", test_name, mismatches));
    end
  endtask

  task automatic report_figure();
    int span;
    if (strobe_count < 2) begin
      fail("error: too few output strobes to measure cycles per sample");
    end
    span = last_strobe - first_strobe;
    if (span % (strobe_count - 1) == 0) begin
      $display("FIGURE cycles_per_sample %0d", span / (strobe_count - 1));
    end else begin
      $display("FIGURE cycles_per_sample %0.3f", real'(span) / real'(strobe_count - 1));
    end
  endtask

  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    int low_ps;

    clk = 1'b0;
    rst_n = 1'b0;
    tx_in_valid = 1'b0;
    tx_in_data = '0;
    tx_in_side = '0;
    rx_in_valid = 1'b0;
    rx_in_data = '0;
    stim_count = 0;
    expect_count = 0;
    cycle_count = 0;
    stim_index = 0;
    expect_index = 0;
    checking = 1'b1;
    mismatches = 0;
    checked_cycles = 0;
    strobe_count = 0;
    first_strobe = 0;
    last_strobe = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.017;
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    case_dir = {cases_root, "/", test_name};

    // Whole picoseconds, split so that the period is exact at 1 ps precision
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    if (period_ps < 2) begin
      fail($sformatf("error: period %f ns is too short", period_ns));
    end

    load_case();
    $display("test %s: %0d cycles at %0d ps, %0d input lines, %0d output lines", test_name, cycle_count, period_ps, stim_count, expect_count);

    fork
      begin
        #((cycle_count + WATCHDOG_MARGIN) * period_ps * 1ps);
        fail($sformatf("error: watchdog, test %s ran past %0d cycles", test_name, cycle_count + WATCHDOG_MARGIN));
      end
    join_none

    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      drive(cycle);
      #(low_ps * 1ps);
      check(cycle);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end

    // run summary
    if (stim_index != stim_count) begin
      fail($sformatf("error: %0d stimulus lines lie beyond cycle %0d", stim_count - stim_index, cycle_count));
    end
    if (expect_index != expect_count) begin
      fail($sformatf("error: %0d expect lines lie beyond cycle %0d", expect_count - expect_index, cycle_count));
    end
    $display("test %s: %0d cycles checked, %0d output strobes, %0d mismatches", test_name, checked_cycles, strobe_count, mismatches);
    if (mismatches != 0) begin
      fail($sformatf("test %s: %0d mismatches", test_name, mismatches));
    end
    if (test_name == "workload") begin
      report_figure();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
