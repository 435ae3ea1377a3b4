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

  // Top: configuration image
  localparam int REGISTERS = 21;
  localparam int IMAGE_BITS = 32 * (REGISTERS + 1);
  localparam int ADDR_TILE_EN = 0;
  localparam int ADDR_PASS_LEN = 12;
  localparam int ADDR_SUB_ID = 13;
  localparam int ADDR_SUB_STEP = 14;
  localparam int ADDR_SUB_FIRST = 15;
  localparam int ADDR_SUB_LAST = 16;
  localparam int ADDR_NEXT_FMT = 17;
  localparam int ADDR_HIST_CLR = 18;
  localparam int ADDR_ERR_CLR = 19;
  localparam int ADDR_SPECIAL_CLR = 20;

  // Top: slots, memories and egress
  localparam int ACC_BITS = 4;
  localparam int SLOT_BITS = 2;
  localparam int RESULT_ADDRESS_BITS = SLOT_BITS + ACC_BITS;
  localparam int RESULT_BITS = 64;
  localparam int HISTORY_ENTRIES = 256;
  localparam int HISTORY_ADDRESS_BITS = 8;
  localparam int HISTORY_BITS = 128;
  localparam int UNSENT_BITS = 9;
  localparam int FLIGHT_BITS = 3;
  localparam int LATENCY_WORDS = 20;
  localparam int SKID_DEPTH = 3;

  // Top: W0 to C0 beat-control copy, one stage per edge
  localparam int STROBE_STAGES = TILE_LATENCY + 2;

  // Top: clock-gate groups
  localparam int GATE_FLOPS = 64;
  localparam int BANK_GROUPS = (BLOCK_BITS + GATE_FLOPS - 1) / GATE_FLOPS;
  localparam int GROUP_BITS = (BLOCK_BITS + BANK_GROUPS - 1) / BANK_GROUPS;
  localparam int HISTORY_GROUPS = HISTORY_ENTRIES / GATE_FLOPS;

endpackage
