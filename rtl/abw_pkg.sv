// =============================================================================
// abw_pkg.sv : shared sizes of the attention-backward engine
// =============================================================================

package abw_pkg;

  // array shape
  localparam int TILE_ROWS      = 4;
  localparam int TILE_COLS      = 4;
  localparam int Q_ROWS         = 8;
  localparam int K_KEYS         = 16;
  localparam int HEAD_DIM       = 64;

  // pair framing
  localparam int HEADER_BEATS   = 2;
  localparam int BEATS_PER_PAIR = HEADER_BEATS + 3 * HEAD_DIM;
  localparam int DRAIN_BEATS    = 32;
  localparam int HEADER_WORDS   = 20;

  // tile result chain
  localparam int RESULT_WIDTH   = 64;
  localparam int RESULT_FIFO    = 4;

  // scan
  localparam int TOP_SCAN_CHAINS  = 9;
  localparam int TILE_SCAN_CHAINS = 2;

endpackage
