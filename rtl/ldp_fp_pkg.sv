// Binary32 unit latencies

package ldp_fp_pkg;

  // Clock edges from operands to result
  localparam int FP_MUL_LATENCY = 3;
  localparam int FP_ADD_LATENCY = 4;
  localparam int FP_SEED_LATENCY = 1;
  localparam int FP_CVT_LATENCY = 3;
  localparam int FP_FLOOR_LATENCY = 2;
  localparam int FP_DEPTH_LATENCY = 1;

endpackage
