// Status outputs

module ldp_status #(
  parameter int POINT_EVENTS = 2,
  parameter int PAIR_EVENTS = 4,
  parameter int BUSY_UNITS = 10
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    error_event,
  input  logic                    fallback_event,
  input  logic [POINT_EVENTS-1:0] point_drop_events,
  input  logic [PAIR_EVENTS-1:0]  pair_drop_events,
  input  logic [BUSY_UNITS-1:0]   unit_busy,
  output logic                    status_busy,
  output logic                    status_error,
  output logic                    status_fallback,
  output logic                    status_drop,
  output logic [15:0]             status_point_drops
);

  // Count the point drops of this cycle
  logic [16:0] drops_now;
  logic [16:0] drop_sum;

  always_comb begin
    drops_now = 17'd0;
    for (int event_index = 0; event_index < POINT_EVENTS; event_index++) begin
      drops_now = drops_now + {16'd0, point_drop_events[event_index]};
    end
  end

  assign drop_sum = {1'b0, status_point_drops} + drops_now;

  // Saturate the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      status_point_drops <= 16'd0;
    end else if (drop_sum[16]) begin
      status_point_drops <= 16'hFFFF;
    end else begin
      status_point_drops <= drop_sum[15:0];
    end
  end

  // Hold the sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      status_error <= 1'b0;
      status_fallback <= 1'b0;
      status_drop <= 1'b0;
    end else begin
      status_error <= status_error | error_event;
      status_fallback <= status_fallback | fallback_event;
      status_drop <= status_drop | (|point_drop_events) | (|pair_drop_events);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= |unit_busy;
    end
  end

endmodule
