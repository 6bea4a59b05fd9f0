// Depth compare and merge

module ldp_depth_merge (
  input  logic [63:0] word,
  input  logic [1:0]  lane,
  input  logic [15:0] depth,
  output logic [63:0] merged
);

  logic [15:0] old;

  assign old = word[16*lane +: 16];

  always_comb begin
    merged = word;
    if (depth < old) begin
      merged[16*lane +: 16] = depth;
    end
  end

endmodule
