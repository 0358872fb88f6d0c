// Buffet cluster sizes

package buffet_pkg;

  // L1 entries per tile, set from the first synthesis
  localparam int ENTRIES = 32;

  localparam int TILES = 8;
  localparam int WORD_BITS = 64;
  localparam int BEAT_BITS = 128;

  // L2 of four bank pairs, line L in pair L mod 4 at row L div 4
  localparam int PAIRS = 4;
  localparam int BANKS = 2 * PAIRS;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int L2_LINES = PAIRS * ROWS;
  localparam int LINE_BITS = 10;

  localparam int TOKENS = 16;
  localparam int TOKEN_BITS = 4;

  // One channel for each tile and three more for tokens that read ahead
  localparam int READ_AHEAD = 3;
  localparam int CHANNELS = TILES + READ_AHEAD;

  localparam int OFFSET_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int POINTER_BITS = $clog2(2 * ENTRIES);

  // Register port
  localparam int REG_ADDR_BITS = 4;
  localparam int REG_DATA_BITS = 32;

  // Scan chains of the top: one for each tile, then the top's clk flops in two, then its reg_clk flops
  localparam int CORE_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES + CORE_CHAINS + 1;

endpackage
