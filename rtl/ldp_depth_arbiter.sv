// Depth unit arbiter

module ldp_depth_arbiter #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             allow,
  input  logic [LANES-1:0] req_valid,
  input  logic [LANES-1:0] req_bank,
  input  logic [1:0]       bank_writing,
  input  logic             flush_valid,
  output logic [LANES-1:0] grant,
  output logic             flush_grant
);

  localparam int POINTER_W = $clog2(LANES);

  logic [POINTER_W-1:0] pointer;
  logic [LANES-1:0]     eligible;
  logic [POINTER_W-1:0] granted;

  // Skip a bank that presents a write in this cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_eligible
    assign eligible[lane] = allow & req_valid[lane] & ~bank_writing[req_bank[lane]];
  end

  // Pick the first eligible lane from the pointer on
  always_comb begin
    grant = '0;
    granted = pointer;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      int lane;
      lane = int'(pointer) + offset;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (eligible[lane]) begin
        grant = '0;
        grant[lane] = 1'b1;
        granted = POINTER_W'(lane);
      end
    end
  end

  // Serve the flush engine last, with both banks free
  assign flush_grant = allow & flush_valid & ~(|eligible) & ~(|bank_writing);

  // Move the pointer past the granted lane
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (|eligible) begin
      if (int'(granted) == LANES - 1) begin
        pointer <= '0;
      end else begin
        pointer <= granted + 1'b1;
      end
    end
  end

endmodule
