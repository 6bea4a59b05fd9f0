// Decoder unit testbench

module decoder_tb;
  import ldp_pkg::*;

  logic         clk;
  logic         rst;
  logic         fifo_clear;
  logic         start_enable;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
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
  logic         error_event;
  logic         point_drop_event;
  logic         busy;

  ldp_decoder dut (
    .clk              (clk),
    .rst              (rst),
    .fifo_clear       (fifo_clear),
    .start_enable     (start_enable),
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
    .error_event      (error_event),
    .point_drop_event (point_drop_event),
    .busy             (busy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Random source
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [95:0] random_body();
    return {random32(), random32(), random32()};
  endfunction

  // Stimulus items: beat, or a fifo_clear of beat[3:0] cycles
  localparam logic [1:0] ITEM_BEAT = 2'd0;
  localparam logic [1:0] ITEM_CLEAR = 2'd1;

  logic [129:0] stimulus [$];
  bit           offered;
  bit           accepted;
  int unsigned  clear_left;
  bit           source_enable;
  int unsigned  gap_percent;
  int unsigned  pose_ready_percent;
  int unsigned  job_ready_percent;
  int unsigned  queue_ready_percent;
  int unsigned  errors;
  int unsigned  cycle;

  function automatic logic [127:0] make_beat(bit start, logic [2:0] kind, logic [3:0] index, logic [95:0] body);
    logic [127:0] beat;
    beat = {random32(), random32(), random32(), random32()};
    beat[BEAT_START] = start;
    beat[BEAT_TYPE_HI:BEAT_TYPE_LO] = kind;
    beat[BEAT_INDEX_HI:BEAT_INDEX_LO] = index;
    beat[95:0] = body;
    return beat;
  endfunction

  task automatic add_beat(logic [127:0] beat);
    stimulus.push_back({ITEM_BEAT, beat});
  endtask

  task automatic add_clear(int unsigned cycles);
    stimulus.push_back({ITEM_CLEAR, 124'd0, 4'(cycles)});
  endtask

  task automatic add_packet(logic [2:0] kind, int unsigned beats);
    for (int unsigned i = 0; i < beats; i++) begin
      add_beat(make_beat(i == 0, kind, 4'(i), random_body()));
    end
  endtask

  task automatic add_column();
    add_packet(TYPE_COLUMN, 1);
  endtask

  task automatic add_point();
    add_packet(TYPE_POINT, 1);
  endtask

  task automatic add_imu();
    add_packet(TYPE_IMU, 3);
  endtask

  task automatic add_frame();
    add_packet(TYPE_FRAME, 1);
  endtask

  task automatic add_calib();
    add_packet(TYPE_CALIB, 6);
  endtask

  task automatic add_flush();
    add_packet(TYPE_FLUSH, 1);
  endtask

  // Add a partial IMU or CALIB packet broken by the next beat
  task automatic add_broken(int unsigned how);
    logic [2:0]  kind;
    int unsigned beats;
    int unsigned sent;
    kind = chance(50) ? TYPE_IMU : TYPE_CALIB;
    beats = (kind == TYPE_IMU) ? 3 : 6;
    sent = 1 + random32() % (beats - 1);
    for (int unsigned i = 0; i < sent; i++) begin
      add_beat(make_beat(i == 0, kind, 4'(i), random_body()));
    end
    case (how)
      0: add_beat(make_beat(1'b0, (kind == TYPE_IMU) ? TYPE_CALIB : TYPE_IMU, 4'(sent), random_body()));
      1: add_beat(make_beat(1'b0, kind, 4'(sent + 1), random_body()));
      2: add_beat(make_beat(1'b0, kind, 4'(sent - 1), random_body()));
      default: add_point();
    endcase
  endtask

  // Add one random item of a mixed stream
  task automatic add_random_item();
    int unsigned pick;
    pick = random32() % 100;
    if (pick < 40) begin
      add_point();
    end else if (pick < 52) begin
      add_column();
    end else if (pick < 62) begin
      add_imu();
    end else if (pick < 68) begin
      add_frame();
    end else if (pick < 73) begin
      add_calib();
    end else if (pick < 76) begin
      add_flush();
    end else if (pick < 80) begin
      add_beat(make_beat(1'b0, 3'(random32()), 4'(random32()), random_body()));
    end else if (pick < 83) begin
      add_beat(make_beat(1'b1, chance(50) ? 3'd0 : 3'd7, 4'd0, random_body()));
    end else if (pick < 85) begin
      add_beat(make_beat(1'b1, 3'(1 + random32() % 6), 4'(1 + random32() % 15), random_body()));
    end else if (pick < 95) begin
      add_broken(random32() % 4);
    end else begin
      add_clear(1 + random32() % 4);
    end
  endtask

  // Reference of the packet rules
  logic [260:0] expected_pose [$];
  logic [36:0]  expected_job [$];
  logic [98:0]  expected_entry [$];
  logic [95:0]  expected_mask [$];
  int unsigned  expected_after_job [$];
  int unsigned  expected_after_pose [$];
  int unsigned  poses_sent;
  int unsigned  jobs_sent;
  int unsigned  poses_done;
  int unsigned  jobs_done;
  int unsigned  entries_done;
  int unsigned  beats_taken;
  int unsigned  errors_expected;
  int unsigned  drops_expected;
  int unsigned  errors_seen;
  int unsigned  drops_seen;
  bit           model_in_packet;
  logic [2:0]   model_type;
  int unsigned  model_next;
  bit           model_need_column;
  bit [7:0]     model_calibrated;
  logic [95:0]  model_body [6];
  bit           error_next;
  bit           drop_next;

  task automatic model_reset();
    model_in_packet = 1'b0;
    model_type = 3'd0;
    model_next = 0;
    model_need_column = 1'b1;
    model_calibrated = 8'd0;
    expected_pose.delete();
    expected_job.delete();
    expected_entry.delete();
    expected_mask.delete();
    expected_after_job.delete();
    expected_after_pose.delete();
    poses_sent = 0;
    jobs_sent = 0;
    poses_done = 0;
    jobs_done = 0;
  endtask

  task automatic expect_entry(logic [2:0] kind, logic [95:0] data, logic [95:0] mask, int unsigned after_job, int unsigned after_pose);
    expected_entry.push_back({kind, data});
    expected_mask.push_back(mask);
    expected_after_job.push_back(after_job);
    expected_after_pose.push_back(after_pose);
  endtask

  task automatic model_complete();
    logic [2:0]   camera;
    logic [255:0] word_0;
    logic [255:0] word_1;
    camera = model_body[0][2:0];
    case (model_type)
      TYPE_COLUMN: begin
        expected_job.push_back({1'b0, 3'd0, model_body[0][63:32], 1'b0});
        jobs_sent++;
        expect_entry(ENTRY_COLUMN, model_body[0], 96'hFFFF, jobs_sent, 0);
        model_need_column = 1'b0;
      end
      TYPE_POINT: begin
        if (model_need_column) begin
          drop_next = 1'b1;
        end else begin
          expect_entry(ENTRY_POINT, model_body[0], {96{1'b1}}, 0, 0);
        end
      end
      TYPE_IMU: begin
        expected_pose.push_back({1'b0, 3'd0, 1'b0, model_body[2][63:0], model_body[1], model_body[0]});
        poses_sent++;
      end
      TYPE_FRAME: begin
        expected_job.push_back({1'b1, camera, model_body[0][63:32], model_calibrated[camera]});
        jobs_sent++;
        expect_entry(ENTRY_FRAME, model_body[0], 96'h7, jobs_sent, 0);
      end
      TYPE_CALIB: begin
        word_0 = {model_body[3][63:0], model_body[2], model_body[1]};
        word_1 = {64'd0, model_body[5][63:0], model_body[4], model_body[3][95:64]};
        expected_pose.push_back({1'b1, camera, 1'b0, word_0});
        expected_pose.push_back({1'b1, camera, 1'b1, word_1});
        poses_sent += 2;
        model_calibrated[camera] = 1'b1;
        expect_entry(ENTRY_CALIB, model_body[0], {96{1'b1}}, 0, poses_sent);
      end
      default: begin
        expect_entry(ENTRY_FLUSH, model_body[0], 96'd0, 0, 0);
      end
    endcase
  endtask

  function automatic int unsigned last_index(logic [2:0] kind);
    if (kind == TYPE_IMU) begin
      return 2;
    end
    if (kind == TYPE_CALIB) begin
      return 5;
    end
    return 0;
  endfunction

  task automatic model_beat(logic [127:0] beat);
    bit          start;
    logic [2:0]  kind;
    int unsigned index;
    bit          first_ok;
    bit          next_ok;
    start = beat[BEAT_START];
    kind = beat[BEAT_TYPE_HI:BEAT_TYPE_LO];
    index = 32'(beat[BEAT_INDEX_HI:BEAT_INDEX_LO]);
    first_ok = start && kind != 3'd0 && kind != 3'd7 && index == 0;
    next_ok = model_in_packet && !start && kind == model_type && index == model_next;
    if (next_ok) begin
      model_body[index] = beat[95:0];
      model_next++;
      if (index == last_index(kind)) begin
        model_in_packet = 1'b0;
        model_complete();
      end
    end else begin
      if (model_in_packet || !first_ok) begin
        error_next = 1'b1;
      end
      if (!first_ok && kind == TYPE_COLUMN) begin
        model_need_column = 1'b1;
      end
      model_in_packet = 1'b0;
      if (first_ok) begin
        model_body[0] = beat[95:0];
        model_type = kind;
        model_next = 1;
        if (last_index(kind) == 0) begin
          model_complete();
        end else begin
          model_in_packet = 1'b1;
        end
      end
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Compare every output at the clock edge
  bit           pose_held;
  logic [260:0] pose_last;
  bit           job_held;
  logic [36:0]  job_last;
  bit           queue_held;
  logic [98:0]  queue_last;
  logic [260:0] pose_seen;
  logic [36:0]  job_seen;
  logic [98:0]  entry_seen;
  logic [98:0]  entry_want;
  logic [95:0]  entry_mask;

  always @(posedge clk) begin
    cycle++;
    pose_seen = {pose_wr_calib, pose_wr_calib ? pose_wr_camera : 3'd0, pose_wr_calib & pose_wr_word, pose_wr_data};
    job_seen = {job_frame, job_camera, job_time, job_calibrated};
    entry_seen = {queue_kind, queue_data};
    if (rst) begin
      model_reset();
      error_next = 1'b0;
      drop_next = 1'b0;
      pose_held = 1'b0;
      job_held = 1'b0;
      queue_held = 1'b0;
    end else begin
      // Check the events of the last accepted beat
      if (error_event !== error_next) begin
        fail($sformatf("error_event %b, expected %b", error_event, error_next));
      end
      if (point_drop_event !== drop_next) begin
        fail($sformatf("point_drop_event %b, expected %b", point_drop_event, drop_next));
      end
      errors_seen += error_event;
      drops_seen += point_drop_event;
      error_next = 1'b0;
      drop_next = 1'b0;

      // Check the valid and ready rule
      if (pose_held && (!pose_wr_valid || pose_seen !== pose_last)) begin
        fail("pose write dropped or changed before its transfer");
      end
      if (job_held && (!job_valid || job_seen !== job_last)) begin
        fail("job dropped or changed before its transfer");
      end
      if (queue_held && (!queue_valid || entry_seen !== queue_last)) begin
        fail("queue entry dropped or changed before its transfer");
      end
      pose_held = pose_wr_valid & ~pose_wr_ready;
      pose_last = pose_seen;
      job_held = job_valid & ~job_ready;
      job_last = job_seen;
      queue_held = queue_valid & ~queue_ready;
      queue_last = entry_seen;

      // Check that beats are read only when allowed
      if (beat_ready && (fifo_clear || !start_enable)) begin
        fail("beat_ready high during fifo_clear or without start_enable");
      end
      if (beat_valid && beat_ready && (expected_pose.size() != 0 || expected_job.size() != 0)) begin
        fail("beat taken before every output of the last packet was accepted");
      end
      if ((model_in_packet || pose_wr_valid || job_valid || queue_valid) && !busy) begin
        fail("busy low with work held");
      end

      // Check transfers against the reference
      if (pose_wr_valid && pose_wr_ready) begin
        if (expected_pose.size() == 0) begin
          fail("unexpected pose write");
        end else begin
          if (pose_seen !== expected_pose[0]) begin
            fail($sformatf("pose write calib %b camera %0d word %b differs from the reference", pose_wr_calib, pose_wr_camera, pose_wr_word));
          end
          void'(expected_pose.pop_front());
        end
        poses_done++;
      end
      if (job_valid && job_ready) begin
        if (expected_job.size() == 0) begin
          fail("unexpected job");
        end else begin
          if (job_seen !== expected_job[0]) begin
            fail($sformatf("job %h, expected %h", job_seen, expected_job[0]));
          end
          void'(expected_job.pop_front());
        end
        jobs_done++;
      end
      if (queue_valid) begin
        if (expected_entry.size() == 0) begin
          fail("unexpected queue entry");
        end else begin
          if (expected_after_job[0] > jobs_done - job_valid * job_ready || expected_after_pose[0] > poses_done - pose_wr_valid * pose_wr_ready) begin
            fail($sformatf("queue entry kind %0d visible before its job or pose writes", queue_kind));
          end
          if (queue_ready) begin
            entry_want = expected_entry.pop_front();
            entry_mask = expected_mask.pop_front();
            void'(expected_after_job.pop_front());
            void'(expected_after_pose.pop_front());
            if (queue_kind !== entry_want[98:96] || ((queue_data ^ entry_want[95:0]) & entry_mask) != 96'd0) begin
              fail($sformatf("queue entry %h, expected %h", entry_seen, entry_want));
            end
            entries_done++;
          end
        end
      end

      // Follow the beats and clears into the reference
      if (fifo_clear) begin
        if (model_in_packet) begin
          error_next = 1'b1;
        end
        model_in_packet = 1'b0;
        model_need_column = 1'b1;
      end else if (beat_valid && beat_ready) begin
        accepted = 1'b1;
        beats_taken++;
        model_beat(beat_data);
      end
      errors_expected += error_next;
      drops_expected += drop_next;
    end
  end

  // Drive beats, clears and readies between edges
  logic [129:0] item;

  always @(negedge clk) begin
    if (accepted) begin
      offered = 1'b0;
      accepted = 1'b0;
    end
    if (clear_left != 0) begin
      fifo_clear <= 1'b1;
      clear_left--;
      offered = 1'b0;
    end else begin
      fifo_clear <= 1'b0;
      if (!offered && source_enable && stimulus.size() != 0 && !chance(gap_percent)) begin
        item = stimulus.pop_front();
        if (item[129:128] == ITEM_CLEAR) begin
          clear_left = 32'(item[3:0]);
          fifo_clear <= 1'b1;
          clear_left--;
        end else begin
          beat_data <= item[127:0];
          offered = 1'b1;
        end
      end
    end
    beat_valid <= offered && clear_left == 0;
    pose_wr_ready <= chance(pose_ready_percent);
    job_ready <= chance(job_ready_percent);
    queue_ready <= chance(queue_ready_percent);
  end

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every stimulus item has been read
  task automatic wait_sent();
    while (stimulus.size() != 0 || offered || clear_left != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // Wait until the stream has been read and every output taken
  task automatic drain(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((stimulus.size() != 0 || offered || busy || clear_left != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    if (waited >= limit) begin
      fail("stream did not drain");
    end
    if (expected_pose.size() != 0 || expected_job.size() != 0 || expected_entry.size() != 0) begin
      fail($sformatf("outputs missing at drain: %0d pose writes, %0d jobs, %0d entries", expected_pose.size(), expected_job.size(), expected_entry.size()));
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst <= 1'b1;
    start_enable <= 1'b0;
    source_enable = 1'b0;
    stimulus.delete();
    offered = 1'b0;
    accepted = 1'b0;
    clear_left = 0;
    wait_cycles(4);
    @(negedge clk);
    rst <= 1'b0;
    wait_cycles(3);
    @(negedge clk);
    start_enable <= 1'b1;
    source_enable = 1'b1;
  endtask

  // Check a directed case against fixed counts
  task automatic check_counts(string name, int unsigned errors_before, int unsigned drops_before, int unsigned entries_before,
                              int unsigned want_errors, int unsigned want_drops, int unsigned want_entries);
    drain(2000);
    if (errors_seen - errors_before != want_errors) begin
      fail($sformatf("%s: %0d error events, expected %0d", name, errors_seen - errors_before, want_errors));
    end
    if (drops_seen - drops_before != want_drops) begin
      fail($sformatf("%s: %0d point drops, expected %0d", name, drops_seen - drops_before, want_drops));
    end
    if (entries_done - entries_before != want_entries) begin
      fail($sformatf("%s: %0d queue entries, expected %0d", name, entries_done - entries_before, want_entries));
    end
    $display("case %s done, %0d failures so far", name, errors);
  endtask

  int unsigned e0;
  int unsigned d0;
  int unsigned q0;
  int unsigned items;
  int unsigned accepted_run;
  int unsigned longest_run;

  initial begin
    random_state = 32'h1234_5678;
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state | 1;
    end
    items = 4000;
    void'($value$plusargs("items=%d", items));
    rst = 1'b1;
    fifo_clear = 1'b0;
    start_enable = 1'b0;
    beat_valid = 1'b0;
    beat_data = '0;
    pose_wr_ready = 1'b0;
    job_ready = 1'b0;
    queue_ready = 1'b0;
    errors = 0;
    cycle = 0;
    gap_percent = 0;
    pose_ready_percent = 100;
    job_ready_percent = 100;
    queue_ready_percent = 100;
    apply_reset();

    // Points before any column after reset
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_point();
    add_point();
    add_column();
    add_point();
    check_counts("reset_need_column", e0, d0, q0, 0, 2, 2);

    // Every packet type once
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_imu();
    add_calib();
    add_frame();
    add_column();
    add_point();
    add_flush();
    check_counts("all_types", e0, d0, q0, 0, 0, 5);

    // Beat without START
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b0, TYPE_POINT, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd1, random_body()));
    add_point();
    check_counts("no_start", e0, d0, q0, 2, 0, 1);

    // Unknown types
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b1, 3'd0, 4'd0, random_body()));
    add_beat(make_beat(1'b1, 3'd7, 4'd0, random_body()));
    add_beat(make_beat(1'b0, 3'd7, 4'd1, random_body()));
    add_point();
    check_counts("unknown_type", e0, d0, q0, 3, 0, 1);

    // TYPE change inside a packet
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b1, TYPE_CALIB, 4'd0, random_body()));
    add_beat(make_beat(1'b1, TYPE_CALIB, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd1, random_body()));
    add_point();
    check_counts("type_change", e0, d0, q0, 2, 0, 1);

    // INDEX change inside a packet
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b1, TYPE_IMU, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd2, random_body()));
    add_beat(make_beat(1'b1, TYPE_IMU, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd1, random_body()));
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd1, random_body()));
    add_point();
    check_counts("index_change", e0, d0, q0, 2, 0, 1);

    // START inside a packet starts the new packet
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b1, TYPE_CALIB, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_CALIB, 4'd1, random_body()));
    add_column();
    add_beat(make_beat(1'b1, TYPE_IMU, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd1, random_body()));
    add_imu();
    check_counts("start_inside", e0, d0, q0, 2, 0, 1);

    // START beat with a nonzero INDEX
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b1, TYPE_POINT, 4'd1, random_body()));
    add_beat(make_beat(1'b1, TYPE_IMU, 4'd3, random_body()));
    add_point();
    check_counts("start_index", e0, d0, q0, 2, 0, 1);

    // FRAME after CALIB marks the job calibrated
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_frame();
    add_calib();
    add_frame();
    check_counts("calibrated", e0, d0, q0, 0, 0, 3);

    // fifo_clear inside a packet, then points until a column
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b1, TYPE_CALIB, 4'd0, random_body()));
    add_beat(make_beat(1'b0, TYPE_CALIB, 4'd1, random_body()));
    wait_sent();
    add_clear(3);
    add_point();
    add_point();
    add_imu();
    add_point();
    add_column();
    add_point();
    check_counts("clear_in_packet", e0, d0, q0, 1, 3, 2);

    // fifo_clear between packets
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_clear(1);
    add_point();
    add_column();
    add_point();
    check_counts("clear_idle", e0, d0, q0, 0, 1, 2);

    // Core reset inside a packet
    add_beat(make_beat(1'b1, TYPE_IMU, 4'd0, random_body()));
    wait_cycles(20);
    apply_reset();
    e0 = errors_seen; d0 = drops_seen; q0 = entries_done;
    add_beat(make_beat(1'b0, TYPE_IMU, 4'd1, random_body()));
    add_point();
    add_frame();
    add_column();
    add_point();
    check_counts("reset_in_packet", e0, d0, q0, 1, 1, 3);

    // Back-to-back points at one beat per cycle
    for (int i = 0; i < 15; i++) begin
      add_point();
    end
    accepted_run = 0;
    longest_run = 0;
    while (stimulus.size() != 0 || offered) begin
      @(posedge clk);
      if (beat_valid && beat_ready) begin
        accepted_run++;
        if (accepted_run > longest_run) begin
          longest_run = accepted_run;
        end
      end else if (offered || stimulus.size() != 0) begin
        accepted_run = 0;
      end
    end
    drain(200);
    if (longest_run < 15) begin
      fail($sformatf("points taken in runs of %0d cycles, expected 15", longest_run));
    end
    $display("case point_rate done, longest run %0d beats, %0d failures so far", longest_run, errors);

    // Queue full holds the stream
    queue_ready_percent = 0;
    for (int i = 0; i < 24; i++) begin
      add_point();
    end
    wait_cycles(60);
    if (beat_ready) begin
      fail("beat_ready high with the point queue full");
    end
    queue_ready_percent = 100;
    drain(400);
    $display("case queue_full done, %0d failures so far", errors);

    // Random stream with back-pressure
    gap_percent = 30;
    pose_ready_percent = 40;
    job_ready_percent = 50;
    queue_ready_percent = 60;
    for (int unsigned i = 0; i < items; i++) begin
      add_random_item();
      if (stimulus.size() > 64) begin
        wait_cycles(32);
      end
      if (i % 1000 == 999) begin
        $display("random stream: %0d items, %0d beats taken, %0d entries, %0d failures", i + 1, beats_taken, entries_done, errors);
      end
    end
    drain(20000);
    $display("case random done, %0d beats taken, %0d errors, %0d point drops, %0d failures so far", beats_taken, errors_seen, drops_seen, errors);

    if (errors_seen != errors_expected || drops_seen != drops_expected) begin
      fail("event totals differ from the reference");
    end
    if (errors == 0) begin
      $display("PASS decoder_tb");
    end else begin
      $display("FAIL decoder_tb: %0d failures", errors);
    end
    $finish;
  end

endmodule
