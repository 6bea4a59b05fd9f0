// Leading-zero counter

module ldp_fp_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_W = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] count
);

  // Count from the top, WIDTH for an all-zero value
  always_comb begin
    count = COUNT_W'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        count = COUNT_W'(WIDTH - 1 - i);
      end
    end
  end

endmodule
