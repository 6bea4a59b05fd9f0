// Band flush engine

module ldp_band_flush (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           close_valid,
  input  logic [2:0]     close_camera,
  input  logic [7:0]     camera_idle,
  output logic           flush_done,
  output logic [2:0]     flush_done_camera,

  output logic [7:0]     flush_valid,
  input  logic [7:0]     flush_ready,
  output logic [6:0]     flush_address,
  input  logic [1023:0]  flush_data,
  input  logic [7:0]     flush_data_valid,
  input  logic [127:0]   written_count,
  output logic [7:0]     written_clear,

  output logic [2:0]     header_camera,
  output logic           header_take,
  input  logic [15:0]    header_drops,

  output logic           out_valid,
  output logic [127:0]   out_data,
  output logic           out_last,
  input  logic           out_ready,

  output logic           busy
);

  localparam int BUFFER = 4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT,
    S_READ,
    S_DRAIN,
    S_DONE
  } state_t;

  logic gclk;

  // Closure queue
  logic [2:0] queue [8];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;

  // Band in progress
  state_t      state;
  logic [2:0]  camera;
  logic [6:0]  received;
  logic [1:0]  inflight;
  logic [7:0]  band_number [8];

  // Output buffer
  logic              buffer_push;
  logic [128:0]      buffer_data;
  logic              buffer_pop;
  logic [BUFFER-1:0] buffer_filled;

  // Gate the clock while no band is queued, running or leaving
  logic clock_enable;

  assign clock_enable = rst | close_valid | (queue_count != 4'd0) | (state != S_IDLE) | buffer_filled[0];

  ldp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Queue the closures. A camera closes again only after its flush is done,
  // so eight entries never overflow.
  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (close_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (flush_done) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, close_valid} - {3'd0, flush_done};
    end
  end

  always_ff @(posedge gclk) begin
    if (close_valid) begin
      queue[queue_write] <= close_camera;
    end
  end

  // Decode this band's handshakes
  logic        granted;
  logic        arrived;
  logic [15:0] written;
  logic        room;
  logic        header_go;

  assign granted = flush_ready[camera];
  assign arrived = flush_data_valid[camera];
  assign written = written_count[16*camera +: 16];
  assign room = buffer_filled[BUFFER-1] == 1'b0;
  assign header_go = (state == S_WAIT) & camera_idle[camera] & room;

  assign header_camera = camera;
  assign header_take = header_go;

  always_comb begin
    written_clear = 8'd0;
    written_clear[camera] = header_go;
  end

  // Step through the band
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (queue_count != 4'd0) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (header_go) begin
            state <= S_READ;
          end
        end
        S_READ: begin
          if (granted & (flush_address == 7'd127)) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (inflight == 2'd0) begin
            state <= S_DONE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      camera <= 3'd0;
    end else if (state == S_IDLE) begin
      camera <= queue[queue_read];
    end
  end

  assign flush_done = state == S_DONE;
  assign flush_done_camera = camera;

  // Number the bands of each camera
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int index = 0; index < 8; index++) begin
        band_number[index] <= 8'd0;
      end
    end else if (header_go) begin
      band_number[camera] <= band_number[camera] + 8'd1;
    end
  end

  // Count reads between grant and data
  logic [1:0] inflight_next;

  assign inflight_next = inflight + {1'b0, granted} - {1'b0, arrived};

  always_ff @(posedge gclk) begin
    if (rst) begin
      inflight <= 2'd0;
    end else begin
      inflight <= inflight_next;
    end
  end

  // Advance the address on each grant and count the beats received
  always_ff @(posedge gclk) begin
    if (rst | header_go) begin
      flush_address <= 7'd0;
      received <= 7'd0;
    end else begin
      if (granted) begin
        flush_address <= flush_address + 7'd1;
      end
      if (arrived) begin
        received <= received + 7'd1;
      end
    end
  end

  // Ask for the next read only if its beat will find room, counting the
  // beats held and the reads already granted, and ignoring the sink
  logic [2:0] held_next;
  logic       read_next;

  always_comb begin
    held_next = 3'd0;
    for (int index = 0; index < BUFFER; index++) begin
      held_next = held_next + {2'd0, buffer_filled[index]};
    end
    held_next = held_next + {2'd0, buffer_push} - {2'd0, buffer_pop};
    read_next = ((state == S_READ) & ~(granted & (flush_address == 7'd127)) | header_go)
              & ({1'b0, held_next} + {2'd0, inflight_next} < 4'(BUFFER));
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      flush_valid <= 8'd0;
    end else begin
      flush_valid <= 8'd0;
      flush_valid[camera] <= read_next;
    end
  end

  // Fill the output buffer with the header, then the data beats
  assign buffer_push = header_go | arrived;
  assign buffer_pop = out_valid & out_ready;

  always_comb begin
    if (header_go) begin
      buffer_data = {1'b0, 80'd0, header_drops, written, band_number[camera], 5'd0, camera};
    end else begin
      buffer_data = {received == 7'd127, flush_data[128*camera +: 128]};
    end
  end

  // Qualify the last flag, since an empty buffer holds no defined beat
  logic buffer_last;

  assign out_last = out_valid & buffer_last;

  ldp_flush_buffer #(
    .DEPTH (BUFFER),
    .WIDTH (129)
  ) u_buffer (
    .clk       (gclk),
    .rst       (rst),
    .push      (buffer_push),
    .push_data (buffer_data),
    .pop       (buffer_pop),
    .out_valid (out_valid),
    .out_data  ({buffer_last, out_data}),
    .filled    (buffer_filled)
  );

  assign busy = (queue_count != 4'd0) | (state != S_IDLE) | buffer_filled[0];

endmodule
