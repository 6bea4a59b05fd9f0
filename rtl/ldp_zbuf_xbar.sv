// Depth request crossbar

module ldp_zbuf_xbar
  import ldp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [LANES-1:0]           lane_req_valid,
  output logic [LANES-1:0]           lane_req_ready,
  input  logic [REQ_W*LANES-1:0]     lane_req,

  output logic [8*LANES-1:0]         unit_req_valid,
  input  logic [8*LANES-1:0]         unit_req_ready,
  output logic [8*LANES*UREQ_W-1:0]  unit_req,

  output logic                       busy
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] camera;
    logic [7:0] held;

    assign camera = lane_req[REQ_W*lane + REQ_CAMERA_LO +: 3];

    // Take a request only into an empty register. One bubble per request
    // is far below the lane rate and keeps the grant off this path.
    for (genvar unit = 0; unit < 8; unit++) begin : g_unit
      assign held[unit] = unit_req_valid[LANES*unit + lane];
    end

    assign lane_req_ready[lane] = ~held[camera];

    for (genvar unit = 0; unit < 8; unit++) begin : g_register
      logic take;

      assign take = lane_req_valid[lane] & ~held[unit] & (camera == unit);

      always_ff @(posedge clk) begin
        if (rst) begin
          unit_req_valid[LANES*unit + lane] <= 1'b0;
        end else if (take) begin
          unit_req_valid[LANES*unit + lane] <= 1'b1;
        end else if (unit_req_ready[LANES*unit + lane]) begin
          unit_req_valid[LANES*unit + lane] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          unit_req[UREQ_W*(LANES*unit + lane) +: UREQ_W] <= lane_req[REQ_W*lane +: UREQ_W];
        end
      end
    end
  end

  assign busy = |unit_req_valid;

endmodule
