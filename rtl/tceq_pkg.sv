package tceq_pkg;

  // fir length in t/2-spaced taps, set from the first synthesis (2 to 4)
  localparam int TAPS = 4;

  localparam int SUBCARRIERS = 8;
  localparam int SAMPLE_BITS = 6;
  localparam int SYMBOL_BITS = 48;
  localparam int HIST_BITS = 96;
  localparam int TAP_BITS = 7;
  localparam int BEAT_BITS = 56;
  localparam int ACC_BITS = 20;
  localparam int ACC_SHIFT = 13;
  localparam int Y_BITS = 7;
  localparam int ERR_BITS = 3;
  localparam int DEC_BITS = 7;
  localparam int LEVEL_UNIT = 8;

  // trellis
  localparam int STATES = 8;
  localparam int PM_BITS = 10;
  localparam int BM_BITS = 8;
  localparam int SV_BITS = 8;
  localparam int TENT_DEPTH = 4;
  localparam int FINAL_DEPTH = 16;

  // lms holds off for this many core cycles after a restore load
  localparam int RESTORE_HOLD = 28;

  // top scan chains: four per partition, three clk_dsp and one hclk of the top
  localparam int SCAN_CHAINS = 36;

endpackage
