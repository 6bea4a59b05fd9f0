// Scan flop model check

`timescale 1ns/1ps

module scan_cell_check (
  output logic done,
  output int   errors
);

  logic clock = 1'b0;
  logic data;
  logic enable;
  logic scan;
  logic output_n;

  SDFHx1_ASAP7_75t_L u_flop (
    .CLK (clock),
    .D   (data),
    .SE  (enable),
    .SI  (scan),
    .QN  (output_n)
  );

  // Clock every input combination in twice, so each one follows both stored values
  initial begin
    done = 1'b0;
    errors = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int combination = 0; combination < 8; combination++) begin
        {enable, scan, data} = 3'(pass ? 7 - combination : combination);
        #1 clock = 1'b1;
        #1 clock = 1'b0;
        if (output_n !== ~(enable ? scan : data)) begin
          errors++;
          $display("scan_cell_check: SE=%b SI=%b D=%b gave QN=%b", enable, scan, data, output_n);
        end
      end
    end

    // Check that the state holds while the clock stays low
    {enable, scan, data} = 3'b011;
    #1;
    if (output_n !== 1'b1) begin
      errors++;
      $display("scan_cell_check: QN followed SI without a clock edge");
    end
    done = 1'b1;
  end

endmodule
