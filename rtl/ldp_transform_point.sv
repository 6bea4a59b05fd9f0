// Point transform datapath

module ldp_transform_point
  import ldp_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [95:0]  point,
  input  logic [287:0] rotation,
  input  logic [95:0]  translation,
  output logic         issuing,
  output logic         point_taken,
  output logic         result_valid,
  output logic [95:0]  result
);

  localparam int MUL = FP_MUL_LATENCY;
  localparam int ADD = FP_ADD_LATENCY;

  // Stages of the schedule, counted from the first operand load
  localparam int LOAD_A1 = MUL + 4;
  localparam int LOAD_A2 = MUL + ADD + 5;
  localparam int LOAD_A3 = MUL + 2 * ADD + 6;
  localparam int CAPTURE = MUL + 3 * ADD + 7;
  localparam int STAGES = MUL + 3 * ADD + 11;

  // Advance the point through its stages
  logic [STAGES-1:0] token;

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= '0;
    end else begin
      token <= {token[STAGES-2:0], start};
    end
  end

  assign issuing = |token[8:0];
  assign point_taken = token[8];
  assign result_valid = token[STAGES-1];

  // Load the multiplier operands
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;
  logic [31:0] mul_a_next;
  logic [31:0] mul_b_next;

  // Product i is R[i mod 3][i / 3] times coordinate i / 3, so the three rows interleave
  always_comb begin
    mul_a_next = mul_a;
    mul_b_next = mul_b;
    for (int i = 0; i < 9; i++) begin
      if (token[i]) begin
        mul_a_next = rotation[32 * (3 * (i % 3) + i / 3) +: 32];
        mul_b_next = point[32 * (i / 3) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    mul_a <= mul_a_next;
    mul_b <= mul_b_next;
  end

  ldp_fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  // Hold the first and third product of each row
  logic [31:0] product [3];

  for (genvar row = 0; row < 3; row++) begin : g_hold
    always_ff @(posedge clk) begin
      if (token[MUL + 1 + row] | token[MUL + 7 + row]) begin
        product[row] <= mul_result;
      end
    end
  end

  // Load the adder operands
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;
  logic [31:0] add_a_next;
  logic [31:0] add_b_next;
  logic [31:0] third_product [3];

  // With a two-cycle adder the third product arrives in the cycle it is needed
  for (genvar row = 0; row < 3; row++) begin : g_third
    assign third_product[row] = (ADD >= 3) ? product[row] : mul_result;
  end

  always_comb begin
    add_a_next = add_a;
    add_b_next = add_b;
    for (int row = 0; row < 3; row++) begin
      if (token[LOAD_A1 + row]) begin
        add_a_next = product[row];
        add_b_next = mul_result;
      end
      if (token[LOAD_A2 + row]) begin
        add_a_next = add_result;
        add_b_next = third_product[row];
      end
      if (token[LOAD_A3 + row]) begin
        add_a_next = add_result;
        add_b_next = translation[32 * row +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    add_a <= add_a_next;
    add_b <= add_b_next;
  end

  ldp_fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  // Capture the point in the pose frame
  for (genvar row = 0; row < 3; row++) begin : g_result
    always_ff @(posedge clk) begin
      if (token[CAPTURE + row]) begin
        result[32 * row +: 32] <= add_result;
      end
    end
  end

endmodule
