// Binary32 adder

module ldp_fp_add
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int LATENCY = FP_ADD_LATENCY;

  // Classify operands
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);

  // Order by magnitude
  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exponent_difference;
  logic        subtract;

  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a[30:0] : b[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign exponent_difference = swap ? b_minus_a : a_minus_b;
  assign subtract = a[31] ^ b[31];

  // Stage 1: operands ordered, path chosen
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_near;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero;
  logic        s1_zero_sign;
  logic [7:0]  s1_exponent;
  logic [4:0]  s1_shift;
  logic [23:0] s1_larger;
  logic [23:0] s1_smaller;

  always_ff @(posedge clk) begin
    s1_sign <= larger[31];
    s1_subtract <= subtract;
    s1_near <= subtract & (exponent_difference <= 8'd1);
    s1_nan <= a_nan | b_nan | (a_special & b_special & subtract);
    s1_inf <= a_special | b_special;
    s1_inf_sign <= a_special ? a[31] : b[31];
    s1_zero <= a_zero & b_zero;
    s1_zero_sign <= a[31] & b[31];
    s1_exponent <= larger[30:23];
    s1_shift <= (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
    s1_larger <= {larger[30:23] != 8'd0, larger[22:0]};
    s1_smaller <= (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};
  end

  // Align the smaller operand, collecting the shifted-out bits as sticky
  logic [49:0] aligned;
  logic [26:0] far_smaller;

  assign aligned = {s1_smaller, 26'd0} >> s1_shift;
  assign far_smaller = {aligned[49:24], aligned[23:0] != 24'd0};

  // Subtract on the near path, at most one bit apart
  logic [24:0] near_smaller;
  logic [24:0] near_difference;

  assign near_smaller = s1_shift[0] ? {1'b0, s1_smaller} : {s1_smaller, 1'b0};
  assign near_difference = {s1_larger, 1'b0} - near_smaller;

  // Stage 2: aligned far operands, near difference
  logic        s2_sign;
  logic        s2_subtract;
  logic        s2_near;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero;
  logic        s2_zero_sign;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_larger;
  logic [26:0] s2_far_smaller;
  logic [24:0] s2_near_difference;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_near <= s1_near;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero <= s1_zero;
    s2_zero_sign <= s1_zero_sign;
    s2_exponent <= s1_exponent;
    s2_larger <= s1_larger;
    s2_far_smaller <= far_smaller;
    s2_near_difference <= near_difference;
  end

  // Add or subtract on the far path
  logic [27:0] far_sum;

  assign far_sum = s2_subtract ? {1'b0, s2_larger, 3'd0} - {1'b0, s2_far_smaller}
                               : {1'b0, s2_larger, 3'd0} + {1'b0, s2_far_smaller};

  // Normalize the near path fully
  logic [4:0]  near_zeros;
  logic [23:0] near_normalized;
  logic [9:0]  near_exponent;

  ldp_fp_lzc #(
    .WIDTH   (25),
    .COUNT_W (5)
  ) u_near_lzc (
    .value (s2_near_difference),
    .count (near_zeros)
  );

  assign near_normalized = 24'(s2_near_difference << near_zeros);
  assign near_exponent = {2'b00, s2_exponent} - {5'd0, near_zeros};

  // Prepare far exponents for a shift of -1, 0 or +1 and a rounding carry
  logic [9:0] far_exponent_options [4];
  logic [3:0] far_overflow_options;

  for (genvar option = 0; option < 4; option++) begin : g_option
    assign far_exponent_options[option] = {2'b00, s2_exponent} + 10'(option) - 10'd1;
    assign far_overflow_options[option] = far_exponent_options[option] >= 10'd255;
  end

  // Stage 3: far sum, near normalized difference
  logic        s3_sign;
  logic        s3_near;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zero;
  logic        s3_zero_sign;
  logic [27:0] s3_far_sum;
  logic [7:0]  s3_far_exponent [4];
  logic [3:0]  s3_far_overflow;
  logic [23:0] s3_near_normalized;
  logic [7:0]  s3_near_exponent;
  logic        s3_near_underflow;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_near <= s2_near;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero <= s2_zero | (s2_near & (s2_near_difference == 25'd0));
    s3_zero_sign <= s2_zero_sign;
    s3_far_sum <= far_sum;
    s3_far_exponent[0] <= far_exponent_options[0][7:0];
    s3_far_exponent[1] <= far_exponent_options[1][7:0];
    s3_far_exponent[2] <= far_exponent_options[2][7:0];
    s3_far_exponent[3] <= far_exponent_options[3][7:0];
    s3_far_overflow <= far_overflow_options;
    s3_near_normalized <= near_normalized;
    s3_near_exponent <= near_exponent[7:0];
    s3_near_underflow <= near_exponent[9] | (near_exponent == 10'd0);
  end

  // Normalize the far path by one bit
  logic [23:0] far_significand;
  logic        far_guard;
  logic        far_sticky;
  logic [1:0]  far_shift;

  always_comb begin
    if (s3_far_sum[27]) begin
      far_significand = s3_far_sum[27:4];
      far_guard = s3_far_sum[3];
      far_sticky = s3_far_sum[2:0] != 3'd0;
      far_shift = 2'd2;
    end else if (s3_far_sum[26]) begin
      far_significand = s3_far_sum[26:3];
      far_guard = s3_far_sum[2];
      far_sticky = s3_far_sum[1:0] != 2'd0;
      far_shift = 2'd1;
    end else begin
      far_significand = s3_far_sum[25:2];
      far_guard = s3_far_sum[1];
      far_sticky = s3_far_sum[0];
      far_shift = 2'd0;
    end
  end

  // Decide rounding on the chosen path, the near path never carries out
  logic [22:0] fraction;
  logic        round_up;
  logic        round_carry;
  logic [1:0]  far_option;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign fraction = s3_near ? s3_near_normalized[23:1] : far_significand[22:0];
  assign round_up = s3_near ? (s3_near_normalized[0] & s3_near_normalized[1])
                            : (far_guard & (far_sticky | far_significand[0]));
  assign round_carry = ~s3_near & round_up & (&far_significand);
  assign far_option = far_shift + {1'b0, round_carry};
  assign exponent = s3_near ? s3_near_exponent : s3_far_exponent[far_option];
  assign overflow = ~s3_near & s3_far_overflow[far_option];
  assign underflow = s3_near & s3_near_underflow;

  // Round the fraction, a carry out leaves it zero
  logic [22:0] rounded;

  ldp_fp_increment #(
    .WIDTH (23)
  ) u_round (
    .value  (fraction),
    .enable (round_up),
    .result (rounded)
  );

  // Stage 4: pack
  always_ff @(posedge clk) begin
    if (s3_nan) begin
      result <= 32'h7FC0_0000;
    end else if (s3_inf) begin
      result <= {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      result <= {s3_zero_sign, 31'd0};
    end else if (underflow) begin
      result <= {s3_sign, 31'd0};
    end else if (overflow) begin
      result <= {s3_sign, 8'hFF, 23'd0};
    end else begin
      result <= {s3_sign, exponent, rounded};
    end
  end

endmodule
