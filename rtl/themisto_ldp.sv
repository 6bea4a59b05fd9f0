// Themisto-LDP top level

module themisto_ldp
  import ldp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk_core,
  input  logic         clk_ingest,
  input  logic         rst_core_n,
  input  logic         rst_ingest_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         status_busy,
  output logic         status_error,
  output logic         status_fallback,
  output logic         status_drop,
  output logic [15:0]  status_point_drops
);

  // Domain resets
  logic rst_core;
  logic rst_ingest;
  logic rst_core_ingest;

  ldp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  ldp_reset_sync u_ingest_reset (
    .clk       (clk_ingest),
    .rst_n_pin (rst_ingest_n),
    .test_mode (test_mode),
    .rst       (rst_ingest)
  );

  // Close in_ready as soon as the core reset pin falls
  ldp_reset_sync u_core_reset_ingest (
    .clk       (clk_ingest),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core_ingest)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

  // Ingest FIFO
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         fifo_clear;
  logic         bank_clear_done;
  logic         ingest_busy;

  ldp_ingest u_ingest (
    .clk_ingest   (clk_ingest),
    .clk_core     (clk_core),
    .rst_ingest   (rst_ingest),
    .rst_core     (rst_core),
    .rst_core_ingest (rst_core_ingest),
    .core_ready   (bank_clear_done),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .fifo_clear   (fifo_clear),
    .busy         (ingest_busy)
  );

  // Decoder
  logic         pose_wr_valid;
  logic         pose_wr_ready;
  logic         pose_wr_calib;
  logic [2:0]   pose_wr_camera;
  logic         pose_wr_word;
  logic [255:0] pose_wr_data;
  logic         job_valid;
  logic         job_ready;
  logic         job_frame;
  logic [2:0]   job_camera;
  logic [31:0]  job_time;
  logic         job_calibrated;
  logic         queue_valid;
  logic         queue_ready;
  logic [2:0]   queue_kind;
  logic [95:0]  queue_data;
  logic         decoder_error;
  logic         decoder_point_drop;
  logic         decoder_busy;

  ldp_decoder u_decoder (
    .clk              (clk_core),
    .rst              (rst_core),
    .fifo_clear       (fifo_clear),
    .start_enable     (bank_clear_done),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .pose_wr_valid    (pose_wr_valid),
    .pose_wr_ready    (pose_wr_ready),
    .pose_wr_calib    (pose_wr_calib),
    .pose_wr_camera   (pose_wr_camera),
    .pose_wr_word     (pose_wr_word),
    .pose_wr_data     (pose_wr_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_frame        (job_frame),
    .job_camera       (job_camera),
    .job_time         (job_time),
    .job_calibrated   (job_calibrated),
    .queue_valid      (queue_valid),
    .queue_ready      (queue_ready),
    .queue_kind       (queue_kind),
    .queue_data       (queue_data),
    .error_event      (decoder_error),
    .point_drop_event (decoder_point_drop),
    .busy             (decoder_busy)
  );

  // Pose history
  logic         write_allow;
  logic         search_valid;
  logic         search_ready;
  logic         search_calib;
  logic [2:0]   search_camera;
  logic [31:0]  search_time;
  logic         result_valid;
  logic         result_ok;
  logic         result_fallback;
  logic         result_same;
  logic [255:0] result_word_a;
  logic [255:0] result_word_b;
  logic         history_busy;

  ldp_pose_history u_pose_history (
    .clk             (clk_core),
    .rst             (rst_core),
    .write_allow     (write_allow),
    .pose_wr_valid   (pose_wr_valid),
    .pose_wr_ready   (pose_wr_ready),
    .pose_wr_calib   (pose_wr_calib),
    .pose_wr_camera  (pose_wr_camera),
    .pose_wr_word    (pose_wr_word),
    .pose_wr_data    (pose_wr_data),
    .search_valid    (search_valid),
    .search_ready    (search_ready),
    .search_calib    (search_calib),
    .search_camera   (search_camera),
    .search_time     (search_time),
    .result_valid    (result_valid),
    .result_ok       (result_ok),
    .result_fallback (result_fallback),
    .result_same     (result_same),
    .result_word_a   (result_word_a),
    .result_word_b   (result_word_b),
    .busy            (history_busy)
  );

  // Pose interpolator
  logic         pose_valid;
  logic         pose_ready;
  logic         pose_ok;
  logic [287:0] pose_rotation;
  logic [95:0]  pose_translation;
  logic         calib_wr_valid;
  logic [6:0]   calib_wr_address;
  logic [63:0]  calib_wr_data;
  logic         calib_wr_accept;
  logic         frame_done;
  logic         frame_done_ok;
  logic         frame_apply;
  logic [7:0]   slot_current;
  logic [15:0]  slot_idle;
  logic         interp_fallback;
  logic         interp_busy;

  ldp_pose_interp u_pose_interp (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_frame        (job_frame),
    .job_camera       (job_camera),
    .job_time         (job_time),
    .job_calibrated   (job_calibrated),
    .write_allow      (write_allow),
    .search_valid     (search_valid),
    .search_ready     (search_ready),
    .search_calib     (search_calib),
    .search_camera    (search_camera),
    .search_time      (search_time),
    .result_valid     (result_valid),
    .result_ok        (result_ok),
    .result_fallback  (result_fallback),
    .result_same      (result_same),
    .result_word_a    (result_word_a),
    .result_word_b    (result_word_b),
    .pose_valid       (pose_valid),
    .pose_ready       (pose_ready),
    .pose_ok          (pose_ok),
    .pose_rotation    (pose_rotation),
    .pose_translation (pose_translation),
    .calib_wr_valid   (calib_wr_valid),
    .calib_wr_address (calib_wr_address),
    .calib_wr_data    (calib_wr_data),
    .calib_wr_accept  (calib_wr_accept),
    .frame_done       (frame_done),
    .frame_done_ok    (frame_done_ok),
    .frame_apply      (frame_apply),
    .slot_current     (slot_current),
    .slot_idle        (slot_idle),
    .fallback_event   (interp_fallback),
    .busy             (interp_busy)
  );

  // Transform and dispatcher
  logic [5:0]         phase;
  logic               disp_valid;
  logic [1:0]         disp_lane;
  logic [PAIR_W-1:0]  disp_pair;
  logic [LANES-1:0]   lane_drop_valid;
  logic [3*LANES-1:0] lane_drop_camera;
  logic [LANES-1:0]   lane_drop_slot;
  logic [7:0]         retire_valid;
  logic [7:0]         retire_slot;
  logic               close_valid;
  logic [2:0]         close_camera;
  logic               flush_done;
  logic [2:0]         flush_done_camera;
  logic [7:0]         camera_idle;
  logic [2:0]         header_camera;
  logic               header_take;
  logic [15:0]        header_drops;
  logic               transform_point_drop;
  logic               transform_pair_drop;
  logic               transform_busy;

  ldp_transform #(
    .LANES (LANES)
  ) u_transform (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_kind        (queue_kind),
    .queue_data        (queue_data),
    .pose_valid        (pose_valid),
    .pose_ready        (pose_ready),
    .pose_ok           (pose_ok),
    .pose_rotation     (pose_rotation),
    .pose_translation  (pose_translation),
    .frame_done        (frame_done),
    .frame_done_ok     (frame_done_ok),
    .frame_apply       (frame_apply),
    .slot_current      (slot_current),
    .slot_idle         (slot_idle),
    .phase             (phase),
    .disp_valid        (disp_valid),
    .disp_lane         (disp_lane),
    .disp_pair         (disp_pair),
    .lane_drop_valid   (lane_drop_valid),
    .lane_drop_camera  (lane_drop_camera),
    .lane_drop_slot    (lane_drop_slot),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot),
    .close_valid       (close_valid),
    .close_camera      (close_camera),
    .flush_done        (flush_done),
    .flush_done_camera (flush_done_camera),
    .camera_idle       (camera_idle),
    .header_camera     (header_camera),
    .header_take       (header_take),
    .header_drops      (header_drops),
    .point_drop_event  (transform_point_drop),
    .pair_drop_event   (transform_pair_drop),
    .busy              (transform_busy)
  );

  // Lanes
  logic [LANES-1:0]       calib_free;
  logic [LANES-1:0]       lane_req_valid;
  logic [LANES-1:0]       lane_req_ready;
  logic [REQ_W*LANES-1:0] lane_req;
  logic [LANES-1:0]       lane_busy;

  assign calib_wr_accept = &calib_free;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ldp_lane #(
      .LANES   (LANES),
      .LANE_ID (lane)
    ) u_lane (
      .clk              (clk_core),
      .rst              (rst_core),
      .scan_en          (scan_en),
      .phase            (phase),
      .disp_valid       (disp_valid),
      .disp_lane        (disp_lane),
      .disp_pair        (disp_pair),
      .calib_wr_valid   (calib_wr_valid & calib_wr_accept),
      .calib_wr_address (calib_wr_address),
      .calib_wr_data    (calib_wr_data),
      .calib_free       (calib_free[lane]),
      .req_valid        (lane_req_valid[lane]),
      .req_ready        (lane_req_ready[lane]),
      .req              (lane_req[REQ_W*lane +: REQ_W]),
      .drop_valid       (lane_drop_valid[lane]),
      .drop_camera      (lane_drop_camera[3*lane +: 3]),
      .drop_slot        (lane_drop_slot[lane]),
      .busy             (lane_busy[lane])
    );
  end

  // Crossbar
  logic [8*LANES-1:0]        unit_req_valid;
  logic [8*LANES-1:0]        unit_req_ready;
  logic [8*LANES*UREQ_W-1:0] unit_req;
  logic                      xbar_busy;

  ldp_zbuf_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk_core),
    .rst            (rst_core),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready),
    .lane_req       (lane_req),
    .unit_req_valid (unit_req_valid),
    .unit_req_ready (unit_req_ready),
    .unit_req       (unit_req),
    .busy           (xbar_busy)
  );

  // Depth units
  logic [7:0]     flush_valid;
  logic [7:0]     flush_ready;
  logic [6:0]     flush_address;
  logic [8*128-1:0] flush_data;
  logic [7:0]     flush_data_valid;
  logic [8*16-1:0] written_count;
  logic [7:0]     written_clear;
  logic [7:0]     clear_done;
  logic [7:0]     depth_busy;

  assign bank_clear_done = &clear_done;

  for (genvar camera = 0; camera < 8; camera++) begin : g_depth
    ldp_depth_unit #(
      .LANES (LANES)
    ) u_depth (
      .clk              (clk_core),
      .rst              (rst_core),
      .scan_en          (scan_en),
      .req_valid        (unit_req_valid[LANES*camera +: LANES]),
      .req_ready        (unit_req_ready[LANES*camera +: LANES]),
      .req              (unit_req[UREQ_W*LANES*camera +: UREQ_W*LANES]),
      .flush_valid      (flush_valid[camera]),
      .flush_ready      (flush_ready[camera]),
      .flush_address    (flush_address),
      .flush_data       (flush_data[128*camera +: 128]),
      .flush_data_valid (flush_data_valid[camera]),
      .retire_valid     (retire_valid[camera]),
      .retire_slot      (retire_slot[camera]),
      .written_count    (written_count[16*camera +: 16]),
      .written_clear    (written_clear[camera]),
      .clear_done       (clear_done[camera]),
      .busy             (depth_busy[camera])
    );
  end

  // Band flush
  logic flush_busy;

  ldp_band_flush u_band_flush (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .close_valid       (close_valid),
    .close_camera      (close_camera),
    .camera_idle       (camera_idle),
    .flush_done        (flush_done),
    .flush_done_camera (flush_done_camera),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_address     (flush_address),
    .flush_data        (flush_data),
    .flush_data_valid  (flush_data_valid),
    .written_count     (written_count),
    .written_clear     (written_clear),
    .header_camera     (header_camera),
    .header_take       (header_take),
    .header_drops      (header_drops),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .busy              (flush_busy)
  );

  // Status. Pairs outside a camera's frustum are ordinary traffic and are counted only in the band
  // header, so only a pair dropped for a camera that is not ready sets status_drop.
  ldp_status #(
    .POINT_EVENTS (2),
    .PAIR_EVENTS  (1),
    .BUSY_UNITS   (10)
  ) u_status (
    .clk                (clk_core),
    .rst                (rst_core),
    .error_event        (decoder_error),
    .fallback_event     (interp_fallback),
    .point_drop_events  ({decoder_point_drop, transform_point_drop}),
    .pair_drop_events   (transform_pair_drop),
    .unit_busy          ({ingest_busy, decoder_busy, history_busy, interp_busy, transform_busy,
                          |lane_busy, xbar_busy, |depth_busy, flush_busy, ~bank_clear_done}),
    .status_busy        (status_busy),
    .status_error       (status_error),
    .status_fallback    (status_fallback),
    .status_drop        (status_drop),
    .status_point_drops (status_point_drops)
  );

endmodule
