// Pair dispatcher

module ldp_dispatch
  import ldp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst,

  input  logic               pair_valid,
  output logic               pair_ready,
  input  logic [PAIR_W-1:0]  pair,
  input  logic               pair_drop,
  input  logic [2:0]         pair_drop_camera,
  output logic               pairs_held,

  output logic [5:0]         phase,
  output logic               disp_valid,
  output logic [1:0]         disp_lane,
  output logic [PAIR_W-1:0]  disp_pair,

  input  logic [LANES-1:0]   lane_drop_valid,
  input  logic [3*LANES-1:0] lane_drop_camera,
  input  logic [LANES-1:0]   lane_drop_slot,
  input  logic [7:0]         retire_valid,
  input  logic [7:0]         retire_slot,

  output logic [7:0]         camera_idle,
  output logic [15:0]        slot_idle,
  input  logic [2:0]         header_camera,
  input  logic               header_take,
  output logic [15:0]        header_drops
);

  // Up to 37 pairs of one camera can be in flight, so six bits are enough
  localparam int INFLIGHT_W = 6;
  localparam int EVENT_W = $clog2(LANES + 2);

  // Count the issue phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 6'd0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // Find the cycle before a lane's register stage
  logic       load_cycle;
  logic [1:0] load_lane;

  always_comb begin
    load_cycle = 1'b0;
    load_lane = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (phase == 6'((ISSUE_INTERVAL / LANES) * lane + ISSUE_INTERVAL - 2)) begin
        load_cycle = 1'b1;
        load_lane = 2'(lane);
      end
    end
  end

  // Pair FIFO
  logic              fifo_valid;
  logic              pop;
  logic [PAIR_W-1:0] fifo_pair;

  ldp_fifo #(
    .WIDTH (PAIR_W),
    .DEPTH (4)
  ) u_pair_fifo (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (pair_valid),
    .in_ready  (pair_ready),
    .in_data   (pair),
    .out_valid (fifo_valid),
    .out_ready (pop),
    .out_data  (fifo_pair)
  );

  assign pop = load_cycle & fifo_valid;
  assign pairs_held = fifo_valid;

  // Load the dispatch register
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      disp_pair <= fifo_pair;
      disp_lane <= load_lane;
    end
  end

  // Count pairs in flight per camera and slot
  logic                  push;
  logic [2:0]            push_camera;
  logic                  push_slot;
  logic [15:0]           drop_count [8];

  assign push = pair_valid & pair_ready;
  assign push_camera = pair[PAIR_CAMERA_LO +: 3];
  assign push_slot = pair[PAIR_SLOT];

  for (genvar camera = 0; camera < 8; camera++) begin : g_camera
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                  increment;
      logic [EVENT_W-1:0]    decrement;
      logic [INFLIGHT_W-1:0] inflight;

      assign increment = push & (push_camera == 3'(camera)) & (push_slot == 1'(slot));

      always_comb begin
        decrement = EVENT_W'(retire_valid[camera] & (retire_slot[camera] == 1'(slot)));
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_drop_valid[lane] & (lane_drop_camera[3*lane +: 3] == 3'(camera)) & (lane_drop_slot[lane] == 1'(slot))) begin
            decrement = decrement + 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          inflight <= '0;
        end else begin
          inflight <= inflight + INFLIGHT_W'(increment) - INFLIGHT_W'(decrement);
        end
      end

      assign slot_idle[2*camera + slot] = inflight == '0;
    end

    assign camera_idle[camera] = slot_idle[2*camera] & slot_idle[2*camera + 1];

    // Count dropped pairs of the band
    logic [EVENT_W-1:0] added;
    logic [15:0]        kept;
    logic [16:0]        sum;

    always_comb begin
      added = EVENT_W'(pair_drop & (pair_drop_camera == 3'(camera)));
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_drop_valid[lane] & (lane_drop_camera[3*lane +: 3] == 3'(camera))) begin
          added = added + 1'b1;
        end
      end
    end

    assign kept = (header_take & (header_camera == 3'(camera))) ? 16'd0 : drop_count[camera];
    assign sum = {1'b0, kept} + 17'(added);

    always_ff @(posedge clk) begin
      if (rst) begin
        drop_count[camera] <= 16'd0;
      end else begin
        drop_count[camera] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Select the header camera's count
  assign header_drops = drop_count[header_camera];

endmodule
