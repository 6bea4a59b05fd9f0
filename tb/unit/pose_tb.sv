// Pose history and interpolator unit testbench

`timescale 1ns/1ps

module pose_tb;

  localparam int MAX_OPS = 8192;
  localparam int MAX_JOBS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // Unit interconnect, as in the top level
  logic         write_allow;
  logic         pose_wr_valid = 1'b0;
  logic         pose_wr_ready;
  logic         pose_wr_calib = 1'b0;
  logic [2:0]   pose_wr_camera = '0;
  logic         pose_wr_word = 1'b0;
  logic [255:0] pose_wr_data = '0;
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

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_frame = 1'b0;
  logic [2:0]   job_camera = '0;
  logic [31:0]  job_time = '0;
  logic         job_calibrated = 1'b0;
  logic         pose_valid;
  logic         pose_ready = 1'b0;
  logic         pose_ok;
  logic [287:0] pose_rotation;
  logic [95:0]  pose_translation;
  logic         calib_wr_valid;
  logic [6:0]   calib_wr_address;
  logic [63:0]  calib_wr_data;
  logic         calib_wr_accept = 1'b1;
  logic         frame_done;
  logic         frame_done_ok;
  logic         frame_apply = 1'b0;
  logic [7:0]   slot_current = '0;
  logic [15:0]  slot_idle = '1;
  logic         fallback_event;
  logic         interp_busy;

  ldp_pose_history u_pose_history (
    .clk             (clk),
    .rst             (rst),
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

  ldp_pose_interp u_pose_interp (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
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
    .fallback_event   (fallback_event),
    .busy             (interp_busy)
  );

  // Vectors
  logic [271:0] ops [MAX_OPS];
  logic [387:0] poses [MAX_JOBS];
  logic [519:0] frames [MAX_JOBS];
  logic [31:0]  meta [4];
  int op_count;
  int pose_count;
  int frame_count;
  int fallback_expected;

  // Settings
  int gap_max = 3;
  int pose_delay_max = 20;
  int frame_delay_max = 30;
  int accept_percent = 70;
  int idle_percent = 80;

  // Results
  int cycle = 0;
  int errors = 0;
  int poses_checked = 0;
  int frames_checked = 0;
  int fallbacks_seen = 0;
  int ops_done = 0;
  bit outstanding = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Random environment
  always @(negedge clk) begin
    calib_wr_accept <= ($urandom_range(99) < accept_percent);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if ($urandom_range(99) >= idle_percent) begin
        slot_idle[bit_index] <= ~slot_idle[bit_index];
      end else if ($urandom_range(3) == 0) begin
        slot_idle[bit_index] <= 1'b1;
      end
    end
  end

  // Stimulus changes just after a clock edge, so that the design never races with it
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Drive pose writes and jobs in stream order
  initial begin : driver
    logic [271:0] op;
    bit accepted;
    wait (!rst);
    step();
    for (int index = 0; index < op_count; index++) begin
      op = ops[index];
      repeat ($urandom_range(gap_max)) step();
      case (op[271:268])
        4'd1: begin
          pose_wr_valid = 1'b1;
          pose_wr_calib = op[264];
          pose_wr_camera = op[262:260];
          pose_wr_word = op[256];
          pose_wr_data = op[255:0];
          do begin
            accepted = pose_wr_ready;
            step();
          end while (!accepted);
          pose_wr_valid = 1'b0;
          pose_wr_data = 'x;
        end
        4'd2: begin
          job_valid = 1'b1;
          job_frame = op[264];
          job_camera = op[262:260];
          job_time = op[31:0];
          job_calibrated = op[32];
          do begin
            accepted = job_ready;
            step();
          end while (!accepted);
          job_valid = 1'b0;
          job_time = 'x;
        end
        default: begin
          repeat (op[15:0]) step();
        end
      endcase
      ops_done++;
    end
  end

  // Take column poses and check them
  logic [383:0] pose_words;

  assign pose_words = {pose_translation, pose_rotation};

  initial begin : pose_consumer
    logic [387:0] expected;
    wait (!rst);
    forever begin
      step();
      if (pose_valid) begin
        repeat ($urandom_range(pose_delay_max)) step();
        if (poses_checked >= pose_count) begin
          fail("column pose with no COLUMN job left");
        end else begin
          expected = poses[poses_checked];
          if (pose_ok !== expected[384]) begin
            fail($sformatf("COLUMN job %0d pose_ok %b, expected %b", poses_checked, pose_ok, expected[384]));
          end else if (pose_ok && pose_words !== expected[383:0]) begin
            for (int entry = 0; entry < 12; entry++) begin
              if (pose_words[32*entry +: 32] !== expected[32*entry +: 32]) begin
                fail($sformatf("COLUMN job %0d entry %0d is %08h, expected %08h", poses_checked, entry,
                               pose_words[32*entry +: 32], expected[32*entry +: 32]));
              end
            end
          end
        end
        poses_checked++;
        pose_ready = 1'b1;
        step();
        pose_ready = 1'b0;
      end
    end
  end

  // Collect calibration writes and check each FRAME job
  logic [63:0] written [8];
  bit          written_seen [8];
  int          write_count = 0;

  always @(posedge clk) begin
    if (frame_done) begin
      write_count <= 0;
      for (int word = 0; word < 8; word++) begin
        written_seen[word] <= 1'b0;
      end
    end
    if (!rst && calib_wr_valid && calib_wr_accept) begin
      written[calib_wr_address[2:0]] <= calib_wr_data;
      if (written_seen[calib_wr_address[2:0]]) begin
        fail($sformatf("calibration word %0d written twice", calib_wr_address[2:0]));
      end
      written_seen[calib_wr_address[2:0]] <= 1'b1;
      write_count <= write_count + 1;
      if (frames_checked < frame_count) begin
        if (calib_wr_address[6:4] !== frames[frames_checked][514:512]
            || calib_wr_address[3] !== ~slot_current[calib_wr_address[6:4]]) begin
          fail($sformatf("calibration write to address %0d for FRAME job %0d", calib_wr_address, frames_checked));
        end
      end
    end
  end

  initial begin : frame_checker
    logic [519:0] expected;
    logic [2:0] camera;
    logic       applied_ok;
    wait (!rst);
    forever begin
      step();
      if (frame_done) begin
        if (frames_checked >= frame_count) begin
          fail("frame_done with no FRAME job left");
        end else begin
          expected = frames[frames_checked];
          camera = expected[514:512];
          if (frame_done_ok !== expected[516]) begin
            fail($sformatf("FRAME job %0d frame_done_ok %b, expected %b", frames_checked, frame_done_ok, expected[516]));
          end
          if (expected[516] && write_count != 8) begin
            fail($sformatf("FRAME job %0d wrote %0d words", frames_checked, write_count));
          end
          if (!expected[516] && write_count != 0) begin
            fail($sformatf("failed FRAME job %0d wrote %0d words", frames_checked, write_count));
          end
          if (expected[516] && write_count == 8) begin
            for (int word = 0; word < 8; word++) begin
              if (written[word] !== expected[64*word +: 64]) begin
                fail($sformatf("FRAME job %0d camera %0d word %0d is %016h, expected %016h", frames_checked,
                               camera, word, written[word], expected[64*word +: 64]));
              end
            end
          end
        end
        frames_checked++;
        outstanding = 1'b1;
        applied_ok = frame_done_ok;

        // Apply the frame later, as the transform does at its queue entry
        repeat ($urandom_range(frame_delay_max)) step();
        if (applied_ok) begin
          slot_current[camera] = ~slot_current[camera];
        end
        step();
        frame_apply = 1'b1;
        outstanding = 1'b0;
        step();
        frame_apply = 1'b0;
      end
    end
  end

  // Protocol checks
  always @(posedge clk) begin
    if (!rst) begin
      if (fallback_event) begin
        fallbacks_seen <= fallbacks_seen + 1;
      end
      if (pose_wr_valid && pose_wr_ready && !write_allow) begin
        fail("pose write accepted without write_allow");
      end
      if (u_pose_interp.start && u_pose_interp.queue_head.frame) begin
        if (outstanding) begin
          fail("FRAME job started before the previous one was applied");
        end
        if (!slot_idle[{u_pose_interp.queue_head.camera, ~slot_current[u_pose_interp.queue_head.camera]}]) begin
          fail("FRAME job started while its free slot is in use");
        end
      end
      if (pose_wr_valid && pose_wr_ready && (u_pose_interp.state != 0 || u_pose_interp.queue_count != 0)) begin
        fail("pose write accepted while a job is queued or running");
      end
    end
  end

  // Job latency from start to result
  int start_cycle;
  int column_latency_max = 0;
  int column_latency_min = 1 << 30;
  int frame_latency_max = 0;
  int frame_latency_min = 1 << 30;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_pose_interp.start) begin
        start_cycle <= cycle;
      end
      if (u_pose_interp.finish_column && u_pose_interp.job_ok) begin
        column_latency_max <= (cycle - start_cycle + 1 > column_latency_max) ? cycle - start_cycle + 1 : column_latency_max;
        column_latency_min <= (cycle - start_cycle + 1 < column_latency_min) ? cycle - start_cycle + 1 : column_latency_min;
      end
      if (u_pose_interp.finish_frame && u_pose_interp.job_ok) begin
        frame_latency_max <= (cycle - start_cycle + 1 > frame_latency_max) ? cycle - start_cycle + 1 : frame_latency_max;
        frame_latency_min <= (cycle - start_cycle + 1 < frame_latency_min) ? cycle - start_cycle + 1 : frame_latency_min;
      end
    end
  end

  // Run
  initial begin
    string folder;
    int seed;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL pose_tb: no +vectors folder");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("gap=%d", gap_max));
    void'($value$plusargs("pose_delay=%d", pose_delay_max));
    void'($value$plusargs("frame_delay=%d", frame_delay_max));
    void'($value$plusargs("accept=%d", accept_percent));
    void'($value$plusargs("idle=%d", idle_percent));

    meta[0] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    if ($isunknown(meta[0])) begin
      $display("FAIL pose_tb: cannot read %s/meta.hex", folder);
      $finish;
    end
    op_count = meta[0];
    pose_count = meta[1];
    frame_count = meta[2];
    fallback_expected = meta[3];
    $readmemh({folder, "/ops.hex"}, ops, 0, op_count - 1);
    if (pose_count > 0) begin
      $readmemh({folder, "/poses.hex"}, poses, 0, pose_count - 1);
    end
    if (frame_count > 0) begin
      $readmemh({folder, "/frames.hex"}, frames, 0, frame_count - 1);
    end
    $display("pose_tb: %s, %0d operations, %0d COLUMN jobs, %0d FRAME jobs", folder, op_count, pose_count, frame_count);

    repeat (20) @(posedge clk);
    rst <= 1'b0;

    // Wait for the stream to finish and every job to be checked
    while (ops_done < op_count || poses_checked < pose_count || frames_checked < frame_count
           || interp_busy || history_busy) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("pose_tb: cycle %0d, %0d of %0d operations, %0d poses and %0d frames checked, %0d failures",
                 cycle, ops_done, op_count, poses_checked, frames_checked, errors);
      end
      if (cycle > 200 * op_count + 100000) begin
        fail("timeout");
        break;
      end
    end
    repeat (50) @(posedge clk);

    if (fallbacks_seen != fallback_expected) begin
      fail($sformatf("%0d fallback events, expected %0d", fallbacks_seen, fallback_expected));
    end
    $display("pose_tb: %0d cycles, %0d poses, %0d frames, %0d fallbacks", cycle, poses_checked, frames_checked, fallbacks_seen);
    $display("pose_tb: COLUMN latency %0d to %0d cycles, FRAME latency %0d to %0d cycles, start to result",
             column_latency_min, column_latency_max, frame_latency_min, frame_latency_max);
    if (errors == 0) begin
      $display("PASS pose_tb");
    end else begin
      $display("FAIL pose_tb: %0d failures", errors);
    end
    $finish;
  end

endmodule
