// Transform and dispatcher

module ldp_transform
  import ldp_pkg::*;
  import ldp_fp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               queue_valid,
  output logic               queue_ready,
  input  logic [2:0]         queue_kind,
  input  logic [95:0]        queue_data,

  input  logic               pose_valid,
  output logic               pose_ready,
  input  logic               pose_ok,
  input  logic [287:0]       pose_rotation,
  input  logic [95:0]        pose_translation,

  input  logic               frame_done,
  input  logic               frame_done_ok,
  output logic               frame_apply,
  output logic [7:0]         slot_current,
  output logic [15:0]        slot_idle,

  output logic [5:0]         phase,
  output logic               disp_valid,
  output logic [1:0]         disp_lane,
  output logic [PAIR_W-1:0]  disp_pair,

  input  logic [LANES-1:0]   lane_drop_valid,
  input  logic [3*LANES-1:0] lane_drop_camera,
  input  logic [LANES-1:0]   lane_drop_slot,
  input  logic [7:0]         retire_valid,
  input  logic [7:0]         retire_slot,

  output logic               close_valid,
  output logic [2:0]         close_camera,
  input  logic               flush_done,
  input  logic [2:0]         flush_done_camera,
  output logic [7:0]         camera_idle,

  input  logic [2:0]         header_camera,
  input  logic               header_take,
  output logic [15:0]        header_drops,

  output logic               point_drop_event,
  output logic               pair_drop_event,
  output logic               busy
);

  // Points start at least the adder span apart, so neither unit is claimed twice. Up to three lanes a
  // start every 16 cycles keeps the lanes fed with one pair a point, COLUMN entries included. Four
  // lanes take a pair every 16 cycles, so they start points at the adder span.
  localparam int ADD_SPAN = 2 * FP_ADD_LATENCY + 5;
  localparam int START_INTERVAL = (LANES > 3 || ADD_SPAN > 16) ? ADD_SPAN : 16;
  localparam int GAP_W = $clog2(START_INTERVAL);
  localparam logic [GAP_W-1:0] GAP_DONE = GAP_W'(START_INTERVAL - 1);

  typedef enum logic [2:0] {
    IDLE,
    RELEASE,
    WAIT_POSE,
    SETTLE,
    CHECK,
    SEND
  } state_t;

  // Gate the datapath clock
  logic gclk;
  logic clock_enable;
  logic pairs_held;
  logic [1:0] points;
  state_t state;

  assign clock_enable = rst | queue_valid | (state != IDLE) | (points != 2'd0) | pairs_held;

  ldp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Decode the queue head
  logic head_point;
  logic head_column;
  logic head_frame;
  logic head_calib;
  logic head_flush;
  logic [2:0] head_camera;

  assign head_point = queue_valid & (queue_kind == ENTRY_POINT);
  assign head_column = queue_valid & (queue_kind == ENTRY_COLUMN);
  assign head_frame = queue_valid & (queue_kind == ENTRY_FRAME);
  assign head_calib = queue_valid & (queue_kind == ENTRY_CALIB);
  assign head_flush = queue_valid & (queue_kind == ENTRY_FLUSH);
  assign head_camera = queue_data[2:0];

  // Camera state
  logic [15:0] sector_first [8];
  logic [15:0] sector_last [8];
  logic [15:0] origin_u [8];
  logic [15:0] origin_v [8];
  logic [3:0]  cell_shift [8];
  logic [7:0]  sector_hit;
  logic [7:0]  in_prev;
  logic [7:0]  band;
  logic [7:0]  ready;
  logic [7:0]  flush_pending;
  logic [15:0] column;
  logic        pose_held;
  logic        column_ok;
  logic        frame_seen;
  logic        frame_ok;

  assign column_ok = pose_held & pose_ok;

  // Decide the head entry
  logic       issuing;
  logic       point_taken;
  logic       gap_done;
  logic       drain_done;
  logic       drop_point;
  logic       start;
  logic       apply_frame;
  logic       load_calib;
  logic       entry_done;
  logic [7:0] close_remaining;
  logic       close_all;

  assign drain_done = (points == 2'd0) & (state == IDLE);
  assign drop_point = (state == IDLE) & head_point & ~issuing & ~column_ok;
  assign start = (state == IDLE) & head_point & ~issuing & column_ok & gap_done & (points != 2'd2);
  assign apply_frame = drain_done & head_frame & frame_seen;
  assign load_calib = drain_done & head_calib;
  assign entry_done = (state == SEND) & (close_remaining == 8'd0);
  assign queue_ready = drop_point | point_taken | apply_frame | load_calib | entry_done;
  assign pose_ready = state == RELEASE;

  // Close bands of the new column, or every band on FLUSH
  logic [7:0] closing;
  logic [7:0] close_lowest;
  logic [2:0] close_next;

  assign closing = close_all ? 8'hFF : (in_prev & ~sector_hit);
  assign close_lowest = close_remaining & (~close_remaining + 8'd1);

  always_comb begin
    close_next = 3'd0;
    for (int camera = 7; camera >= 0; camera--) begin
      if (close_remaining[camera]) begin
        close_next = 3'(camera);
      end
    end
  end

  // Step through the entry states
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      close_all <= 1'b0;
      close_remaining <= 8'd0;
      pose_held <= 1'b0;
      column <= 16'd0;
      in_prev <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (drain_done & head_column) begin
            state <= pose_held ? RELEASE : WAIT_POSE;
            close_all <= 1'b0;
          end else if (drain_done & head_flush) begin
            state <= CHECK;
            close_all <= 1'b1;
          end
        end
        RELEASE: begin
          pose_held <= 1'b0;
          state <= WAIT_POSE;
        end
        WAIT_POSE: begin
          if (pose_valid) begin
            pose_held <= 1'b1;
            column <= queue_data[15:0];
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= CHECK;
        end
        CHECK: begin
          if ((closing & flush_pending) == 8'd0) begin
            close_remaining <= closing;
            if (!close_all) begin
              in_prev <= sector_hit;
            end
            state <= SEND;
          end
        end
        default: begin
          close_remaining <= close_remaining & ~close_lowest;
          if (close_remaining == 8'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Send one closure per cycle
  logic send_close;

  assign send_close = (state == SEND) & (close_remaining != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
      close_camera <= 3'd0;
    end else begin
      close_valid <= send_close;
      if (send_close) begin
        close_camera <= close_next;
      end
    end
  end

  // Toggle the band bit at each closure
  always_ff @(posedge gclk) begin
    if (rst) begin
      band <= 8'd0;
    end else if (send_close) begin
      band <= band ^ close_lowest;
    end
  end

  // Hold each closed camera until its flush is done
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 8'd0;
    end else begin
      flush_pending <= (flush_pending & ~({7'd0, flush_done} << flush_done_camera)) | (close_lowest & {8{send_close}});
    end
  end

  // Keep the last FRAME result until its entry
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
      frame_ok <= 1'b0;
    end else if (frame_done) begin
      frame_seen <= 1'b1;
      frame_ok <= frame_done_ok;
    end else if (apply_frame) begin
      frame_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_apply <= 1'b0;
    end else begin
      frame_apply <= apply_frame;
    end
  end

  // Flip the slot of a written frame
  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_current <= 8'd0;
      ready <= 8'd0;
    end else if (apply_frame & frame_ok) begin
      slot_current[head_camera] <= ~slot_current[head_camera];
      ready[head_camera] <= 1'b1;
    end
  end

  // Load the band geometry
  for (genvar camera = 0; camera < 8; camera++) begin : g_geometry
    always_ff @(posedge gclk) begin
      if (rst) begin
        sector_first[camera] <= 16'd0;
        sector_last[camera] <= 16'hFFFF;
        origin_u[camera] <= 16'd0;
        origin_v[camera] <= 16'd0;
        cell_shift[camera] <= 4'd0;
      end else if (load_calib & (head_camera == 3'(camera))) begin
        sector_first[camera] <= queue_data[31:16];
        sector_last[camera] <= queue_data[47:32];
        origin_u[camera] <= queue_data[63:48];
        origin_v[camera] <= queue_data[79:64];
        cell_shift[camera] <= queue_data[83:80];
      end
    end

    // Test the column against the sector
    logic wraps;
    logic above_first;
    logic below_last;

    assign wraps = sector_first[camera] > sector_last[camera];
    assign above_first = column >= sector_first[camera];
    assign below_last = column <= sector_last[camera];

    always_ff @(posedge gclk) begin
      sector_hit[camera] <= wraps ? (above_first | below_last) : (above_first & below_last);
    end
  end

  // Space the point starts
  logic [GAP_W-1:0] gap;

  assign gap_done = gap == GAP_DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= GAP_DONE;
    end else if (start) begin
      gap <= '0;
    end else if (!gap_done) begin
      gap <= gap + 1'b1;
    end
  end

  // Transform the point
  logic        result_valid;
  logic [95:0] result;

  ldp_transform_point u_point (
    .clk          (gclk),
    .rst          (rst),
    .start        (start),
    .point        (queue_data),
    .rotation     (pose_rotation),
    .translation  (pose_translation),
    .issuing      (issuing),
    .point_taken  (point_taken),
    .result_valid (result_valid),
    .result       (result)
  );

  // Pick the first two cameras of the pre-test
  logic [7:0] first_onehot;
  logic [7:0] second_set;
  logic [2:0] first_camera;
  logic [2:0] second_camera;

  assign first_onehot = sector_hit & (~sector_hit + 8'd1);
  assign second_set = sector_hit & ~first_onehot;

  always_comb begin
    first_camera = 3'd0;
    second_camera = 3'd0;
    for (int camera = 7; camera >= 0; camera--) begin
      if (sector_hit[camera]) begin
        first_camera = 3'(camera);
      end
      if (second_set[camera]) begin
        second_camera = 3'(camera);
      end
    end
  end

  // Move a finished point into the pair stage
  logic        result_waiting;
  logic        pair_busy;
  logic        pair_has_next;
  logic [2:0]  pair_camera;
  logic [2:0]  pair_next_camera;
  logic [95:0] pair_point;
  logic        take_result;
  logic        pair_step;
  logic        pair_drop;
  logic        pair_push;
  logic        pair_fifo_ready;
  logic        point_done;

  assign take_result = (result_waiting | result_valid) & ~pair_busy;

  always_ff @(posedge gclk) begin
    if (rst) begin
      result_waiting <= 1'b0;
    end else begin
      result_waiting <= (result_waiting | result_valid) & pair_busy;
    end
  end

  // Make or drop one pair per cycle
  assign pair_drop = pair_busy & ~flush_pending[pair_camera] & ~ready[pair_camera];
  assign pair_push = pair_busy & ~flush_pending[pair_camera] & ready[pair_camera];
  assign pair_step = pair_drop | (pair_push & pair_fifo_ready);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pair_busy <= 1'b0;
      pair_has_next <= 1'b0;
    end else if (take_result) begin
      pair_busy <= sector_hit != 8'd0;
      pair_has_next <= second_set != 8'd0;
      pair_camera <= first_camera;
      pair_next_camera <= second_camera;
      pair_point <= result;
    end else if (pair_step) begin
      pair_busy <= pair_has_next;
      pair_has_next <= 1'b0;
      pair_camera <= pair_next_camera;
    end
  end

  // Count points between start and their last pair
  assign point_done = (take_result & (sector_hit == 8'd0)) | (pair_step & ~pair_has_next);

  always_ff @(posedge gclk) begin
    if (rst) begin
      points <= 2'd0;
    end else if (start & ~point_done) begin
      points <= points + 2'd1;
    end else if (point_done & ~start) begin
      points <= points - 2'd1;
    end
  end

  // Report drops
  always_ff @(posedge clk) begin
    if (rst) begin
      point_drop_event <= 1'b0;
      pair_drop_event <= 1'b0;
    end else begin
      point_drop_event <= drop_point;
      pair_drop_event <= pair_drop;
    end
  end

  // Dispatch pairs to the lanes
  logic [PAIR_W-1:0] pair;

  assign pair = {cell_shift[pair_camera], origin_v[pair_camera], origin_u[pair_camera],
                 slot_current[pair_camera], band[pair_camera], pair_camera, pair_point};

  ldp_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .gclk             (gclk),
    .rst              (rst),
    .pair_valid       (pair_push),
    .pair_ready       (pair_fifo_ready),
    .pair             (pair),
    .pair_drop        (pair_drop),
    .pair_drop_camera (pair_camera),
    .pairs_held       (pairs_held),
    .phase            (phase),
    .disp_valid       (disp_valid),
    .disp_lane        (disp_lane),
    .disp_pair        (disp_pair),
    .lane_drop_valid  (lane_drop_valid),
    .lane_drop_camera (lane_drop_camera),
    .lane_drop_slot   (lane_drop_slot),
    .retire_valid     (retire_valid),
    .retire_slot      (retire_slot),
    .camera_idle      (camera_idle),
    .slot_idle        (slot_idle),
    .header_camera    (header_camera),
    .header_take      (header_take),
    .header_drops     (header_drops)
  );

  assign busy = (state != IDLE) | (points != 2'd0) | pairs_held | disp_valid;

endmodule
