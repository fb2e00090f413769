// Cornflower-DEPKT shared constants

package depkt_pkg;

  // write queue depth, shared by the channel and the top's credit counters
  localparam int WQ_DEPTH = 12;

  // line geometry in 64-bit line words
  localparam int WORDS_1080 = 600;
  localparam int WORDS_720 = 400;
  localparam int SLOT_STRIDE = 150;
  localparam int COVERAGE_STRIDE = 10;

  // stream rows per frame
  localparam int ROWS_1080 = 1080;
  localparam int ROWS_720 = 720;

  // blanking levels
  localparam logic [9:0] BLANK_Y = 10'h040;
  localparam logic [9:0] BLANK_C = 10'h200;

endpackage
