// Binary32 depth to 16-bit fixed point

module ldp_fp_depth
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  output logic [15:0] result
);

  localparam int LATENCY = FP_DEPTH_LATENCY;

  // Classify operand
  logic [7:0]  exponent;
  logic        nan;
  logic [3:0]  shift;
  logic [15:0] scaled;

  assign exponent = a[30:23];
  assign nan = (exponent == 8'hFF) & (a[22:0] != 23'd0);

  // Scale by 256 and truncate, valid for exponents 119 to 134
  assign shift = 4'(8'd134 - exponent);
  assign scaled = {1'b1, a[22:8]} >> shift;

  // Limit to 0 .. 0xFFFE
  always_ff @(posedge clk) begin
    if (nan | a[31] | (exponent < 8'd119)) begin
      result <= 16'd0;
    end else if ((exponent >= 8'd135) | (scaled == 16'hFFFF)) begin
      result <= 16'hFFFE;
    end else begin
      result <= scaled;
    end
  end

endmodule
