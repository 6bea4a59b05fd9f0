// Pose history

module ldp_pose_history
  import ldp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         write_allow,
  input  logic         pose_wr_valid,
  output logic         pose_wr_ready,
  input  logic         pose_wr_calib,
  input  logic [2:0]   pose_wr_camera,
  input  logic         pose_wr_word,
  input  logic [255:0] pose_wr_data,

  input  logic         search_valid,
  output logic         search_ready,
  input  logic         search_calib,
  input  logic [2:0]   search_camera,
  input  logic [31:0]  search_time,

  output logic         result_valid,
  output logic         result_ok,
  output logic         result_fallback,
  output logic         result_same,
  output logic [255:0] result_word_a,
  output logic [255:0] result_word_b,

  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    PROBE_ADDRESS,
    PROBE_READ,
    PROBE_TIME,
    PROBE_STEP,
    FETCH_A,
    FETCH_B,
    CAPTURE_B
  } state_t;

  state_t state;

  // Ring position and sample count
  logic [5:0] head;
  logic [5:0] count;

  // Search registers
  logic [31:0] time_wanted;
  logic [5:0]  oldest;
  logic [5:0]  low;
  logic [5:0]  high;
  logic [5:0]  middle;
  logic [5:0]  probe_address;
  logic [31:0] probe_time;
  logic [5:0]  address_a;
  logic [5:0]  address_b;

  // RAM port
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;
  logic         write_fire;
  logic         search_fire;

  assign pose_wr_ready = write_allow & (state == IDLE);
  assign search_ready = state == IDLE;
  assign busy = state != IDLE;
  assign write_fire = pose_wr_valid & pose_wr_ready;
  assign search_fire = search_valid & search_ready;

  // Ring slot of a position counted from the oldest sample
  function automatic logic [5:0] ring_slot(input logic [5:0] base, input logic [5:0] position);
    logic [6:0] sum;
    sum = {1'b0, base} + {1'b0, position};
    if (sum >= 7'(RING_SAMPLES)) begin
      sum = sum - 7'(RING_SAMPLES);
    end
    return sum[5:0];
  endfunction

  // Select the RAM access
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_address = probe_address;
    if (write_fire) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_address = pose_wr_calib ? {2'b11, pose_wr_camera, pose_wr_word} : head;
    end else if (state == PROBE_READ) begin
      ram_ce = 1'b1;
    end else if (state == FETCH_A) begin
      ram_ce = 1'b1;
      ram_address = address_a;
    end else if (state == FETCH_B) begin
      ram_ce = 1'b1;
      ram_address = address_b;
    end
  end

  ldp_pose_ram u_pose_ram (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (ram_we),
    .address    (ram_address),
    .write_data (pose_wr_data),
    .read_data  (ram_read_data)
  );

  // Advance the ring on every sample
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 6'd0;
      count <= 6'd0;
    end else if (write_fire && !pose_wr_calib) begin
      head <= (head == 6'(RING_SAMPLES - 1)) ? 6'd0 : head + 6'd1;
      if (count != 6'(RING_SAMPLES)) begin
        count <= count + 6'd1;
      end
    end
  end

  // Search sequence
  logic [31:0] probe_difference;
  logic [5:0]  bracket_b;

  assign probe_difference = time_wanted - probe_time;
  assign bracket_b = low;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      result_valid <= 1'b0;
      result_ok <= 1'b0;
      result_fallback <= 1'b0;
      result_same <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (search_fire) begin
            if (search_calib) begin
              address_a <= {2'b11, search_camera, 1'b0};
              address_b <= {2'b11, search_camera, 1'b1};
              result_ok <= 1'b1;
              result_fallback <= 1'b0;
              result_same <= 1'b0;
              state <= FETCH_A;
            end else if (count < 6'd2) begin
              result_ok <= 1'b0;
              result_fallback <= 1'b0;
              result_same <= 1'b0;
              result_valid <= 1'b1;
            end else begin
              state <= PROBE_ADDRESS;
            end
          end
        end

        PROBE_ADDRESS: begin
          if (low == high) begin
            result_ok <= 1'b1;
            if (bracket_b == 6'd0) begin
              address_a <= oldest;
              address_b <= oldest;
              result_fallback <= 1'b1;
              result_same <= 1'b1;
            end else if (bracket_b == count) begin
              address_a <= ring_slot(oldest, count - 6'd1);
              address_b <= ring_slot(oldest, count - 6'd1);
              result_fallback <= 1'b1;
              result_same <= 1'b1;
            end else begin
              address_a <= ring_slot(oldest, bracket_b - 6'd1);
              address_b <= ring_slot(oldest, bracket_b);
              result_fallback <= 1'b0;
              result_same <= 1'b0;
            end
            state <= FETCH_A;
          end else begin
            probe_address <= ring_slot(oldest, middle);
            state <= PROBE_READ;
          end
        end

        PROBE_READ: begin
          state <= PROBE_TIME;
        end

        PROBE_TIME: begin
          state <= PROBE_STEP;
        end

        PROBE_STEP: begin
          state <= PROBE_ADDRESS;
        end

        FETCH_A: begin
          state <= FETCH_B;
        end

        FETCH_B: begin
          state <= CAPTURE_B;
        end

        CAPTURE_B: begin
          result_valid <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Binary search for the first sample newer than the wanted time
  always_ff @(posedge clk) begin
    if (search_fire) begin
      time_wanted <= search_time;
      oldest <= (head >= count) ? head - count : head + 6'(RING_SAMPLES) - count;
      low <= 6'd0;
      high <= count;
      middle <= count >> 1;
    end else if (state == PROBE_STEP) begin
      if (!probe_difference[31]) begin
        low <= middle + 6'd1;
        middle <= 6'(({1'b0, middle} + 7'd1 + {1'b0, high}) >> 1);
      end else begin
        high <= middle;
        middle <= 6'(({1'b0, low} + {1'b0, middle}) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PROBE_TIME) begin
      probe_time <= ram_read_data[31:0];
    end
  end

  // Register both result words, since they reach every operand multiplexer
  always_ff @(posedge clk) begin
    if (state == FETCH_B) begin
      result_word_a <= ram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE_B) begin
      result_word_b <= ram_read_data;
    end
  end

endmodule
