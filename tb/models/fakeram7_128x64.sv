// fakeram7_128x64 bench model

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  int unsigned last_read [128];
  int unsigned cycle;
  int unsigned span;
  bit          is_bank;

  // Report only when placed as a z-buffer bank
  initial begin
    is_bank = ldp_bench_pkg::name_contains($sformatf("%m"), "u_bank");
  end

  // Write or read one word
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (is_bank && wd_in != {64{1'b1}}) begin
        span = cycle - last_read[addr_in] + 1;
        ldp_bench_pkg::zbuf_update_writes = ldp_bench_pkg::zbuf_update_writes + 1;
        if (span > ldp_bench_pkg::zbuf_max_loop_span) begin
          ldp_bench_pkg::zbuf_max_loop_span = span;
        end
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      last_read[addr_in] = cycle;
    end
  end

endmodule
