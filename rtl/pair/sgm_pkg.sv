package sgm_pkg;

  // disparity window, 24 to 32
  localparam int DISPARITIES = 24;

  localparam int COST_BITS = 5;
  localparam int PATH_BITS = 6;
  localparam int SUM_BITS = 7;
  localparam int DISP_BITS = 9;

  localparam int COLUMNS = 256;
  localparam int ROWS = 128;

  localparam int COST_VECTOR_BITS = COST_BITS * DISPARITIES;
  localparam int PATH_VECTOR_BITS = PATH_BITS * DISPARITIES;
  localparam int T2B_WORD_BITS = 192;

  // cycles from in_valid to out_valid
  localparam int L2R_LATENCY = 1;
  localparam int T2B_LATENCY = 2;

  localparam int RESULT_BITS = 40;
  localparam int COMMAND_BITS = 24;

endpackage
