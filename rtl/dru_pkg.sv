package dru_pkg;

  // window geometry
  localparam int WINDOW_WIDTH = 5;
  localparam int WINDOW_RADIUS = (WINDOW_WIDTH - 1) / 2;
  localparam int WINDOW_ROWS = 5;
  localparam int RIGHT_COLUMNS = WINDOW_WIDTH + 2;
  localparam int TAPS = WINDOW_ROWS * WINDOW_WIDTH;

  // line and frame limits
  localparam int MAX_LINE = 2048;
  localparam int COLUMN_BITS = 11;
  localparam int ROW_BITS = 12;

  // arithmetic widths
  localparam int WEIGHT_BITS = 4;
  localparam int COST_BITS = 18;
  localparam int WEIGHT_SUM_BITS = 10;
  localparam int OUT_DISP_BITS = 11;

  // output fifo
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_POINTER_BITS = 5;

endpackage
