package ipg_pkg;

  // flit type bits
  localparam int FLIT_W = 128;
  localparam int FLIT_HEAD = 126;
  localparam int FLIT_TAIL = 127;

  // head fields
  localparam int DEST_LSB = 118;
  localparam int DEST_W = 8;
  localparam int TERM_LSB = 112;
  localparam int TERM_W = 6;
  localparam int STATE_LSB = 110;
  localparam int STATE_W = 2;
  localparam int INTER_LSB = 95;
  localparam int INTER_W = 15;
  localparam int LENGTH_LSB = 91;
  localparam int LENGTH_W = 4;
  localparam int OUT_PORT_LSB = 85;
  localparam int OUT_PORT_W = 6;
  localparam int OUT_PHASE_BIT = 84;

  // route states
  localparam logic [1:0] STATE_NEW = 2'd0;
  localparam logic [1:0] STATE_PHASE0 = 2'd1;
  localparam logic [1:0] STATE_PHASE1 = 2'd2;

  // coordinates, {x, y, z} with x in the top bits
  localparam int COORD_W = 5;

  // table word
  localparam int TABLE_W = 34;
  localparam int TABLE_DEPTH = 256;
  localparam int TABLE_VALID_BIT = 33;
  localparam int TABLE_COORD_LSB = 18;
  localparam int TABLE_PORT_X_LSB = 12;
  localparam int TABLE_PORT_Y_LSB = 6;
  localparam int TABLE_PORT_Z_LSB = 0;

  // switch
  localparam int PORTS = 8;
  localparam int OUTPUTS = 64;
  localparam int LEVEL_W = 4;
  localparam int OCC_W = OUTPUTS * 2 * LEVEL_W;

  // configuration bus
  localparam int CFG_ADDR_W = 9;
  localparam int CFG_DATA_W = 34;
  localparam logic [4:0] REG_OWN = 5'd0;
  localparam logic [4:0] REG_SIZE = 5'd1;
  localparam logic [4:0] REG_BASE = 5'd2;
  localparam logic [4:0] REG_WEIGHT = 5'd3;
  localparam logic [4:0] REG_BIAS = 5'd4;
  localparam logic [4:0] REG_CTRL = 5'd8;
  localparam logic [4:0] REG_SEED = 5'd9;
  localparam logic [4:0] REG_DROPS = 5'd10;

  // claims
  localparam int CLAIM_CYCLES = 16;

  // reset
  localparam int RESET_MIN_CYCLES = 8;

endpackage
