// Slice-wide constants

package mlsd_pkg;

  localparam int ENGINES = 4;
  localparam int LANES = 4;
  localparam int SAMPLES_PER_BEAT = 4;
  localparam int BEATS_PER_WINDOW = 20;
  localparam int SYMBOLS_PER_WINDOW = 80;
  localparam int WARMUP_SYMBOLS = 8;
  localparam int DECODED_SYMBOLS = 64;

  localparam int SAMPLE_WIDTH = 8;
  localparam int ESTIMATE_WIDTH = 6;
  localparam int COEF_WIDTH = 6;
  localparam int CANCELLED_WIDTH = 10;
  localparam int LEVEL_WIDTH = 10;
  localparam int METRIC_WIDTH = 10;
  localparam int BRANCH_WIDTH = 7;
  localparam int LLR_WIDTH = 6;
  localparam int TABLE_ENTRIES = 16;
  localparam int CONTEXT_WIDTH = 8;
  localparam int ERROR_WIDTH = 10;

  localparam int LANE_SCAN_CHAINS = 8;
  localparam int ADAPT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + ADAPT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Nominal expected level of each PAM4 level
  localparam logic signed [LEVEL_WIDTH-1:0] NOMINAL_LEVEL [4] = '{-10'sd96, -10'sd32, 10'sd32, 10'sd96};

endpackage
