// Themisto-LDP shared constants

package ldp_pkg;

  // Beat header
  localparam int BEAT_START = 127;
  localparam int BEAT_TYPE_HI = 126;
  localparam int BEAT_TYPE_LO = 124;
  localparam int BEAT_INDEX_HI = 123;
  localparam int BEAT_INDEX_LO = 120;

  // Packet types
  localparam logic [2:0] TYPE_COLUMN = 3'd1;
  localparam logic [2:0] TYPE_POINT = 3'd2;
  localparam logic [2:0] TYPE_IMU = 3'd3;
  localparam logic [2:0] TYPE_FRAME = 3'd4;
  localparam logic [2:0] TYPE_CALIB = 3'd5;
  localparam logic [2:0] TYPE_FLUSH = 3'd6;

  // Point queue entry kinds
  localparam logic [2:0] ENTRY_POINT = 3'd0;
  localparam logic [2:0] ENTRY_COLUMN = 3'd1;
  localparam logic [2:0] ENTRY_FRAME = 3'd2;
  localparam logic [2:0] ENTRY_CALIB = 3'd3;
  localparam logic [2:0] ENTRY_FLUSH = 3'd4;

  // Sizes
  localparam int CAMERAS = 8;
  localparam int RING_SAMPLES = 48;
  localparam int POINT_QUEUE_DEPTH = 16;
  localparam int ISSUE_INTERVAL = 64;

  // Pair on the dispatch bus
  localparam int PAIR_X_LO = 0;
  localparam int PAIR_Y_LO = 32;
  localparam int PAIR_Z_LO = 64;
  localparam int PAIR_CAMERA_LO = 96;
  localparam int PAIR_BAND = 99;
  localparam int PAIR_SLOT = 100;
  localparam int PAIR_U0_LO = 101;
  localparam int PAIR_V0_LO = 117;
  localparam int PAIR_K_LO = 133;
  localparam int PAIR_W = 137;

  // Depth request from a lane
  localparam int REQ_DEPTH_LO = 0;
  localparam int REQ_LANE_LO = 16;
  localparam int REQ_ADDRESS_LO = 18;
  localparam int REQ_BANK = 25;
  localparam int REQ_BAND = 26;
  localparam int REQ_SLOT = 27;
  localparam int REQ_CAMERA_LO = 28;
  localparam int REQ_W = 31;

  // Depth request at a depth unit, without the camera
  localparam int UREQ_W = 28;

  // Binary32 constants
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO = 32'h4000_0000;
  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;

  // Depths
  localparam logic [15:0] DEPTH_EMPTY = 16'hFFFF;
  localparam logic [15:0] DEPTH_MAX = 16'hFFFE;

endpackage
