// Themisto-LDP RTL and netlist in lockstep

`timescale 1ns/1ps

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

  localparam int REPORT_LIMIT = 20;

  // The netlist is built with the default lane count only
  initial begin
    if (LANES != 3) $fatal(1, "lockstep: the netlist has 3 lanes, the bench asks for %0d", LANES);
  end

  // RTL copy
  logic         rtl_in_ready;
  logic         rtl_out_valid;
  logic [127:0] rtl_out_data;
  logic         rtl_out_last;
  logic [7:0]   rtl_scan_out;
  logic         rtl_status_busy;
  logic         rtl_status_error;
  logic         rtl_status_fallback;
  logic         rtl_status_drop;
  logic [15:0]  rtl_status_point_drops;

  themisto_ldp_rtl #(
    .LANES (LANES)
  ) u_rtl (
    .clk_core           (clk_core),
    .clk_ingest         (clk_ingest),
    .rst_core_n         (rst_core_n),
    .rst_ingest_n       (rst_ingest_n),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (rtl_in_ready),
    .out_valid          (rtl_out_valid),
    .out_data           (rtl_out_data),
    .out_last           (rtl_out_last),
    .out_ready          (out_ready),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (rtl_scan_out),
    .status_busy        (rtl_status_busy),
    .status_error       (rtl_status_error),
    .status_fallback    (rtl_status_fallback),
    .status_drop        (rtl_status_drop),
    .status_point_drops (rtl_status_point_drops)
  );

  // Netlist copy, which drives the ports
  themisto_ldp_netlist u_netlist (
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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .status_busy        (status_busy),
    .status_error       (status_error),
    .status_fallback    (status_fallback),
    .status_drop        (status_drop),
    .status_point_drops (status_point_drops)
  );

  // Mute the depth-write counters of the RTL banks. The bank models add every depth write
  // to ldp_bench_pkg, and with two copies each write would be counted twice. The bench then
  // counts the netlist writes only. The models set is_bank at time zero, so this runs just after.
  for (genvar camera = 0; camera < 8; camera++) begin : g_mute
    initial begin
      #0.01;
      u_rtl.g_depth[camera].u_depth.u_bank_0.u_ram.is_bank = 1'b0;
      u_rtl.g_depth[camera].u_depth.u_bank_1.u_ram.is_bank = 1'b0;
    end
  end

  // Warm-up
  // Sample the pins at rising clock edges instead of watching them for events. The bench raises
  // both pins at time zero, and an event check can see that zero-length pulse late as a real one.
  // Arm once each pin was low at a rising edge of both clocks and both pins are high again.
  bit      core_low_core;
  bit      core_low_ingest;
  bit      ingest_low_core;
  bit      ingest_low_ingest;
  bit      armed;
  realtime armed_ns = -1.0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) core_low_core = 1'b1;
    if (rst_ingest_n !== 1'b1) ingest_low_core = 1'b1;
  end

  always @(posedge clk_ingest) begin
    if (rst_core_n !== 1'b1) core_low_ingest = 1'b1;
    if (rst_ingest_n !== 1'b1) ingest_low_ingest = 1'b1;
  end

  function automatic void arm();
    if (!armed && core_low_core && core_low_ingest && ingest_low_core && ingest_low_ingest
        && rst_core_n === 1'b1 && rst_ingest_n === 1'b1) begin
      armed = 1'b1;
      armed_ns = $realtime;
      $display("LOCKSTEP armed at %0.3f ns", $realtime);
    end
  endfunction

  // Show that the copies start from different states
  initial begin
    #0.05;
    $display("LOCKSTEP start-up at %0.3f ns, before any reset: status_point_drops rtl %0h netlist %0h, out_valid rtl %0b netlist %0b",
             $realtime, rtl_status_point_drops, status_point_drops, rtl_out_valid, out_valid);
  end

  // Counters
  longint core_edges;
  longint ingest_edges;
  longint mismatches;
  longint mismatch_edges;
  longint test_mode_edges;
  longint scan_en_edges;
  longint port_mismatches[string];

  function automatic void report(string clock, string port, logic [127:0] rtl_value, logic [127:0] netlist_value);
    mismatches++;
    if (port_mismatches.exists(port)) port_mismatches[port]++;
    else port_mismatches[port] = 1;
    if (mismatches <= REPORT_LIMIT)
      $display("LOCKSTEP MISMATCH at %0.3f ns, falling %s: %s rtl %0h netlist %0h", $realtime, clock, port,
               rtl_value, netlist_value);
    if (mismatches == REPORT_LIMIT) $display("LOCKSTEP further mismatches are counted only");
  endfunction

  // Compare every output except scan_out
  function automatic void compare(string clock);
    longint earlier;
    arm();
    if (!armed) return;
    earlier = mismatches;
    if (clock == "clk_core") core_edges++;
    else ingest_edges++;
    if (test_mode !== 1'b0) test_mode_edges++;
    if (scan_en !== 1'b0) scan_en_edges++;
    if (rtl_in_ready !== in_ready) report(clock, "in_ready", 128'(rtl_in_ready), 128'(in_ready));
    if (rtl_out_valid !== out_valid) report(clock, "out_valid", 128'(rtl_out_valid), 128'(out_valid));
    if (rtl_out_valid === 1'b1 && out_valid === 1'b1) begin
      if (rtl_out_data !== out_data) report(clock, "out_data", rtl_out_data, out_data);
      if (rtl_out_last !== out_last) report(clock, "out_last", 128'(rtl_out_last), 128'(out_last));
    end
    if (rtl_status_busy !== status_busy) report(clock, "status_busy", 128'(rtl_status_busy), 128'(status_busy));
    if (rtl_status_error !== status_error) report(clock, "status_error", 128'(rtl_status_error), 128'(status_error));
    if (rtl_status_fallback !== status_fallback)
      report(clock, "status_fallback", 128'(rtl_status_fallback), 128'(status_fallback));
    if (rtl_status_drop !== status_drop) report(clock, "status_drop", 128'(rtl_status_drop), 128'(status_drop));
    if (rtl_status_point_drops !== status_point_drops)
      report(clock, "status_point_drops", 128'(rtl_status_point_drops), 128'(status_point_drops));
    if (mismatches != earlier) mismatch_edges++;
  endfunction

  always @(negedge clk_core) compare("clk_core");
  always @(negedge clk_ingest) compare("clk_ingest");

  // Summary
  final begin
    string ports;
    string verdict;
    ports = "";
    foreach (port_mismatches[port]) ports = {ports, $sformatf(" %s=%0d", port, port_mismatches[port])};
    verdict = (core_edges + ingest_edges > 0 && mismatches == 0) ? "PASS" : "FAIL";
    if (mismatches != 0) $display("LOCKSTEP mismatches by port:%s", ports);
    $display("LOCKSTEP %s: %0d edges compared (clk_core %0d, clk_ingest %0d) from %0.3f ns, %0d mismatches on %0d edges, test_mode high on %0d, scan_en high on %0d",
             verdict, core_edges + ingest_edges, core_edges, ingest_edges, armed_ns, mismatches, mismatch_edges,
             test_mode_edges, scan_en_edges);
  end

endmodule
