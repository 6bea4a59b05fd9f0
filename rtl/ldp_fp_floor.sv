// Binary32 floor to signed integer

module ldp_fp_floor
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  localparam int LATENCY = FP_FLOOR_LATENCY;

  // Classify operand
  logic [7:0] exponent;
  logic       nan;
  logic       saturate;
  logic       below_one;

  assign exponent = a[30:23];
  assign nan = (exponent == 8'hFF) & (a[22:0] != 23'd0);
  assign saturate = exponent >= 8'd158;
  assign below_one = exponent < 8'd127;

  // Split integer and fraction, integer part in the top 31 bits
  logic [4:0]  shift;
  logic [61:0] split;

  assign shift = 5'(8'd157 - exponent);
  assign split = {1'b1, a[22:0], 38'd0} >> shift;

  // Stage 1: integer part and fraction flag
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_saturate;
  logic        s1_below_one;
  logic        s1_zero;
  logic [30:0] s1_integer;
  logic        s1_fraction;

  always_ff @(posedge clk) begin
    s1_sign <= a[31];
    s1_nan <= nan;
    s1_saturate <= saturate;
    s1_below_one <= below_one;
    s1_zero <= exponent == 8'd0;
    s1_integer <= split[61:31];
    s1_fraction <= split[30:0] != 31'd0;
  end

  // Stage 2: round toward minus infinity and saturate
  always_ff @(posedge clk) begin
    if (s1_nan) begin
      result <= 32'h8000_0000;
    end else if (s1_saturate) begin
      result <= s1_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (s1_zero) begin
      result <= 32'd0;
    end else if (s1_below_one) begin
      result <= s1_sign ? 32'hFFFF_FFFF : 32'd0;
    end else if (s1_sign) begin
      result <= ~{1'b0, s1_integer} + {31'd0, ~s1_fraction};
    end else begin
      result <= {1'b0, s1_integer};
    end
  end

endmodule
