package are_pkg;

  // sizing
  localparam int RESCALE_MULS = 1;

  // beat and slice
  localparam int BEAT_BITS = 256;
  localparam int LANES = 4;
  localparam int SLICE_BITS = 64;
  localparam int SLICE_ELEMENTS = 4;
  localparam int WORD_BITS = 128;

  // group geometry
  localparam int CHUNK_BEATS = 512;
  localparam int WORD_INDEX_BITS = 9;
  localparam int GROUP_BITS = 16;
  localparam int RING_SIZE_BITS = 7;
  localparam int RING_POSITION_BITS = 6;
  localparam int MAX_RING_SIZE = 64;

  // buffers and credits
  localparam int RX_DEPTH = 128;
  localparam int STAGE_DEPTH = 128;
  localparam int CREDIT_BITS = 8;

  // pipeline latencies
  localparam int FP32_ADD_LATENCY = 4;
  localparam int RESCALE_MUL_LATENCY = 3;
  localparam int RESCALE_BEAT_CYCLES = 4 / RESCALE_MULS;
  localparam int LANE_LATENCY = 4 + RESCALE_MUL_LATENCY + RESCALE_BEAT_CYCLES;
  localparam int LANE_RESULT_STAGE = FP32_ADD_LATENCY + 2;
  localparam int CUT_THROUGH_CYCLES = 4;
  localparam int SOS_ACCUMULATORS = 4;

  // scan
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_FAB_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FAB_SCAN_CHAINS;

  // lane commands
  localparam logic [2:0] OP_START = 3'd0;
  localparam logic [2:0] OP_FORWARD = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_RESCALE = 3'd3;
  localparam logic [2:0] OP_PASS = 3'd4;

  // floating-point constants
  localparam logic [15:0] BF16_NAN = 16'h7fc0;
  localparam logic [15:0] BF16_NEG_ZERO = 16'h8000;
  localparam logic [31:0] FP32_NAN = 32'h7fc00000;
  localparam logic [31:0] FP32_ONE = 32'h3f800000;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_RING = 8'h08;
  localparam logic [7:0] REG_GROUPS = 8'h0c;
  localparam logic [7:0] REG_MAX_NORM = 8'h10;
  localparam logic [7:0] REG_EPS = 8'h14;

endpackage
