// Band output buffer

module ldp_flush_buffer #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [DEPTH-1:0] filled
);

  // Entry 0 drives the outputs straight from its flops
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] shifted;

  assign out_valid = filled[0];
  assign out_data = entry[0];
  assign shifted = pop ? (filled >> 1) : filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else if (push) begin
      filled <= {shifted[DEPTH-2:0], 1'b1};
    end else begin
      filled <= shifted;
    end
  end

  // Shift on a pop and write the new beat behind the last one held
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic take;
    logic [WIDTH-1:0] next_entry;

    if (index == 0) begin : g_first
      assign take = push & ~shifted[0];
    end else begin : g_rest
      assign take = push & ~shifted[index] & shifted[index-1];
    end

    if (index == DEPTH - 1) begin : g_last
      assign next_entry = entry[index];
    end else begin : g_inner
      assign next_entry = pop ? entry[index+1] : entry[index];
    end

    always_ff @(posedge clk) begin
      if (take) begin
        entry[index] <= push_data;
      end else begin
        entry[index] <= next_entry;
      end
    end
  end

endmodule
