// Binary32 multiplier

module ldp_fp_mul
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int LATENCY = FP_MUL_LATENCY;

  // Rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int rows;
    rows = 24;
    for (int i = 0; i < level; i++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  localparam int LEVELS = 7;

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

  // Form partial products
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [47:0] partial [24];

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  for (genvar row = 0; row < 24; row++) begin : g_row
    assign partial[row] = {24'd0, a_significand & {24{b_significand[row]}}} << row;
  end

  // Reduce to two rows by levels of 3:2 compressors
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [47:0] rows [ROWS];

    if (level == 0) begin : g_first
      assign rows = partial;
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;

        assign x = g_level[level - 1].rows[3 * group];
        assign y = g_level[level - 1].rows[3 * group + 1];
        assign z = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  // Count trailing zeros for the sticky bit, since the product's low bits come late
  logic [23:0] a_reversed;
  logic [23:0] b_reversed;
  logic [4:0]  a_trailing;
  logic [4:0]  b_trailing;
  logic [5:0]  trailing;

  assign a_reversed = {<<{a_significand}};
  assign b_reversed = {<<{b_significand}};

  ldp_fp_lzc #(
    .WIDTH   (24),
    .COUNT_W (5)
  ) u_a_trailing (
    .value (a_reversed),
    .count (a_trailing)
  );

  ldp_fp_lzc #(
    .WIDTH   (24),
    .COUNT_W (5)
  ) u_b_trailing (
    .value (b_reversed),
    .count (b_trailing)
  );

  assign trailing = {1'b0, a_trailing} + {1'b0, b_trailing};


  // Prepare exponents for a product carry of 0, 1 or 2 from normalization and rounding
  logic [9:0] exponent_sum;
  logic [9:0] exponent_options [3];
  logic [2:0] underflow_options;
  logic [2:0] overflow_options;

  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  for (genvar option = 0; option < 3; option++) begin : g_option
    assign exponent_options[option] = exponent_sum + 10'(option);
    assign underflow_options[option] = exponent_options[option][9] | (exponent_options[option] == 10'd0);
    assign overflow_options[option] = ~exponent_options[option][9] & (exponent_options[option] >= 10'd255);
  end

  // Stage 1: carry-save product and exponent options
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [7:0]  s1_exponent [3];
  logic [2:0]  s1_underflow;
  logic [2:0]  s1_overflow;
  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic        s1_sticky_low;
  logic        s1_sticky_high;

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_special & b_zero) | (b_special & a_zero);
    s1_inf <= a_special | b_special;
    s1_zero <= a_zero | b_zero;
    s1_exponent[0] <= exponent_options[0][7:0];
    s1_exponent[1] <= exponent_options[1][7:0];
    s1_exponent[2] <= exponent_options[2][7:0];
    s1_underflow <= underflow_options;
    s1_overflow <= overflow_options;
    s1_sum <= g_level[LEVELS].rows[0];
    s1_carry <= g_level[LEVELS].rows[1];
    s1_sticky_low <= trailing < 6'd22;
    s1_sticky_high <= trailing < 6'd23;
  end

  // Add and normalize by one bit
  logic [47:22] product;
  logic        product_carry;
  logic [23:0] product_significand;
  logic        product_guard;
  logic        product_sticky;
  logic        round_up;
  logic        round_carry;
  logic [1:0]  option_select;

  assign product = 26'((s1_sum + s1_carry) >> 22);
  assign product_carry = product[47];
  assign product_significand = product_carry ? product[47:24] : product[46:23];
  assign product_guard = product_carry ? product[23] : product[22];
  assign product_sticky = product_carry ? s1_sticky_high : s1_sticky_low;
  assign round_up = product_guard & (product_sticky | product_significand[0]);
  assign round_carry = round_up & (&product_significand);
  assign option_select = {1'b0, product_carry} + {1'b0, round_carry};

  // Stage 2: significand, rounding decision and final exponent
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic [7:0]  s2_exponent;
  logic [22:0] s2_fraction;
  logic        s2_round_up;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf | (~s1_zero & s1_overflow[option_select]);
    s2_zero <= s1_zero | s1_underflow[option_select];
    s2_exponent <= s1_exponent[option_select];
    s2_fraction <= product_significand[22:0];
    s2_round_up <= round_up;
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
    if (s2_nan) begin
      result <= 32'h7FC0_0000;
    end else if (s2_inf) begin
      result <= {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      result <= {s2_sign, 31'd0};
    end else begin
      result <= {s2_sign, s2_exponent, rounded};
    end
  end

endmodule
