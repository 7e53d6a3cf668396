package dru_pkg;

  // window geometry
  localparam int WINDOW_WIDTH = 5;
  localparam int WINDOW_RADIUS = (WINDOW_WIDTH - 1) / 2;
  localparam int WINDOW_ROWS = 5;
  localparam int RIGHT_COLUMNS = WINDOW_WIDTH + 2;
  localparam int TAPS = WINDOW_ROWS * WINDOW_WIDTH;

  // line and frame limits, columns, left and winner word addresses, right word addresses
`ifdef DRU_WIDE_LINES
  localparam int MAX_LINE = 4096;
  localparam int COLUMN_BITS = 12;
  localparam int LEFT_WORD_BITS = 10;
  localparam int RIGHT_WORD_BITS = 9;
`else
  localparam int MAX_LINE = 2048;
  localparam int COLUMN_BITS = 11;
  localparam int LEFT_WORD_BITS = 9;
  localparam int RIGHT_WORD_BITS = 8;
`endif
  localparam int ROW_BITS = 12;

  // signed window columns
  // The clamp bound of right word A starts more than a line left of column 0, so it needs a bit beside the sign.
  localparam int POSITION_BITS = COLUMN_BITS + 2;

  // arithmetic widths
  localparam int WEIGHT_BITS = 4;
  localparam int COST_BITS = 18;
  localparam int WEIGHT_SUM_BITS = 10;
  localparam int OUT_DISP_BITS = 11;

  // output fifo
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_POINTER_BITS = 5;
`ifdef DRU_READ_POINTER_TWO_STAGES
  localparam int READ_POINTER_STAGES = 2;
`else
  localparam int READ_POINTER_STAGES = 3;
`endif

endpackage
