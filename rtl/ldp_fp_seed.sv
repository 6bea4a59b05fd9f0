// Binary32 reciprocal seed

module ldp_fp_seed
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  localparam int LATENCY = FP_SEED_LATENCY;

  // Build the table, min(255, floor(131072 / (257 + 2i) - 256 + 1/2))
  typedef logic [7:0] table_t [128];

  function automatic table_t seed_table();
    table_t entries;
    for (int i = 0; i < 128; i++) begin
      int divisor;
      int entry;
      divisor = 257 + 2 * i;
      entry = (262144 - 511 * divisor) / (2 * divisor);
      entries[i] = (entry > 255) ? 8'd255 : 8'(entry);
    end
    return entries;
  endfunction

  localparam table_t SEED_TABLE = seed_table();

  // Classify operand
  logic [7:0] exponent;
  logic       nan;

  assign exponent = a[30:23];
  assign nan = (exponent == 8'hFF) & (a[22:0] != 23'd0);

  // Look up and pack
  always_ff @(posedge clk) begin
    if (nan) begin
      result <= 32'h7FC0_0000;
    end else if (exponent == 8'd0) begin
      result <= {a[31], 8'hFF, 23'd0};
    end else if (exponent >= 8'd253) begin
      result <= {a[31], 31'd0};
    end else begin
      result <= {a[31], 8'd253 - exponent, SEED_TABLE[a[22:16]], 15'd0};
    end
  end

endmodule
