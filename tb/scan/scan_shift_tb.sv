// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int PROGRESS_CYCLES = 500;

  // Tester pins. Both clocks come from the one tester clock in shift.
  logic         clock = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic [127:0] out_data;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic         status_busy;
  logic         status_error;
  logic         status_fallback;
  logic         status_drop;
  logic [15:0]  status_point_drops;

  themisto_ldp dut (
    .clk_core           (clock),
    .clk_ingest         (clock),
    .rst_core_n         (1'b1),
    .rst_ingest_n       (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .in_valid           (1'b0),
    .in_data            (128'd0),
    .in_ready           (in_ready),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_ready          (1'b0),
    .status_busy        (status_busy),
    .status_error       (status_error),
    .status_fallback    (status_fallback),
    .status_drop        (status_drop),
    .status_point_drops (status_point_drops)
  );

  logic cell_done;
  int   cell_errors;

  scan_cell_check u_cell_check (
    .done   (cell_done),
    .errors (cell_errors)
  );

  // One xorshift generator per chain, each from its own seed
  logic [31:0] generator [8];

  function automatic logic [31:0] advance(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int    cycles = 0;
  string trace_path = "scan_trace.txt";
  int    trace = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "scan_shift_tb: give the shift length as +cycles=N");
    end
    void'($value$plusargs("trace=%s", trace_path));
    for (int chain = 0; chain < 8; chain++) begin
      generator[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5bd1_e995;
    end

    // Check the scan flop model before trusting the chains
    wait (cell_done);
    if (cell_errors != 0) begin
      $fatal(1, "scan_shift_tb: FAIL the scan flop model is wrong in %0d cases", cell_errors);
    end
    $display("scan_shift_tb: scan flop model muxes SI on SE and holds without a clock edge");

    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_path);
    end
    $fwrite(trace, "# cycle scan_in[7:0] scan_out[7:0], scan_out sampled before the cycle's rising edge\n");

    // Sample scan_out, then drive scan_in, in the middle of the low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < 8; chain++) begin
        generator[chain] = advance(generator[chain]);
      end
      $fwrite(trace, "%0d %b %b\n", cycle,
              {generator[7][0], generator[6][0], generator[5][0], generator[4][0],
               generator[3][0], generator[2][0], generator[1][0], generator[0][0]},
              scan_out);
      scan_in = {generator[7][0], generator[6][0], generator[5][0], generator[4][0],
                 generator[3][0], generator[2][0], generator[1][0], generator[0][0]};
      #(PERIOD_NS / 4) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0 || cycle + 1 == cycles) begin
        $display("scan_shift_tb: shifted %0d of %0d cycles, scan_out %b", cycle + 1, cycles, scan_out);
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
