// Four-state reset run

`timescale 1ps/1ps

module fourstate_tb;

  import ldp_pkg::*;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ingest = 1'b0;

  always #625 clk_core = ~clk_core;

  initial begin
    #300;
    forever #1250 clk_ingest = ~clk_ingest;
  end

  // Design
  logic         rst_core_n = 1'b0;
  logic         rst_ingest_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_ready = 1'b1;
  logic [7:0]   scan_out;
  logic         status_busy;
  logic         status_error;
  logic         status_fallback;
  logic         status_drop;
  logic [15:0]  status_point_drops;

  themisto_ldp dut (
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
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .status_busy        (status_busy),
    .status_error       (status_error),
    .status_fallback    (status_fallback),
    .status_drop        (status_drop),
    .status_point_drops (status_point_drops)
  );

  // Check the control outputs at every edge of either clock
  localparam int RESET_PS = 20000;

  bit          checking;
  int unsigned errors;
  int unsigned checks;
  int unsigned bands;

  string       output_name [8] = '{"in_ready", "out_valid", "out_last", "status_busy", "status_error",
                                    "status_fallback", "status_drop", "status_point_drops"};
  int unsigned unknown_count [8];
  longint      first_unknown [8];
  longint      last_unknown [8];

  task automatic expect_known(int index, logic [15:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $time;
        $display("ERROR %0t ps: %s is %b after reset", $time, output_name[index], value);
      end
      unknown_count[index]++;
      last_unknown[index] = $time;
    end
  endtask

  always @(posedge clk_core or posedge clk_ingest) begin
    if (checking) begin
      checks++;
      expect_known(0, {15'd0, in_ready});
      expect_known(1, {15'd0, out_valid});
      expect_known(2, {15'd0, out_last});
      expect_known(3, {15'd0, status_busy});
      expect_known(4, {15'd0, status_error});
      expect_known(5, {15'd0, status_fallback});
      expect_known(6, {15'd0, status_drop});
      expect_known(7, status_point_drops);
    end
  end

  always @(posedge clk_core) begin
    if (out_valid && out_ready && out_last) begin
      bands++;
    end
  end

  // Beats
  function automatic logic [127:0] column_beat(logic [15:0] column, logic [31:0] time_tick);
    return {1'b1, TYPE_COLUMN, 4'd0, 56'd0, time_tick, 16'd0, column};
  endfunction

  function automatic logic [127:0] point_beat(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return {1'b1, TYPE_POINT, 4'd0, 24'd0, z, y, x};
  endfunction

  function automatic logic [127:0] flush_beat();
    return {1'b1, TYPE_FLUSH, 4'd0, 120'd0};
  endfunction

  // Offer one beat until it is taken
  task automatic send(logic [127:0] beat);
    int waited;
    @(negedge clk_ingest);
    in_valid = 1'b1;
    in_data = beat;
    waited = 0;
    @(posedge clk_ingest);
    while (!in_ready && waited < 4000) begin
      waited++;
      @(posedge clk_ingest);
    end
    if (!in_ready) begin
      errors++;
      $display("ERROR %0t ps: beat not taken", $time);
    end
    @(negedge clk_ingest);
    in_valid = 1'b0;
  endtask

  // Send columns and points with no IMU packet since reset
  int unsigned points_sent;

  task automatic columns_without_pose(int columns);
    send(point_beat(32'h3F80_0000, 32'h4000_0000, 32'h4040_0000));
    points_sent++;
    for (int column = 0; column < columns; column++) begin
      send(column_beat(16'(column * 7), 32'(1000 + column * 50)));
      for (int point = 0; point < 3; point++) begin
        send(point_beat(32'h3F80_0000, 32'h4000_0000, 32'(32'h4100_0000 + point)));
        points_sent++;
      end
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!in_ready && waited < 4000) begin
      waited++;
      @(posedge clk_ingest);
    end
    if (!in_ready) begin
      errors++;
      $display("ERROR %0t ps: in_ready did not rise after reset", $time);
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic expect_drops(string step);
    $display("fourstate: %s: %0d points sent since core reset, status_point_drops %0d, status_drop %b",
             step, points_sent, status_point_drops, status_drop);
    if (status_point_drops !== 16'(points_sent) || status_drop !== 1'b1) begin
      errors++;
      $display("ERROR %0t ps: %s: every point must be dropped and counted", $time, step);
    end
  endtask

  initial begin
    // Power up in both resets
    $display("fourstate: both resets low for %0d ps", RESET_PS);
    #(RESET_PS);
    rst_core_n = 1'b1;
    #1300;
    rst_ingest_n = 1'b1;
    checking = 1'b1;
    wait_ready();
    $display("fourstate: in_ready rose at %0t ps", $time);

    // Columns and points before any IMU packet
    columns_without_pose(2);
    settle(1500);
    expect_drops("after power-up reset");

    // Core reset alone, then the same again
    $display("fourstate: core reset alone at %0t ps", $time);
    rst_core_n = 1'b0;
    #(RESET_PS);
    rst_core_n = 1'b1;
    points_sent = 0;
    wait_ready();
    columns_without_pose(2);
    settle(1500);
    expect_drops("after core reset");

    // Ingest reset alone
    $display("fourstate: ingest reset alone at %0t ps", $time);
    rst_ingest_n = 1'b0;
    #(RESET_PS);
    rst_ingest_n = 1'b1;
    wait_ready();
    columns_without_pose(1);
    settle(1500);
    expect_drops("after ingest reset");

    // Stream the eight empty bands
    $display("fourstate: FLUSH at %0t ps", $time);
    send(flush_beat());
    settle(3000);
    $display("fourstate: %0d bands out, status_busy %b", bands, status_busy);
    if (bands != 8 || status_busy !== 1'b0) begin
      errors++;
      $display("ERROR %0t ps: expected 8 bands and an idle block", $time);
      $display("  busy: ingest %b decoder %b history %b interp %b transform %b flush %b bank clear done %b",
               dut.ingest_busy, dut.decoder_busy, dut.history_busy, dut.interp_busy,
               dut.transform_busy, dut.flush_busy, dut.bank_clear_done);
    end

    for (int index = 0; index < 8; index++) begin
      if (unknown_count[index] != 0) begin
        $display("fourstate: %s unknown at %0d edges, from %0t ps to %0t ps", output_name[index],
                 unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("fourstate: %0d edges checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd200_000_000);
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
