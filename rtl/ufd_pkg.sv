package ufd_pkg;

  // window depth, set from the first synthesis
  localparam int WINDOW = 4;

  // mesh and tiles
  localparam int MESH_ROWS = 8;
  localparam int MESH_COLS = 16;
  localparam int NUM_TILES = 8;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int SLICE_VERTS = TILE_ROWS * TILE_COLS;
  localparam int VERTS = SLICE_VERTS * WINDOW;
  localparam int LABEL_W = $clog2(VERTS);
  localparam int SLICE_W = $clog2(WINDOW + 1);

  // slots and root table
  localparam int SLOTS = 16;
  localparam int SLOT_W = 7;
  localparam int TABLE_SIZE = SLOTS * NUM_TILES;

  // growth loop bound
  localparam int MAX_ITER = 31;

  // round cycle limit after reset
  localparam int ROUND_LIMIT_RESET = 900;

  // tile commands
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_ITER = 3'd2;
  localparam logic [2:0] OP_FINAL = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;

  // merge beats, tile to arbiter
  localparam logic [1:0] MRG_REG = 2'd0;
  localparam logic [1:0] MRG_UNION = 2'd1;
  localparam logic [1:0] MRG_END = 2'd2;

  // merge beats, arbiter to tile
  localparam logic [1:0] ANS_PARITY = 2'd0;
  localparam logic [1:0] ANS_MARK = 2'd1;
  localparam logic [1:0] ANS_MARK_END = 2'd2;

  // halo and record widths
  localparam int HALO_W = 48;
  localparam int HALO_FIELD_W = 12;
  localparam int STAMP_W = 8;
  localparam int BEAT_W = 128;
  localparam int RECORD_BEATS = 4;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 20;

endpackage
