// Either level alone leaves the other level's constants unused
/* verilator lint_off UNUSEDPARAM */
package wga_pkg;

  // Lanes per tile: 32 takes one beat a cycle, 16 takes two cycles a beat
  localparam int LANES = 32;

  localparam int ROWS = 3;
  localparam int COLS = 4;
  localparam int TILES = ROWS * COLS;
  localparam int ELEMENTS = 32;
  localparam int BLOCK_BITS = 8 * ELEMENTS + 8;
  localparam int BLOCKS = ROWS + COLS;
  localparam int WEST_BITS = BLOCKS * BLOCK_BITS;
  localparam int ACCUMULATORS = 16;
  localparam int SLOTS = 4;
  localparam int RESULT_MEMS = TILES / 2;
  localparam int WORDS_PER_PASS = ACCUMULATORS * RESULT_MEMS + 1;

  // Beat cycles and tile depth: T0 capture edge to R capture edge
  localparam int BEAT_CYCLES = (LANES == 32) ? 1 : 2;
  localparam int TILE_LATENCY = (LANES == 32) ? 11 : 12;

  // Tile datapath sizes
  localparam int PASSES = ELEMENTS / LANES;
  localparam int EXPONENT_BITS = 6;
  localparam int WINDOW_BITS = 40;
  localparam int ROW_BITS = WINDOW_BITS + 1;
  localparam int SUM_BITS = 46;
  localparam int MAGNITUDE_BITS = SUM_BITS - 1;
  localparam int COUNT_BITS = (LANES == 32) ? 6 : 5;
  localparam int TREE_ROWS = LANES + PASSES + 1;

  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 24;

endpackage
