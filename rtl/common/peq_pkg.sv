// Springhare-PEQ shared sizes

package peq_pkg;

  // Layer-one taps (3 to 7)
  localparam int TAPS = 7;

  // Lanes and samples
  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 6;
  localparam int PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int WEIGHT_BITS = 8;
  localparam int KERNELS = 4;

  // Partial sums
  localparam int PSUM_BITS = 14;
  localparam int PSUM_FIELDS = 2 * KERNELS;
  localparam int PSUM_BUS_BITS = PSUM_BITS * PSUM_FIELDS;

  // Blocks
  localparam int BLOCK_PAIRS = 68;
  localparam int DROP_BEATS = 4;

  // Layer two and output
  localparam int ACT_BITS = 10;
  localparam int OUT_BITS = 10;
  localparam int BEAT_BITS = 8 * OUT_BITS;

  // Kernel set words: T per lane, then two weight words and one shift word
  localparam int LANE_WORDS = TAPS;
  localparam int SET_WORDS = LANES * LANE_WORDS + 3;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
