// ----------------------------------------------------------------------------
// ddm_pkg.sv : sizes and formats shared by tile and top
// ----------------------------------------------------------------------------

package ddm_pkg;

  // Sizing
  localparam int LAGS_PER_TILE   = 12;
  localparam int TILES           = 4;
  localparam int BINS            = 6;
  localparam int LAGS            = TILES * LAGS_PER_TILE;
  localparam int CELLS_PER_TILE  = BINS * LAGS_PER_TILE;
  localparam int MAP_CELLS       = TILES * CELLS_PER_TILE;
  localparam int MAP_WORDS       = MAP_CELLS / 2;
  localparam int ROTATORS        = 2 * TILES;
  localparam int WORDS_PER_TILE  = 8;
  localparam int STEER_WORDS     = TILES * WORDS_PER_TILE;

  // Block and interval
  localparam int BLOCK_SAMPLES   = 31;
  localparam int MIN_BLOCKS      = 16;
  localparam int MAX_BLOCKS      = 2640;

  // Formats
  localparam int PHASE_W         = 32;
  localparam int TABLE_W         = 8;
  localparam int ROT_W           = 5;
  localparam int PARTIAL_W       = 10;
  localparam int COHERENT_W      = 24;
  localparam int SHIFTED_W       = 16;
  localparam int POWER_W         = 32;

  // Configuration ring fields
  localparam int PRN_W           = 5;
  localparam int LENGTH_W        = 12;
  localparam int COUNT_W         = 16;
  localparam int SHIFT_W         = 4;
  localparam int CONFIG_BITS     = ROTATORS * 4 * 32 + 2 * 32 + PRN_W + LENGTH_W + COUNT_W + SHIFT_W;
  localparam int STATUS_BITS     = 3 * 16 + 1;
  localparam int RING_BITS       = STATUS_BITS + CONFIG_BITS;

endpackage
