// Packet decoder

module ldp_decoder
  import ldp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_clear,
  input  logic         start_enable,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  output logic         pose_wr_valid,
  input  logic         pose_wr_ready,
  output logic         pose_wr_calib,
  output logic [2:0]   pose_wr_camera,
  output logic         pose_wr_word,
  output logic [255:0] pose_wr_data,

  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_frame,
  output logic [2:0]   job_camera,
  output logic [31:0]  job_time,
  output logic         job_calibrated,

  output logic         queue_valid,
  input  logic         queue_ready,
  output logic [2:0]   queue_kind,
  output logic [95:0]  queue_data,

  output logic         error_event,
  output logic         point_drop_event,
  output logic         busy
);

  // Beat header
  logic       beat_start;
  logic [2:0] beat_type;
  logic [3:0] beat_index;

  assign beat_start = beat_data[BEAT_START];
  assign beat_type = beat_data[BEAT_TYPE_HI:BEAT_TYPE_LO];
  assign beat_index = beat_data[BEAT_INDEX_HI:BEAT_INDEX_LO];

  // Packet state
  logic       in_packet;
  logic [2:0] packet_type;
  logic [2:0] next_index;
  logic       need_column;
  logic [7:0] calibrated;

  // Pending outputs of a complete packet
  logic       pose_pending;
  logic       pose_calib;
  logic       pose_word;
  logic       job_pending;
  logic       job_is_frame;
  logic       entry_pending;
  logic [2:0] entry_kind;

  // Beat bodies of the packet
  logic [95:0] body_0;
  logic [95:0] body_1;
  logic [95:0] body_2;
  logic [95:0] body_3;
  logic [95:0] body_4;
  logic [63:0] body_5;

  // Point queue
  logic        queue_in_valid;
  logic        queue_in_ready;
  logic [98:0] queue_in_data;

  // Accept a beat only with every output of the last packet gone
  logic outputs_pending;
  logic accept;

  assign outputs_pending = pose_pending | job_pending | entry_pending;
  assign beat_ready = start_enable & ~fifo_clear & ~outputs_pending & queue_in_ready;
  assign accept = beat_valid & beat_ready;

  // Check the beat against the packet state
  logic       known_type;
  logic       first_ok;
  logic       next_ok;
  logic       take;
  logic [2:0] last_index;
  logic       complete;
  logic       beat_error;

  assign known_type = (beat_type != 3'd0) & (beat_type != 3'd7);
  assign first_ok = beat_start & known_type & (beat_index == 4'd0);
  assign next_ok = in_packet & ~beat_start & (beat_type == packet_type) & (beat_index == {1'b0, next_index});
  assign take = accept & (first_ok | next_ok);
  assign beat_error = accept & ~next_ok & (in_packet | ~first_ok);

  always_comb begin
    case (beat_type)
      TYPE_IMU: last_index = 3'd2;
      TYPE_CALIB: last_index = 3'd5;
      default: last_index = 3'd0;
    endcase
  end

  assign complete = take & (beat_index[2:0] == last_index);

  // Decode the completed packet
  logic complete_column;
  logic complete_point;
  logic complete_imu;
  logic complete_frame;
  logic complete_calib;
  logic complete_flush;

  assign complete_column = complete & (beat_type == TYPE_COLUMN);
  assign complete_point = complete & (beat_type == TYPE_POINT);
  assign complete_imu = complete & (beat_type == TYPE_IMU);
  assign complete_frame = complete & (beat_type == TYPE_FRAME);
  assign complete_calib = complete & (beat_type == TYPE_CALIB);
  assign complete_flush = complete & (beat_type == TYPE_FLUSH);

  // Track the packet in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      packet_type <= 3'd0;
      next_index <= 3'd0;
    end else if (fifo_clear) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= take & ~complete;
      if (first_ok) begin
        packet_type <= beat_type;
      end
      next_index <= beat_index[2:0] + 3'd1;
    end
  end

  // Store beat bodies
  always_ff @(posedge clk) begin
    if (take & (beat_index == 4'd0) & (beat_type != TYPE_POINT)) begin
      body_0 <= beat_data[95:0];
    end
    if (take & (beat_index == 4'd1)) begin
      body_1 <= beat_data[95:0];
    end
    if (take & (beat_index == 4'd2)) begin
      body_2 <= beat_data[95:0];
    end
    if (take & (beat_index == 4'd3)) begin
      body_3 <= beat_data[95:0];
    end
    if (take & (beat_index == 4'd4)) begin
      body_4 <= beat_data[95:0];
    end
    if (take & (beat_index == 4'd5)) begin
      body_5 <= beat_data[63:0];
    end
  end

  // Drop points until a valid column after either reset or a lost column
  always_ff @(posedge clk) begin
    if (rst) begin
      need_column <= 1'b1;
    end else if (fifo_clear) begin
      need_column <= 1'b1;
    end else if (accept & ~take & (beat_type == TYPE_COLUMN)) begin
      need_column <= 1'b1;
    end else if (complete_column) begin
      need_column <= 1'b0;
    end
  end

  // Mark cameras with a complete CALIB packet
  always_ff @(posedge clk) begin
    if (rst) begin
      calibrated <= 8'd0;
    end else if (complete_calib) begin
      calibrated[body_0[2:0]] <= 1'b1;
    end
  end

  // Queue entry follows the job and both pose writes
  logic pose_done;
  logic job_done;
  logic entry_push;

  assign pose_done = ~pose_pending | (pose_wr_ready & pose_word);
  assign job_done = ~job_pending | job_ready;
  assign entry_push = entry_pending & pose_done & job_done & queue_in_ready;

  // Sequence pose writes
  always_ff @(posedge clk) begin
    if (rst) begin
      pose_pending <= 1'b0;
      pose_calib <= 1'b0;
      pose_word <= 1'b0;
    end else if (complete_imu | complete_calib) begin
      pose_pending <= 1'b1;
      pose_calib <= complete_calib;
      pose_word <= 1'b0;
    end else if (pose_pending & pose_wr_ready) begin
      pose_pending <= pose_calib & ~pose_word;
      pose_word <= 1'b1;
    end
  end

  // Hold the job until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending <= 1'b0;
      job_is_frame <= 1'b0;
    end else if (complete_column | complete_frame) begin
      job_pending <= 1'b1;
      job_is_frame <= complete_frame;
    end else if (job_ready) begin
      job_pending <= 1'b0;
    end
  end

  // Hold the queue entry until pushed
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending <= 1'b0;
      entry_kind <= ENTRY_POINT;
    end else if (complete_column | complete_frame | complete_calib | complete_flush) begin
      entry_pending <= 1'b1;
      if (complete_column) begin
        entry_kind <= ENTRY_COLUMN;
      end else if (complete_frame) begin
        entry_kind <= ENTRY_FRAME;
      end else if (complete_calib) begin
        entry_kind <= ENTRY_CALIB;
      end else begin
        entry_kind <= ENTRY_FLUSH;
      end
    end else if (entry_push) begin
      entry_pending <= 1'b0;
    end
  end

  // Pose write port
  assign pose_wr_valid = pose_pending;
  assign pose_wr_calib = pose_calib;
  assign pose_wr_camera = body_0[2:0];
  assign pose_wr_word = pose_word;

  // Select the IMU sample or a calibration word
  logic [255:0] imu_word;
  logic [255:0] calib_word_0;
  logic [255:0] calib_word_1;

  assign imu_word = {body_2[63:0], body_1, body_0};
  assign calib_word_0 = {body_3[63:0], body_2, body_1};
  assign calib_word_1 = {64'd0, body_5, body_4, body_3[95:64]};
  assign pose_wr_data = !pose_calib ? imu_word : (pose_word ? calib_word_1 : calib_word_0);

  // Job port
  assign job_valid = job_pending;
  assign job_frame = job_is_frame;
  assign job_camera = body_0[2:0] & {3{job_is_frame}};
  assign job_time = body_0[63:32];
  assign job_calibrated = calibrated[body_0[2:0]] & job_is_frame;

  // Push points straight from the beat
  logic point_push;

  assign point_push = complete_point & ~need_column;
  assign queue_in_valid = point_push | entry_push;
  assign queue_in_data = entry_pending ? {entry_kind, body_0} : {ENTRY_POINT, beat_data[95:0]};

  ldp_fifo #(
    .WIDTH (99),
    .DEPTH (POINT_QUEUE_DEPTH)
  ) u_point_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (queue_in_valid),
    .in_ready  (queue_in_ready),
    .in_data   (queue_in_data),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  ({queue_kind, queue_data})
  );

  // Register events
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= 1'b0;
      point_drop_event <= 1'b0;
    end else begin
      error_event <= beat_error | (fifo_clear & in_packet);
      point_drop_event <= complete_point & need_column;
    end
  end

  assign busy = in_packet | outputs_pending | queue_valid;

endmodule
