// Significand increment

module ldp_fp_increment #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  input  logic             enable,
  output logic [WIDTH-1:0] result
);

  // Flip each bit whose lower bits are all ones, with a parallel prefix
  logic [WIDTH-1:0] ones_below;

  assign ones_below[0] = enable;

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign ones_below[i] = enable & (&value[i-1:0]);
  end

  assign result = value ^ ones_below;

endmodule
