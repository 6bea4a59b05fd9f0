// Reset synchronizer

module ldp_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic first_qn;
  logic second_qn;

  // First stage presets QN while the pin is low
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (rst_n_pin),
    .QN     (first_qn)
  );

  // Second stage clears QN while the pin is low
  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (rst_n_pin),
    .RESETN (1'b1),
    .QN     (second_qn)
  );

  // Bypass the stages in the scan modes
  assign rst = test_mode ? ~rst_n_pin : ~second_qn;

endmodule
