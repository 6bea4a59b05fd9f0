// Projection lane

module ldp_lane
  import ldp_pkg::*;
  import ldp_fp_pkg::*;
  import ldp_lane_schedule_pkg::*;
#(
  parameter int LANES = 3,
  parameter int LANE_ID = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [5:0]        phase,
  input  logic              disp_valid,
  input  logic [1:0]        disp_lane,
  input  logic [PAIR_W-1:0] disp_pair,

  input  logic              calib_wr_valid,
  input  logic [6:0]        calib_wr_address,
  input  logic [63:0]       calib_wr_data,
  output logic              calib_free,

  output logic              req_valid,
  input  logic              req_ready,
  output logic [REQ_W-1:0]  req,

  output logic              drop_valid,
  output logic [2:0]        drop_camera,
  output logic              drop_slot,

  output logic              busy
);

  localparam logic [5:0] ISSUE_PHASE = 6'((ISSUE_INTERVAL / LANES) * LANE_ID);

  // Gate the clock while no pair is held
  logic       gclk;
  logic       clock_enable;
  logic       arriving;
  logic       input_valid;
  logic [2:0] context_valid;
  logic [1:0] output_count;

  assign arriving = disp_valid & (disp_lane == 2'(LANE_ID));
  assign clock_enable = rst | arriving | input_valid | (|context_valid) | (output_count != 2'd0) | drop_valid;

  ldp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Follow the issue slot and the interval count, one cycle ahead
  logic [5:0] slot_next;
  logic [1:0] count;
  logic [1:0] count_next;

  assign slot_next = phase - ISSUE_PHASE + 6'd1;

  always_comb begin
    count_next = count;
    if (slot_next == 6'd0) begin
      count_next = (count == 2'd2) ? 2'd0 : count + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Register the controls of the next cycle
  control_t next_control;
  control_t control;

  assign next_control = schedule(count_next, slot_next);

  always_ff @(posedge gclk) begin
    control <= next_control;
  end

  // Take a new pair in the cycle before the issue slot
  logic [PAIR_W-1:0] input_pair;

  always_ff @(posedge gclk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= arriving & (slot_next == 6'd0);
    end
    if (arriving & (slot_next == 6'd0)) begin
      input_pair <= disp_pair;
    end
  end

  // Open a context at the issue slot, close it at its request
  logic       retire;
  logic [1:0] retire_context;
  logic [2:0] context_valid_next;

  always_comb begin
    context_valid_next = context_valid;
    if (retire) begin
      context_valid_next[retire_context] = 1'b0;
    end
    if (input_valid) begin
      context_valid_next[count] = 1'b1;
    end
    if (rst) begin
      context_valid_next = 3'd0;
    end
  end

  always_ff @(posedge gclk) begin
    context_valid <= context_valid_next;
  end

  // Keep each context's camera, band geometry and slot
  logic [2:0]  context_camera [3];
  logic [2:0]  context_band;
  logic [2:0]  context_slot;
  logic [47:0] context_u0;
  logic [47:0] context_v0;
  logic [11:0] context_k;

  // Write each context through constant part-selects. A write to x[16 * count +: 16]
  // comes back from Yosys as a select with a negative base that is wider than its
  // operand, and Verilator reads that select as zero.
  for (genvar index = 0; index < PAIRS_IN_FLIGHT; index++) begin : g_context
    always_ff @(posedge gclk) begin
      if (input_valid & (count == 2'(index))) begin
        context_camera[index] <= input_pair[PAIR_CAMERA_LO +: 3];
        context_band[index] <= input_pair[PAIR_BAND];
        context_slot[index] <= input_pair[PAIR_SLOT];
        context_u0[16 * index +: 16] <= input_pair[PAIR_U0_LO +: 16];
        context_v0[16 * index +: 16] <= input_pair[PAIR_V0_LO +: 16];
        context_k[4 * index +: 4] <= input_pair[PAIR_K_LO +: 4];
      end
    end
  end

  // Address the calibration word one cycle ahead, only for a held pair
  logic       ram_read;
  logic       ram_read_next;
  logic [6:0] ram_address;

  assign ram_read_next = next_control.ram_read & context_valid_next[next_control.ram_context];

  always_ff @(posedge gclk) begin
    ram_read <= ram_read_next;
    calib_free <= ~ram_read_next;
    ram_address <= {context_camera[next_control.ram_context], context_slot[next_control.ram_context],
                    next_control.ram_word};
  end

  // Calibration RAM, written in the cycles that calib_free leaves open
  logic [63:0] ram_data;

  ldp_calib_ram u_calib_ram (
    .clk        (clk),
    .ce         (ram_read | calib_wr_valid),
    .we         (calib_wr_valid),
    .address    (calib_wr_valid ? calib_wr_address : ram_address),
    .write_data (calib_wr_data),
    .read_data  (ram_data)
  );

  // Collect operand sources
  logic [31:0] mul_result;
  logic [31:0] add_result;
  logic [31:0] seed_result;
  logic [31:0] operand_register [REGISTERS];
  logic [31:0] sources [SOURCES];

  assign sources[SOURCE_MUL] = mul_result;
  assign sources[SOURCE_ADD] = add_result;
  assign sources[SOURCE_SEED] = seed_result;
  assign sources[SOURCE_RAM_LOW] = ram_data[31:0];
  assign sources[SOURCE_RAM_HIGH] = ram_data[63:32];
  assign sources[SOURCE_X] = input_pair[PAIR_X_LO +: 32];
  assign sources[SOURCE_Y] = input_pair[PAIR_Y_LO +: 32];
  assign sources[SOURCE_Z] = input_pair[PAIR_Z_LO +: 32];
  assign sources[SOURCE_TWO] = FP_TWO;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_source
    assign sources[SOURCE_REGISTER + index] = operand_register[index];
  end

  // Select operands
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;

  always_comb begin
    mul_a = 32'd0;
    mul_b = 32'd0;
    add_a = 32'd0;
    add_b = 32'd0;
    for (int i = 0; i < MUL_A_COUNT; i++) begin
      if (control.mul_a_select[i]) begin
        mul_a = mul_a | sources[MUL_A_SOURCES[i]];
      end
    end
    for (int i = 0; i < MUL_B_COUNT; i++) begin
      if (control.mul_b_select[i]) begin
        mul_b = mul_b | sources[MUL_B_SOURCES[i]];
      end
    end
    for (int i = 0; i < ADD_A_COUNT; i++) begin
      if (control.add_a_select[i]) begin
        add_a = add_a | sources[ADD_A_SOURCES[i]];
      end
    end
    for (int i = 0; i < ADD_B_COUNT; i++) begin
      if (control.add_b_select[i]) begin
        add_b = add_b | sources[ADD_B_SOURCES[i]];
      end
    end
  end

  // Register operands
  logic [31:0] mul_a_operand;
  logic [31:0] mul_b_operand;
  logic [31:0] add_a_operand;
  logic [31:0] add_b_operand;

  always_ff @(posedge gclk) begin
    mul_a_operand <= mul_a;
    mul_b_operand <= mul_b;
    add_a_operand <= add_a;
    add_b_operand <= {add_b[31] ^ control.add_negate, add_b[30:0]};
  end

  // Binary32 units
  ldp_fp_mul u_mul (
    .clk    (gclk),
    .a      (mul_a_operand),
    .b      (mul_b_operand),
    .result (mul_result)
  );

  ldp_fp_add u_add (
    .clk    (gclk),
    .a      (add_a_operand),
    .b      (add_b_operand),
    .result (add_result)
  );

  ldp_fp_seed u_seed (
    .clk    (gclk),
    .a      (add_result),
    .result (seed_result)
  );

  // Write results into operand registers
  logic [31:0] unit_result [3];

  assign unit_result[0] = mul_result;
  assign unit_result[1] = add_result;
  assign unit_result[2] = seed_result;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    always_ff @(posedge gclk) begin
      if (control.write[index]) begin
        operand_register[index] <= unit_result[REGISTER_UNIT[index]];
      end
    end
  end

  // Test the near plane and scale the depth of the final z
  logic        beyond_near;
  logic        keep_near;
  logic [15:0] depth_value;
  logic [15:0] depth;

  ldp_fp_gt u_near (
    .a      (add_result),
    .b      (ram_data[63:32]),
    .result (beyond_near)
  );

  ldp_fp_depth u_depth (
    .clk    (gclk),
    .a      (add_result),
    .result (depth_value)
  );

  always_ff @(posedge gclk) begin
    if (control.near_capture) begin
      keep_near <= beyond_near;
    end
    if (control.depth_capture) begin
      depth <= depth_value;
    end
  end

  // Floor and place u and v on the grid
  logic       coordinate_done;
  logic       coordinate_v;
  logic       coordinate_last;
  logic [1:0] coordinate_context;
  logic [5:0] coordinate;
  logic       coordinate_in_grid;

  ldp_lane_cell u_cell (
    .clk           (gclk),
    .rst           (rst),
    .start         (control.cell_start),
    .start_v       (control.cell_v),
    .start_last    (control.cell_last),
    .start_context (control.cell_context),
    .value         (mul_result),
    .u0            (context_u0),
    .v0            (context_v0),
    .k             (context_k),
    .done          (coordinate_done),
    .done_v        (coordinate_v),
    .done_last     (coordinate_last),
    .done_context  (coordinate_context),
    .coordinate    (coordinate),
    .in_grid       (coordinate_in_grid)
  );

  // Hold the coordinate that finishes first
  logic [5:0] cell_u;
  logic [3:0] cell_v;
  logic       in_grid_u;
  logic       in_grid_v;

  always_ff @(posedge gclk) begin
    if (coordinate_done & ~coordinate_v) begin
      cell_u <= coordinate;
      in_grid_u <= coordinate_in_grid;
    end
    if (coordinate_done & coordinate_v) begin
      cell_v <= coordinate[3:0];
      in_grid_v <= coordinate_in_grid;
    end
  end

  // Form the request when the last coordinate is done
  logic [5:0]       final_u;
  logic [3:0]       final_v;
  logic             keep;
  logic [REQ_W-1:0] request;

  assign retire = coordinate_done & coordinate_last & context_valid[coordinate_context];
  assign retire_context = coordinate_context;
  assign final_u = coordinate_v ? cell_u : coordinate;
  assign final_v = coordinate_v ? coordinate[3:0] : cell_v;
  assign keep = keep_near & coordinate_in_grid & (coordinate_v ? in_grid_u : in_grid_v);

  always_comb begin
    request = '0;
    request[REQ_DEPTH_LO +: 16] = depth;
    request[REQ_LANE_LO +: 2] = final_u[1:0];
    request[REQ_ADDRESS_LO +: 7] = {final_v, final_u[5:3]};
    request[REQ_BANK] = final_u[2];
    request[REQ_BAND] = context_band[retire_context];
    request[REQ_SLOT] = context_slot[retire_context];
    request[REQ_CAMERA_LO +: 3] = context_camera[retire_context];
  end

  // Report a pair that fails the exact test
  always_ff @(posedge gclk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= retire & ~keep;
    end
    drop_camera <= context_camera[retire_context];
    drop_slot <= context_slot[retire_context];
  end

  // Queue requests so a busy crossbar never stalls the schedule
  logic             push;
  logic             pop;
  logic             push_second;
  logic [REQ_W-1:0] output_entry [2];

  assign push = retire & keep;
  assign pop = req_valid & req_ready;
  assign push_second = (output_count - {1'b0, pop}) != 2'd0;
  assign req_valid = output_count != 2'd0;
  assign req = output_entry[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      output_count <= 2'd0;
    end else begin
      output_count <= output_count + {1'b0, push} - {1'b0, pop};
    end
    if (pop) begin
      output_entry[0] <= output_entry[1];
    end
    if (push) begin
      output_entry[push_second] <= request;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(push && !pop && output_count == 2'd2));
    end
  end

  assign busy = input_valid | (|context_valid) | (output_count != 2'd0);

endmodule
