// Ingest FIFO

module ldp_ingest (
  input  logic         clk_ingest,
  input  logic         clk_core,
  input  logic         rst_ingest,
  input  logic         rst_core,
  input  logic         rst_core_ingest,
  input  logic         core_ready,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,
  output logic         fifo_clear,
  output logic         busy
);

  logic         write_enable;
  logic [5:0]   write_address;
  logic [6:0]   write_gray;
  logic         read_enable;
  logic [5:0]   read_address;
  logic [6:0]   read_gray;
  logic [127:0] read_data;
  logic         core_ready_sent;

  // Write side
  ldp_ingest_write u_write (
    .clk           (clk_ingest),
    .rst           (rst_ingest),
    .core_reset    (rst_core),
    .core_reset_ingest (rst_core_ingest),
    .core_clear    (fifo_clear),
    .core_ready    (core_ready_sent),
    .read_gray     (read_gray),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_gray    (write_gray)
  );

  // Register files
  ldp_fifo_ram u_fifo_ram_lo (
    .write_clk     (clk_ingest),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (in_data[63:0]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  ldp_fifo_ram u_fifo_ram_hi (
    .write_clk     (clk_ingest),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (in_data[127:64]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  // Read side
  ldp_ingest_read u_read (
    .clk             (clk_core),
    .rst             (rst_core),
    .ingest_reset    (rst_ingest),
    .write_gray      (write_gray),
    .core_ready      (core_ready),
    .core_ready_sent (core_ready_sent),
    .read_gray       (read_gray),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_ready      (beat_ready),
    .fifo_clear      (fifo_clear),
    .busy            (busy)
  );

endmodule
