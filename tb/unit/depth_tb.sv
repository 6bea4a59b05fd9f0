// Depth path unit testbench

`timescale 1ns / 1ps

module depth_tb;
  import ldp_pkg::*;

  parameter int LANES = 3;

  localparam int CELLS = 1024;
  localparam int MAX_BANDS = 64;

  logic clk;
  logic rst;

  // Lanes to crossbar
  logic [LANES-1:0]       lane_req_valid;
  logic [LANES-1:0]       lane_req_ready;
  logic [REQ_W*LANES-1:0] lane_req;

  // Crossbar to depth units
  logic [8*LANES-1:0]        unit_req_valid;
  logic [8*LANES-1:0]        unit_req_ready;
  logic [8*LANES*UREQ_W-1:0] unit_req;
  logic                      xbar_busy;

  // Depth units
  logic [7:0]       flush_valid;
  logic [7:0]       flush_ready;
  logic [6:0]       flush_address;
  logic [8*128-1:0] flush_data;
  logic [7:0]       flush_data_valid;
  logic [7:0]       retire_valid;
  logic [7:0]       retire_slot;
  logic [8*16-1:0]  written_count;
  logic [7:0]       written_clear;
  logic [7:0]       clear_done;
  logic [7:0]       depth_busy;

  // Band flush
  logic         close_valid;
  logic [2:0]   close_camera;
  logic [7:0]   camera_idle;
  logic         flush_done;
  logic [2:0]   flush_done_camera;
  logic [2:0]   header_camera;
  logic         header_take;
  logic [15:0]  header_drops;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_ready;
  logic         flush_busy;

  ldp_zbuf_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .rst            (rst),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready),
    .lane_req       (lane_req),
    .unit_req_valid (unit_req_valid),
    .unit_req_ready (unit_req_ready),
    .unit_req       (unit_req),
    .busy           (xbar_busy)
  );

  for (genvar camera = 0; camera < 8; camera++) begin : g_depth
    ldp_depth_unit #(
      .LANES (LANES)
    ) u_depth (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (1'b0),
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

  ldp_band_flush u_band_flush (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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

  // Clock
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  int unsigned cycle;
  int unsigned errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("depth_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Pairs held by the lanes, in order
  typedef struct {
    logic [REQ_W-1:0] bits;
    int               gap;
  } item_t;

  // A ring per lane, since queues in an array of queues lose entries in one simulator
  localparam int RING = 16;

  item_t lane_ring [LANES][RING];
  int    lane_head [LANES];
  int    lane_size [LANES];
  int    lane_wait [LANES];

  // Reference state per camera
  logic [15:0] golden [8][CELLS];
  int          band_requests [8];
  int          inflight [8];
  int          slot_flight [8][2];
  bit          pending [8];
  int          band_count [8];
  int          update_total;

  // Bands expected on out_*, in closing order
  typedef struct {
    int          camera;
    int          number;
    int          written;
    logic [15:0] cells [CELLS];
  } band_t;

  band_t expected [$];
  int    close_queue [$];

  // Sink state
  bit          in_band;
  int          beat_index;
  int unsigned header_cycle;
  int          bands_seen;
  int          band_time_min;
  int          band_time_max;
  int          ready_percent;

  // Loop span at the depth unit ports
  int unsigned grant_cycles [8][$];
  int          span_min;
  int          span_max;

  function automatic logic [REQ_W-1:0] make_request(int camera, int grid_cell, logic [15:0] depth, bit slot);
    logic [REQ_W-1:0] bits;
    int word;
    word = grid_cell >> 2;
    bits = '0;
    bits[REQ_DEPTH_LO +: 16] = depth;
    bits[REQ_LANE_LO +: 2] = 2'(grid_cell & 3);
    bits[REQ_ADDRESS_LO +: 7] = 7'(word >> 1);
    bits[REQ_BANK] = word[0];
    bits[REQ_BAND] = band_count[camera][0];
    bits[REQ_SLOT] = slot;
    bits[REQ_CAMERA_LO +: 3] = 3'(camera);
    return bits;
  endfunction

  // Hand a pair to a lane. It counts as in flight from here, as in the dispatcher.
  task automatic send(int lane, int camera, int grid_cell, logic [15:0] depth, bit slot, int gap);
    item_t item;
    if (pending[camera]) begin
      fail($sformatf("bench sent a pair of camera %0d while its flush is pending", camera));
    end
    item.bits = make_request(camera, grid_cell, depth, slot);
    item.gap = gap;
    if (lane_size[lane] == RING) begin
      fail("bench lane ring overflow");
    end
    lane_ring[lane][(lane_head[lane] + lane_size[lane]) % RING] = item;
    lane_size[lane]++;
    inflight[camera]++;
    slot_flight[camera][slot]++;
    band_requests[camera]++;
    update_total++;
    if (depth < golden[camera][grid_cell]) begin
      golden[camera][grid_cell] = depth;
    end
  endtask

  // Close a band. Its contents are fixed now, since later pairs wait.
  task automatic close(int camera);
    band_t band;
    band.camera = camera;
    band.number = band_count[camera] & 255;
    band.written = band_requests[camera] > 65535 ? 65535 : band_requests[camera];
    band.cells = golden[camera];
    expected.push_back(band);
    close_queue.push_back(camera);
    pending[camera] = 1'b1;
    band_count[camera]++;
    band_requests[camera] = 0;
    for (int grid_cell = 0; grid_cell < CELLS; grid_cell++) begin
      golden[camera][grid_cell] = DEPTH_EMPTY;
    end
  endtask

  // Wait a number of cycles
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_camera(int camera);
    int limit;
    limit = 0;
    while (pending[camera] && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (pending[camera]) begin
      fail($sformatf("flush of camera %0d never ended", camera));
    end
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_size[lane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_all();
    int limit;
    limit = 0;
    while ((!lanes_empty() || expected.size() != 0 || close_queue.size() != 0 || flush_busy || xbar_busy
            || (|depth_busy)) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d bands never left", expected.size()));
    end
  endtask

  // Drive the inputs in the middle of a cycle, then sample what the next edge takes
  always @(negedge clk) begin
    int head;
    bit close_now;

    for (int lane = 0; lane < LANES; lane++) begin
      lane_req_valid[lane] = 1'b0;
      lane_req[REQ_W*lane +: REQ_W] = '0;
      if (lane_size[lane] != 0 && lane_wait[lane] == 0) begin
        lane_req_valid[lane] = 1'b1;
        lane_req[REQ_W*lane +: REQ_W] = lane_ring[lane][lane_head[lane]].bits;
      end
    end

    close_now = 1'b0;
    close_valid = 1'b0;
    close_camera = 3'd0;
    if (close_queue.size() != 0) begin
      close_now = 1'b1;
      close_valid = 1'b1;
      close_camera = 3'(close_queue[0]);
    end

    for (int camera = 0; camera < 8; camera++) begin
      camera_idle[camera] = inflight[camera] == 0;
    end
    header_drops = {8'hD0, 5'd0, header_camera};
    out_ready = ($urandom_range(99) < ready_percent);

    #0.2;

    // Lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_wait[lane] > 0) begin
        lane_wait[lane]--;
      end else if (lane_req_valid[lane] && lane_req_ready[lane]) begin
        lane_wait[lane] = lane_ring[lane][lane_head[lane]].gap;
        lane_head[lane] = (lane_head[lane] + 1) % RING;
        lane_size[lane]--;
      end
    end

    if (close_now) begin
      void'(close_queue.pop_front());
    end

    // Depth unit grants and writes
    for (int camera = 0; camera < 8; camera++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (unit_req_ready[LANES*camera + lane]) begin
          if (!unit_req_valid[LANES*camera + lane]) begin
            fail("grant to an empty request register");
          end
          grant_cycles[camera].push_back(cycle);
        end
      end
      if ($countones(unit_req_ready[LANES*camera +: LANES]) + int'(flush_ready[camera]) > 1) begin
        fail($sformatf("camera %0d: more than one grant in a cycle", camera));
      end
      if (flush_ready[camera] && !flush_valid[camera]) begin
        fail("flush grant without a flush request");
      end
      if (retire_valid[camera]) begin
        int span;
        if (grant_cycles[camera].size() == 0) begin
          fail("retire without a grant");
        end else begin
          span = int'(cycle - grant_cycles[camera].pop_front()) + 1;
          if (span < span_min) span_min = span;
          if (span > span_max) span_max = span;
        end
        if (inflight[camera] == 0) begin
          fail($sformatf("camera %0d: retire with no pair in flight", camera));
        end else begin
          inflight[camera]--;
        end
        if (slot_flight[camera][retire_slot[camera]] == 0) begin
          fail($sformatf("camera %0d: retire of slot %0d with none in flight", camera, retire_slot[camera]));
        end else begin
          slot_flight[camera][retire_slot[camera]]--;
        end
      end
    end

    // Flush done
    if (flush_done) begin
      if (!pending[flush_done_camera]) begin
        fail("flush done for a camera with no flush pending");
      end
      pending[flush_done_camera] = 1'b0;
    end

    // Band beats
    if (out_valid && out_ready) begin
      check_beat();
    end
  end

  // Check one beat leaving on out_*
  task automatic check_beat();
    if (!in_band) begin
      if (expected.size() == 0) begin
        fail($sformatf("beat %h with no band expected", out_data));
        return;
      end
      if (out_last) begin
        fail("out_last on a header");
      end
      if (out_data[2:0] != 3'(expected[0].camera) || out_data[7:3] != 5'd0 || out_data[127:48] != '0) begin
        fail($sformatf("header %h: camera %0d expected", out_data[47:0], expected[0].camera));
      end
      if (out_data[15:8] != 8'(expected[0].number)) begin
        fail($sformatf("header band number %0d, %0d expected", out_data[15:8], expected[0].number));
      end
      if (out_data[31:16] != 16'(expected[0].written)) begin
        fail($sformatf("header written count %0d, %0d expected", out_data[31:16], expected[0].written));
      end
      if (out_data[47:32] != {8'hD0, 5'd0, 3'(expected[0].camera)}) begin
        fail($sformatf("header drops %h", out_data[47:32]));
      end
      in_band = 1'b1;
      beat_index = 0;
      header_cycle = cycle;
    end else begin
      for (int n = 0; n < 8; n++) begin
        logic [15:0] depth;
        depth = out_data[16*n +: 16];
        if (depth != expected[0].cells[8*beat_index + n]) begin
          fail($sformatf("camera %0d band %0d grid_cell %0d: %h, %h expected", expected[0].camera, expected[0].number,
                         8*beat_index + n, depth, expected[0].cells[8*beat_index + n]));
        end
      end
      if (out_last != (beat_index == 127)) begin
        fail($sformatf("out_last %0d on data beat %0d", out_last, beat_index));
      end
      beat_index++;
      if (beat_index == 128) begin
        int span;
        span = int'(cycle - header_cycle) + 1;
        if (span < band_time_min) band_time_min = span;
        if (span > band_time_max) band_time_max = span;
        in_band = 1'b0;
        bands_seen++;
        void'(expected.pop_front());
      end
    end
  endtask

  // Check the handshake rules of out_* at every edge
  logic         held_valid;
  logic [128:0] held_beat;

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !out_valid) begin
        fail("out_valid dropped before the transfer");
      end
      if (held_valid && out_valid && {out_last, out_data} != held_beat) begin
        fail("out_data changed before the transfer");
      end
      held_valid <= out_valid && !out_ready;
      held_beat <= {out_last, out_data};
    end
  end

  // Random traffic on one camera, with hot words in both banks
  task automatic random_traffic(int camera, int pairs, int band_pairs, int hot_percent, int gap_max);
    int hot [6];
    int sent;
    for (int index = 0; index < 6; index++) begin
      hot[index] = $urandom_range(CELLS - 1);
    end
    hot[1] = hot[0] ^ 4;
    hot[2] = hot[0] ^ 1;
    sent = 0;
    while (sent < pairs) begin
      int lane;
      int grid_cell;
      lane = $urandom_range(LANES - 1);
      if (lane_size[lane] < 3) begin
        if ($urandom_range(99) < hot_percent) begin
          grid_cell = hot[$urandom_range(5)];
        end else begin
          grid_cell = $urandom_range(CELLS - 1);
        end
        send(lane, camera, grid_cell, 16'($urandom_range(16'hFFFE)), 1'($urandom_range(1)), $urandom_range(gap_max));
        sent++;
        if (sent % band_pairs == 0) begin
          close(camera);
          wait_camera(camera);
        end
      end else begin
        wait_cycles(1);
      end
    end
    close(camera);
    wait_camera(camera);
  endtask

  // Updates granted two cycles apart to one word, the first Murphi counterexample
  task automatic forward_cases();
    $display("depth_tb: one lane, two cells of one word back to back");
    send(0, 0, 64, 16'h0100, 1'b0, 0);
    send(0, 0, 65, 16'h0200, 1'b1, 0);
    wait_all();
    close(0);
    wait_camera(0);

    $display("depth_tb: same word at g and g+2, another word of its bank at g+1");
    send(0, 0, 200, 16'h0300, 1'b0, 0);
    send(1, 0, 216, 16'h0301, 1'b0, 0);
    send(2, 0, 201, 16'h0302, 1'b1, 0);
    wait_all();
    close(0);
    wait_camera(0);

    $display("depth_tb: three lanes on one word, then a larger depth that must not win");
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, 0, 300 + lane, 16'h0010 + 16'(lane), 1'b0, 0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, 0, 300 + lane, 16'h0400, 1'b1, 0);
    end
    wait_all();
    close(0);
    wait_camera(0);

    $display("depth_tb: both banks of one address in turn");
    for (int index = 0; index < 12; index++) begin
      send(index % LANES, 0, 8 * 20 + (index % 8), 16'h0500 - 16'(index), 1'(index), 0);
    end
    wait_all();
    close(0);
    wait_camera(0);
  endtask

  // A closure with an update still in a request register, the second counterexample
  task automatic closure_cases();
    $display("depth_tb: close with an update waiting in its request register");
    ready_percent = 30;
    send(0, 2, 77, 16'h0700, 1'b0, 0);
    close(2);
    wait_camera(2);
    send(0, 2, 77, 16'h0600, 1'b1, 0);
    send(1, 2, 78, 16'h0601, 1'b1, 0);
    close(2);
    wait_camera(2);

    $display("depth_tb: a second closure waits for the first flush");
    send(1, 5, 900, 16'h0800, 1'b0, 3);
    close(5);
    wait_camera(5);
    close(5);
    wait_camera(5);
    ready_percent = 100;
  endtask

  // Run the selected test
  string test_name;

  initial begin
    int seed;
    int unsigned clear_cycles;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ready_percent = 100;
    span_min = 1000;
    span_max = 0;
    band_time_min = 100000;
    band_time_max = 0;
    for (int camera = 0; camera < 8; camera++) begin
      for (int grid_cell = 0; grid_cell < CELLS; grid_cell++) begin
        golden[camera][grid_cell] = DEPTH_EMPTY;
      end
    end
    $display("depth_tb: test %s, seed %0d, %0d lanes", test_name, seed, LANES);

    rst = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst = 1'b0;

    // Bank clear
    clear_cycles = 0;
    while (clear_done != 8'hFF && clear_cycles < 1000) begin
      @(negedge clk);
      clear_cycles++;
    end
    $display("depth_tb: bank clear done after %0d cycles", clear_cycles);
    if (clear_cycles != 128) begin
      fail($sformatf("bank clear took %0d cycles, 128 expected", clear_cycles));
    end

    case (test_name)
      "random": begin
        random_traffic(0, 20000, 700, 40, 2);
      end
      "backpressure": begin
        ready_percent = 35;
        random_traffic(0, 6000, 400, 40, 1);
        ready_percent = 100;
      end
      "band_time": begin
        close(0);
        wait_camera(0);
        random_traffic(0, 300, 300, 20, 3);
        for (int camera = 0; camera < 8; camera++) begin
          close(camera);
        end
        for (int camera = 0; camera < 8; camera++) begin
          wait_camera(camera);
        end
      end
      "directed": begin
        forward_cases();
        closure_cases();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    wait_all();

    $display("depth_tb: %0d updates, %0d bands, loop span %0d to %0d cycles, band time %0d to %0d cycles",
             update_total, bands_seen, span_min, span_max, band_time_min, band_time_max);
    $display("depth_tb: bank models counted %0d update writes, largest span %0d",
             ldp_bench_pkg::zbuf_update_writes, ldp_bench_pkg::zbuf_max_loop_span);

    if (ldp_bench_pkg::zbuf_update_writes != update_total) begin
      fail("bank models counted a different number of update writes");
    end
    if (update_total != 0 && (span_min != 4 || span_max != 4 || ldp_bench_pkg::zbuf_max_loop_span != 4)) begin
      fail("grant to write is not four cycles in every case");
    end
    if (bands_seen != 0 && band_time_min < 257) begin
      fail($sformatf("a band took %0d cycles, at least 257 expected", band_time_min));
    end
    for (int camera = 0; camera < 8; camera++) begin
      if (inflight[camera] != 0) begin
        fail($sformatf("camera %0d: %0d pairs never retired", camera, inflight[camera]));
      end
    end

    if (errors == 0) begin
      $display("PASS depth_tb %s", test_name);
    end else begin
      $display("FAIL depth_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL depth_tb: time limit");
    $finish;
  end

endmodule
