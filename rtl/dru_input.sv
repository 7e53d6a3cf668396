module dru_input
  import dru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // matcher link
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [7:0]             in_left,
  input  logic [7:0]             in_right,
  input  logic [6:0]             in_disp,
  input  logic                   in_disp_valid,
  input  logic                   in_sof,
  input  logic                   in_eol,
  input  logic                   in_eof,
  input  logic                   in_config,

  // admission from the scheduler
  input  logic [3:0]             beat_credit,
  input  logic                   reads_done,
  input  logic                   drained,

  // pixel beats as they are taken, for the scheduler
  output logic                   pixel_take,
  output logic                   pixel_sof,
  output logic                   pixel_eol,
  output logic                   pixel_eof,
  output logic                   pixel_early,
  output logic                   pixel_second_row,
  output logic [COLUMN_BITS-1:0] last_column,

  // the same beats one cycle later, for the line buffers
  output logic                   stream_take,
  output logic [7:0]             stream_left,
  output logic [7:0]             stream_right,
  output logic [6:0]             stream_disp,
  output logic                   stream_disp_valid,
  output logic [COLUMN_BITS-1:0] stream_column,
  output logic                   stream_sof,
  output logic                   stream_eol,
  output logic                   stream_early,
  output logic [1:0]             stream_left_memory,
  output logic [2:0]             stream_right_memory,

  // configuration
  output logic                   config_write,
  output logic [6:0]             config_address,
  output logic [7:0]             config_data
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic       config_beat;
    logic       sof;
    logic       eol;
    logic       eof;
    logic       disp_valid;
    logic [6:0] disp;
    logic [7:0] right;
    logic [7:0] left;
  } beat_t;

  // pin registers, loaded every cycle with nothing ahead of them
  beat_t pin_beat;
  logic  pin_valid;
  logic  pin_offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_beat <= '0;
      pin_valid <= 1'b0;
      pin_offered <= 1'b0;
    end else begin
      pin_beat.config_beat <= in_config;
      pin_beat.sof <= in_sof;
      pin_beat.eol <= in_eol;
      pin_beat.eof <= in_eof;
      pin_beat.disp_valid <= in_disp_valid;
      pin_beat.disp <= in_disp;
      pin_beat.right <= in_right;
      pin_beat.left <= in_left;
      pin_valid <= in_valid;
      pin_offered <= in_ready;
    end
  end

  // skid buffer
  beat_t [DEPTH-1:0] queue;
  logic [1:0]        queue_count;
  logic              queued;
  logic              arrival;
  beat_t             head;

  assign arrival = pin_valid & pin_offered;
  assign head = queued ? queue[0] : pin_beat;

  // frame position
  logic                   in_frame;
  logic [COLUMN_BITS-1:0] column;
  logic [1:0]             row_phase;
  logic [1:0]             row_left;
  logic [2:0]             row_right;
  logic                   frame_start;
  logic                   consume;
  logic                   apply;
  logic [COLUMN_BITS-1:0] pixel_column;
  logic [1:0]             pixel_left_memory;
  logic [2:0]             pixel_right_memory;

  // configuration waits for a drained pipeline and a new frame for free line buffers
  // frame state is passed in, so that a continuous assignment sees it change
  function automatic logic admitted(beat_t beat, logic frame_open, logic frame_drained, logic frame_read);
    if (beat.config_beat) begin
      return frame_open | frame_drained;
    end else if (!frame_open & beat.sof) begin
      return frame_read;
    end else begin
      return 1'b1;
    end
  endfunction

  // both possible heads are decoded at once and the queue state picks one late
  logic queue_consume;
  logic pin_consume;
  logic queue_start;
  logic pin_start;

  assign queue_consume = admitted(queue[0], in_frame, drained, reads_done);
  assign pin_consume = arrival & admitted(pin_beat, in_frame, drained, reads_done);
  assign queue_start = !in_frame & queue[0].sof & !queue[0].config_beat;
  assign pin_start = !in_frame & pin_beat.sof & !pin_beat.config_beat;
  assign consume = queued ? queue_consume : pin_consume;
  assign frame_start = queued ? queue_start : pin_start;

  assign apply = consume & head.config_beat & !in_frame;
  assign pixel_take = consume & !head.config_beat & (in_frame | head.sof);
  assign pixel_sof = frame_start;
  assign pixel_eol = head.eol;
  assign pixel_eof = head.eof;
  assign pixel_column = frame_start ? '0 : column;
  assign pixel_early = frame_start | row_phase != 2'd2;
  assign pixel_second_row = !frame_start & row_phase == 2'd1;
  assign pixel_left_memory = frame_start ? '0 : row_left;
  assign pixel_right_memory = frame_start ? '0 : row_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      row_phase <= '0;
      row_left <= '0;
      row_right <= '0;
    end else if (pixel_take) begin
      if (frame_start) begin
        in_frame <= 1'b1;
        row_phase <= '0;
        row_left <= '0;
        row_right <= '0;
      end
      if (head.eof) begin
        in_frame <= 1'b0;
      end
      if (head.eol) begin
        if (row_phase != 2'd2 | frame_start) begin
          row_phase <= frame_start ? 2'd1 : row_phase + 2'd1;
        end
        row_left <= pixel_left_memory + 2'd1;
        row_right <= pixel_right_memory == 3'd4 ? 3'd0 : pixel_right_memory + 3'd1;
      end
    end
  end

  // the column registers load only with a pixel, and every frame sets both before they are read
  logic column_clock;

  dru_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (pixel_take),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      last_column <= '0;
    end else if (head.eol) begin
      column <= '0;
      if (frame_start | row_phase == 2'd0) begin
        last_column <= pixel_column;
      end
    end else begin
      column <= pixel_column + 1'b1;
    end
  end

  // the line buffers lie across the die, so their beats leave from registers
  // The beat fields load only with a pixel, since the buffers read them only while stream_take is 1.
  logic stream_clock;

  dru_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (pixel_take),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_take <= 1'b0;
    end else begin
      stream_take <= pixel_take;
    end
  end

  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_left <= '0;
      stream_right <= '0;
      stream_disp <= '0;
      stream_disp_valid <= 1'b0;
      stream_column <= '0;
      stream_sof <= 1'b0;
      stream_eol <= 1'b0;
      stream_early <= 1'b0;
      stream_left_memory <= '0;
      stream_right_memory <= '0;
    end else begin
      stream_left <= head.left;
      stream_right <= head.right;
      stream_disp <= head.disp;
      stream_disp_valid <= head.disp_valid;
      stream_column <= pixel_column;
      stream_sof <= pixel_sof;
      stream_eol <= pixel_eol;
      stream_early <= pixel_early;
      stream_left_memory <= pixel_left_memory;
      stream_right_memory <= pixel_right_memory;
    end
  end

  // queue moves
  logic       push;
  logic       pop;
  logic [1:0] queue_next_count;

  assign pop = queued & consume;
  assign push = arrival & (queued | !consume);
  assign queue_next_count = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queued <= 1'b0;
    end else begin
      queue_count <= queue_next_count;
      queued <= queue_next_count != '0;
    end
  end

  logic head_clock;
  logic tail_clock;

  dru_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || push),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  dru_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (push && queue_next_count == 2'd1) begin
      queue[0] <= pin_beat;
    end else if (pop) begin
      queue[0] <= queue[1];
    end
  end

  always_ff @(posedge tail_clock) begin
    if (push && queue_next_count != 2'd1) begin
      queue[1] <= pin_beat;
    end
  end

  // ready for the next cycle, counting the beat that may still arrive at this edge
  logic [3:0] pending;
  logic       room;
  logic       lead_ok;
  logic       early_next;

  assign pending = 4'(queue_next_count) + 4'(in_ready) + 4'(pixel_take & !pixel_early);
  assign room = queue_next_count + 2'(in_ready) < 2'(DEPTH);
  assign early_next = pixel_take ? (pixel_early & !(pixel_eol & pixel_second_row)) : (!in_frame | row_phase != 2'd2);
  assign lead_ok = early_next | pending < beat_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= room & lead_ok;
    end
  end

  // configuration writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_address <= '0;
      config_data <= '0;
    end else begin
      config_write <= apply;
      if (apply) begin
        config_address <= head.disp;
        config_data <= head.left;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) push |-> queue_count != 2'(DEPTH) | pop);
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 2'(DEPTH));

endmodule
