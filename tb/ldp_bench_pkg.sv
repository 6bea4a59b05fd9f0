// Bench counters fed by the macro models

package ldp_bench_pkg;

  // Z-buffer bank activity
  int unsigned zbuf_update_writes;
  int unsigned zbuf_max_loop_span;
  int unsigned zbuf_cycle;

  // Find part inside text
  function automatic bit name_contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
