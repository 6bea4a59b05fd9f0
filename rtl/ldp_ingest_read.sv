// Ingest FIFO read side

module ldp_ingest_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         ingest_reset,
  input  logic [6:0]   write_gray,
  input  logic         core_ready,
  output logic         core_ready_sent,
  output logic [6:0]   read_gray,
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [127:0] read_data,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,
  output logic         fifo_clear,
  output logic         busy
);

  // Synchronize the ingest side
  logic       ingest_reset_seen;
  logic [6:0] write_gray_seen;

  ldp_sync_bit u_ingest_reset_sync (
    .clk (clk),
    .d   (ingest_reset),
    .q   (ingest_reset_seen)
  );

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_gray_sync
    ldp_sync_bit u_sync (
      .clk (clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_seen[bit_index])
    );
  end

  // Convert the write pointer to binary
  logic [6:0] write_binary;
  logic [6:0] write_seen;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_binary[bit_index] = ^(write_gray_seen >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    write_seen <= write_binary;
  end

  // Register the bank clear state for the ingest side
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_sent <= 1'b0;
    end else begin
      core_ready_sent <= core_ready;
    end
  end

  // Clear until the write side has cleared its pointer
  logic clearing;

  always_ff @(posedge clk) begin
    if (rst | ingest_reset_seen) begin
      fifo_clear <= 1'b1;
    end else if (write_seen == 7'd0) begin
      fifo_clear <= 1'b0;
    end
  end

  assign clearing = rst | ingest_reset_seen | fifo_clear;

  // Issue a read while the output slots have room
  logic [1:0] count;
  logic       inflight;
  logic       pop;
  logic       room;
  logic [6:0] read_pointer;
  logic [6:0] read_next;

  assign pop = (count != 2'd0) & beat_ready;
  assign room = ({1'b0, count} + {2'b00, inflight} <= 3'd1) | (pop & (count + {1'b0, inflight} == 2'd2));
  assign read_enable = ~clearing & (read_pointer != write_seen) & room;
  assign read_address = read_pointer[5:0];

  always_comb begin
    if (clearing) begin
      read_next = 7'd0;
    end else begin
      read_next = read_pointer + {6'd0, read_enable};
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= read_next;
    read_gray <= read_next ^ (read_next >> 1);
    inflight <= read_enable;
  end

  // Keep the beats in two slots. Slots load only from the register file, so beat_ready steers
  // the slot index and the count but none of the 256 data enables.
  logic [127:0] slot_data [2];
  logic         write_slot;
  logic         read_slot;

  always_ff @(posedge clk) begin
    if (clearing) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count + {1'b0, inflight} - {1'b0, pop};
      write_slot <= write_slot ^ inflight;
      read_slot <= read_slot ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (inflight) begin
      slot_data[write_slot] <= read_data;
    end
  end

  assign beat_valid = count != 2'd0;
  assign beat_data = slot_data[read_slot];
  assign busy = (read_pointer != write_seen) | inflight | beat_valid;

endmodule
