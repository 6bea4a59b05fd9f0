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

  localparam int WIDTH = 24;
  localparam int COLUMNS = 48;
  localparam int STAGES = 7;
  localparam int ENTRIES = (STAGES + 1) * COLUMNS;

  typedef logic [ENTRIES-1:0][7:0] table_t;

  // Plan the stages by Dadda's rule, to heights 19, 13, 9, 6, 4, 3 and 2, as
  // column heights (kind 0), full adders (kind 1) or half adders (kind 2)
  function automatic table_t plan(int kind);
    table_t entries;
    int     height [COLUMNS];
    int     target;
    int     carries;
    int     excess;
    int     full;
    int     half;
    entries = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      int low;
      int high;
      low = (column > WIDTH - 1) ? column - (WIDTH - 1) : 0;
      high = (column < WIDTH - 1) ? column : WIDTH - 1;
      height[column] = (high >= low) ? high - low + 1 : 0;
    end
    for (int stage = 0; stage <= STAGES; stage++) begin
      target = (stage == 0) ? 19 : (stage == 1) ? 13 : (stage == 2) ? 9 : (stage == 3) ? 6 :
               (stage == 4) ? 4 : (stage == 5) ? 3 : 2;
      carries = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        excess = (stage < STAGES) ? height[column] + carries - target : 0;
        full = (excess > 0) ? excess / 2 : 0;
        half = (excess > 0) ? excess % 2 : 0;
        entries[stage * COLUMNS + column] = 8'((kind == 0) ? height[column] : (kind == 1) ? full : half);
        height[column] = height[column] - 2 * full - half + carries;
        carries = full + half;
      end
    end
    return entries;
  endfunction

  localparam table_t HEIGHT = plan(0);
  localparam table_t FULL = plan(1);
  localparam table_t HALF = plan(2);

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

  // Form the significand product in carry-save form
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Form partial products, then reduce them stage by stage
  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage
    logic [WIDTH-1:0] bits [COLUMNS];

    if (stage == 0) begin : g_first
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int LOW = (column > WIDTH - 1) ? column - (WIDTH - 1) : 0;

        for (genvar position = 0; position < WIDTH; position++) begin : g_bit
          if (position < int'(HEIGHT[column])) begin : g_product
            assign bits[column][position] = a_significand[column - LOW - position] & b_significand[LOW + position];
          end else begin : g_empty
            assign bits[column][position] = 1'b0;
          end
        end
      end
    end else begin : g_compress
      logic [WIDTH-1:0] carry_out [COLUMNS];

      // Compress the stage above, sums stay in the column and carries move one column up
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int ABOVE = (stage - 1) * COLUMNS + column;
        localparam int FULLS = int'(FULL[ABOVE]);
        localparam int HALVES = int'(HALF[ABOVE]);
        localparam int USED = 3 * FULLS + 2 * HALVES;
        localparam int KEPT = int'(HEIGHT[ABOVE]) - USED;
        localparam int CARRIES_IN = (column > 0) ? int'(FULL[ABOVE - 1]) + int'(HALF[ABOVE - 1]) : 0;
        localparam int HEIGHT_NEXT = int'(HEIGHT[ABOVE + COLUMNS]);

        logic [WIDTH-1:0] above;

        assign above = g_stage[stage - 1].bits[column];

        for (genvar index = 0; index < FULLS; index++) begin : g_full
          logic x;
          logic y;
          logic z;

          assign x = above[3 * index];
          assign y = above[3 * index + 1];
          assign z = above[3 * index + 2];
          assign bits[column][index] = x ^ y ^ z;
          assign carry_out[column][index] = (x & y) | (x & z) | (y & z);
        end

        for (genvar index = 0; index < HALVES; index++) begin : g_half
          logic x;
          logic y;

          assign x = above[3 * FULLS + 2 * index];
          assign y = above[3 * FULLS + 2 * index + 1];
          assign bits[column][FULLS + index] = x ^ y;
          assign carry_out[column][FULLS + index] = x & y;
        end

        for (genvar index = FULLS + HALVES; index < WIDTH; index++) begin : g_no_carry
          assign carry_out[column][index] = 1'b0;
        end

        for (genvar index = 0; index < CARRIES_IN; index++) begin : g_carry_in
          assign bits[column][FULLS + HALVES + index] = carry_out[column - 1][index];
        end

        for (genvar index = 0; index < KEPT; index++) begin : g_kept
          assign bits[column][FULLS + HALVES + CARRIES_IN + index] = above[USED + index];
        end

        for (genvar index = HEIGHT_NEXT; index < WIDTH; index++) begin : g_unused
          assign bits[column][index] = 1'b0;
        end
      end
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    assign partial_sum[column] = g_stage[STAGES].bits[column][0];
    assign partial_carry[column] = g_stage[STAGES].bits[column][1];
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
    s1_sum <= partial_sum;
    s1_carry <= partial_carry;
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
