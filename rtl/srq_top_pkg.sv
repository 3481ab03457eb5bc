package srq_top_pkg;

  import srq_pkg::*;

  // first shot request, cycles after the accepted round end
  localparam int SHOT_START_DELAY = 6;

  // register map, word addresses of haddr[13:2]
  localparam int MAP_ADDRESS_BITS = 12;
  localparam logic [15:0] ID_MAGIC = 16'h5352;
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_CMD = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_OVERRUN = 3'd4;
  localparam logic [2:0] REG_REFRESHES = 3'd5;
  localparam logic [2:0] REG_WFLOOR = 3'd6;
  localparam logic [2:0] REG_VFLOOR = 3'd7;
  localparam logic [MAP_ADDRESS_BITS-1:0] REG_REVISION = 12'h008;

  // release number read at REVISION, major then minor
  localparam logic [15:0] REVISION_VALUE = 16'h0101;

  // register reset values
  localparam logic       SUSPEND_RESET = 1'b1;
  localparam logic [2:0] DECAY_RESET = 3'd3;
  localparam logic [2:0] DECAY_MAX = 3'd6;
  localparam logic [15:0] WFLOOR_RESET = 16'd16;
  localparam logic [15:0] VFLOOR_RESET = 16'd400;

  // statistics words, A is weight and first sums, B the second sums
  localparam int WEIGHT_BITS = 20;
  localparam int FIRST_BITS = 22;
  localparam int SQUARE_BITS = 21;
  localparam int CROSS_BITS = 22;
  localparam int WEIGHT_FRACTION_BITS = 10;
  localparam int STATS_MEMORIES = 2 * CLASSES;

  // M-step stages after the statistics read
  localparam int MSTEP_STAGES = 29;

endpackage
