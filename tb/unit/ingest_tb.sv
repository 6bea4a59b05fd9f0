// Ingest FIFO unit testbench

`timescale 1ps/1ps

module ingest_tb;

  // Clocks
  localparam int CORE_HALF_PS = 625;

  logic clk_core = 1'b0;
  logic clk_ingest = 1'b0;
  int   ingest_half_ps = 1250;
  int   core_phase_ps;
  int   ingest_phase_ps;

  initial begin
    #(core_phase_ps);
    forever #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  initial begin
    #(ingest_phase_ps);
    forever #(ingest_half_ps) clk_ingest = ~clk_ingest;
  end

  // Design
  logic         rst_core_n = 1'b0;
  logic         rst_ingest_n = 1'b0;
  logic         rst_core;
  logic         rst_ingest;
  logic         rst_core_ingest;
  logic         core_ready;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready = 1'b0;
  logic         fifo_clear;
  logic         busy;

  ldp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  ldp_reset_sync u_ingest_reset (
    .clk       (clk_ingest),
    .rst_n_pin (rst_ingest_n),
    .test_mode (1'b0),
    .rst       (rst_ingest)
  );

  ldp_reset_sync u_core_reset_ingest (
    .clk       (clk_ingest),
    .rst_n_pin (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core_ingest)
  );

  ldp_ingest dut (
    .clk_ingest (clk_ingest),
    .clk_core   (clk_core),
    .rst_ingest (rst_ingest),
    .rst_core   (rst_core),
    .rst_core_ingest (rst_core_ingest),
    .core_ready (core_ready),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_ready (beat_ready),
    .fifo_clear (fifo_clear),
    .busy       (busy)
  );

  // Stand in for the bank clear after core reset
  localparam int BANK_CLEAR_CYCLES = 130;

  int bank_clear_count;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bank_clear_count <= 0;
    end else if (bank_clear_count != BANK_CLEAR_CYCLES) begin
      bank_clear_count <= bank_clear_count + 1;
    end
  end

  assign core_ready = bank_clear_count == BANK_CLEAR_CYCLES;

  // Checker state
  typedef struct packed {
    int unsigned number;
    int unsigned epoch;
  } entry_t;

  entry_t      accepted[$];
  int unsigned errors;
  int unsigned next_sequence;
  int unsigned epoch;
  int unsigned stale_below;
  int unsigned accepted_count;
  int unsigned popped_count;
  int unsigned discarded_count;
  int unsigned reset_count;
  bit          reopen_pending = 1'b1;
  bit          seen_closed = 1'b1;
  int          edges_since_reset;
  longint      last_ingest_edge;
  longint      last_ingest_pin_fall = -1;
  bit          core_closed = 1'b0;
  longint      core_fall_time = -1;
  int unsigned core_reset_transfers;
  longint      last_release;
  int          reopen_wait_ps;

  // Source and sink settings
  int source_percent = 60;
  int sink_percent = 60;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endtask

  function automatic logic [127:0] beat_for(int unsigned number);
    return {number, number * 32'h9E37_79B1, ~number, number ^ 32'hA5A5_5A5A};
  endfunction

  // Drive the source and record accepted beats
  always @(posedge clk_ingest) begin
    last_ingest_edge = $time;

    // Count the close from the third edge, once the reset has reached both sides, and the reopen
    // only once both pins are high
    edges_since_reset++;
    if (reopen_pending && !in_ready && edges_since_reset >= 3) begin
      seen_closed = 1'b1;
    end

    if (reopen_pending && seen_closed && in_ready && rst_core_n && rst_ingest_n) begin
      reopen_pending = 1'b0;
      core_closed = 1'b0;
      epoch++;
      if (dut.u_write.write_pointer != 7'd0 || dut.u_read.read_pointer != 7'd0 ||
          dut.u_read.count != 2'd0 || dut.u_read.inflight || dut.u_read.fifo_clear) begin
        fail($sformatf("pointers disagree at reopen: write %0d read %0d held %0d clear %0d",
                       dut.u_write.write_pointer, dut.u_read.read_pointer,
                       dut.u_read.count, dut.u_read.fifo_clear));
      end
    end

    // A pin that falls on the edge itself races the edge, so judge only later edges
    if (!rst_ingest_n && in_ready && $time != last_ingest_pin_fall) begin
      fail("in_ready high at an ingest edge while rst_ingest_n is low");
    end

    if (core_closed && in_ready && $time != core_fall_time) begin
      if (in_valid) begin
        fail($sformatf("in_ready high at an ingest edge %0d ps after rst_core_n fell, beat taken", $time - core_fall_time));
        core_reset_transfers++;
      end else begin
        fail($sformatf("in_ready high at an ingest edge %0d ps after rst_core_n fell", $time - core_fall_time));
      end
    end

    if (in_valid && in_ready) begin
      if (in_data != beat_for(next_sequence)) begin
        fail("source payload changed");
      end
      accepted.push_back('{number: next_sequence, epoch: epoch});
      accepted_count++;
      next_sequence++;
    end

    in_valid <= ($urandom_range(99) < source_percent);
    in_data <= beat_for(next_sequence);
  end

  // Allow in_ready to move only at an ingest edge, or to fall while a reset pin is low
  always @(in_ready) begin
    if ($time != last_ingest_edge && $time != last_ingest_pin_fall && $time > 0 &&
        !(!in_ready && (!rst_core_n || !rst_ingest_n))) begin
      fail("in_ready changed between ingest edges");
    end
  end

  // Check every popped beat
  always @(posedge clk_core) begin
    if (fifo_clear) begin
      stale_below = epoch + 1;
    end

    if (beat_valid && fifo_clear) begin
      fail("beat_valid during fifo_clear");
    end

    if (dut.u_read.count == 2'd2 && dut.u_read.inflight && !beat_ready) begin
      fail("output registers overflow");
    end

    if (beat_valid && beat_ready) begin
      check_pop(beat_data);
    end

    beat_ready <= ($urandom_range(99) < sink_percent);
  end

  task automatic check_pop(logic [127:0] data);
    int unsigned number;
    int          position;
    number = data[127:96];
    popped_count++;
    if (data != beat_for(number)) begin
      fail($sformatf("corrupt beat %h", data));
      return;
    end
    position = -1;
    foreach (accepted[index]) begin
      if (accepted[index].number == number) begin
        position = index;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("beat %0d popped but not accepted, or popped twice", number));
      return;
    end
    if (accepted[position].epoch < stale_below) begin
      fail($sformatf("beat %0d of epoch %0d popped after the FIFO was cleared", number,
                     accepted[position].epoch));
    end
    for (int index = 0; index < position; index++) begin
      if (accepted[0].epoch == accepted[position].epoch) begin
        fail($sformatf("beat %0d lost before beat %0d", accepted[0].number, number));
      end
      void'(accepted.pop_front());
      discarded_count++;
    end
    void'(accepted.pop_front());
  endtask

  // Reset pins
  task automatic pulse_reset(bit core, bit ingest, int length_ps);
    reset_count++;
    reopen_pending = 1'b1;
    seen_closed = 1'b0;
    edges_since_reset = 0;
    if (ingest) begin
      rst_ingest_n = 1'b0;
      last_ingest_pin_fall = $time;
    end
    if (core) begin
      rst_core_n = 1'b0;
      core_fall_time = $time;
      core_closed = 1'b1;
    end
    #(length_ps);
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
    last_release = $time;
  endtask

  // Wait until the FIFO opens again
  task automatic wait_reopen();
    longint start;
    start = $time;
    while (reopen_pending) begin
      @(posedge clk_ingest);
      if ($time - start > reopen_wait_ps) begin
        fail("in_ready did not rise after reset");
        reopen_pending = 1'b0;
      end
    end
  endtask

  task automatic wait_ps(int length_ps);
    #(length_ps);
  endtask

  // Drain and check that no beat of the open epoch is left
  task automatic drain();
    int saved_source;
    saved_source = source_percent;
    source_percent = 0;
    sink_percent = 100;
    repeat (300) @(posedge clk_core);
    foreach (accepted[index]) begin
      if (accepted[index].epoch == epoch) begin
        fail($sformatf("beat %0d never popped", accepted[index].number));
        break;
      end
    end
    accepted.delete();
    source_percent = saved_source;
  endtask

  // Random source and sink rates
  task automatic shuffle_rates();
    case ($urandom_range(5))
      0: source_percent = 100;
      1: source_percent = 0;
      default: source_percent = $urandom_range(10, 100);
    endcase
    case ($urandom_range(5))
      0: sink_percent = 100;
      1: sink_percent = 0;
      default: sink_percent = $urandom_range(10, 100);
    endcase
  endtask

  // Push exactly one beat and return its edge
  task automatic push_one(output longint edge_time);
    int saved;
    saved = accepted_count;
    source_percent = 100;
    while (accepted_count == saved) begin
      @(posedge clk_ingest);
      #1;
    end
    source_percent = 0;
    edge_time = last_ingest_edge;
  endtask

  // Pop exactly one beat from a full FIFO and return its edge
  task automatic pop_one(output longint edge_time);
    int saved;
    saved = popped_count;
    @(negedge clk_core);
    sink_percent = 100;
    beat_ready = 1'b1;
    while (popped_count == saved) begin
      @(posedge clk_core);
      #1;
    end
    sink_percent = 0;
    beat_ready = 1'b0;
    edge_time = $time - 1;
  endtask

  // Fill the FIFO with the sink stopped
  task automatic fill();
    sink_percent = 0;
    source_percent = 100;
    repeat (80) @(posedge clk_ingest);
    source_percent = 0;
    repeat (8) @(posedge clk_ingest);
  endtask

  // Tests
  string test;
  int    seed;
  int    iterations;
  int    reset_ps;
  int    minimum_reset_ps;

  task automatic test_traffic();
    for (int round = 0; round < iterations; round++) begin
      shuffle_rates();
      repeat ($urandom_range(50, 2000)) @(posedge clk_core);
      if (round % 20 == 19) begin
        $display("traffic: round %0d, %0d beats accepted, %0d popped", round + 1, accepted_count,
                 popped_count);
      end
    end
    drain();
  endtask

  // Hold one beat per ingest cycle with both sides open
  task automatic test_rate();
    int start_count;
    source_percent = 100;
    sink_percent = 100;
    repeat (100) @(posedge clk_ingest);
    start_count = accepted_count;
    repeat (4000) @(posedge clk_ingest);
    $display("rate: %0d beats in 4000 ingest cycles", accepted_count - start_count);
    if (accepted_count - start_count < 4000) begin
      fail("the FIFO did not take one beat per ingest cycle");
    end
    drain();

    // Drain a full FIFO at one beat per core cycle
    fill();
    @(negedge clk_core);
    sink_percent = 100;
    beat_ready = 1'b1;
    repeat (2) @(posedge clk_core);
    start_count = popped_count;
    repeat (60) @(posedge clk_core);
    $display("rate: %0d beats popped in 60 core cycles", popped_count - start_count);
    if (popped_count - start_count < 60) begin
      fail("the read side did not give one beat per core cycle");
    end
    drain();
  endtask

  task automatic test_resets(bit core, bit ingest, bit random_kind);
    bit pick_core;
    bit pick_ingest;
    int length;
    for (int round = 0; round < iterations; round++) begin
      shuffle_rates();
      repeat ($urandom_range(0, 600)) @(posedge clk_core);
      if ($urandom_range(1)) begin
        source_percent = 100;
      end
      wait_ps($urandom_range(0, 2 * ingest_half_ps));
      pick_core = core;
      pick_ingest = ingest;
      if (random_kind) begin
        case ($urandom_range(2))
          0: pick_core = 1'b0;
          1: pick_ingest = 1'b0;
          default: ;
        endcase
      end
      length = reset_ps + $urandom_range(0, 2) * $urandom_range(0, reset_ps);
      pulse_reset(pick_core, pick_ingest, length);
      wait_reopen();
      if (round % 20 == 19) begin
        $display("resets: round %0d, %0d resets, %0d beats accepted, %0d popped, %0d discarded",
                 round + 1, reset_count, accepted_count, popped_count, discarded_count);
      end
    end
    source_percent = 60;
    sink_percent = 60;
    repeat (500) @(posedge clk_core);
    drain();
  endtask

  // Reset at every offset of a crossing, at the given length
  task automatic test_sweep();
    longint edge_time;
    int     offset_ps;
    int     step_ps;
    string  kind_name[3] = '{"core", "ingest", "both"};
    string  direction_name[2] = '{"write", "read"};
    step_ps = CORE_HALF_PS / 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int offset = 0; offset * step_ps < 24 * CORE_HALF_PS; offset++) begin
          offset_ps = offset * step_ps + $urandom_range(0, step_ps - 1);
          source_percent = 0;
          sink_percent = 100;
          repeat ($urandom_range(100, 140)) @(posedge clk_core);
          if (direction == 0) begin
            push_one(edge_time);
          end else begin
            fill();
            pop_one(edge_time);
          end
          wait_ps(int'(edge_time + offset_ps - $time) > 0 ? int'(edge_time + offset_ps - $time) : 0);
          pulse_reset(kind != 1, kind != 0, reset_ps);
          source_percent = 100;
          sink_percent = 100;
          wait_reopen();
          repeat (40) @(posedge clk_ingest);
          drain();
        end
        $display("sweep: %s reset after a %s, %0d offsets done, %0d errors",
                 kind_name[kind],
                 direction_name[direction], 24 * CORE_HALF_PS / step_ps, errors);
      end
    end
  endtask

  // Drop rst_core_n alone at each phase of the ingest clock, with a beat offered at every edge
  task automatic test_core_phase();
    int          phases;
    int          period_ps;
    int          offset_ps;
    int unsigned transfers_before;
    int unsigned taken;
    int unsigned total;
    phases = 48;
    period_ps = 2 * ingest_half_ps;
    total = 0;
    for (int phase = 0; phase < phases; phase++) begin
      source_percent = 100;
      sink_percent = 100;
      repeat ($urandom_range(20, 40)) @(posedge clk_ingest);
      #1;
      offset_ps = phase * period_ps / phases + $urandom_range(1, period_ps / phases - 1);
      wait_ps(int'(last_ingest_edge + offset_ps - $time));
      if (!in_ready || !in_valid) begin
        fail($sformatf("core_phase: no beat offered to a ready port %0d ps after an ingest edge", offset_ps));
      end
      transfers_before = core_reset_transfers;
      pulse_reset(1'b1, 1'b0, reset_ps);
      wait_reopen();
      taken = core_reset_transfers - transfers_before;
      total += taken;
      $display("core_phase: fall %0d ps after an ingest edge, %0d beats taken after it", offset_ps, taken);
      drain();
    end
    $display("core_phase: %0d phases over %0d ps, %0d beats taken after the fall, %0d errors", phases, period_ps,
             total, errors);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 100;
    end
    void'($urandom(seed));

    core_phase_ps = $urandom_range(0, 2 * CORE_HALF_PS - 1);
    ingest_phase_ps = $urandom_range(0, 2 * 1250 - 1);
    ingest_half_ps = 1250 + $urandom_range(0, 6) - 3;
    minimum_reset_ps = 16 * 2 * CORE_HALF_PS > 8 * 2 * ingest_half_ps ?
                       16 * 2 * CORE_HALF_PS : 8 * 2 * ingest_half_ps;
    if (!$value$plusargs("reset_ps=%d", reset_ps)) begin
      reset_ps = minimum_reset_ps;
    end
    reopen_wait_ps = 400 * 2 * CORE_HALF_PS + 2 * reset_ps;
    $display("ingest_tb: test %s seed %0d, ingest period %0d ps, phases %0d/%0d ps, reset %0d ps",
             test, seed, 2 * ingest_half_ps, core_phase_ps, ingest_phase_ps, reset_ps);

    // Start from both resets
    #(minimum_reset_ps + $urandom_range(0, 5000));
    rst_core_n = 1'b1;
    #($urandom_range(0, 5000));
    rst_ingest_n = 1'b1;
    last_release = $time;
    wait_reopen();

    case (test)
      "traffic": test_traffic();
      "rate": test_rate();
      "ingest_reset": test_resets(1'b0, 1'b1, 1'b0);
      "core_reset": test_resets(1'b1, 1'b0, 1'b0);
      "both_resets": test_resets(1'b1, 1'b1, 1'b0);
      "mixed_resets": test_resets(1'b1, 1'b1, 1'b1);
      "sweep": test_sweep();
      "core_phase": test_core_phase();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("ingest_tb: %0d beats accepted, %0d popped, %0d discarded by %0d resets", accepted_count,
             popped_count, discarded_count, reset_count);
    if (errors == 0 && popped_count > 0) begin
      $display("INGEST PASS %s seed %0d", test, seed);
    end else begin
      $display("INGEST FAIL %s seed %0d: %0d errors", test, seed, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd2_000_000_000);
    $display("INGEST FAIL watchdog");
    $finish;
  end

endmodule
