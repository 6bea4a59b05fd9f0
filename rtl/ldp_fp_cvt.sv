// Signed integer to binary32

module ldp_fp_cvt
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  localparam int LATENCY = FP_CVT_LATENCY;

  // Stage 1: sign and magnitude
  logic        s1_sign;
  logic [31:0] s1_magnitude;

  always_ff @(posedge clk) begin
    s1_sign <= a[31];
    s1_magnitude <= a[31] ? 32'd0 - a : a;
  end

  // Normalize
  logic [5:0]  zeros;
  logic [31:0] normalized;
  logic [7:0]  exponent;

  ldp_fp_lzc #(
    .WIDTH   (32),
    .COUNT_W (6)
  ) u_lzc (
    .value (s1_magnitude),
    .count (zeros)
  );

  assign normalized = s1_magnitude << zeros[4:0];
  assign exponent = 8'd158 - {3'd0, zeros[4:0]};

  // Stage 2: normalized magnitude and rounding decision
  logic        s2_sign;
  logic        s2_zero;
  logic [7:0]  s2_exponent;
  logic [22:0] s2_fraction;
  logic        s2_round_up;
  logic        s2_round_carry;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_zero <= zeros[5];
    s2_exponent <= exponent;
    s2_fraction <= normalized[30:8];
    s2_round_up <= normalized[7] & ((normalized[6:0] != 7'd0) | normalized[8]);
    s2_round_carry <= normalized[7] & (&normalized[31:8]);
  end

  // Round the fraction, a carry out leaves it zero
  logic [22:0] rounded;

  ldp_fp_increment #(
    .WIDTH (23)
  ) u_round (
    .value  (s2_fraction),
    .enable (s2_round_up),
    .result (rounded)
  );

  // Stage 3: pack
  always_ff @(posedge clk) begin
    if (s2_zero) begin
      result <= 32'd0;
    end else begin
      result <= {s2_sign, s2_exponent + {7'd0, s2_round_carry}, rounded};
    end
  end

endmodule
