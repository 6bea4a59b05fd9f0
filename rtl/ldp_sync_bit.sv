// Two-stage bit synchronizer

module ldp_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_qn;

  // Both stages invert, so the pair passes d through unchanged
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (d),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (q)
  );

endmodule
