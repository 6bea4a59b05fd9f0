// Binary32 unit testbench

module ldp_fp_tb;
  import ldp_fp_pkg::*;

  logic clk = 0;

  always #1 clk = ~clk;

  // Multiplier
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;
  logic        mul_done;

  ldp_fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  fp_unit_check #(.NAME("mul"), .LATENCY(FP_MUL_LATENCY)) u_mul_check (
    .clk (clk), .a (mul_a), .b (mul_b), .result (mul_result), .done (mul_done)
  );

  // Adder
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;
  logic        add_done;

  ldp_fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  fp_unit_check #(.NAME("add"), .LATENCY(FP_ADD_LATENCY)) u_add_check (
    .clk (clk), .a (add_a), .b (add_b), .result (add_result), .done (add_done)
  );

  // Integer conversion
  logic [31:0] cvt_a;
  logic [31:0] cvt_b;
  logic [31:0] cvt_result;
  logic        cvt_done;

  ldp_fp_cvt u_cvt (
    .clk    (clk),
    .a      (cvt_a),
    .result (cvt_result)
  );

  fp_unit_check #(.NAME("cvt"), .LATENCY(FP_CVT_LATENCY)) u_cvt_check (
    .clk (clk), .a (cvt_a), .b (cvt_b), .result (cvt_result), .done (cvt_done)
  );

  // Floor
  logic [31:0] floor_a;
  logic [31:0] floor_b;
  logic [31:0] floor_result;
  logic        floor_done;

  ldp_fp_floor u_floor (
    .clk    (clk),
    .a      (floor_a),
    .result (floor_result)
  );

  fp_unit_check #(.NAME("floor"), .LATENCY(FP_FLOOR_LATENCY)) u_floor_check (
    .clk (clk), .a (floor_a), .b (floor_b), .result (floor_result), .done (floor_done)
  );

  // Reciprocal seed
  logic [31:0] seed_a;
  logic [31:0] seed_b;
  logic [31:0] seed_result;
  logic        seed_done;

  ldp_fp_seed u_seed (
    .clk    (clk),
    .a      (seed_a),
    .result (seed_result)
  );

  fp_unit_check #(.NAME("seed"), .LATENCY(FP_SEED_LATENCY)) u_seed_check (
    .clk (clk), .a (seed_a), .b (seed_b), .result (seed_result), .done (seed_done)
  );

  // Depth
  logic [31:0] depth_a;
  logic [31:0] depth_b;
  logic [15:0] depth_result;
  logic        depth_done;

  ldp_fp_depth u_depth (
    .clk    (clk),
    .a      (depth_a),
    .result (depth_result)
  );

  fp_unit_check #(.NAME("depth"), .LATENCY(FP_DEPTH_LATENCY), .WIDTH(16)) u_depth_check (
    .clk (clk), .a (depth_a), .b (depth_b), .result (depth_result), .done (depth_done)
  );

  // Compare
  logic [31:0] gt_a;
  logic [31:0] gt_b;
  logic        gt_result;
  logic        gt_done;

  ldp_fp_gt u_gt (
    .a      (gt_a),
    .b      (gt_b),
    .result (gt_result)
  );

  fp_unit_check #(.NAME("gt"), .LATENCY(0), .WIDTH(1)) u_gt_check (
    .clk (clk), .a (gt_a), .b (gt_b), .result (gt_result), .done (gt_done)
  );

  // Finish when every stream has drained
  always @(posedge clk) begin
    if (mul_done & add_done & cvt_done & floor_done & seed_done & depth_done & gt_done) begin
      if (u_mul_check.errors + u_add_check.errors + u_cvt_check.errors + u_floor_check.errors +
          u_seed_check.errors + u_depth_check.errors + u_gt_check.errors == 0) begin
        $display("ldp_fp_tb: PASS");
      end else begin
        $display("ldp_fp_tb: FAIL");
      end
      $finish;
    end
  end

endmodule
