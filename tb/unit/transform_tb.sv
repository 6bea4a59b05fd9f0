// Transform unit testbench

module transform_tb;
  import ldp_pkg::*;

  parameter int LANES = 3;

  localparam int MAX_ENTRIES = 40000;
  localparam int MAX_PAIRS = 80000;
  localparam int MAX_CLOSURES = 8000;
  localparam int MAX_BANDS = 2048;
  localparam int MAX_FLIGHT = 128;

  logic               clk;
  logic               rst;
  logic               queue_valid;
  logic               queue_ready;
  logic [2:0]         queue_kind;
  logic [95:0]        queue_data;
  logic               pose_valid;
  logic               pose_ready;
  logic               pose_ok;
  logic [287:0]       pose_rotation;
  logic [95:0]        pose_translation;
  logic               frame_done;
  logic               frame_done_ok;
  logic               frame_apply;
  logic [7:0]         slot_current;
  logic [15:0]        slot_idle;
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
  logic               point_drop_event;
  logic               pair_drop_event;
  logic               busy;

  ldp_transform #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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
    .point_drop_event  (point_drop_event),
    .pair_drop_event   (pair_drop_event),
    .busy              (busy)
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

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // Vectors
  logic [98:0]  entries [MAX_ENTRIES];
  logic [384:0] poses [MAX_ENTRIES];
  logic [0:0]   frames [MAX_ENTRIES];
  logic [159:0] pairs [MAX_PAIRS];
  logic [99:0]  closures [MAX_CLOSURES];
  logic [31:0]  meta [9];
  int unsigned  entry_count;
  int unsigned  pose_count;
  int unsigned  frame_count;
  int unsigned  pair_count;
  int unsigned  closure_count;
  int unsigned  point_interval;
  bit           full_dispatch;

  // Settings
  int unsigned gap_percent;
  int unsigned pose_delay_max;
  int unsigned frame_delay_max;
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned drop_percent;
  int unsigned flush_min;
  int unsigned flush_max;
  int unsigned header_delay_max;

  int unsigned errors;
  int unsigned cycle;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int unsigned issue_phase(int unsigned lane);
    return (ISSUE_INTERVAL / LANES) * lane;
  endfunction

  // Bench state
  int unsigned entries_offered;
  int unsigned entries_taken;
  bit          offered;
  int unsigned columns_offered;
  int unsigned frames_offered;
  logic [2:0]  frame_camera [MAX_ENTRIES];
  int unsigned poses_filled;
  int unsigned poses_popped;
  int unsigned pose_timer;
  int unsigned frames_done;
  bit          frame_outstanding;
  int unsigned frame_timer;
  int unsigned frames_applied;
  int unsigned dispatched;
  int unsigned completed;
  int unsigned closes_seen;
  int unsigned flushes_done [8];
  bit          flush_pending [8];
  int unsigned lane_drops [8][MAX_BANDS];
  int unsigned band_done [8][MAX_BANDS];
  int unsigned held_closures;
  int unsigned point_drops_seen;
  int unsigned pair_drops_seen;
  int unsigned lane_drops_total;
  int unsigned misses;
  int unsigned slots_seen;
  int unsigned last_point_pop;
  int unsigned point_pops;
  int unsigned interval_errors;
  int unsigned steady_first;
  int unsigned steady_last;
  int unsigned last_flush_done [8];
  logic [5:0]  last_phase;

  // Pairs in the lanes
  bit          flight_valid [MAX_FLIGHT];
  int unsigned flight_due [MAX_FLIGHT];
  logic [2:0]  flight_camera [MAX_FLIGHT];
  logic        flight_slot [MAX_FLIGHT];
  int unsigned flight_band [MAX_FLIGHT];
  int unsigned flight_lane [MAX_FLIGHT];
  bit          flight_drop [MAX_FLIGHT];
  int unsigned held [8][2];

  // Band flush queue
  int unsigned close_queue [$];
  int unsigned flush_state;
  int unsigned flush_timer;
  int unsigned flush_index;

  localparam int FLUSH_IDLE = 0;
  localparam int FLUSH_WAIT = 1;
  localparam int FLUSH_HEADER = 2;
  localparam int FLUSH_BUSY = 3;

  // Check and follow the block at each edge
  logic [159:0] pair_want;
  logic [99:0]  closure_want;
  int unsigned  band_number;
  int unsigned  slot_index;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // Phase counts every cycle
      if (phase !== last_phase + 6'd1) begin
        fail($sformatf("phase %0d after %0d", phase, last_phase));
      end

      // Queue entries
      if (queue_valid && queue_ready) begin
        if (entries[entries_taken][98:96] == ENTRY_POINT) begin
          if (point_interval != 0 && point_pops != 0 && cycle - last_point_pop != point_interval) begin
            interval_errors++;
          end
          last_point_pop = cycle;
          point_pops++;
        end
        entries_taken++;
        offered = 1'b0;
      end

      // Column poses
      if (pose_ready) begin
        if (!pose_valid) begin
          fail("pose_ready without pose_valid");
        end else begin
          poses_popped++;
          poses_filled--;
        end
      end

      // FRAME handshake
      if (frame_apply) begin
        if (!frame_outstanding) begin
          fail("frame_apply without a FRAME result");
        end
        frame_outstanding = 1'b0;
        frames_applied++;
      end

      // Drop events
      point_drops_seen += point_drop_event;
      pair_drops_seen += pair_drop_event;

      // Idle flags against the pairs in the lanes
      for (int camera = 0; camera < 8; camera++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (slot_idle[2 * camera + slot] && held[camera][slot] != 0) begin
            fail($sformatf("slot_idle[%0d] high with %0d pairs in the lanes", 2 * camera + slot, held[camera][slot]));
          end
        end
        if (camera_idle[camera] !== (slot_idle[2 * camera] & slot_idle[2 * camera + 1])) begin
          fail("camera_idle differs from its two slot_idle bits");
        end
      end

      // Dispatch register
      for (int lane = 0; lane < LANES; lane++) begin
        if (phase == 6'(issue_phase(lane) + 63)) begin
          slots_seen++;
          if (!disp_valid && full_dispatch && dispatched >= 10 && dispatched + 10 < pair_count) begin
            misses++;
          end
          if (disp_valid && disp_lane != 2'(lane)) begin
            fail($sformatf("pair for lane %0d in the cycle of lane %0d", disp_lane, lane));
          end
        end
      end
      if (disp_valid) begin
        if (32'(disp_lane) >= LANES || phase != 6'(issue_phase(32'(disp_lane)) + 63)) begin
          fail($sformatf("disp_valid for lane %0d at phase %0d", disp_lane, phase));
        end
        if (dispatched >= pair_count) begin
          fail("more pairs than expected");
        end else begin
          pair_want = pairs[dispatched];
          band_number = 32'(pair_want[159:137]);
          if (disp_pair !== pair_want[PAIR_W-1:0]) begin
            fail($sformatf("pair %0d is %h, expected %h", dispatched, disp_pair, pair_want[PAIR_W-1:0]));
          end
          if (closes_seen < closure_count && dispatched >= closures[closes_seen][31:0]) begin
            fail($sformatf("pair %0d dispatched before closure %0d", dispatched, closes_seen));
          end
          if (band_number > flushes_done[disp_pair[PAIR_CAMERA_LO +: 3]]) begin
            fail($sformatf("pair %0d of camera %0d dispatched before the flush of its previous band", dispatched, disp_pair[PAIR_CAMERA_LO +: 3]));
          end

          // Hand the pair to the lane model
          slot_index = MAX_FLIGHT;
          for (int i = MAX_FLIGHT - 1; i >= 0; i--) begin
            if (!flight_valid[i]) begin
              slot_index = i;
            end
          end
          if (slot_index == MAX_FLIGHT) begin
            fail("lane model full");
          end else begin
            flight_valid[slot_index] = 1'b1;
            flight_due[slot_index] = cycle + random_range(latency_min, latency_max);
            flight_camera[slot_index] = disp_pair[PAIR_CAMERA_LO +: 3];
            flight_slot[slot_index] = disp_pair[PAIR_SLOT];
            flight_band[slot_index] = band_number;
            flight_lane[slot_index] = 32'(disp_lane);
            flight_drop[slot_index] = chance(drop_percent);
            held[disp_pair[PAIR_CAMERA_LO +: 3]][disp_pair[PAIR_SLOT]]++;
          end
        end
        if (dispatched == 10) begin
          steady_first = cycle;
        end
        if (dispatched + 10 == pair_count) begin
          steady_last = cycle;
        end
        dispatched++;
      end

      // Closures
      if (close_valid) begin
        if (closes_seen >= closure_count) begin
          fail("more closures than expected");
        end else begin
          closure_want = closures[closes_seen];
          if (close_camera !== closure_want[98:96]) begin
            fail($sformatf("closure %0d of camera %0d, expected %0d", closes_seen, close_camera, closure_want[98:96]));
          end
          if (dispatched > closure_want[31:0]) begin
            fail($sformatf("closure %0d after a later pair", closes_seen));
          end
          if (flush_pending[close_camera]) begin
            fail($sformatf("second closure of camera %0d while its flush is pending", close_camera));
          end
          if (flushes_done[close_camera] != 0 && cycle - last_flush_done[close_camera] <= 4) begin
            held_closures++;
          end
          flush_pending[close_camera] = 1'b1;
          close_queue.push_back(closes_seen);
        end
        closes_seen++;
      end

      // Band header
      if (header_take) begin
        closure_want = closures[flush_index];
        band_number = flushes_done[header_camera];
        if (band_done[header_camera][band_number] != closure_want[63:32]) begin
          fail($sformatf("header of camera %0d with %0d of %0d pairs done", header_camera, band_done[header_camera][band_number], closure_want[63:32]));
        end
        if (header_drops !== 16'(closure_want[95:64] + lane_drops[header_camera][band_number])) begin
          fail($sformatf("header drops %0d for camera %0d, expected %0d", header_drops, header_camera, closure_want[95:64] + lane_drops[header_camera][band_number]));
        end
      end
      if (flush_done) begin
        flush_pending[flush_done_camera] = 1'b0;
        flushes_done[flush_done_camera]++;
        last_flush_done[flush_done_camera] = cycle;
      end
    end
    last_phase = rst ? 6'd63 : phase;
  end

  // Drive the neighbours between edges
  logic [98:0]  entry;
  logic [384:0] pose;
  bit           retire_used [8];
  bit           drop_used [LANES];

  always @(negedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
      pose_valid <= 1'b0;
      frame_done <= 1'b0;
      retire_valid <= 8'd0;
      lane_drop_valid <= '0;
      header_take <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      // Offer the next entry
      if (!offered && entries_offered < entry_count && !chance(gap_percent)) begin
        entry = entries[entries_offered];
        queue_kind <= entry[98:96];
        queue_data <= entry[95:0];
        if (entry[98:96] == ENTRY_COLUMN) begin
          columns_offered++;
        end
        if (entry[98:96] == ENTRY_FRAME) begin
          frame_camera[frames_offered] = entry[2:0];
          frames_offered++;
        end
        entries_offered++;
        offered = 1'b1;
      end
      queue_valid <= offered;

      // Fill the next column pose buffer
      if (pose_timer != 0) begin
        pose_timer--;
      end else if (poses_filled < 2 && poses_popped + poses_filled < columns_offered) begin
        poses_filled++;
        pose_timer = random_range(0, pose_delay_max);
      end
      pose = poses[poses_popped];
      pose_valid <= poses_filled != 0;
      pose_ok <= pose[384];
      pose_rotation <= pose[383:96];
      pose_translation <= pose[95:0];

      // Report the next FRAME result once its slot is free
      frame_done <= 1'b0;
      if (frame_timer != 0) begin
        frame_timer--;
      end else if (!frame_outstanding && frames_done < frames_offered
                   && slot_idle[2 * frame_camera[frames_done] + (slot_current[frame_camera[frames_done]] ? 0 : 1)]) begin
        frame_done <= 1'b1;
        frame_done_ok <= frames[frames_done][0];
        frame_outstanding = 1'b1;
        frames_done++;
        frame_timer = random_range(0, frame_delay_max);
      end

      // Retire or drop pairs that are due
      retire_valid <= 8'd0;
      lane_drop_valid <= '0;
      for (int camera = 0; camera < 8; camera++) begin
        retire_used[camera] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        drop_used[lane] = 1'b0;
      end
      for (int i = 0; i < MAX_FLIGHT; i++) begin
        if (flight_valid[i] && cycle >= flight_due[i]) begin
          if (!flight_drop[i] && !retire_used[flight_camera[i]]) begin
            retire_used[flight_camera[i]] = 1'b1;
            retire_valid[flight_camera[i]] <= 1'b1;
            retire_slot[flight_camera[i]] <= flight_slot[i];
            flight_valid[i] = 1'b0;
          end else if (flight_drop[i] && !drop_used[flight_lane[i]]) begin
            drop_used[flight_lane[i]] = 1'b1;
            lane_drop_valid[flight_lane[i]] <= 1'b1;
            lane_drop_camera[3 * flight_lane[i] +: 3] <= flight_camera[i];
            lane_drop_slot[flight_lane[i]] <= flight_slot[i];
            lane_drops[flight_camera[i]][flight_band[i]]++;
            lane_drops_total++;
            flight_valid[i] = 1'b0;
          end
          if (!flight_valid[i]) begin
            held[flight_camera[i]][flight_slot[i]]--;
            band_done[flight_camera[i]][flight_band[i]]++;
            completed++;
          end
        end
      end

      // Flush the bands in closing order
      header_take <= 1'b0;
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (close_queue.size() != 0) begin
            flush_index = close_queue.pop_front();
            header_camera <= closures[flush_index][98:96];
            flush_state = FLUSH_WAIT;
            flush_timer = random_range(0, header_delay_max);
          end
        end
        FLUSH_WAIT: begin
          if (camera_idle[header_camera]) begin
            if (flush_timer == 0) begin
              header_take <= 1'b1;
              flush_state = FLUSH_BUSY;
              flush_timer = random_range(flush_min, flush_max);
            end else begin
              flush_timer--;
            end
          end
        end
        default: begin
          if (flush_timer == 0) begin
            flush_done <= 1'b1;
            flush_done_camera <= header_camera;
            flush_state = FLUSH_IDLE;
          end else begin
            flush_timer--;
          end
        end
      endcase
    end
  end

  function automatic int unsigned setting(string name, int unsigned default_value);
    int unsigned value;
    value = default_value;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  string       folder;
  int unsigned waited;
  int unsigned limit;

  initial begin
    random_state = setting("seed", 1) * 2654435761 | 1;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL transform_tb: no +vectors folder");
      $finish;
    end
    gap_percent = setting("gap", 20);
    pose_delay_max = setting("pose_delay", 40);
    frame_delay_max = setting("frame_delay", 40);
    latency_min = setting("latency_min", 20);
    latency_max = setting("latency_max", 220);
    drop_percent = setting("drop", 15);
    flush_min = setting("flush_min", 20);
    flush_max = setting("flush_max", 300);
    header_delay_max = setting("header_delay", 10);

    // Read the case
    meta[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] === 32'hFFFF_FFFF || $isunknown(meta[6])) begin
      $display("FAIL transform_tb: cannot read %s/meta.hex", folder);
      $finish;
    end
    entry_count = meta[0];
    pose_count = meta[1];
    frame_count = meta[2];
    pair_count = meta[3];
    closure_count = meta[4];
    point_interval = meta[7];
    full_dispatch = meta[8][0];
    $readmemh({folder, "/entries.hex"}, entries, 0, entry_count - 1);
    if (pose_count != 0) begin
      $readmemh({folder, "/poses.hex"}, poses, 0, pose_count - 1);
    end
    if (frame_count != 0) begin
      $readmemh({folder, "/frames.hex"}, frames, 0, frame_count - 1);
    end
    if (pair_count != 0) begin
      $readmemh({folder, "/pairs.hex"}, pairs, 0, pair_count - 1);
    end
    if (closure_count != 0) begin
      $readmemh({folder, "/closures.hex"}, closures, 0, closure_count - 1);
    end
    $display("transform_tb: %s, %0d entries, %0d pairs, %0d closures, %0d lanes", folder, entry_count, pair_count, closure_count, LANES);

    // Start from reset
    errors = 0;
    cycle = 0;
    rst = 1'b1;
    queue_valid = 1'b0;
    for (int camera = 0; camera < 8; camera++) begin
      flushes_done[camera] = 0;
      flush_pending[camera] = 1'b0;
      held[camera][0] = 0;
      held[camera][1] = 0;
      for (int band = 0; band < MAX_BANDS; band++) begin
        lane_drops[camera][band] = 0;
        band_done[camera][band] = 0;
      end
    end
    for (int i = 0; i < MAX_FLIGHT; i++) begin
      flight_valid[i] = 1'b0;
    end
    header_camera = 3'd0;
    flush_state = FLUSH_IDLE;
    last_phase = 6'd63;
    repeat (6) @(negedge clk);
    rst <= 1'b0;

    // Run until every entry, pair and band is done
    limit = 2000 + entry_count * 400 + closure_count * (flush_max + latency_max + 40);
    waited = 0;
    while ((entries_taken < entry_count || completed < pair_count || closes_seen < closure_count
            || close_queue.size() != 0 || flush_state != FLUSH_IDLE || busy) && waited < limit) begin
      @(posedge clk);
      waited++;
      if (waited % 20000 == 0) begin
        $display("transform_tb: cycle %0d, %0d entries, %0d pairs dispatched, %0d closures, %0d failures", cycle, entries_taken, dispatched, closes_seen, errors);
      end
    end
    repeat (8) @(posedge clk);
    if (waited >= limit) begin
      fail($sformatf("stalled: %0d of %0d entries, %0d of %0d pairs, %0d of %0d closures", entries_taken, entry_count, completed, pair_count, closes_seen, closure_count));
    end

    // Compare the totals
    if (dispatched != pair_count) begin
      fail($sformatf("%0d pairs dispatched, expected %0d", dispatched, pair_count));
    end
    if (point_drops_seen != meta[5]) begin
      fail($sformatf("%0d point drops, expected %0d", point_drops_seen, meta[5]));
    end
    if (pair_drops_seen != meta[6]) begin
      fail($sformatf("%0d pair drops, expected %0d", pair_drops_seen, meta[6]));
    end
    if (frames_applied != frame_count) begin
      fail($sformatf("%0d frames applied, expected %0d", frames_applied, frame_count));
    end
    if (poses_popped + 1 != pose_count && pose_count != 0) begin
      fail($sformatf("%0d column poses released, expected %0d", poses_popped, pose_count - 1));
    end
    if (camera_idle !== 8'hFF || slot_idle !== 16'hFFFF || busy) begin
      fail("not idle at the end");
    end
    if (interval_errors != 0) begin
      fail($sformatf("%0d point intervals differ from %0d cycles", interval_errors, point_interval));
    end
    if (misses != 0) begin
      fail($sformatf("%0d lane issue cycles without a pair", misses));
    end
    if (full_dispatch && steady_last > steady_first) begin
      $display("transform_tb: %0d pairs dispatched in %0d cycles after the first 10, %0.3f per 1,000 cycles, %0d issue cycles without a pair",
               pair_count - 20, steady_last - steady_first, (pair_count - 20) * 1000.0 / (steady_last - steady_first), misses);
    end
    $display("transform_tb: %0d cycles, %0d pairs, %0d lane drops, %0d closures, %0d closures right after a flush, %0d point drops, %0d pair drops",
             cycle, dispatched, lane_drops_total, closes_seen, held_closures, point_drops_seen, pair_drops_seen);
    if (errors == 0) begin
      $display("PASS transform_tb");
    end else begin
      $display("FAIL transform_tb: %0d failures", errors);
    end
    $finish;
  end

endmodule
