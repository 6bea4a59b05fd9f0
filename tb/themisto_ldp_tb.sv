// Themisto-LDP top-level testbench

`timescale 1ns/1ps

module themisto_ldp_tb;

  import ldp_pkg::*;

`ifdef LDP_BENCH_LANES
  localparam int LANES = `LDP_BENCH_LANES;
`else
  localparam int LANES = 3;
`endif

  localparam real INGEST_PERIOD_NS = 2.5;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_INGEST_CYCLES = 8;
  localparam int BAND_BEATS = 129;
  localparam int BAND_CYCLES_MIN = 257;
  localparam int BAND_CYCLES_MAX = 273;
  localparam int CLEAR_CYCLES = 128;
  localparam int CLEAR_LIMIT_CYCLES = 200;
  localparam int LOOP_CYCLES = 4;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int ERROR_LIMIT = 20;
  localparam real PAIRS_GOAL = 46.875;

  // Window of the throughput measurement, in core cycles
  localparam int FILL_CYCLES = 1024;
  localparam int OBSERVE_CYCLES = 256;
  localparam int WINDOW_CYCLES = 64 * 192;
  localparam int STALL_START = 64;
  localparam int DRY_CYCLES = 256;
  localparam int WINDOW_COLUMNS_MIN = 8;
  localparam int RATE_WINDOW_CYCLES = 150000;
  localparam int RATE_MARGIN_CYCLES = 8192;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_NEVER} ready_mode_t;
  typedef enum int {RESET_CORE, RESET_INGEST, RESET_BOTH} reset_kind_t;
  typedef enum int {
    MEASURE_OFF, MEASURE_WAIT, MEASURE_FILL, MEASURE_OBSERVE, MEASURE_ALIGN, MEASURE_WINDOW, MEASURE_DONE
  } measure_state_t;

  class bench_case;
    string name;
    logic [131:0] beats[$];
    logic [128:0] outs[$];
    longint meta[string];
  endclass

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  real core_period = 1.25;
  real ingest_phase = 0.3;
  longint cycle_limit = 1000000;

  // Clocks and reset pins
  logic clk_core = 1'b0;
  logic clk_ingest = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ingest_n = 1'b0;
  real core_rise_ns = -1.0;
  real ingest_rise_ns = -1.0;

  // Design ports
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_ready = 1'b0;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;
  logic         status_busy;
  logic         status_error;
  logic         status_fallback;
  logic         status_drop;
  logic [15:0]  status_point_drops;

  // Sign-off builds the block as it is taped out, with no parameter set, so another lane count
  // is built only when LDP_BENCH_LANES is defined
`ifdef LDP_BENCH_LANES
  themisto_ldp #(
    .LANES (LANES)
  ) dut (
`else
  themisto_ldp dut (
`endif
    .clk_core           (clk_core),
    .clk_ingest         (clk_ingest),
    .rst_core_n         (rst_core_n),
    .rst_ingest_n       (rst_ingest_n),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_ready          (out_ready),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .status_busy        (status_busy),
    .status_error       (status_error),
    .status_fallback    (status_fallback),
    .status_drop        (status_drop),
    .status_point_drops (status_point_drops)
  );

  // Error reporting
  int error_count = 0;
  int band_spans = 0;
  int band_span_min = 0;
  int band_span_max = 0;
  longint core_cycle = 0;
  longint ingest_cycle = 0;

  task automatic finish_run();
    if (band_spans != 0)
      $display("themisto_ldp_tb: %0d bands timed with out_ready high, %0d to %0d cycles from header to out_last",
               band_spans, band_span_min, band_span_max);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("themisto_ldp_tb: %s passed after %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // Random numbers, one generator per process
  int unsigned control_state = 32'h1234_5678;
  int unsigned source_state = 32'h8765_4321;
  int unsigned sink_state = 32'h0bad_cafe;

  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned control_random(int unsigned range);
    control_state = step_random(control_state);
    return control_state % range;
  endfunction

  // Case files
  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  function automatic int parse_hex(string line, output logic [131:0] value);
    int digits;
    value = '0;
    digits = 0;
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      int nibble;
      character = line[i];
      if (character == "/" || character == "#") break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r" || character == "_") continue;
      nibble = hex_digit(character);
      if (nibble < 0) return -1;
      value = {value[127:0], nibble[3:0]};
      digits++;
    end
    return digits;
  endfunction

  function automatic bench_case load_case(string name);
    bench_case loaded;
    string path;
    string line;
    int file;
    int digits;
    int number;
    logic [131:0] value;

    loaded = new();
    loaded.name = name;

    path = {case_folder, "/", name, ".in.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return loaded;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      digits = parse_hex(line, value);
      if (digits == 33) loaded.beats.push_back(value);
      else if (digits != 0) fail($sformatf("%s line %0d: %0d hex digits, not 33", path, number, digits));
    end
    $fclose(file);

    path = {case_folder, "/", name, ".out.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return loaded;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      digits = parse_hex(line, value);
      if (digits == 33 && value[131:129] == 3'd0) loaded.outs.push_back(value[128:0]);
      else if (digits != 0) fail($sformatf("%s line %0d: not a 33-digit output beat", path, number));
    end
    $fclose(file);

    path = {case_folder, "/", name, ".meta"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return loaded;
    end
    while ($fgets(line, file) > 0) begin
      string key;
      longint meta_value;
      if (line.len() == 0 || line[0] == "#" || line[0] == "/") continue;
      if ($sscanf(line, "%s %d", key, meta_value) == 2) loaded.meta[key] = meta_value;
    end
    $fclose(file);

    if (loaded.meta.exists("beats") && loaded.meta["beats"] != loaded.beats.size())
      fail($sformatf("%s: %0d beats read, the meta file gives %0d", name, loaded.beats.size(), loaded.meta["beats"]));
    if (loaded.meta.exists("out_beats") && loaded.meta["out_beats"] != loaded.outs.size())
      fail($sformatf("%s: %0d output beats read, the meta file gives %0d", name, loaded.outs.size(), loaded.meta["out_beats"]));
    $display("themisto_ldp_tb: loaded %s, %0d beats in, %0d beats out", name, loaded.beats.size(), loaded.outs.size());
    return loaded;
  endfunction

  // Beat fields
  function automatic logic [2:0] beat_type(logic [127:0] beat);
    return beat[BEAT_TYPE_HI:BEAT_TYPE_LO];
  endfunction

  function automatic logic [3:0] beat_index(logic [127:0] beat);
    return beat[BEAT_INDEX_HI:BEAT_INDEX_LO];
  endfunction

  function automatic logic [127:0] make_beat(logic start, logic [2:0] kind, logic [3:0] index, logic [119:0] body);
    return {start, kind, index, body};
  endfunction

  function automatic logic [127:0] imu_beat(int index, logic [31:0] time_stamp);
    logic [119:0] body;
    body = '0;
    if (index == 0) begin
      body[31:0] = time_stamp;
      body[63:32] = 32'h3F80_0000;
    end
    return make_beat(index == 0, TYPE_IMU, index[3:0], body);
  endfunction

  function automatic logic [127:0] point_beat(int number);
    logic [119:0] body;
    body = '0;
    body[31:0] = 32'h3F80_0000 + number;
    body[63:32] = 32'h4000_0000;
    body[95:64] = 32'h4120_0000;
    return make_beat(1'b1, TYPE_POINT, 4'd0, body);
  endfunction

  function automatic logic [127:0] column_beat(int column, logic [31:0] time_stamp = 32'd1000);
    logic [119:0] body;
    body = '0;
    body[15:0] = column;
    body[63:32] = time_stamp;
    return make_beat(1'b1, TYPE_COLUMN, 4'd0, body);
  endfunction

  function automatic logic [127:0] flush_beat();
    return make_beat(1'b1, TYPE_FLUSH, 4'd0, '0);
  endfunction

  // Bench filler: a START beat of unknown type, dropped whole by the decoder
  function automatic logic [127:0] junk_beat(int number);
    logic [119:0] body;
    body = '0;
    body[31:0] = number;
    return make_beat(1'b1, 3'd7, 4'd0, body);
  endfunction

  // Source on clk_ingest
  logic [131:0] source_queue[$];
  bit           source_pause = 1'b0;
  bit           source_jitter = 1'b0;
  int           source_clear_requests = 0;
  int           source_clear_done = 0;
  bit           source_head_loaded = 1'b0;
  int           source_idle_left = 0;
  int           beats_accepted = 0;
  int           columns_accepted = 0;
  int           points_accepted = 0;
  int           points_at_ready_rise = 0;
  longint       last_accept_ingest_cycle = 0;
  logic         in_ready_before = 1'b0;

  function automatic bit source_empty();
    return source_queue.size() == 0 && !in_valid;
  endfunction

  always @(posedge clk_ingest) begin
    bit taken;
    ingest_cycle <= ingest_cycle + 1;
    taken = in_valid && in_ready;
    if (in_ready && !in_ready_before) points_at_ready_rise <= points_accepted;
    in_ready_before <= in_ready;

    if (taken) begin
      beats_accepted <= beats_accepted + 1;
      last_accept_ingest_cycle <= ingest_cycle;
      if (in_data[BEAT_START] && beat_type(in_data) == TYPE_COLUMN) columns_accepted <= columns_accepted + 1;
      if (in_data[BEAT_START] && beat_type(in_data) == TYPE_POINT) points_accepted <= points_accepted + 1;
    end

    if (source_clear_requests != source_clear_done) begin
      source_queue.delete();
      source_head_loaded = 1'b0;
      in_valid <= 1'b0;
      source_clear_done <= source_clear_requests;
    end else if (taken || !in_valid) begin
      if (source_queue.size() != 0 && !source_pause) begin
        if (!source_head_loaded) begin
          source_idle_left = source_queue[0][131:128];
          source_head_loaded = 1'b1;
        end
        if (source_idle_left != 0) begin
          source_idle_left--;
          in_valid <= 1'b0;
        end else begin
          in_valid <= 1'b1;
          in_data <= source_queue[0][127:0];
          void'(source_queue.pop_front());
          source_head_loaded = 1'b0;
        end
      end else begin
        in_valid <= 1'b0;
      end
    end else if (source_jitter) begin
      // Withdraw an offered beat now and then, which the interface allows
      source_state = step_random(source_state);
      if (source_state % 8 == 0) begin
        in_valid <= 1'b0;
        source_queue.push_front({4'd0, in_data});
        source_head_loaded = 1'b0;
      end
    end
  end

  task automatic push_beat(logic [127:0] beat, int idle = 0);
    source_queue.push_back({idle[3:0], beat});
  endtask

  task automatic push_case_beats(bench_case source, int first = 0, int count = -1);
    int last;
    last = count < 0 ? source.beats.size() : first + count;
    for (int i = first; i < last; i++) source_queue.push_back(source.beats[i]);
  endtask

  task automatic clear_source();
    source_clear_requests++;
    while (source_clear_done != source_clear_requests) @(posedge clk_ingest);
  endtask

  task automatic wait_source_empty(string what);
    longint start;
    start = core_cycle;
    while (!source_empty()) begin
      @(posedge clk_core);
      if (core_cycle - start > 200000) begin
        fail($sformatf("%s: %0d beats still unsent after 200000 cycles", what, source_queue.size()));
        return;
      end
    end
  endtask

  // Reset pins and what they must do to in_ready
  int     ingest_fall_count = 0;
  int     core_fall_count = 0;
  int     core_rise_count = 0;
  real    core_release_ns = -1.0;
  bit     core_clear_pending = 1'b0;
  int     ingest_fall_seen = 0;
  int     core_fall_seen_ingest = 0;
  int     ingest_edges_after_release = 3;
  int     core_reset_transfers = 0;
  bit     late_ready_reported = 1'b0;

  always @(negedge rst_ingest_n) ingest_fall_count++;

  always @(negedge rst_core_n) begin
    core_fall_count++;
    core_clear_pending = 1'b1;
  end

  always @(posedge rst_core_n) begin
    core_rise_count++;
    core_release_ns = $realtime;
    late_ready_reported = 1'b0;
  end

  always @(posedge clk_ingest) begin
    if (!rst_ingest_n || ingest_fall_count != ingest_fall_seen) begin
      if (in_ready) fail("in_ready high at an ingest edge after rst_ingest_n fell");
      ingest_fall_seen <= ingest_fall_count;
      ingest_edges_after_release <= 0;
    end else if (ingest_edges_after_release < 3) begin
      if (in_ready) fail("in_ready rose before the ingest reset synchronizer and the logic behind it were released");
      ingest_edges_after_release <= ingest_edges_after_release + 1;
    end

    if (!rst_core_n || core_fall_count != core_fall_seen_ingest) begin
      if (in_ready && in_valid) begin
        fail("in_ready high at an ingest edge after rst_core_n fell, beat taken");
        core_reset_transfers++;
      end else if (in_ready) begin
        fail("in_ready high at an ingest edge after rst_core_n fell");
      end
      core_fall_seen_ingest <= core_fall_count;
    end else if (core_clear_pending) begin
      if (in_ready) begin
        if ($realtime < core_release_ns + CLEAR_CYCLES * core_period) begin
          fail($sformatf("in_ready rose %0.2f ns after rst_core_n rose, before a bank clear of %0d cycles could end",
                         $realtime - core_release_ns, CLEAR_CYCLES));
          if (in_valid) core_reset_transfers++;
        end
        core_clear_pending = 1'b0;
      end else if (rst_ingest_n && !late_ready_reported &&
                   $realtime > core_release_ns + CLEAR_LIMIT_CYCLES * core_period + 4 * INGEST_PERIOD_NS) begin
        fail($sformatf("in_ready still low %0d core cycles after rst_core_n rose", CLEAR_LIMIT_CYCLES));
        late_ready_reported = 1'b1;
      end
    end
  end

  // in_ready may change only on an ingest edge, or fall while a reset pin is low
  always @(in_ready) begin
    if (ingest_rise_ns >= 0.0 && $realtime != ingest_rise_ns && !(in_ready == 1'b0 && (rst_ingest_n == 1'b0 || rst_core_n == 1'b0)))
      fail($sformatf("in_ready changed to %0b at %0.3f ns, between ingest edges", in_ready, $realtime));
  end

  // Sink on clk_core
  logic [128:0] expect_queue[$];
  ready_mode_t  ready_mode = READY_ALWAYS;
  int           ready_low_left = 0;
  string        sink_label = "";
  int           sink_beats = 0;
  int           band_beat = 0;
  int           bands_received = 0;
  int           header_drops = 0;
  longint       band_header_cycle = 0;
  bit           band_ready_held = 1'b1;
  int           mismatches = 0;
  bit           hold_pending = 1'b0;
  logic [128:0] hold_value = '0;
  int           core_fall_seen_core = 0;
  int           core_edges_after_fall = 0;
  longint       core_release_cycle = -1;
  int           core_rise_seen = 0;
  longint       last_progress_cycle = 0;
  int           accepted_seen = 0;
  int unsigned  writes_progress = 0;
  bit           progress_hold = 1'b0;

  function automatic logic next_ready();
    sink_state = step_random(sink_state);
    case (ready_mode)
      READY_RANDOM: return sink_state % 4 != 0;
      READY_BURSTS: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          return 1'b0;
        end
        if (sink_state % 32 == 0) ready_low_left = 1 + (sink_state >> 8) % 40;
        return 1'b1;
      end
      READY_NEVER: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void receive_beat(logic [128:0] beat);
    logic [128:0] expected;

    // Band structure, from the interface alone
    if (band_beat == 0) begin
      band_header_cycle = core_cycle;
      header_drops += int'(beat[47:32]);
      if (beat[127:48] != '0) fail($sformatf("%s: band header with bits [127:48] set: %h", sink_label, beat[127:0]));
    end
    if (beat[128] != (band_beat == BAND_BEATS - 1))
      fail($sformatf("%s: out_last is %0b on beat %0d of band %0d", sink_label, beat[128], band_beat, bands_received));

    if (expect_queue.size() == 0) begin
      fail($sformatf("%s: unexpected output beat %0d (band beat %0d): %0b %h", sink_label, sink_beats, band_beat,
                     beat[128], beat[127:0]));
    end else begin
      expected = expect_queue.pop_front();
      if (beat !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: output beat %0d (band %0d, beat %0d) expected %0b %h, got %0b %h", sink_label, sink_beats,
                         bands_received, band_beat, expected[128], expected[127:0], beat[128], beat[127:0]));
        else
          error_count++;
      end
    end
    sink_beats++;

    if (beat[128] || band_beat == BAND_BEATS - 1) begin
      int span;
      span = int'(core_cycle - band_header_cycle) + 1;
      if (band_ready_held) begin
        if (span < BAND_CYCLES_MIN || span > BAND_CYCLES_MAX)
          fail($sformatf("%s: band %0d took %0d cycles from header to out_last with out_ready high, not %0d to %0d",
                         sink_label, bands_received, span, BAND_CYCLES_MIN, BAND_CYCLES_MAX));
        band_span_min = band_spans == 0 || span < band_span_min ? span : band_span_min;
        band_span_max = span > band_span_max ? span : band_span_max;
        band_spans++;
      end
      bands_received++;
      band_beat = 0;
      band_ready_held = 1'b1;
    end else begin
      band_beat++;
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, cycle_limit));
      finish_run();
    end

    if (!rst_core_n || core_fall_count != core_fall_seen_core) begin
      int edge_number;
      edge_number = core_fall_count != core_fall_seen_core ? 1 : core_edges_after_fall + 1;
      if (edge_number >= 2) begin
        if (out_valid) fail("out_valid high during core reset");
        if (status_error || status_fallback || status_drop || status_point_drops != 16'd0)
          fail($sformatf("status not cleared by core reset: error %0b fallback %0b drop %0b point drops %0d",
                         status_error, status_fallback, status_drop, status_point_drops));
      end
      core_fall_seen_core <= core_fall_count;
      core_edges_after_fall <= edge_number;
      expect_queue.delete();
      band_beat = 0;
      band_ready_held = 1'b1;
      hold_pending <= 1'b0;
      last_progress_cycle <= core_cycle;
    end else begin
      if (core_rise_count != core_rise_seen) begin
        core_rise_seen <= core_rise_count;
        core_release_cycle <= core_cycle;
      end
      if (core_clear_pending && out_valid) fail("out_valid high before the bank clear after core reset ended");
      if (core_release_cycle >= 0 && core_cycle == core_release_cycle + 64 && !status_busy)
        fail("status_busy low during the bank clear after core reset");
      if (out_valid && !status_busy) fail("status_busy low while a band beat is offered");

      // Valid/ready rule on the band stream
      if (hold_pending && !(out_valid && {out_last, out_data} == hold_value))
        fail($sformatf("%s: band beat changed or withdrawn before its transfer: held %0b %h, now valid %0b %0b %h",
                       sink_label, hold_value[128], hold_value[127:0], out_valid, out_last, out_data));
      hold_pending <= out_valid && !out_ready;
      hold_value <= {out_last, out_data};

      if (out_valid && !out_ready) band_ready_held = 1'b0;
      if (out_valid && out_ready) begin
        receive_beat({out_last, out_data});
        last_progress_cycle <= core_cycle;
      end
    end

    // Progress watchdog
    if (beats_accepted != accepted_seen || writes_seen != writes_progress) begin
      accepted_seen <= beats_accepted;
      writes_progress <= writes_seen;
      last_progress_cycle <= core_cycle;
    end else if (source_empty() && expect_queue.size() == 0 || source_pause || progress_hold) begin
      last_progress_cycle <= core_cycle;
    end else if (core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d beats unsent, %0d band beats expected, in_valid %0b, in_ready %0b, out_valid %0b, out_ready %0b, status_busy %0b",
                     PROGRESS_LIMIT, source_queue.size(), expect_queue.size(), in_valid, in_ready, out_valid, out_ready, status_busy));
      finish_run();
    end

    out_ready <= next_ready();
  end

  // Depth writes seen by the bank models, sampled between core edges
  int unsigned writes_seen = 0;

  always @(negedge clk_core) writes_seen <= ldp_bench_pkg::zbuf_update_writes;

  // Throughput window
  measure_state_t measure_state = MEASURE_OFF;
  bit             stall_test = 1'b0;
  longint         measure_anchor = 0;
  longint         window_start = 0;
  longint         window_cycles = WINDOW_CYCLES;
  real            window_start_ns = 0.0;
  real            window_end_ns = 0.0;
  int unsigned    window_writes_start = 0;
  int unsigned    window_writes = 0;
  int             window_columns_start = 0;
  int             window_columns = 0;
  int             window_sources_left = 0;
  int             window_phase = 0;
  bit [63:0]      write_phases = '0;
  int unsigned    writes_before = 0;
  int unsigned    measure_base = 0;
  longint         last_write_cycle = 0;
  longint         stall_begin = -1;
  longint         stall_end = -1;

  function automatic int quiet_phase(bit [63:0] busy);
    int best_start;
    int best_length;
    best_start = 0;
    best_length = 0;
    for (int start = 0; start < 64; start++) begin
      int length;
      length = 0;
      while (length < 64 && !busy[(start + length) % 64]) length++;
      if (length > best_length) begin
        best_length = length;
        best_start = start;
      end
    end
    return (best_start + best_length / 2) % 64;
  endfunction

  always @(negedge clk_core) begin
    int unsigned writes_now;
    writes_now = ldp_bench_pkg::zbuf_update_writes;
    if (writes_now != writes_before) last_write_cycle <= core_cycle;

    case (measure_state)
      MEASURE_WAIT: begin
        if (writes_now != measure_base) begin
          measure_anchor <= core_cycle;
          measure_state <= MEASURE_FILL;
        end
      end
      MEASURE_FILL: begin
        if (core_cycle >= measure_anchor + FILL_CYCLES) begin
          write_phases <= '0;
          measure_state <= MEASURE_OBSERVE;
        end
      end
      MEASURE_OBSERVE: begin
        if (writes_now != writes_before) write_phases[(core_cycle - measure_anchor) % 64] <= 1'b1;
        if (core_cycle >= measure_anchor + FILL_CYCLES + OBSERVE_CYCLES) begin
          window_phase <= quiet_phase(write_phases);
          measure_state <= MEASURE_ALIGN;
        end
      end
      MEASURE_ALIGN: begin
        if ((core_cycle - measure_anchor) % 64 == window_phase) begin
          window_start <= core_cycle;
          window_start_ns <= $realtime;
          window_writes_start <= writes_now;
          window_columns_start <= columns_accepted;
          measure_state <= MEASURE_WINDOW;
        end
      end
      MEASURE_WINDOW: begin
        if (stall_test && stall_begin < 0 && core_cycle == window_start + STALL_START) begin
          source_pause <= 1'b1;
          stall_begin <= core_cycle;
        end
        if (stall_test && source_pause && core_cycle - last_write_cycle > DRY_CYCLES) begin
          source_pause <= 1'b0;
          stall_end <= core_cycle;
        end
        if (core_cycle == window_start + window_cycles) begin
          window_end_ns <= $realtime;
          window_writes <= writes_now - window_writes_start;
          window_columns <= columns_accepted - window_columns_start;
          window_sources_left <= source_queue.size();
          measure_state <= MEASURE_DONE;
        end
      end
      default: ;
    endcase
    writes_before <= writes_now;
  end

  // Controller helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Move off every clock edge, so that a pin never changes with a clock
  task automatic move_off_edges();
    real half_core;
    real half_ingest;
    real core_offset;
    real ingest_offset;
    half_core = core_period / 2.0;
    half_ingest = INGEST_PERIOD_NS / 2.0;
    forever begin
      core_offset = $realtime - half_core * $floor($realtime / half_core);
      ingest_offset = ($realtime - ingest_phase) - half_ingest * $floor(($realtime - ingest_phase) / half_ingest);
      if (core_offset > 0.05 && core_offset < half_core - 0.05 && ingest_offset > 0.05 && ingest_offset < half_ingest - 0.05)
        break;
      #0.1;
    end
  endtask

  function automatic real reset_minimum_ns();
    real core_ns;
    real ingest_ns;
    core_ns = RESET_CORE_CYCLES * core_period;
    ingest_ns = RESET_INGEST_CYCLES * INGEST_PERIOD_NS;
    return core_ns > ingest_ns ? core_ns : ingest_ns;
  endfunction

  function automatic real reset_random_ns();
    return reset_minimum_ns() + 0.1 * control_random(400);
  endfunction

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_INGEST: return "ingest";
      default: return "both";
    endcase
  endfunction

  // Band numbers of each camera since core reset
  int band_number[8];

  task automatic assert_reset(reset_kind_t kind);
    move_off_edges();
    if (kind != RESET_INGEST) rst_core_n = 1'b0;
    if (kind != RESET_CORE) rst_ingest_n = 1'b0;
    if (kind != RESET_INGEST) for (int camera = 0; camera < 8; camera++) band_number[camera] = 0;
  endtask

  task automatic release_reset();
    move_off_edges();
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
  endtask

  task automatic pulse_reset(reset_kind_t kind, real length_ns);
    assert_reset(kind);
    #(length_ns);
    release_reset();
  endtask

  task automatic wait_in_ready(string what);
    longint start;
    start = ingest_cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk_ingest);
      if (ingest_cycle - start > 2000) begin
        fail($sformatf("%s: in_ready still low after 2000 ingest cycles", what));
        return;
      end
    end
  endtask

  task automatic wait_outputs(string what);
    longint start;
    start = core_cycle;
    while (expect_queue.size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > 200000) begin
        fail($sformatf("%s: %0d band beats still missing", what, expect_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(string what);
    int quiet;
    longint start;
    quiet = 0;
    start = core_cycle;
    progress_hold = 1'b1;
    while (quiet < 32) begin
      @(posedge clk_core);
      quiet = status_busy ? 0 : quiet + 1;
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: status_busy still high 20000 cycles after the block went quiet", what));
        break;
      end
    end
    progress_hold = 1'b0;
  endtask

  task automatic check_status(string what, int error, int fallback, int drop, int point_drops);
    if (error >= 0 && status_error !== error[0])
      fail($sformatf("%s: status_error %0b, expected %0d", what, status_error, error));
    if (fallback >= 0 && status_fallback !== fallback[0])
      fail($sformatf("%s: status_fallback %0b, expected %0d", what, status_fallback, fallback));
    if (drop >= 0 && status_drop !== drop[0])
      fail($sformatf("%s: status_drop %0b, expected %0d", what, status_drop, drop));
    if (point_drops >= 0 && status_point_drops !== point_drops[15:0])
      fail($sformatf("%s: status_point_drops %0d, expected %0d", what, status_point_drops, point_drops));
  endtask

  task automatic check_point_drops(string what, int low, int high);
    if (status_point_drops < low || status_point_drops > high)
      fail($sformatf("%s: status_point_drops %0d, expected %0d to %0d", what, status_point_drops, low, high));
    if (status_drop !== (status_point_drops != 0))
      fail($sformatf("%s: status_drop %0b with %0d point drops", what, status_drop, status_point_drops));
  endtask

  function automatic int meta_value(bench_case source, string key);
    return source.meta.exists(key) ? int'(source.meta[key]) : -1;
  endfunction

  // Expected bands of a FLUSH while no pair has been written: eight empty bands
  task automatic expect_empty_bands(int drops_low = 0);
    for (int camera = 0; camera < 8; camera++) begin
      logic [127:0] header;
      header = '0;
      header[2:0] = camera;
      header[15:8] = band_number[camera];
      header[47:32] = camera < 2 ? drops_low : 0;
      expect_queue.push_back({1'b0, header});
      for (int address = 0; address < 128; address++) expect_queue.push_back({address == 127, {128{1'b1}}});
      band_number[camera]++;
    end
  endtask

  int unsigned case_writes_base = 0;

  function automatic void start_label(string label);
    case_writes_base = ldp_bench_pkg::zbuf_update_writes;
    sink_label = label;
    sink_beats = 0;
    bands_received = 0;
    header_drops = 0;
    mismatches = 0;
  endfunction

  // Finish a case: every beat sent, every band beat seen, the block idle, the status as the model gives it
  task automatic finish_case(bench_case source, string label, int error_override = -1);
    wait_source_empty(label);
    wait_outputs(label);
    wait_quiet(label);
    check_status(label, error_override >= 0 ? error_override : meta_value(source, "status_error"),
                 meta_value(source, "status_fallback"), meta_value(source, "status_drop"),
                 meta_value(source, "status_point_drops"));
    if (meta_value(source, "pairs") >= 0 && ldp_bench_pkg::zbuf_update_writes - case_writes_base != meta_value(source, "pairs"))
      fail($sformatf("%s: the bank models saw %0d depth updates, the model writes %0d", label,
                     ldp_bench_pkg::zbuf_update_writes - case_writes_base, meta_value(source, "pairs")));
    $display("themisto_ldp_tb: %s: done at core cycle %0d, %0d band beats in %0d bands, %0d depth updates, %0d mismatches",
             label, core_cycle, sink_beats, bands_received, ldp_bench_pkg::zbuf_update_writes - case_writes_base, mismatches);
  endtask

  task automatic play_case(bench_case source, string label, int error_override = -1);
    start_label(label);
    $display("themisto_ldp_tb: %s: playing %s (%0d beats) at core cycle %0d", label, source.name, source.beats.size(), core_cycle);
    foreach (source.outs[i]) expect_queue.push_back(source.outs[i]);
    push_case_beats(source);
    finish_case(source, label, error_override);
  endtask

  // Core reset between cases, of random length
  task automatic fresh_start(string what);
    wait_quiet(what);
    pulse_reset(RESET_CORE, reset_random_ns());
    wait_in_ready(what);
  endtask

  // Sustained workload and its throughput window
  task automatic run_workload(string name, bit stall);
    bench_case workload;
    real pairs;
    workload = load_case(name);
    stall_test = stall;
    ready_mode = READY_ALWAYS;
    measure_base = ldp_bench_pkg::zbuf_update_writes;
    measure_state = MEASURE_WAIT;
    play_case(workload, stall ? "stall" : "workload");
    if (measure_state != MEASURE_DONE) begin
      fail($sformatf("%s: the throughput window did not complete (state %0d)", name, measure_state));
      return;
    end
    pairs = window_writes * 1000.0 / WINDOW_CYCLES;
    $display("themisto_ldp_tb: window of %0d cycles from core cycle %0d (phase %0d after the first write), %0d depth writes, %0d COLUMN beats taken, %0d beats left to send",
             WINDOW_CYCLES, window_start, window_phase, window_writes, window_columns, window_sources_left);
    if (window_sources_left == 0) fail("the input ran out before the throughput window ended");
    if (window_columns < WINDOW_COLUMNS_MIN)
      fail($sformatf("the throughput window spans %0d COLUMN beats, fewer than %0d", window_columns, WINDOW_COLUMNS_MIN));
    if (stall) begin
      $display("themisto_ldp_tb: input held from core cycle %0d to %0d", stall_begin, stall_end);
      $display("STALL pairs_per_kcycle %0.3f", pairs);
      if (stall_begin < 0 || stall_end < 0 || stall_end > window_start + WINDOW_CYCLES)
        fail("the input gap did not end inside the throughput window");
      if (pairs >= PAIRS_GOAL) fail($sformatf("a gap in the input left the throughput at %0.3f, not below %0.3f", pairs, PAIRS_GOAL));
    end else begin
      $display("FIGURE pairs_per_kcycle %0.3f", pairs);
      $display("FIGURE depth_loop_cycles %0d", ldp_bench_pkg::zbuf_max_loop_span);
      $display("FIGURE window_start_ns %0.3f", window_start_ns);
      $display("FIGURE window_end_ns %0.3f", window_end_ns);
      if (ldp_bench_pkg::zbuf_update_writes == measure_base) fail("the bank models counted no depth writes");
      if (ldp_bench_pkg::zbuf_max_loop_span != LOOP_CYCLES)
        fail($sformatf("depth loop spans %0d cycles from read to write, not %0d", ldp_bench_pkg::zbuf_max_loop_span, LOOP_CYCLES));
    end
  endtask

  // Binary32 of a positive integer below 2^24
  function automatic logic [31:0] float_bits(int value);
    int exponent;
    exponent = $clog2(value + 1) - 1;
    return {1'b0, 8'(127 + exponent), 23'(value << (23 - exponent))};
  endfunction

  // CALIB packet with P = [I | 0], so that a point (x, y, z) lands at pixel (x / z, y / z)
  task automatic push_unit_calib(int camera, int first, int last);
    logic [119:0] body;
    for (int index = 0; index < 6; index++) begin
      body = '0;
      case (index)
        0: begin
          body[2:0] = camera;
          body[31:16] = first;
          body[47:32] = last;
        end
        1: body[31:0] = float_bits(1);
        2: body[95:64] = float_bits(1);
        4: body[63:32] = float_bits(1);
        5: body[63:32] = 32'h3F00_0000;
        default: ;
      endcase
      push_beat(make_beat(index == 0, TYPE_CALIB, index[3:0], body));
    end
  endtask

  // Point at 2 m in front of camera 0, inside cell n of its grid
  function automatic logic [127:0] cell_point(int number);
    logic [119:0] body;
    body = '0;
    body[31:0] = float_bits(2 * (number % 64) + 1);
    body[63:32] = float_bits(2 * ((number / 64) % 16) + 1);
    body[95:64] = float_bits(2);
    return make_beat(1'b1, TYPE_POINT, 4'd0, body);
  endfunction

  // Sustained rate with one pair a point: camera 0 holds every column, cameras 1 to 7 only column
  // 0xFFFF, which no COLUMN beat names, so no band closes before the final FLUSH
  task automatic run_lane_rate(int column_points);
    logic [119:0] body;
    int points;
    int written;
    real goal;
    real pairs;
    ready_mode = READY_ALWAYS;
    start_label("lane_rate");
    $display("themisto_ldp_tb: lane_rate: %0d lanes, %0d points a column, window of %0d cycles", LANES, column_points,
             RATE_WINDOW_CYCLES);

    // Samples, calibrations and frames
    for (int sample = 0; sample < 4; sample++)
      for (int index = 0; index < 3; index++) push_beat(imu_beat(index, 32'(sample * 100000)));
    push_unit_calib(0, 0, 16'hFFFF);
    for (int camera = 1; camera < 8; camera++) push_unit_calib(camera, 16'hFFFF, 16'hFFFF);
    for (int camera = 0; camera < 8; camera++) begin
      body = '0;
      body[2:0] = camera;
      body[63:32] = 32'd1000;
      push_beat(make_beat(1'b1, TYPE_FRAME, 4'd0, body));
    end

    // Columns 50 ticks apart, enough for the window and the fill before it
    points = (FILL_CYCLES + OBSERVE_CYCLES + 64 + RATE_WINDOW_CYCLES + RATE_MARGIN_CYCLES) * LANES / 64;
    for (int point = 0; point < points; point++) begin
      if (point % column_points == 0) push_beat(column_beat(point / column_points, 32'(2000 + 50 * (point / column_points))));
      push_beat(cell_point(point));
    end

    // Measure over the window, with the FIFO kept full by the source
    window_cycles = RATE_WINDOW_CYCLES;
    measure_base = ldp_bench_pkg::zbuf_update_writes;
    measure_state = MEASURE_WAIT;
    wait (measure_state == MEASURE_DONE);
    @(posedge clk_core);
    goal = LANES * 1000.0 / ISSUE_INTERVAL;
    pairs = window_writes * 1000.0 / RATE_WINDOW_CYCLES;
    $display("themisto_ldp_tb: lane_rate: window from core cycle %0d (phase %0d), %0d depth writes, %0d COLUMN beats taken, %0d beats left to send",
             window_start, window_phase, window_writes, window_columns, window_sources_left);
    $display("RATE lanes %0d, %0d points a column: %0.3f pairs per 1,000 core cycles, goal %0.3f", LANES, column_points,
             pairs, goal);
    if (window_sources_left == 0) fail("lane_rate: the input ran out before the window ended");
    if (window_writes + 1.0 < goal * RATE_WINDOW_CYCLES / 1000.0)
      fail($sformatf("lane_rate: %0d pairs in %0d cycles, below %0.3f per 1,000 by more than one pair", window_writes,
                     RATE_WINDOW_CYCLES, goal));

    // Stop the source, then close the bands: camera 0 holds 2 m in every cell that a point reached
    clear_source();
    wait_quiet("lane_rate");
    check_status("lane_rate", 0, 0, 0, 0);
    written = ldp_bench_pkg::zbuf_update_writes - case_writes_base;
    push_beat(flush_beat());
    for (int camera = 0; camera < 8; camera++) begin
      logic [127:0] header;
      header = '0;
      header[2:0] = camera;
      if (camera == 0) header[31:16] = written > 16'hFFFF ? 16'hFFFF : 16'(written);
      expect_queue.push_back({1'b0, header});
      for (int address = 0; address < 128; address++) begin
        logic [127:0] data;
        for (int lane = 0; lane < 8; lane++)
          data[16 * lane +: 16] = camera == 0 && 8 * address + lane < written ? 16'h0200 : 16'hFFFF;
        expect_queue.push_back({address == 127, data});
      end
    end
    wait_source_empty("lane_rate");
    wait_outputs("lane_rate");
    wait_quiet("lane_rate");
    check_status("lane_rate", 0, 0, 0, 0);
    $display("themisto_ldp_tb: lane_rate: %0d depth updates in %0d bands, core cycle %0d", written, bands_received,
             core_cycle);
  endtask

  // status_drop must stay low while only frustum misses are sent
  bit drop_watch = 1'b0;

  always @(posedge clk_core) begin
    if (drop_watch && rst_core_n && status_drop === 1'b1) begin
      fail($sformatf("%s: status_drop set by frustum misses alone, after %0d depth updates and %0d bands", sink_label,
                     ldp_bench_pkg::zbuf_update_writes - case_writes_base, bands_received));
      drop_watch = 1'b0;
    end
  end

  task automatic check_header_drops(bench_case source, string what);
    if (header_drops == 0 || header_drops != meta_value(source, "pairs_dropped"))
      fail($sformatf("%s: %0d dropped pairs counted in the band headers, the model drops %0d", what, header_drops,
                     meta_value(source, "pairs_dropped")));
    $display("themisto_ldp_tb: %s: %0d dropped pairs counted in %0d band headers, status_drop %0b", what, header_drops,
             bands_received, status_drop);
  endtask

  // Frustum misses leave status_drop low, a pair of a camera that is not ready or a dropped point sets it
  task automatic run_status_drop();
    bench_case traffic;
    bench_case staged;
    int split;
    string what;

    // Ordinary traffic whose frustum misses only the band headers count
    traffic = load_case("full_fov");
    ready_mode = READY_RANDOM;
    drop_watch = 1'b1;
    play_case(traffic, "full_fov");
    drop_watch = 1'b0;
    check_header_drops(traffic, "full_fov");

    // Misses of camera 0 with the bit watched, then pairs of camera 1, which has no FRAME
    staged = load_case("not_ready");
    split = find_packet(staged, TYPE_COLUMN, 1);
    fresh_start("not_ready");
    start_label("not_ready");
    foreach (staged.outs[i]) expect_queue.push_back(staged.outs[i]);
    drop_watch = 1'b1;
    push_case_beats(staged, 0, split);
    wait_source_empty("not_ready, camera 0");
    wait_quiet("not_ready, camera 0");
    drop_watch = 1'b0;
    $display("themisto_ldp_tb: not_ready: status_drop %0b after the misses of camera 0, core cycle %0d", status_drop,
             core_cycle);
    push_case_beats(staged, split);
    finish_case(staged, "not_ready");
    check_header_drops(staged, "not_ready");

    // POINT beats before any COLUMN, dropped by the decoder
    what = "points before any COLUMN";
    fresh_start(what);
    start_label(what);
    for (int i = 0; i < 3; i++) push_beat(point_beat(i));
    wait_source_empty(what);
    wait_quiet(what);
    check_status(what, 0, 0, 1, 3);
    $display("themisto_ldp_tb: %s: status_drop %0b, %0d points counted", what, status_drop, status_point_drops);

    // A column with one held sample, whose points the transform drops before any pair is made
    what = "points of a column with one held sample";
    fresh_start(what);
    start_label(what);
    for (int index = 0; index < 3; index++) push_beat(imu_beat(index, 32'd1000));
    push_beat(column_beat(5, 32'd2000));
    for (int i = 0; i < 4; i++) push_beat(point_beat(i));
    push_beat(flush_beat());
    expect_empty_bands();
    wait_source_empty(what);
    wait_outputs(what);
    wait_quiet(what);
    check_status(what, 0, 0, 1, 4);
    $display("themisto_ldp_tb: %s: status_drop %0b, %0d points counted", what, status_drop, status_point_drops);
  endtask

  // Time stamps across 2^32, bands as the workload's
  task automatic run_wrap();
    bench_case sweep;
    bench_case workload;
    sweep = load_case("wrap");
    workload = load_case("workload");
    if (sweep.outs.size() != workload.outs.size()) fail("wrap and workload expect different numbers of band beats");
    else foreach (sweep.outs[i]) if (sweep.outs[i] !== workload.outs[i]) begin
      fail($sformatf("the expected band beat %0d of wrap differs from the workload's", i));
      break;
    end
    ready_mode = READY_RANDOM;
    play_case(sweep, "wrap");
  endtask

  // A short burst of points, then a reset in a chosen core cycle of its crossing
  task automatic transfer_reset(reset_kind_t kind, int offset, bit with_flush);
    string what;
    int counted_before;
    int points_before;
    int points_at_fall;
    int points_after;
    what = $sformatf("%s reset %0d core cycles into a crossing", kind_name(kind), offset);
    start_label(what);
    wait_quiet(what);
    counted_before = status_point_drops;
    points_before = points_accepted;

    for (int i = 0; i < 4; i++) push_beat(point_beat(i));
    wait (points_accepted != points_before);
    repeat (offset) @(posedge clk_core);
    assert_reset(kind);
    points_at_fall = points_accepted;
    #(reset_minimum_ns());
    release_reset();
    wait_in_ready(what);

    for (int i = 0; i < 6; i++) push_beat(point_beat(16 + i));
    if (with_flush) begin
      push_beat(flush_beat());
      expect_empty_bands();
    end
    wait_source_empty(what);
    wait_outputs(what);
    wait_quiet(what);

    points_after = points_accepted - points_at_ready_rise;
    if (kind == RESET_INGEST)
      check_point_drops(what, counted_before + points_after, counted_before + points_at_fall - points_before + points_after);
    else
      check_point_drops(what, points_after, points_after);
    check_status(what, 0, 0, -1, -1);
    $display("themisto_ldp_tb: %s: %0d points counted, core cycle %0d", what, status_point_drops, core_cycle);
  endtask

  // A stream of points with a reset pin falling at a given time after an ingest edge
  task automatic phase_reset(reset_kind_t kind, real delay_ns, bit with_flush);
    string what;
    int counted_before;
    int points_before;
    int points_at_fall;
    int points_after;
    what = $sformatf("%s reset %0.2f ns after an ingest edge", kind_name(kind), delay_ns);
    start_label(what);
    wait_quiet(what);
    counted_before = status_point_drops;
    points_before = points_accepted;

    for (int i = 0; i < 40; i++) push_beat(point_beat(i));
    wait (points_accepted >= points_before + 8);
    @(posedge clk_ingest);
    #(delay_ns);
    if (in_valid !== 1'b1) fail($sformatf("%s: the source was not offering a beat", what));
    assert_reset(kind);
    points_at_fall = points_accepted;
    #(reset_random_ns());
    release_reset();
    wait_in_ready(what);

    if (with_flush) begin
      push_beat(flush_beat());
      expect_empty_bands();
    end
    wait_source_empty(what);
    wait_outputs(what);
    wait_quiet(what);

    points_after = points_accepted - points_at_ready_rise;
    if (kind == RESET_INGEST)
      check_point_drops(what, counted_before + points_after, counted_before + points_at_fall - points_before + points_after);
    else
      check_point_drops(what, points_after, points_after);
    check_status(what, 0, 0, -1, -1);
    $display("themisto_ldp_tb: %s: %0d points counted, core cycle %0d", what, status_point_drops, core_cycle);
  endtask

  // rst_core_n alone, falling at an exact time after an ingest edge while POINT beats are offered
  task automatic core_phase_reset(real delay_ns, output int taken);
    string what;
    int transfers_before;
    int points_before;
    int points_after;
    real half_core;
    real core_offset;
    start_label("core reset sweep");
    wait_quiet("core reset sweep");
    points_before = points_accepted;

    for (int i = 0; i < 40; i++) push_beat(point_beat(i));
    wait (points_accepted >= points_before + 8);
    @(posedge clk_ingest);
    #(delay_ns);

    // Step off a core edge, since the pin would race it
    half_core = core_period / 2.0;
    core_offset = $realtime - half_core * $floor($realtime / half_core);
    if (core_offset < 0.01 || core_offset > half_core - 0.01) #0.02;
    what = $sformatf("core reset %0.3f ns after an ingest edge", $realtime - ingest_rise_ns);
    if (in_valid !== 1'b1 || in_ready !== 1'b1)
      fail($sformatf("%s: no beat offered to a ready port at the fall (in_valid %0b, in_ready %0b)", what, in_valid, in_ready));

    transfers_before = core_reset_transfers;
    rst_core_n = 1'b0;
    for (int camera = 0; camera < 8; camera++) band_number[camera] = 0;
    #(reset_minimum_ns());
    release_reset();
    wait_in_ready(what);
    taken = core_reset_transfers - transfers_before;
    if (taken != 0) fail($sformatf("%s: %0d beats taken after the fall", what, taken));

    wait_source_empty(what);
    wait_quiet(what);
    points_after = points_accepted - points_at_ready_rise;
    check_point_drops(what, points_after, points_after);
    check_status(what, 0, 0, -1, -1);
    $display("themisto_ldp_tb: %s: %0d beats taken after the fall, %0d points counted, core cycle %0d", what, taken,
             status_point_drops, core_cycle);
  endtask

  // A reset while a FLUSH streams its empty bands: a core reset cuts them, an ingest reset leaves them whole
  task automatic band_reset(reset_kind_t kind);
    string what;
    int counted_before;
    what = $sformatf("%s reset during a band", kind_name(kind));
    start_label(what);
    wait_quiet(what);
    counted_before = status_point_drops;
    ready_mode = READY_RANDOM;
    push_beat(flush_beat());
    expect_empty_bands();
    while (sink_beats < 200) @(posedge clk_core);
    pulse_reset(kind, reset_random_ns());
    wait_in_ready(what);
    if (kind != RESET_INGEST && expect_queue.size() != 0) fail($sformatf("%s: band beats still expected", what));
    wait_outputs(what);
    wait_quiet(what);
    check_point_drops(what, kind == RESET_INGEST ? counted_before : 0, kind == RESET_INGEST ? counted_before : 0);
    $display("themisto_ldp_tb: %s: %0d band beats taken, core cycle %0d", what, sink_beats, core_cycle);
  endtask

  // Hold the band stream with out_ready low, so that a second FLUSH waits in the transform and what
  // follows it backs up behind it
  task automatic stall_transform();
    ready_mode = READY_NEVER;
    push_beat(flush_beat());
    expect_empty_bands();
    push_beat(flush_beat());
    expect_empty_bands();
  endtask

  // A reset while beats wait in the FIFO behind a stalled band: they must be lost, not counted
  task automatic fifo_reset(reset_kind_t kind);
    string what;
    int counted_before;
    what = $sformatf("%s reset with beats waiting in the FIFO", kind_name(kind));
    start_label(what);
    wait_quiet(what);
    counted_before = status_point_drops;

    // Hold the band stream so that the second FLUSH, then the COLUMN jobs and entries, back up to the decoder
    stall_transform();
    for (int i = 0; i < 20; i++) push_beat(column_beat(i));
    for (int i = 0; i < 40; i++) push_beat(point_beat(i));
    wait_source_empty(what);
    wait_core(400);
    if (out_valid !== 1'b1) fail($sformatf("%s: no band beat offered while out_ready is low", what));

    pulse_reset(kind, reset_random_ns());
    wait_in_ready(what);
    ready_mode = READY_ALWAYS;
    if (kind != RESET_INGEST) begin
      if (expect_queue.size() != 0) fail($sformatf("%s: band beats still expected", what));
      counted_before = 0;
    end
    for (int i = 0; i < 5; i++) push_beat(point_beat(i));
    push_beat(flush_beat());
    expect_empty_bands();
    wait_source_empty(what);
    wait_outputs(what);
    wait_quiet(what);
    check_point_drops(what, counted_before + 5, counted_before + 5);
    check_status(what, -1, 0, 1, -1);
    $display("themisto_ldp_tb: %s: %0d points counted, core cycle %0d", what, status_point_drops, core_cycle);
  endtask

  // An ingest reset while a COLUMN beat waits for room in the point queue. Its job may already
  // have reached the interpolator, and the next COLUMN must still get its own pose.
  task automatic column_reset(int queued);
    string what;
    what = $sformatf("ingest reset with a COLUMN behind %0d queued points", queued);
    start_label(what);
    fresh_start(what);

    // Stall the transform on a second FLUSH, then queue points of a column that has no pose
    stall_transform();
    push_beat(column_beat(1, 32'd1500));
    for (int i = 0; i < queued; i++) push_beat(point_beat(i));
    push_beat(column_beat(2, 32'd1500));
    wait_source_empty(what);
    wait_core(400);

    pulse_reset(RESET_INGEST, reset_random_ns());
    wait_in_ready(what);
    ready_mode = READY_ALWAYS;

    // Two samples bracket the next column, whose pairs are then dropped for want of a FRAME
    for (int index = 0; index < 3; index++) push_beat(imu_beat(index, 32'd1000));
    for (int index = 0; index < 3; index++) push_beat(imu_beat(index, 32'd3000));
    push_beat(column_beat(3, 32'd2000));
    for (int i = 0; i < 20; i++) push_beat(point_beat(i));
    push_beat(flush_beat());
    expect_empty_bands(20);
    wait_source_empty(what);
    wait_outputs(what);
    wait_quiet(what);
    if (status_point_drops > queued)
      fail($sformatf("%s: status_point_drops %0d, at most the %0d points of the column without a pose", what,
                     status_point_drops, queued));
    check_status(what, -1, 0, 1, -1);
    $display("themisto_ldp_tb: %s: %0d points counted, core cycle %0d", what, status_point_drops, core_cycle);
  endtask

  // A core reset while a finished FRAME job waits for its entry behind a stalled band. The interpolator
  // starts no FRAME job while an earlier one is not yet applied by the transform, so after the reset
  // the FRAME beats of a fresh case must run as if nothing was pending.
  task automatic frame_reset(reset_kind_t kind);
    string what;
    bench_case fresh;
    logic [119:0] body;
    what = $sformatf("%s reset with a FRAME waiting behind a band", kind_name(kind));
    start_label(what);
    fresh_start(what);

    // The second FLUSH waits in the transform, and the FRAME entry behind it. Camera 0 has no CALIB,
    // so its job finishes at once and is left waiting for the entry.
    stall_transform();
    body = '0;
    body[63:32] = 32'd1000;
    push_beat(make_beat(1'b1, TYPE_FRAME, 4'd0, body));
    wait_source_empty(what);
    wait_core(400);
    if (out_valid !== 1'b1) fail($sformatf("%s: no band beat offered while out_ready is low", what));

    pulse_reset(kind, reset_random_ns());
    wait_in_ready(what);
    if (expect_queue.size() != 0) fail($sformatf("%s: band beats still expected", what));
    ready_mode = READY_RANDOM;
    fresh = load_case("short");
    play_case(fresh, {what, ", then ", fresh.name});
  endtask

  // A core reset taken straight from the pin, as in the scan modes
  task automatic test_mode_reset();
    string what;
    what = "core reset with test_mode high";
    start_label(what);
    wait_quiet(what);
    move_off_edges();
    test_mode = 1'b1;
    pulse_reset(RESET_CORE, reset_minimum_ns());
    wait_in_ready(what);

    push_beat(flush_beat());
    expect_empty_bands();
    wait_source_empty(what);
    wait_outputs(what);
    wait_quiet(what);
    check_status(what, 0, 0, 0, 0);
    $display("themisto_ldp_tb: %s: eight empty bands, core cycle %0d", what, core_cycle);

    // Return to functional mode inside a core reset
    assert_reset(RESET_CORE);
    #(reset_minimum_ns());
    test_mode = 1'b0;
    release_reset();
    wait_in_ready(what);
  endtask

  // First START beat at or after a share of the case that begins a packet other than POINT
  function automatic int packet_boundary(bench_case source, int percent);
    for (int i = source.beats.size() * percent / 100; i < source.beats.size(); i++)
      if (source.beats[i][BEAT_START] && beat_type(source.beats[i][127:0]) != TYPE_POINT) return i;
    return source.beats.size();
  endfunction

  // A core reset, or both resets, while a case runs, then a fresh case
  task automatic reset_in_traffic(bench_case traffic, bench_case fresh, reset_kind_t kind, real length_ns);
    string what;
    int target;
    real fall_ns;
    what = $sformatf("%s reset of %0.1f ns in traffic", kind_name(kind), length_ns);
    start_label(what);
    foreach (traffic.outs[i]) expect_queue.push_back(traffic.outs[i]);
    target = beats_accepted + traffic.beats.size() * (30 + control_random(50)) / 100;
    push_case_beats(traffic);
    wait (beats_accepted >= target);
    $display("themisto_ldp_tb: %s: after beat %0d of %s, core cycle %0d", what, target, traffic.name, core_cycle);

    // Offer the fresh case only once in_ready has fallen, since beats taken before are discarded
    assert_reset(kind);
    fall_ns = $realtime;
    clear_source();
    while (in_ready !== 1'b0) @(posedge clk_ingest);
    push_case_beats(fresh);
    #(fall_ns + length_ns - $realtime);
    release_reset();
    wait_in_ready(what);
    if (expect_queue.size() != 0) fail($sformatf("%s: band beats still expected after core reset", what));

    start_label({what, ", then ", fresh.name});
    foreach (fresh.outs[i]) expect_queue.push_back(fresh.outs[i]);
    finish_case(fresh, sink_label);
  endtask

  // An ingest reset while bench filler crosses behind a case's packet boundary, then the rest of the case
  task automatic ingest_reset_in_traffic(bench_case traffic, real length_ns);
    string what;
    int boundary;
    int target;
    real fall_ns;
    what = $sformatf("ingest reset of %0.1f ns in traffic", length_ns);
    start_label(what);
    boundary = packet_boundary(traffic, 30 + control_random(40));
    foreach (traffic.outs[i]) expect_queue.push_back(traffic.outs[i]);
    target = beats_accepted + boundary + 72 + control_random(40);
    push_case_beats(traffic, 0, boundary);

    // Filler of unknown type: once 72 are taken, every beat of the case has left the 64-beat FIFO
    for (int i = 0; i < 200; i++) push_beat(junk_beat(i));
    wait (beats_accepted >= target);
    $display("themisto_ldp_tb: %s: before beat %0d of %s, core cycle %0d", what, boundary, traffic.name, core_cycle);

    assert_reset(RESET_INGEST);
    fall_ns = $realtime;
    clear_source();
    #(fall_ns + length_ns - $realtime);
    release_reset();
    push_case_beats(traffic, boundary);
    finish_case(traffic, what, 1);
  endtask

  // A packet cut after count beats by a reset, its tail sent on, then the case checked whole
  task automatic reset_in_packet(bench_case fresh, int packet, int count, reset_kind_t kind);
    string what;
    int length;
    int error;
    length = beat_type(fresh.beats[packet][127:0]) == TYPE_IMU ? 3 : 6;
    what = $sformatf("%s reset after beat %0d of the %s packet at beat %0d", kind_name(kind), count,
                     length == 3 ? "IMU" : "CALIB", packet);
    start_label(what);
    fresh_start(what);
    foreach (fresh.outs[i]) expect_queue.push_back(fresh.outs[i]);

    if (kind == RESET_INGEST) begin
      push_case_beats(fresh, 0, packet);
      wait_source_empty(what);
      wait_quiet(what);
    end
    push_case_beats(fresh, packet, count);
    wait_source_empty(what);
    wait_core(100);
    pulse_reset(kind, reset_random_ns());
    wait_in_ready(what);

    if (count < length) push_case_beats(fresh, packet + count, length - count);
    if (kind == RESET_INGEST) begin
      if (count < length) push_case_beats(fresh, packet, length);
      push_case_beats(fresh, packet + length);
    end else begin
      if (kind == RESET_CORE) expect_queue.delete();
      foreach (fresh.outs[i]) expect_queue.push_back(fresh.outs[i]);
      push_case_beats(fresh);
    end
    error = count < length ? 1 : meta_value(fresh, "status_error");
    finish_case(fresh, what, error);
  endtask

  function automatic int find_packet(bench_case source, logic [2:0] kind, int skip);
    foreach (source.beats[i])
      if (source.beats[i][BEAT_START] && beat_type(source.beats[i][127:0]) == kind) begin
        if (skip == 0) return i;
        skip--;
      end
    fail($sformatf("%s has too few packets of type %0d", source.name, kind));
    return 0;
  endfunction

  task automatic play_named(string name, ready_mode_t mode, bit reset_first);
    bench_case source;
    source = load_case(name);
    if (reset_first) fresh_start(name);
    ready_mode = mode;
    play_case(source, name);
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("cases=%s", case_folder)) ;
    control_state = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    source_state = control_state ^ 32'h5555_0000;
    sink_state = control_state ^ 32'h0000_AAAA;
    for (int i = 0; i < 4; i++) void'(control_random(2));
    ingest_phase = core_period / 2.0 * ((seed % 4) + 0.2 + 0.2 * ((seed / 4) % 4));
    if ($value$plusargs("ingest_phase_ns=%f", ingest_phase)) ;
    for (int camera = 0; camera < 8; camera++) band_number[camera] = 0;
    $display("themisto_ldp_tb: test %s, seed %0d, clk_core %0.4f ns, clk_ingest %0.4f ns from %0.4f ns",
             test_name, seed, core_period, INGEST_PERIOD_NS, ingest_phase);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = 1'b1;
        core_rise_ns = $realtime;
        #(core_period / 2.0);
        clk_core = 1'b0;
      end
      begin
        #(ingest_phase);
        forever begin
          clk_ingest = 1'b1;
          ingest_rise_ns = $realtime;
          #(INGEST_PERIOD_NS / 2.0);
          clk_ingest = 1'b0;
          #(INGEST_PERIOD_NS / 2.0);
        end
      end
    join_none

    // Start from whatever state the block powers up in, with both resets at their minimum length
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
    pulse_reset(RESET_BOTH, reset_minimum_ns());
    wait_in_ready("power-up reset");

    case (test_name)
      "workload": run_workload("workload", 1'b0);
      "workload_gap": run_workload("workload", 1'b1);
      "wrap": run_wrap();
      "status_drop": run_status_drop();
      "lane_rate": begin
        int column_points;
        column_points = 16;
        if ($value$plusargs("column_points=%d", column_points)) ;
        run_lane_rate(column_points);
      end
      "resets_crossing": begin
        for (int kind = 0; kind < 3; kind++)
          for (int offset = 0; offset < 20; offset++)
            transfer_reset(reset_kind_t'(kind), offset, offset == 19);
        test_mode_reset();
      end
      "resets_phase": begin
        for (int kind = 0; kind < 3; kind++)
          for (int step = 0; step < 6; step++)
            phase_reset(reset_kind_t'(kind), 0.15 + 0.4 * step, step == 5);
        for (int kind = 0; kind < 3; kind++) band_reset(reset_kind_t'(kind));
        for (int kind = 0; kind < 3; kind++) fifo_reset(reset_kind_t'(kind));
        for (int queued = 12; queued <= 16; queued++) column_reset(queued);
        frame_reset(RESET_CORE);
        frame_reset(RESET_BOTH);
      end
      "resets_core_sweep": begin
        int taken;
        int total;
        total = 0;
        for (int step = 0; step < 48; step++) begin
          core_phase_reset(INGEST_PERIOD_NS * (step + 0.5) / 48.0, taken);
          total += taken;
        end
        $display("themisto_ldp_tb: core reset sweep: 48 phases, %0d beats taken after the fall", total);
      end
      "resets_traffic": begin
        bench_case traffic;
        bench_case fresh;
        traffic = load_case("traffic");
        fresh = load_case("short");
        ready_mode = READY_BURSTS;
        reset_in_traffic(traffic, fresh, RESET_CORE, reset_random_ns());
        fresh_start("ingest reset in traffic");
        ingest_reset_in_traffic(traffic, reset_random_ns());
        fresh_start("both resets in traffic");
        reset_in_traffic(traffic, fresh, RESET_BOTH, reset_minimum_ns());
        fresh_start("core reset in traffic");
        reset_in_traffic(traffic, fresh, RESET_CORE, reset_minimum_ns());
        fresh_start("ingest reset in traffic");
        ingest_reset_in_traffic(traffic, reset_minimum_ns());
      end
      "resets_packet": begin
        bench_case fresh;
        int imu;
        int calib;
        fresh = load_case("short");
        ready_mode = READY_RANDOM;
        for (int kind = 0; kind < 2; kind++) begin
          imu = find_packet(fresh, TYPE_IMU, kind == RESET_INGEST ? 2 : 0);
          calib = find_packet(fresh, TYPE_CALIB, kind == RESET_INGEST ? 1 : 0);
          for (int count = 1; count <= 3; count++) reset_in_packet(fresh, imu, count, reset_kind_t'(kind));
          for (int count = 1; count <= 6; count++) reset_in_packet(fresh, calib, count, reset_kind_t'(kind));
        end
      end
      "flush": begin
        play_named("flush_mid_sector", READY_BURSTS, 1'b0);
        play_named("flush_sweep_end", READY_RANDOM, 1'b1);
        play_named("band_time", READY_ALWAYS, 1'b1);
        if (band_spans == 0) fail("no band was timed with out_ready held high");
      end
      "directed": begin
        string names[$];
        // Keep reset_geometry right behind bank_fill. Its FLUSH must show the bank of camera 3 cleared by
        // the core reset between them, and the camera 6 geometry must not take the last POINT left at the
        // head of the point queue during that reset.
        names = '{"same_word", "both_banks", "no_imu", "imu_late", "yaw_flip", "calib_busy", "exact_drop",
                  "malformed", "close_pending", "unit_cells", "bank_fill", "reset_geometry"};
        foreach (names[i]) begin
          source_jitter = control_random(2);
          play_named(names[i], ready_mode_t'(control_random(3)), i != 0);
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may leave the block
    wait_core(300);
    if (expect_queue.size() != 0) fail($sformatf("%0d band beats never came", expect_queue.size()));
    finish_run();
  end

endmodule
