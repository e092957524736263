// Zojila-CAL package

package zcal_pkg;

  // correlator lanes per partition (1, 2 or 4)
  localparam int LANES = 1;

  localparam int NUM_DACS = 4;
  localparam int NUM_SUBDACS = 8;
  localparam int NUM_TRIMS = 24;
  localparam int TRIM_BITS = 10;

  // partition commands
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WRITE_TRIM = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [3:0] OP_START = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_CLEAR = 4'd5;

  // result beats per READ: one status beat and 24 accumulators
  localparam int RESULT_BEATS = 25;

endpackage
