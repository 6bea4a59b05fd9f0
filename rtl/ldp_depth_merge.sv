// Depth compare and merge

module ldp_depth_merge (
  input  logic [63:0] word,
  input  logic [1:0]  lane,
  input  logic [15:0] depth,
  output logic [63:0] merged
);

  logic [15:0] old;

  assign old = word[16*lane +: 16];

  // Write the nearer depth through constant selects, because Yosys writes a variable-base
  // write back as a negative-base select that Verilator reads as zero
  always_comb begin
    merged = word;
    for (int index = 0; index < 4; index++) begin
      if ((lane == 2'(index)) & (depth < old)) begin
        merged[16*index +: 16] = depth;
      end
    end
  end

endmodule
