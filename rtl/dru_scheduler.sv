module dru_scheduler
  import dru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // pixel stream
  input  logic                         pixel_take,
  input  logic                         pixel_sof,
  input  logic                         pixel_eol,
  input  logic                         pixel_eof,
  input  logic                         pixel_early,
  input  logic                         pixel_second_row,
  input  logic [COLUMN_BITS-1:0]       last_column,

  // winners of the center row
  input  logic [3:0][7:0]              winner_current,
  input  logic                         winner_current_valid,

  // right write slots
  input  logic                         write_request,

  // credits
  input  logic                         result_valid,
  input  logic [FIFO_POINTER_BITS-1:0] occupancy,

  // input admission
  output logic [3:0]                   beat_credit,
  output logic                         reads_done,
  output logic                         drained,

  // slots
  output logic                         launch,
  output logic                         read_b,
  output logic                         write_grant,
  output logic                         activate,
  output logic                         advance,
  output logic                         word_done,
  output logic                         due_word,

  // center row and its next pixel
  output logic                         center_active,
  output logic [COLUMN_BITS-1:0]       center_column,
  output logic [COLUMN_BITS-1:0]       center_remaining,
  output logic [6:0]                   center_disp,
  output logic                         center_disp_valid,
  output logic [1:0]                   center_left,
  output logic [2:0]                   center_right,
  output logic                         top_out2,
  output logic                         top_out1,
  output logic                         bottom_out1,
  output logic                         bottom_out2
);

  // the input may run this many columns ahead of the next pixel to launch, which is what a window at d = 0 needs
  localparam int LEAD = WINDOW_RADIUS + 2;
  localparam logic [3:0] CREDIT_START = 4'(LEAD + 1);
  localparam logic [3:0] CREDIT_FULL = 4'd15;

  // a right word is due once the pixel that its last column completes has launched
  localparam logic [2:0] DUE_PHASE = 3'(7 - WINDOW_RADIUS);

  logic                   frame_active;
  logic                   input_ended;
  logic [COLUMN_BITS-1:0] newest_columns;
  logic                   newest_complete;
  logic [3:0]             next_columns;
  logic [COLUMN_BITS:0]   target;
  logic                   candidate_valid;
  logic                   candidate_last;
  logic                   candidate_due;
  logic [4:0]             in_flight;
  logic                   busy;

  // winner of the next pixel
  assign center_disp = winner_current[center_column[1:0]][6:0];
  assign center_disp_valid = winner_current[center_column[1:0]][7];

  // window-complete target and flags of the next pixel, one cycle behind it
  // a target past the line end stays as it is, since the row's last beat sets newest_complete
  logic [COLUMN_BITS:0] reach;
  logic [COLUMN_BITS:0] reach_far;

  assign reach = {1'b0, center_column} + (COLUMN_BITS + 1)'(WINDOW_RADIUS);
  assign reach_far = {1'b0, center_column} + (COLUMN_BITS + 1)'(WINDOW_RADIUS + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
      candidate_due <= 1'b0;
    end else begin
      target <= center_disp == '0 ? reach_far : reach;
      candidate_valid <= center_active & winner_current_valid;
      candidate_last <= center_remaining == '0;
      candidate_due <= center_column[2:0] == DUE_PHASE & center_remaining > COLUMN_BITS'(LEAD);
    end
  end

  // slot decision
  logic complete;
  logic [5:0] credits_used;
  logic credit_ok;
  logic counted_take;

  assign complete = newest_complete | {1'b0, newest_columns} > target;
  assign credits_used = {1'b0, in_flight} + {1'b0, occupancy};
  assign credit_ok = credits_used < 6'(FIFO_DEPTH);
  assign write_grant = !busy & write_request;
  assign launch = !busy & !write_request & candidate_valid & complete & credit_ok;
  assign read_b = busy;
  assign advance = launch & candidate_last;
  assign word_done = launch & (center_column[1:0] == 2'd3 | candidate_last);
  assign due_word = launch & candidate_due;
  assign activate = pixel_take & pixel_second_row & pixel_eol;
  assign counted_take = pixel_take & !pixel_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= launch;
    end
  end

  // frame and center row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      input_ended <= 1'b0;
      center_active <= 1'b0;
      center_column <= '0;
      center_remaining <= '0;
      center_left <= '0;
      center_right <= '0;
      top_out2 <= 1'b0;
      top_out1 <= 1'b0;
      bottom_out1 <= 1'b0;
      bottom_out2 <= 1'b0;
      newest_columns <= '0;
      newest_complete <= 1'b0;
      next_columns <= '0;
    end else begin
      if (pixel_take & pixel_sof) begin
        frame_active <= 1'b1;
        input_ended <= 1'b0;
        center_active <= 1'b0;
      end else if (pixel_take & pixel_eof) begin
        input_ended <= 1'b1;
      end

      if (activate) begin
        center_active <= 1'b1;
        center_column <= '0;
        center_remaining <= last_column;
        center_left <= '0;
        center_right <= '0;
        top_out2 <= 1'b1;
        top_out1 <= 1'b1;
        bottom_out1 <= 1'b0;
        bottom_out2 <= 1'b0;
        newest_columns <= '0;
        newest_complete <= 1'b0;
        next_columns <= '0;
      end else if (advance) begin
        center_column <= '0;
        center_remaining <= last_column;
        center_left <= center_left + 2'd1;
        center_right <= center_right == 3'd4 ? 3'd0 : center_right + 3'd1;
        top_out2 <= top_out1;
        top_out1 <= 1'b0;
        bottom_out1 <= bottom_out2;
        bottom_out2 <= input_ended;
        newest_columns <= COLUMN_BITS'(next_columns) + COLUMN_BITS'(counted_take & newest_complete);
        newest_complete <= input_ended;
        next_columns <= '0;
        if (bottom_out1) begin
          center_active <= 1'b0;
          frame_active <= 1'b0;
        end
      end else begin
        if (launch) begin
          center_column <= center_column + 1'b1;
          center_remaining <= center_remaining - 1'b1;
        end
        if (counted_take & !newest_complete) begin
          newest_columns <= newest_columns + 1'b1;
          if (pixel_eol) begin
            newest_complete <= 1'b1;
          end
        end
        if (counted_take & newest_complete) begin
          next_columns <= next_columns + 1'b1;
        end
      end
    end
  end

  // input lead and pixels in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_credit <= CREDIT_START;
      in_flight <= '0;
    end else begin
      if (pixel_take & pixel_sof) begin
        beat_credit <= CREDIT_START;
      end else if (launch & !counted_take) begin
        beat_credit <= beat_credit == CREDIT_FULL ? CREDIT_FULL : beat_credit + 1'b1;
      end else if (counted_take & !launch) begin
        beat_credit <= beat_credit - 1'b1;
      end
      in_flight <= in_flight + 5'(launch) - 5'(result_valid);
    end
  end

  assign reads_done = !frame_active;
  assign drained = !frame_active & in_flight == '0;

  assert property (@(posedge clk) disable iff (!rst_n) counted_take & !launch |-> beat_credit != '0);
  assert property (@(posedge clk) disable iff (!rst_n) result_valid |-> in_flight != '0 | launch);
  assert property (@(posedge clk) disable iff (!rst_n) next_columns != 4'd15);
  assert property (@(posedge clk) disable iff (!rst_n) launch |-> !busy & frame_active);

endmodule
