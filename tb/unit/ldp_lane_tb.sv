// Lane unit testbench

module ldp_lane_tb;
  import ldp_pkg::*;
  import ldp_lane_schedule_pkg::*;

  parameter int LANES = 3;
  parameter int LANE_ID = 0;

  localparam logic [5:0] ISSUE_PHASE = 6'((ISSUE_INTERVAL / LANES) * LANE_ID);

  logic clk = 0;
  logic rst = 1;

  always #1 clk = ~clk;

  // Lane under test
  logic [5:0]        phase;
  logic              disp_valid;
  logic [1:0]        disp_lane;
  logic [PAIR_W-1:0] disp_pair;
  logic              write_pending;
  logic              calib_wr_valid;
  logic [6:0]        calib_wr_address;
  logic [63:0]       calib_wr_data;
  logic              calib_free;
  logic              req_valid;
  logic              req_ready;
  logic [REQ_W-1:0]  req;
  logic              drop_valid;
  logic [2:0]        drop_camera;
  logic              drop_slot;
  logic              busy;

  assign calib_wr_valid = write_pending & calib_free;

  ldp_lane #(
    .LANES   (LANES),
    .LANE_ID (LANE_ID)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .phase            (phase),
    .disp_valid       (disp_valid),
    .disp_lane        (disp_lane),
    .disp_pair        (disp_pair),
    .calib_wr_valid   (calib_wr_valid),
    .calib_wr_address (calib_wr_address),
    .calib_wr_data    (calib_wr_data),
    .calib_free       (calib_free),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req              (req),
    .drop_valid       (drop_valid),
    .drop_camera      (drop_camera),
    .drop_slot        (drop_slot),
    .busy             (busy)
  );

  // Vectors
  typedef struct {
    int                gap;
    logic [PAIR_W-1:0] pair;
    bit                keep;
    logic [REQ_W-1:0]  request;
    logic [2:0]        camera;
    logic              slot;
    longint            issue;
  } pair_t;

  logic [6:0]  write_address [$];
  logic [63:0] write_data [$];
  pair_t       pairs [$];
  pair_t       expected_requests [$];
  pair_t       expected_drops [$];
  int          errors = 0;
  int          checked = 0;
  int          late = 0;
  int          rewrites = 0;
  int          total_pairs = 0;
  longint      cycle = 0;
  bit          sustained = 1;

  initial begin
    string path;
    int    file;
    string kind;
    if (!$value$plusargs("pairs=%s", path)) begin
      path = "build/lane/lane_sim/pairs.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ldp_lane_tb: FAIL, cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "w") begin
        logic [6:0]  address;
        logic [63:0] data;
        void'($fscanf(file, "%h %h", address, data));
        write_address.push_back(address);
        write_data.push_back(data);
      end else begin
        pair_t entry;
        int    keep;
        void'($fscanf(file, "%h %h %d %h %h %h", entry.gap, entry.pair, keep, entry.request, entry.camera,
                      entry.slot));
        entry.keep = keep != 0;
        pairs.push_back(entry);
      end
    end
    $fclose(file);
    if (pairs.size() == 0) begin
      $display("ldp_lane_tb: FAIL, no pairs in %s", path);
      $fatal(1);
    end
    total_pairs = pairs.size();
    $display("ldp_lane_tb: lane %0d, %0d calibration words, %0d pairs", LANE_ID, write_address.size(),
             pairs.size());
  end

  // Phase counter as in the dispatcher
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      phase <= 6'd0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // Write every calibration word first, then rewrite the same words while pairs run
  int write_index = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (!write_pending || calib_wr_valid) begin
      if (write_index < write_address.size()) begin
        write_pending <= 1'b1;
        calib_wr_address <= write_address[write_index];
        calib_wr_data <= write_data[write_index];
        write_index <= write_index + 1;
      end else if (pairs.size() > 0 && $urandom_range(0, 3) == 0) begin
        int pick;
        pick = $urandom_range(0, write_address.size() - 1);
        write_pending <= 1'b1;
        calib_wr_address <= write_address[pick];
        calib_wr_data <= write_data[pick];
        rewrites <= rewrites + 1;
      end else begin
        write_pending <= 1'b0;
      end
    end
  end

  // Dispatch one pair per interval in the cycle before the issue slot, other lanes' pairs elsewhere
  int     wait_intervals = 0;
  longint last_issue = 0;

  always_ff @(posedge clk) begin
    disp_valid <= 1'b0;
    disp_lane <= 2'(LANE_ID + 1 + $urandom_range(0, 1));
    disp_pair <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    if (!rst && write_index == write_address.size() && !write_pending) begin
      if (phase + 6'd2 == ISSUE_PHASE) begin
        if (pairs.size() > 0 && wait_intervals == 0) begin
          pair_t entry;
          entry = pairs.pop_front();
          entry.issue = cycle + 2;
          disp_valid <= 1'b1;
          disp_lane <= 2'(LANE_ID);
          disp_pair <= entry.pair;
          if (entry.keep) begin
            expected_requests.push_back(entry);
          end else begin
            expected_drops.push_back(entry);
          end
          if (pairs.size() > 0) begin
            wait_intervals <= pairs[0].gap;
            if (pairs[0].gap != 0) begin
              sustained <= 1'b0;
            end
          end
        end else begin
          disp_valid <= $urandom_range(0, 1);
          if (wait_intervals > 0) begin
            wait_intervals <= wait_intervals - 1;
          end
        end
      end else begin
        disp_valid <= $urandom_range(0, 1);
      end
    end
  end

  // Hold req_ready high in the sustained run, then throttle it
  always_ff @(posedge clk) begin
    req_ready <= sustained ? 1'b1 : ($urandom_range(0, 2) != 0);
  end

  // Compare requests and drops, each in pair order, and their timing in the sustained run
  bit req_seen = 0;

  function automatic void check_timing(pair_t entry);
    if (entry.gap == 0 && sustained && cycle - entry.issue != PAIR_LATENCY) begin
      late++;
      if (late < 10) begin
        $display("ERROR: pair out %0d cycles after issue, expected %0d", cycle - entry.issue, PAIR_LATENCY);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (drop_valid) begin
        checked++;
        if (expected_drops.size() == 0) begin
          errors++;
          $display("ERROR: drop (camera %0d slot %0d) with no dropped pair expected", drop_camera, drop_slot);
        end else begin
          pair_t entry;
          entry = expected_drops.pop_front();
          check_timing(entry);
          if (drop_camera != entry.camera || drop_slot != entry.slot) begin
            errors++;
            $display("ERROR: drop camera %0d slot %0d, expected camera %0d slot %0d", drop_camera, drop_slot,
                     entry.camera, entry.slot);
          end
        end
      end
      if (req_valid && !req_seen) begin
        checked++;
        if (expected_requests.size() == 0) begin
          errors++;
          $display("ERROR: request %08x with no kept pair expected", req);
        end else begin
          pair_t entry;
          entry = expected_requests.pop_front();
          check_timing(entry);
          if (req != entry.request) begin
            errors++;
            if (errors < 10) begin
              $display("ERROR: request %08x, expected %08x", req, entry.request);
            end
          end
        end
      end
      if (drop_valid || (req_valid && !req_seen)) begin
        if (checked % 500 == 0) begin
          $display("ldp_lane_tb: %0d pairs checked, %0d errors", checked, errors);
        end
      end
      req_seen <= req_valid && !req_ready;
    end
  end

  // Stop a run whose outputs no longer match its pairs
  always_ff @(posedge clk) begin
    if (cycle > 64 * (total_pairs * 3 + write_address.size() + 100)) begin
      $display("ldp_lane_tb: FAIL, watchdog after %0d cycles, %0d pairs checked, %0d errors", cycle, checked,
               errors);
      $finish;
    end
  end

  // Run to the end and report
  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    wait (pairs.size() == 0 && expected_requests.size() == 0 && expected_drops.size() == 0);
    repeat (300) @(posedge clk);
    if (busy) begin
      errors++;
      $display("ERROR: lane still busy after the last pair");
    end
    if (dut.clock_enable) begin
      errors++;
      $display("ERROR: lane clock still enabled when idle");
    end
    $display("ldp_lane_tb: %0d pairs checked, %0d calibration rewrites during the run", checked, rewrites);
    if (checked != total_pairs) begin
      errors++;
      $display("ERROR: %0d outputs for %0d pairs", checked, total_pairs);
    end
    if (errors == 0 && late == 0 && checked > 0) begin
      $display("ldp_lane_tb: PASS");
    end else begin
      $display("ldp_lane_tb: FAIL, %0d errors, %0d late outputs", errors, late);
    end
    $finish;
  end

endmodule
