// Shared sizes and latencies
package pimc_pkg;

  // frame and latency contract
  localparam int FRAME = 16;
  localparam int L_OUT = 96;
  localparam int L_LANE = 64;
  localparam int ACCEPT_EDGE = 6;

  // sample and branch formats
  localparam int SAMPLE_W = 32;
  localparam int BRANCH_W = 14;

  // register ring word: cmd, unit, reg, frame, data
  localparam int RING_W = 28;
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_STATUS = 2'd2;
  localparam logic [1:0] CMD_RESTART = 2'd3;

endpackage
