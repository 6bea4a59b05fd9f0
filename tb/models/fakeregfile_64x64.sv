// fakeregfile_64x64 bench model

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Write the masked bits. The Liberty gives no polarity for the enables and the mask, so
  // they are taken as active high.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read on the read clock
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
