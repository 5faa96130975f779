// Engine build constants

package conv_pkg;

  // Array size
  localparam int COLS = 10;
  localparam int ROWS = 16;
  localparam int TILE_ROWS = 4;
  localparam int TILE_GRID_ROWS = ROWS / TILE_ROWS;
  localparam int TILE_GRID_COLS = 2;
  localparam int ARRAY_COLS = TILE_GRID_COLS * COLS;

  // Data widths
  localparam int ACT_BITS = 8;
  localparam int WGT_BITS = 8;
  localparam int PROD_BITS = 16;
  localparam int PSUM_BITS = 24;
  localparam int LANES = 16;
  localparam int LANE_SEL_BITS = 4;
  localparam int STREAM_BITS = 128;

  // Weight stream beats per bias load and per array row
  localparam int BIAS_BEATS = (PSUM_BITS * ARRAY_COLS + STREAM_BITS - 1) / STREAM_BITS;
  localparam int ROW_BEATS = (WGT_BITS * ARRAY_COLS + STREAM_BITS - 1) / STREAM_BITS;

  // Accumulator partition slots
  localparam int CREDITS = 64;
  localparam int CREDIT_BITS = 8;

  // Tap schedule table
  localparam int TABLE_DEPTH = 16;
  localparam int TABLE_INDEX_BITS = 4;

  // Scan chains of about 140 flops: each tile (2,681 flops), the core domain of
  // the top (9,697) and its AXI domain (134), from the first synthesis
  localparam int TILE_SCAN_CHAINS = 19;
  localparam int CORE_SCAN_CHAINS = 69;
  localparam int AXI_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILE_GRID_ROWS * TILE_GRID_COLS * TILE_SCAN_CHAINS + CORE_SCAN_CHAINS + AXI_SCAN_CHAINS;

endpackage
