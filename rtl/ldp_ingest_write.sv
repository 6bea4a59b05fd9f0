// Ingest FIFO write side

module ldp_ingest_write (
  input  logic       clk,
  input  logic       rst,
  input  logic       core_reset,
  input  logic       core_reset_ingest,
  input  logic       core_clear,
  input  logic       core_ready,
  input  logic [6:0] read_gray,
  input  logic       in_valid,
  output logic       in_ready,
  output logic       write_enable,
  output logic [5:0] write_address,
  output logic [6:0] write_gray
);

  // Synchronize the core side
  logic       core_reset_seen;
  logic       clear_seen;
  logic       core_ready_seen;
  logic [6:0] read_gray_seen;

  ldp_sync_bit u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  ldp_sync_bit u_clear_sync (
    .clk (clk),
    .d   (core_clear),
    .q   (clear_seen)
  );

  ldp_sync_bit u_core_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_gray_sync
    ldp_sync_bit u_sync (
      .clk (clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_seen[bit_index])
    );
  end

  // Accept a beat. in_ready falls with either reset pin, through the ingest-clock synchronizers
  // that assert with their pins, so no transfer completes at an ingest edge after a pin falls. The
  // write side's own registers see the core reset only through its synchronized copy: a beat
  // written in the cycles before that copy rises was not transferred and is cleared with the FIFO.
  logic ready;
  logic write_open;

  assign write_open = ready & ~rst & ~core_reset_seen;
  assign in_ready = write_open & ~core_reset_ingest;
  assign write_enable = in_valid & write_open;

  // Advance the pointer
  logic [6:0] write_pointer;
  logic [6:0] pointer_next;
  logic [6:0] gray_next;

  always_comb begin
    if (clear_seen) begin
      pointer_next = 7'd0;
    end else begin
      pointer_next = write_pointer + {6'd0, write_enable};
    end
  end

  assign gray_next = pointer_next ^ (pointer_next >> 1);
  assign write_address = write_pointer[5:0];

  // The pointer is kept through the ingest reset and cleared only while the core side
  // clears. A jump of the Gray code is then never seen by a read side that is reading.
  always_ff @(posedge clk) begin
    write_pointer <= pointer_next;
    write_gray <= gray_next;
  end

  // Wait for the core side to clear after an ingest reset
  logic clear_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b1;
    end else if (clear_seen) begin
      clear_pending <= 1'b0;
    end
  end

  // Compare with the read pointer for full
  logic full_next;

  assign full_next = gray_next == {~read_gray_seen[6:5], read_gray_seen[4:0]};

  // Open the write side
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~core_reset_seen & ~clear_seen & ~clear_pending & core_ready_seen & ~full_next;
    end
  end

endmodule
