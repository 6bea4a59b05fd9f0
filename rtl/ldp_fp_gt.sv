// Binary32 greater-than compare

module ldp_fp_gt (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        result
);

  // Read zero exponents as zeros of positive sign
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_negative;
  logic        b_negative;
  logic        a_nan;
  logic        b_nan;

  assign a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign a_negative = a[31] & (a[30:23] != 8'd0);
  assign b_negative = b[31] & (b[30:23] != 8'd0);
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  // Compare signs, then magnitudes
  always_comb begin
    if (a_nan | b_nan) begin
      result = 1'b0;
    end else if (a_negative != b_negative) begin
      result = b_negative;
    end else if (a_negative) begin
      result = a_magnitude < b_magnitude;
    end else begin
      result = a_magnitude > b_magnitude;
    end
  end

endmodule
