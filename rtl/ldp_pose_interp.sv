// Pose interpolator

module ldp_pose_interp
  import ldp_pkg::*;
  import ldp_fp_pkg::*;
  import ldp_pose_program_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_frame,
  input  logic [2:0]   job_camera,
  input  logic [31:0]  job_time,
  input  logic         job_calibrated,

  output logic         write_allow,

  output logic         search_valid,
  input  logic         search_ready,
  output logic         search_calib,
  output logic [2:0]   search_camera,
  output logic [31:0]  search_time,
  input  logic         result_valid,
  input  logic         result_ok,
  input  logic         result_fallback,
  input  logic         result_same,
  input  logic [255:0] result_word_a,
  input  logic [255:0] result_word_b,

  output logic         pose_valid,
  input  logic         pose_ready,
  output logic         pose_ok,
  output logic [287:0] pose_rotation,
  output logic [95:0]  pose_translation,

  output logic         calib_wr_valid,
  output logic [6:0]   calib_wr_address,
  output logic [63:0]  calib_wr_data,
  input  logic         calib_wr_accept,

  output logic         frame_done,
  output logic         frame_done_ok,
  input  logic         frame_apply,
  input  logic [7:0]   slot_current,
  input  logic [15:0]  slot_idle,

  output logic         fallback_event,
  output logic         busy
);

  localparam int REGISTERS = GENERAL_REGISTERS;
  localparam int INDEX_W = $clog2(REGISTERS);
  localparam int MUL_STAGES = FP_MUL_LATENCY + 1;
  localparam int ADD_STAGES = FP_ADD_LATENCY + 1;
  localparam int CVT_STAGES = FP_CVT_LATENCY + 1;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    WAIT_RESULT,
    RUN,
    FINISH
  } state_t;

  typedef struct packed {
    logic       frame;
    logic [2:0] camera;
    logic [31:0] time_value;
    logic       calibrated;
  } job_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] dest;
    logic       special;
  } tag_t;

  state_t state;

  // Gated clock
  logic gclk;
  logic clock_enable;
  logic [1:0] queue_count;
  logic head_full;
  logic tail_full;

  // Keep the clock running while a job is queued or running, and while the tail buffer is full
  // so that a pop can move it to the head. Flags and pulses that change later are on clk.
  assign clock_enable = rst | job_valid | (queue_count != 2'd0) | (state != IDLE) | tail_full;

  ldp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Job queue
  job_t queue [2];
  job_t queue_head;
  logic push;
  logic start;

  assign job_ready = queue_count != 2'd2;
  assign push = job_valid & job_ready;
  assign queue_head = queue[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, start};
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      queue[1'(queue_count - {1'b0, start})] <= '{job_frame, job_camera, job_time, job_calibrated};
    end
  end

  // Start condition of the head job
  logic        outstanding;
  logic        head_slot;
  logic        slot_free;

  // A FRAME job also waits for an empty tail buffer, since it keeps R and T there for steps 8 and 9
  assign head_slot = ~slot_current[queue_head.camera];
  assign slot_free = slot_idle[{queue_head.camera, head_slot}];
  assign start = (state == IDLE) & (queue_count != 2'd0) & !tail_full
               & (!queue_head.frame | (!outstanding & slot_free));

  assign write_allow = (state == IDLE) & (queue_count == 2'd0);
  // The transform keeps the head buffer as its current pose until the next COLUMN, so a full head
  // alone does not count as held work. Otherwise status_busy would never fall after the last column.
  assign busy = (state != IDLE) | (queue_count != 2'd0) | tail_full;

  // Running job
  logic        job_is_frame;
  logic [2:0]  job_camera_held;
  logic [31:0] job_time_held;
  logic        job_slot;
  logic        job_ok;
  logic        same;

  always_ff @(posedge gclk) begin
    if (start) begin
      job_is_frame <= queue_head.frame;
      job_camera_held <= queue_head.camera;
      job_time_held <= queue_head.time_value;
      job_slot <= head_slot;
    end
  end

  // Program sequencing
  logic [PROGRAM_ADDRESS_WIDTH-1:0] pc;
  instruction_t instruction;
  logic        issue;
  logic        enter_run;
  logic        finish_run;
  logic        calib_requested;
  logic        drained;

  assign enter_run = (state == WAIT_RESULT) & result_valid & result_ok;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && queue_head.frame && !queue_head.calibrated) begin
            state <= FINISH;
          end else if (start) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_ready) begin
            state <= WAIT_RESULT;
          end
        end
        WAIT_RESULT: begin
          if (result_valid && result_ok) begin
            state <= RUN;
          end else if (result_valid) begin
            state <= FINISH;
          end
        end
        RUN: begin
          if (finish_run) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      job_ok <= 1'b0;
    end else if (finish_run) begin
      job_ok <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (enter_run) begin
      same <= result_same;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || state == FINISH) begin
      pc <= '0;
    end else if (enter_run || issue) begin
      pc <= pc + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (enter_run || issue) begin
      instruction <= program_word(pc);
    end
  end

  // Search and calibration read requests
  assign search_valid = (state == SEARCH)
                      | ((state == RUN) & (instruction.control == CONTROL_CALIB) & !calib_requested);
  assign search_calib = state == RUN;
  assign search_camera = job_camera_held;
  assign search_time = job_time_held;

  always_ff @(posedge gclk) begin
    if (rst) begin
      calib_requested <= 1'b0;
    end else if (state == RUN && instruction.control == CONTROL_CALIB) begin
      if (search_valid && search_ready) begin
        calib_requested <= 1'b1;
      end else if (result_valid) begin
        calib_requested <= 1'b0;
      end
    end
  end

  // Scoreboard
  logic [REGISTERS-1:0] pending_general;
  logic [11:0]          pending_pose;
  logic                 pending_da;
  logic                 pending_z;
  logic                 pending_sign;
  logic [FP_SEED_LATENCY-1:0] seed_settling;

  // Busy flag of every operand code
  logic [63:0] pending_code;

  always_comb begin
    pending_code = '0;
    pending_code[REGISTERS-1:0] = pending_general;
    pending_code[CODE_POSE +: 12] = pending_pose;
    pending_code[CODE_DA] = pending_da;
    pending_code[CODE_Z] = pending_z;
    pending_code[CODE_S0] = pending_z | (|seed_settling);
  end

  assign drained = !(|pending_general) & !(|pending_pose) & !pending_da & !pending_z & !pending_sign;

  // Hold the instruction while any part of it must wait
  logic uses_buses;
  logic operand_wait;
  logic control_wait;
  logic mul_issue;
  logic add_issue;
  logic write_issue;

  assign uses_buses = (instruction.unit != UNIT_NONE) | (instruction.control == CONTROL_WRITE);
  assign operand_wait = uses_buses
                      & (pending_code[instruction.source_x] | pending_code[instruction.source_y]
                         | (instruction.flip_x & pending_sign));

  always_comb begin
    control_wait = 1'b0;
    finish_run = 1'b0;
    case (instruction.control)
      CONTROL_CALIB: begin
        control_wait = !(calib_requested & result_valid);
      end
      CONTROL_WRITE: begin
        control_wait = calib_wr_valid & !calib_wr_accept;
      end
      CONTROL_END_COLUMN: begin
        control_wait = !job_is_frame;
        finish_run = (state == RUN) & !job_is_frame & drained;
      end
      CONTROL_END: begin
        control_wait = 1'b1;
        finish_run = (state == RUN) & drained & !calib_wr_valid;
      end
      default: begin
        control_wait = 1'b0;
      end
    endcase
  end

  assign issue = (state == RUN) & !operand_wait & !control_wait;
  assign mul_issue = issue & (instruction.unit == UNIT_MUL);
  assign add_issue = issue & (instruction.unit == UNIT_ADD);
  assign write_issue = issue & (instruction.control == CONTROL_WRITE);

  // Register file and operand sources
  logic [31:0] general [REGISTERS];
  logic [31:0] tail [12];
  logic [31:0] head [12];
  logic [31:0] value_da;
  logic [31:0] value_z;
  logic [31:0] value_s0;
  logic [31:0] field_a [8];
  logic [31:0] field_b [8];

  for (genvar field = 0; field < 8; field++) begin : g_field
    assign field_a[field] = result_word_a[32*field +: 32];
    assign field_b[field] = result_word_b[32*field +: 32];
  end

  function automatic logic is_general(input logic [5:0] code);
    return code < 6'(REGISTERS);
  endfunction

  // Each bus decodes only the sources that the program gives it
  logic [31:0] bus_x;
  logic [31:0] bus_y;

  always_comb begin
    logic [5:0] code;
    code = instruction.source_x;
    bus_x = '0;
    if (is_general(code)) begin
      bus_x = general[code[INDEX_W-1:0]];
    end else if (code[5:3] == CODE_WORD_A[5:3]) begin
      bus_x = field_a[code[2:0]];
    end else if (code[5:3] == CODE_WORD_B[5:3]) begin
      bus_x = field_b[code[2:0]];
    end else if (code == CODE_DA) begin
      bus_x = value_da;
    end else if (code == CODE_Z) begin
      bus_x = value_z;
    end else if (code == CODE_S0) begin
      bus_x = value_s0;
    end else if (code == CODE_ONE) begin
      bus_x = FP_ONE;
    end else if (code == CODE_TWO) begin
      bus_x = FP_TWO;
    end
  end

  always_comb begin
    logic [5:0] code;
    code = instruction.source_y;
    bus_y = '0;
    if (is_general(code)) begin
      bus_y = general[code[INDEX_W-1:0]];
    end else if (code[5:3] == CODE_WORD_A[5:3]) begin
      bus_y = field_a[code[2:0]];
    end else if (code[5:3] == CODE_WORD_B[5:3]) begin
      bus_y = field_b[code[2:0]];
    end else if (code >= CODE_POSE && code < CODE_POSE + 6'd12) begin
      bus_y = tail[4'(code - CODE_POSE)];
    end else if (code == CODE_S0) begin
      bus_y = value_s0;
    end else if (code == CODE_TWO) begin
      bus_y = FP_TWO;
    end
  end

  // Issue into the units, each operand pair on its own clock gate
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] convert_in;
  logic        flip;
  logic        mul_operand_clock;
  logic        add_operand_clock;

  ldp_clock_gate u_mul_operand_gate (
    .clk     (gclk),
    .enable  (mul_issue),
    .scan_en (scan_en),
    .gclk    (mul_operand_clock)
  );

  always_ff @(posedge mul_operand_clock) begin
    mul_a <= bus_x;
    mul_b <= bus_y;
  end

  ldp_clock_gate u_add_operand_gate (
    .clk     (gclk),
    .enable  (add_issue),
    .scan_en (scan_en),
    .gclk    (add_operand_clock)
  );

  always_ff @(posedge add_operand_clock) begin
    add_a <= {bus_x[31] ^ (instruction.flip_x & flip), bus_x[30:0]};
    add_b <= {bus_y[31] ^ instruction.negate_y, bus_y[30:0]};
  end

  // Form time differences as 32-bit modular integers
  always_ff @(posedge gclk) begin
    if (issue && instruction.convert_enable) begin
      if (instruction.convert_select) begin
        convert_in <= field_b[0] - field_a[0];
      end else begin
        convert_in <= job_time_held - field_a[0];
      end
    end
  end

  // Destination tags travel beside the operands
  tag_t mul_tag [MUL_STAGES];
  tag_t add_tag [ADD_STAGES];
  tag_t convert_tag [CVT_STAGES];

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int stage = 0; stage < MUL_STAGES; stage++) begin
        mul_tag[stage] <= '0;
      end
      for (int stage = 0; stage < ADD_STAGES; stage++) begin
        add_tag[stage] <= '0;
      end
      for (int stage = 0; stage < CVT_STAGES; stage++) begin
        convert_tag[stage] <= '0;
      end
    end else begin
      mul_tag[0] <= '{mul_issue, instruction.dest, instruction.special};
      add_tag[0] <= '{add_issue, instruction.dest, instruction.special};
      convert_tag[0] <= '{issue & instruction.convert_enable, instruction.convert_select ? CODE_Z : CODE_DA, 1'b0};
      for (int stage = 1; stage < MUL_STAGES; stage++) begin
        mul_tag[stage] <= mul_tag[stage-1];
      end
      for (int stage = 1; stage < ADD_STAGES; stage++) begin
        add_tag[stage] <= add_tag[stage-1];
      end
      for (int stage = 1; stage < CVT_STAGES; stage++) begin
        convert_tag[stage] <= convert_tag[stage-1];
      end
    end
  end

  // Arithmetic units
  logic [31:0] mul_result;
  logic [31:0] add_result;
  logic [31:0] convert_result;

  ldp_fp_mul u_mul (
    .clk    (gclk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  ldp_fp_add u_add (
    .clk    (gclk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  ldp_fp_cvt u_cvt (
    .clk    (gclk),
    .a      (convert_in),
    .result (convert_result)
  );

  // The seed follows Z on every cycle, so S0 is valid once Z has settled
  ldp_fp_seed u_seed (
    .clk    (gclk),
    .a      (value_z),
    .result (value_s0)
  );

  // Write back
  tag_t        mul_done;
  tag_t        add_done;
  tag_t        convert_done;
  logic [31:0] mul_value;

  assign mul_done = mul_tag[MUL_STAGES-1];
  assign add_done = add_tag[ADD_STAGES-1];
  assign convert_done = convert_tag[CVT_STAGES-1];

  // A job whose samples are the same sample takes w = +0 and V = 0
  assign mul_value = (mul_done.special & same) ? 32'd0 : mul_result;

  // Gate the clock of each register, since each is written only a few times per job
  for (genvar register = 0; register < REGISTERS; register++) begin : g_general
    logic from_mul;
    logic from_add;
    logic register_clock;

    assign from_mul = GENERAL_FROM_MUL[register] & mul_done.valid & (mul_done.dest == 6'(register));
    assign from_add = GENERAL_FROM_ADD[register] & add_done.valid & (add_done.dest == 6'(register));

    ldp_clock_gate u_gate (
      .clk     (gclk),
      .enable  (from_mul | from_add),
      .scan_en (scan_en),
      .gclk    (register_clock)
    );

    logic [31:0] stored;

    always_ff @(posedge register_clock) begin
      stored <= from_mul ? mul_value : add_result;
    end

    assign general[register] = stored;
  end

  for (genvar entry = 0; entry < 12; entry++) begin : g_tail
    logic written;
    logic entry_clock;

    if (POSE_FROM_MUL[entry]) begin : g_from_mul
      assign written = mul_done.valid & (mul_done.dest == CODE_POSE + 6'(entry));
    end else begin : g_from_add
      assign written = add_done.valid & (add_done.dest == CODE_POSE + 6'(entry));
    end

    ldp_clock_gate u_gate (
      .clk     (gclk),
      .enable  (written),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= POSE_FROM_MUL[entry] ? mul_value : add_result;
    end

    assign tail[entry] = stored;
  end

  always_ff @(posedge gclk) begin
    if (convert_done.valid && convert_done.dest == CODE_DA) begin
      value_da <= convert_result;
    end
  end

  logic z_from_convert;
  logic z_from_add;

  assign z_from_convert = convert_done.valid & (convert_done.dest == CODE_Z);
  assign z_from_add = add_done.valid & (add_done.dest == CODE_Z);

  always_ff @(posedge gclk) begin
    if (z_from_convert) begin
      value_z <= convert_result;
    end else if (z_from_add) begin
      value_z <= add_result;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      seed_settling <= '0;
    end else begin
      seed_settling <= FP_SEED_LATENCY'({seed_settling, z_from_convert | z_from_add});
    end
  end

  // Take the short arc when the dot product is negative and not zero
  always_ff @(posedge gclk) begin
    if (enter_run) begin
      flip <= 1'b0;
    end else if (add_done.valid && add_done.special) begin
      flip <= add_result[31] & (add_result[30:23] != 8'd0);
    end
  end

  // Mark destinations busy at issue and free at write back
  logic [REGISTERS-1:0] set_general;
  logic [REGISTERS-1:0] clear_general;
  logic [11:0]          set_pose;
  logic [11:0]          clear_pose;
  logic                 arithmetic_issue;

  assign arithmetic_issue = mul_issue | add_issue;

  always_comb begin
    set_general = '0;
    clear_general = '0;
    set_pose = '0;
    clear_pose = '0;
    if (arithmetic_issue && is_general(instruction.dest)) begin
      set_general[instruction.dest[INDEX_W-1:0]] = 1'b1;
    end
    if (mul_done.valid && is_general(mul_done.dest)) begin
      clear_general[mul_done.dest[INDEX_W-1:0]] = 1'b1;
    end
    if (add_done.valid && is_general(add_done.dest)) begin
      clear_general[add_done.dest[INDEX_W-1:0]] = 1'b1;
    end
    for (int entry = 0; entry < 12; entry++) begin
      if (arithmetic_issue && instruction.dest == CODE_POSE + 6'(entry)) begin
        set_pose[entry] = 1'b1;
      end
      if (mul_done.valid && mul_done.dest == CODE_POSE + 6'(entry)) begin
        clear_pose[entry] = 1'b1;
      end
      if (add_done.valid && add_done.dest == CODE_POSE + 6'(entry)) begin
        clear_pose[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_general <= '0;
      pending_pose <= '0;
      pending_da <= 1'b0;
      pending_z <= 1'b0;
      pending_sign <= 1'b0;
    end else begin
      pending_general <= (pending_general & ~clear_general) | set_general;
      pending_pose <= (pending_pose & ~clear_pose) | set_pose;
      if (issue && instruction.convert_enable && !instruction.convert_select) begin
        pending_da <= 1'b1;
      end else if (convert_done.valid && convert_done.dest == CODE_DA) begin
        pending_da <= 1'b0;
      end
      if ((issue && instruction.convert_enable && instruction.convert_select)
          || (add_issue && instruction.dest == CODE_Z)) begin
        pending_z <= 1'b1;
      end else if (z_from_convert || z_from_add) begin
        pending_z <= 1'b0;
      end
      if (add_issue && instruction.special) begin
        pending_sign <= 1'b1;
      end else if (add_done.valid && add_done.special) begin
        pending_sign <= 1'b0;
      end
    end
  end

  // Frame calibration words to the lanes
  always_ff @(posedge gclk) begin
    if (rst) begin
      calib_wr_valid <= 1'b0;
    end else if (write_issue) begin
      calib_wr_valid <= 1'b1;
    end else if (calib_wr_accept) begin
      calib_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_issue) begin
      calib_wr_address <= {job_camera_held, job_slot, instruction.dest[2:0]};
      calib_wr_data <= {bus_y, bus_x};
    end
  end

  // Column pose buffers, filled at the tail and shown from the head
  logic finish_column;
  logic finish_frame;
  logic move_to_head;

  assign finish_column = (state == FINISH) & !job_is_frame;
  assign finish_frame = (state == FINISH) & job_is_frame;
  assign move_to_head = (finish_column & (!head_full | pose_ready)) | (pose_ready & head_full & tail_full);

  logic head_clock;

  ldp_clock_gate u_head_gate (
    .clk     (gclk),
    .enable  (move_to_head),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    for (int entry = 0; entry < 12; entry++) begin
      head[entry] <= tail[entry];
    end
  end

  // A failed COLUMN job still fills a buffer, with pose_ok low
  logic tail_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
      pose_ok <= 1'b0;
      tail_ok <= 1'b0;
    end else if (finish_column) begin
      if (!head_full || pose_ready) begin
        head_full <= 1'b1;
        pose_ok <= job_ok;
      end else begin
        tail_full <= 1'b1;
        tail_ok <= job_ok;
      end
    end else if (pose_ready && head_full) begin
      head_full <= tail_full;
      tail_full <= 1'b0;
      pose_ok <= tail_ok;
    end
  end

  assign pose_valid = head_full;

  for (genvar entry = 0; entry < 9; entry++) begin : g_rotation
    assign pose_rotation[32*entry +: 32] = head[entry];
  end

  assign pose_translation = {head[11], head[10], head[9]};

  // FRAME handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
      frame_done_ok <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      frame_done <= finish_frame;
      if (finish_frame) begin
        frame_done_ok <= job_ok;
        outstanding <= 1'b1;
      end else if (frame_apply) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fallback_event <= 1'b0;
    end else begin
      fallback_event <= (state == WAIT_RESULT) & result_valid & result_ok & result_fallback;
    end
  end

endmodule
