module dru_window_select
  import dru_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // candidate pixel from the scheduler
  input  logic                                      launch,
  input  logic                                      read_b,
  input  logic                                      activate,
  input  logic                                      advance,
  input  logic [COLUMN_BITS-1:0]                    center_column,
  input  logic [COLUMN_BITS-1:0]                    center_remaining,
  input  logic [6:0]                                center_disp,
  input  logic                                      center_disp_valid,
  input  logic [COLUMN_BITS-1:0]                    last_column,
  input  logic [1:0]                                center_left,
  input  logic [2:0]                                center_right,
  input  logic                                      top_out2,
  input  logic                                      top_out1,
  input  logic                                      bottom_out1,
  input  logic                                      bottom_out2,

  // right rows
  input  logic                                      use_bypass,
  output logic [RIGHT_WORD_BITS-1:0]                read_a_address,
  output logic [RIGHT_WORD_BITS-1:0]                read_b_address,
  output logic [RIGHT_WORD_BITS-1:0]                launch_b_address,
  output logic [RIGHT_WORD_BITS-1:0]                lookup_a,
  output logic [RIGHT_WORD_BITS-1:0]                lookup_b,
  output logic [2:0]                                lookup_memory,
  output logic                                      capture_load,
  output logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][4:0] funnel_select,
  output logic [RIGHT_COLUMNS-1:0][4:0]             bypass_select,
  output logic [WINDOW_ROWS-1:0][2:0]               right_row_select,

  // left rows
  output logic                                      left_read,
  output logic [LEFT_WORD_BITS-1:0]                 left_read_word,
  output logic [LEFT_WORD_BITS-1:0]                 left_lookup_word,
  output logic [1:0]                                left_lookup_memory,
  output logic [WINDOW_ROWS-1:0][2:0]               left_row_select,
  output logic [WINDOW_ROWS-1:0][WINDOW_RADIUS-1:0][1:0] left_edge_select,
  output logic [WINDOW_ROWS-1:0][1:0]               left_feed_select,
  output logic [WINDOW_ROWS-1:0]                    left_start_select,
  output logic [1:0]                                feed_byte,
  output logic                                      window_load,

  // window to the cost unit
  output logic                                      window_valid,
  output logic [6:0]                                window_disp,
  output logic                                      window_disp_valid,
  output logic                                      window_edge,
  output logic                                      window_sof,
  output logic                                      window_eol,
  output logic                                      window_eof
);

  // row select codes
  localparam logic [2:0] RIGHT_INPUT = 3'd5;
  localparam logic [2:0] LEFT_INPUT = 3'd4;
  localparam logic [2:0] ROW_ZERO = 3'd7;

  // edge tap codes
  localparam logic [1:0] TAP_SHIFT = 2'd0;
  localparam logic [1:0] TAP_ZERO = 2'd1;
  localparam logic [1:0] FEED_NEW = 2'd0;
  localparam logic [1:0] FEED_ZERO = 2'd1;

  // right column 0 lies at x - d - START_OFFSET, and the last one RIGHT_SPAN columns further
  localparam int START_OFFSET = WINDOW_RADIUS + 1;
  localparam logic signed [POSITION_BITS-1:0] START_FIRST = POSITION_BITS'(-START_OFFSET);
  localparam logic signed [POSITION_BITS-1:0] RIGHT_SPAN = POSITION_BITS'(RIGHT_COLUMNS - 1);

  // a window column beyond this count reads nothing of the image
  localparam logic [3:0] COLUMNS_ALL = 4'(RIGHT_COLUMNS);

  // the left feed column x + r starts a new word at this column phase
  localparam logic [1:0] FEED_PHASE = 2'(4 - WINDOW_RADIUS % 4);

  // the right columns must fit in two words at every alignment, and the left columns 0 to r of a line start in
  // its first word, which holds for odd widths of 3 to 7
  if (WINDOW_WIDTH % 2 == 0 || WINDOW_WIDTH < 3 || RIGHT_COLUMNS > 9) begin : g_width_check
    $error("a window width of %0d is not supported", WINDOW_WIDTH);
  end

  typedef struct packed {
    logic [RIGHT_WORD_BITS-1:0]      word_a;
    logic                            below_line;
    logic                            beyond_line;
    logic signed [POSITION_BITS-1:0] start_column;
    logic [RIGHT_WORD_BITS-1:0]      word_b;
    logic [3:0]                      left_outside;
    logic [3:0]                      right_inside;
    logic                            left_read;
    logic [LEFT_WORD_BITS-1:0]       left_word;
    logic                            line_start;
    logic                            feed_outside;
    logic                            column_inner;
    logic [1:0]                      feed_byte;
    logic [6:0]                      disp;
    logic                            disp_valid;
    logic                            sof;
    logic                            eol;
    logic                            eof;
    logic [1:0]                      center_left;
    logic [2:0]                      center_right;
    logic                            top_out2;
    logic                            top_out1;
    logic                            bottom_out1;
    logic                            bottom_out2;
  } pixel_t;

  // x - r - 1 and the start beyond which word A clamps to the last word, kept by increments so that the
  // candidate takes one subtraction and compares the winner with both in parallel
  logic signed [POSITION_BITS-1:0] start_base;
  logic signed [POSITION_BITS-1:0] high_base;
  logic signed [POSITION_BITS-1:0] end_base;
  logic signed [POSITION_BITS-1:0] row_high_base;
  logic signed [POSITION_BITS-1:0] line_end;
  logic signed [POSITION_BITS-1:0] line_inside;
  logic [RIGHT_WORD_BITS-1:0]      last_word;

  assign last_word = last_column[COLUMN_BITS-1:3];
  assign row_high_base = START_FIRST - POSITION_BITS'(8) - signed'({2'b00, last_word, 3'b000});
  assign line_end = signed'({2'b00, last_column});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_base <= '0;
      high_base <= '0;
      end_base <= '0;
    end else if (activate | advance) begin
      start_base <= START_FIRST;
      high_base <= row_high_base;
      end_base <= row_high_base + POSITION_BITS'(8);
    end else if (launch) begin
      start_base <= start_base + POSITION_BITS'(1);
      high_base <= high_base + POSITION_BITS'(1);
      end_base <= end_base + POSITION_BITS'(1);
    end
  end

  // the last start column whose window lies inside the line, constant within a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_inside <= '0;
    end else begin
      line_inside <= line_end - RIGHT_SPAN;
    end
  end

  // winner above a base
  function automatic logic disp_above(logic [6:0] disp, logic signed [POSITION_BITS-1:0] base);
    if (base < 0) begin
      return 1'b1;
    end else if (base > POSITION_BITS'(126)) begin
      return 1'b0;
    end else begin
      return disp > base[6:0];
    end
  endfunction

  // candidate geometry
  logic signed [POSITION_BITS-1:0] start_column;
  logic                            below_line;
  logic                            beyond_line;
  logic                            end_beyond;
  logic [COLUMN_BITS-1:0]          feed_column;
  pixel_t                          candidate_next;
  pixel_t                          candidate;
  pixel_t                          stage1;
  pixel_t                          stage1_derived;
  pixel_t                          stage2;
  logic                            valid1;
  logic                            valid2;
  logic                            valid3;
  logic                            valid4;

  assign start_column = start_base - signed'(POSITION_BITS'(center_disp));
  assign feed_column = center_column + COLUMN_BITS'(WINDOW_RADIUS);
  assign below_line = disp_above(center_disp, start_base);
  assign beyond_line = !disp_above(center_disp, high_base);
  assign end_beyond = !disp_above(center_disp, end_base);

  always_comb begin
    candidate_next = '0;

    // right word A, clamped to the line
    if (below_line) begin
      candidate_next.word_a = '0;
    end else if (beyond_line) begin
      candidate_next.word_a = last_word;
    end else begin
      candidate_next.word_a = start_column[COLUMN_BITS-1:3];
    end
    candidate_next.below_line = below_line;
    candidate_next.beyond_line = end_beyond;
    candidate_next.start_column = start_column;

    // left words, one read for every fourth column and the line start
    candidate_next.line_start = center_column == '0;
    candidate_next.feed_outside = center_remaining < COLUMN_BITS'(WINDOW_RADIUS);
    candidate_next.left_read = candidate_next.line_start | (center_column[1:0] == FEED_PHASE & !candidate_next.feed_outside);
    candidate_next.left_word = feed_column[COLUMN_BITS-1:2];
    candidate_next.feed_byte = feed_column[1:0];
    candidate_next.column_inner = center_column >= COLUMN_BITS'(WINDOW_RADIUS) & !candidate_next.feed_outside;

    // pixel fields and markers
    candidate_next.disp = center_disp;
    candidate_next.disp_valid = center_disp_valid;
    candidate_next.sof = top_out1 & candidate_next.line_start;
    candidate_next.eol = center_remaining == '0;
    candidate_next.eof = bottom_out1 & candidate_next.eol;
    candidate_next.center_left = center_left;
    candidate_next.center_right = center_right;
    candidate_next.top_out2 = top_out2;
    candidate_next.top_out1 = top_out1;
    candidate_next.bottom_out1 = bottom_out1;
    candidate_next.bottom_out2 = bottom_out2;
  end

  // the candidate follows the scheduler's next pixel one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= candidate_next;
    end
  end

  // word B and the window columns outside the image, from the launched pixel
  always_comb begin
    stage1_derived = stage1;
    if (stage1.below_line) begin
      stage1_derived.word_b = '0;
    end else if (stage1.beyond_line) begin
      stage1_derived.word_b = last_word;
    end else begin
      stage1_derived.word_b = stage1.word_a + RIGHT_WORD_BITS'(1);
    end

    if (stage1.start_column >= 0) begin
      stage1_derived.left_outside = '0;
    end else if (stage1.start_column < -RIGHT_SPAN) begin
      stage1_derived.left_outside = COLUMNS_ALL;
    end else begin
      stage1_derived.left_outside = 4'(-stage1.start_column[3:0]);
    end
    if (stage1.start_column > line_end) begin
      stage1_derived.right_inside = '0;
    end else if (stage1.start_column <= line_inside) begin
      stage1_derived.right_inside = COLUMNS_ALL;
    end else begin
      stage1_derived.right_inside = last_column[3:0] + 4'd1 - stage1.start_column[3:0];
    end
  end

  // launched pixel, held through its read B cycle
  logic stage_clock;

  dru_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!read_b),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= candidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      stage2 <= stage1_derived;
      valid1 <= launch;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // memory addresses
  assign read_a_address = candidate.word_a;
  assign read_b_address = stage1_derived.word_b;

  // word B of the pixel being launched, for the reuse tag
  always_comb begin
    if (candidate.below_line) begin
      launch_b_address = '0;
    end else if (candidate.beyond_line) begin
      launch_b_address = last_word;
    end else begin
      launch_b_address = candidate.word_a + RIGHT_WORD_BITS'(1);
    end
  end
  assign left_read = valid1 & stage1.left_read;
  assign left_read_word = stage1.left_word;

  // newest rows, looked up one cycle ahead of their capture
  assign lookup_a = stage2.word_a;
  assign lookup_b = stage2.word_b;
  assign lookup_memory = stage2.center_right >= 3'd3 ? stage2.center_right - 3'd3 : stage2.center_right + 3'd2;
  assign left_lookup_word = stage2.left_word;
  assign left_lookup_memory = stage2.center_left + 2'd2;
  assign capture_load = valid2;
  assign window_load = valid4;

  // select decode
  logic [RIGHT_COLUMNS-1:0][4:0]             column_select;
  logic [WINDOW_ROWS-1:0]                    row_inside;
  logic [WINDOW_ROWS-1:0][2:0]               right_row_next;
  logic [WINDOW_ROWS-1:0][2:0]               left_row_next;
  logic                                      edge_next;

  always_comb begin
    for (int k = 0; k < RIGHT_COLUMNS; k++) begin
      column_select[k][3:0] = {1'b0, stage2.start_column[2:0]} + 4'(k);
      column_select[k][4] = 4'(k) < stage2.left_outside | 4'(k) >= stage2.right_inside;
    end

    row_inside[0] = !stage2.top_out2;
    row_inside[1] = !stage2.top_out1;
    row_inside[2] = 1'b1;
    row_inside[3] = !stage2.bottom_out1;
    row_inside[4] = !stage2.bottom_out2;

    for (int r = 0; r < WINDOW_ROWS; r++) begin
      logic [3:0] right_sum;
      logic [2:0] right_memory;
      right_sum = {1'b0, stage2.center_right} + 4'(r + 3);
      right_memory = right_sum >= 4'd5 ? 3'(right_sum - 4'd5) : right_sum[2:0];
      if (right_sum >= 4'd10) begin
        right_memory = 3'(right_sum - 4'd10);
      end
      if (!row_inside[r]) begin
        right_row_next[r] = ROW_ZERO;
        left_row_next[r] = ROW_ZERO;
      end else if (r == WINDOW_ROWS - 1) begin
        right_row_next[r] = use_bypass ? RIGHT_INPUT : right_memory;
        left_row_next[r] = LEFT_INPUT;
      end else begin
        right_row_next[r] = right_memory;
        left_row_next[r] = {1'b0, stage2.center_left + 2'(r + 2)};
      end
    end

    edge_next = stage2.top_out2
              | stage2.bottom_out2
              | !stage2.column_inner
              | stage2.left_outside != '0
              | stage2.right_inside != COLUMNS_ALL;
  end

  // select registers, one for every funnel column, edge tap and row
  logic select_clock;

  dru_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      funnel_select <= '0;
      bypass_select <= '0;
      right_row_select <= '0;
      left_row_select <= '0;
      left_edge_select <= '0;
      left_feed_select <= '0;
      left_start_select <= '0;
      feed_byte <= '0;
    end else begin
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        for (int k = 0; k < RIGHT_COLUMNS; k++) begin
          funnel_select[i][k] <= column_select[k];
        end
      end
      for (int k = 0; k < RIGHT_COLUMNS; k++) begin
        bypass_select[k] <= column_select[k];
      end
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        right_row_select[r] <= right_row_next[r];
        left_row_select[r] <= left_row_next[r];
        for (int k = 0; k < WINDOW_RADIUS; k++) begin
          left_edge_select[r][k] <= stage2.line_start ? TAP_ZERO : TAP_SHIFT;
        end
        left_feed_select[r] <= stage2.feed_outside ? FEED_ZERO : FEED_NEW;
        left_start_select[r] <= stage2.line_start;
      end
      feed_byte <= stage2.feed_byte;
    end
  end

  // pixel fields wait for the window registers
  logic [6:0] held_disp;
  logic       held_disp_valid;
  logic       held_edge;
  logic       held_sof;
  logic       held_eol;
  logic       held_eof;

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_disp <= '0;
      held_disp_valid <= 1'b0;
      held_edge <= 1'b0;
      held_sof <= 1'b0;
      held_eol <= 1'b0;
      held_eof <= 1'b0;
    end else begin
      held_disp <= stage2.disp;
      held_disp_valid <= stage2.disp_valid;
      held_edge <= edge_next;
      held_sof <= stage2.sof;
      held_eol <= stage2.eol;
      held_eof <= stage2.eof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_disp <= '0;
      window_disp_valid <= 1'b0;
      window_edge <= 1'b0;
      window_sof <= 1'b0;
      window_eol <= 1'b0;
      window_eof <= 1'b0;
    end else begin
      window_valid <= valid4;
      if (valid4) begin
        window_disp <= held_disp;
        window_disp_valid <= held_disp_valid;
        window_edge <= held_edge;
        window_sof <= held_sof;
        window_eol <= held_eol;
        window_eof <= held_eof;
      end
    end
  end

  // launches are two cycles apart at least
  assert property (@(posedge clk) disable iff (!rst_n) launch |-> !read_b);
  assert property (@(posedge clk) disable iff (!rst_n) valid1 |-> !launch);

endmodule
