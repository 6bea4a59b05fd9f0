// Lane cell coordinate

module ldp_lane_cell
  import ldp_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        start_v,
  input  logic        start_last,
  input  logic [1:0]  start_context,
  input  logic [31:0] value,

  input  logic [47:0] u0,
  input  logic [47:0] v0,
  input  logic [11:0] k,

  output logic        done,
  output logic        done_v,
  output logic        done_last,
  output logic [1:0]  done_context,
  output logic [5:0]  coordinate,
  output logic        in_grid
);

  typedef struct packed {
    logic       valid;
    logic       v;
    logic       last;
    logic [1:0] context_index;
  } tag_t;

  // Floor the coordinate
  logic [31:0] floor_value;

  ldp_fp_floor u_floor (
    .clk    (clk),
    .a      (value),
    .result (floor_value)
  );

  // Carry the tag beside the floor unit
  tag_t tag_floor [FP_FLOOR_LATENCY + 1];

  assign tag_floor[0] = '{valid: start, v: start_v, last: start_last, context_index: start_context};

  for (genvar stage = 0; stage < FP_FLOOR_LATENCY; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_floor[stage + 1] <= '0;
      end else begin
        tag_floor[stage + 1] <= tag_floor[stage];
      end
    end
  end

  // Subtract the offset, low half
  tag_t        tag;
  logic [15:0] offset;
  logic [16:0] low_difference;

  assign tag = tag_floor[FP_FLOOR_LATENCY];
  assign offset = tag.v ? v0[16 * tag.context_index +: 16] : u0[16 * tag.context_index +: 16];
  assign low_difference = {1'b0, floor_value[15:0]} - {1'b0, offset};

  tag_t        low_tag;
  logic [15:0] low;
  logic        low_borrow;
  logic [15:0] low_high;
  logic        low_offset_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_tag <= '0;
    end else begin
      low_tag <= tag;
    end
    low <= low_difference[15:0];
    low_borrow <= low_difference[16];
    low_high <= floor_value[31:16];
    low_offset_sign <= offset[15];
  end

  // Subtract the offset, high half, for a 33-bit signed difference
  logic [16:0] high_difference;

  assign high_difference = {low_high[15], low_high} - {17{low_offset_sign}} - {16'd0, low_borrow};

  tag_t        difference_tag;
  logic [32:0] difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_tag <= '0;
    end else begin
      difference_tag <= low_tag;
    end
    difference <= {high_difference, low};
  end

  // Shift by the coordinate size and test the grid range
  logic [3:0]  shift;
  logic [32:0] scaled;

  assign shift = k[4 * difference_tag.context_index +: 4];
  assign scaled = 33'($signed(difference) >>> shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= difference_tag.valid;
    end
    done_v <= difference_tag.v;
    done_last <= difference_tag.last;
    done_context <= difference_tag.context_index;
    coordinate <= difference_tag.v ? {2'b00, scaled[3:0]} : scaled[5:0];
    in_grid <= difference_tag.v ? (scaled[32:4] == 29'd0) : (scaled[32:6] == 27'd0);
  end

endmodule
