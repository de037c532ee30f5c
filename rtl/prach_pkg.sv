// Sizes and formats shared by every Sarcolite-PRACH unit.
package prach_pkg;

  // SIZING
  localparam int LANES = 2;                  // lag lanes per slice, 1 to 3
  localparam int PASSES = 24 / LANES;        // passes per root and stream
  localparam int BINS = 839;
  localparam int LAGS = 24;
  localparam int ROOTS = 8;
  localparam int WORDS = 420;                // bank words per stream, two bins a word

  // PASS TIMING
  localparam int PASS_SPACING = 847;
  localparam int STREAM_SPACING = 855;
  localparam int TONE_LEAD = 32;             // tone of bin k at the slice port in cycle start + TONE_LEAD + k

  // WIDTHS
  localparam int SAMPLE_W = 16;
  localparam int TONE_W = 12;
  localparam int PRODUCT_W = 33;
  localparam int DEROTATED_W = 28;
  localparam int LANE_SUM_W = 38;
  localparam int STORE_IN_W = 30;
  localparam int STORE_W = 32;
  localparam int GATHERED_W = 34;
  localparam int TERM_W = 35;
  localparam int DELAY_SUM_W = 40;
  localparam int STREAM_ENERGY_W = 41;
  localparam int SLICE_ENERGY_W = 43;
  localparam int ENERGY_W = 45;
  localparam int METRIC_W = 16;

  // SCAN
  localparam int SLICE_CHAINS = 8;
  localparam int COMBINER_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = 4 * SLICE_CHAINS + COMBINER_CHAINS + TOP_CHAINS;

  // STORE
  localparam logic [7:0] ENERGY_ADDRESS = 8'd255;

  // ROOT CONFIGURATION
  // Values that travel with a root from its gather to the end of its pairing
  typedef struct packed {
    logic [1:0]  occasion;
    logic [2:0]  root;
    logic [3:0]  roots;
    logic        last;
    logic        empty;
    logic [9:0]  u;
    logic [6:0]  zones;
    logic [5:0]  first;
    logic [9:0]  ncs;
    logic [15:0] threshold;
    logic [3:0]  fraction;
    logic        dump;
  } root_config_t;

endpackage
