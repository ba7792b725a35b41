// Shuffle engine sizes and link formats
package engine_pkg;

  // Sizing: pointwise MAC lanes per tile, 16 or 32
  localparam int LANES = 32;
  localparam int SLOT_CYCLES = 256 / LANES;
  localparam int CHANNELS_PER_CYCLE = LANES / 16;

  // Cycles from a slot tag at the tile feed input to the result_start it releases
  localparam int TILE_LATENCY = (LANES == 32) ? 58 : 90;

  localparam int TILES = 4;
  localparam int MAX_WIDTH = 254;

  // Words on a feed link
  localparam int SLOT_WORDS = 5;
  localparam int WEIGHT_WORDS = 9;
  localparam int RESULT_WORDS = 4;

  // Strip tag carried by the first word of a slot
  typedef struct packed {
    logic [8:0] zero;
    logic [7:0] column;
    logic       pad;
    logic       first_row;
    logic       right_edge;
    logic       left_edge;
    logic [2:0] unit;
    logic [7:0] width;
  } strip_tag_t;

  // Header of a weight word on a feed link
  typedef struct packed {
    logic [23:0] zero;
    logic [2:0]  unit;
    logic [2:0]  word;
    logic [1:0]  memory;
  } weight_header_t;

  localparam logic [1:0] MEMORY_POINTWISE1 = 2'd0;
  localparam logic [1:0] MEMORY_DEPTHWISE = 2'd1;
  localparam logic [1:0] MEMORY_POINTWISE2 = 2'd2;

  // Scan chains per partition
  localparam int TILE_CHAINS = 2;
  localparam int STREAM_CHAINS = 2;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + STREAM_CHAINS + TOP_CHAINS;

endpackage
