package moe_pkg;

  // array size
  localparam int TILE_ROWS     = 8;
  localparam int TILE_GRID     = 4;
  localparam int COLS_PER_TILE = 4;
  localparam int ROWS          = TILE_ROWS * TILE_GRID;
  localparam int COLS          = COLS_PER_TILE * TILE_GRID;
  localparam int COL_BITS      = 4;
  localparam int TILES         = TILE_GRID * TILE_GRID;

  // batch limits
  localparam int SLOTS         = 128;
  localparam int SLOT_BITS     = 7;
  localparam int EXPERTS       = 8;
  localparam int EXPERT_BITS   = 3;
  localparam int MAX_SLICES    = 256;
  localparam int SLICE_BITS    = 9;
  localparam int COUNT_BITS    = 8;

  // streams
  localparam int ASG_WIDTH     = 26;
  localparam int ACT_WIDTH     = 8 * ROWS;
  localparam int WGT_WIDTH     = 8 * ROWS;
  localparam int RES_WIDTH     = 72;
  localparam int ENTRY_WIDTH   = 28;

  // register stages of the climb ahead of the row skew
  localparam int CLIMB_STAGES  = 2;

  // cycles from a slot at the skew input to column 0's sum at the array's bottom
  localparam int ARRAY_LATENCY = CLIMB_STAGES + ROWS + 2;

  // shortest spacing between two issues of one slot
  localparam int SLOT_SPACING  = 4;

  // scan
  localparam int SCAN_CHAINS   = 9;

endpackage
