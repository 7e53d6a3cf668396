module dru_left_buffer
  import dru_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // pixel stream
  input  logic                                          pixel_take,
  input  logic                                          pixel_eol,
  input  logic [7:0]                                    pixel_left,
  input  logic [COLUMN_BITS-1:0]                        pixel_column,
  input  logic [1:0]                                    pixel_left_memory,

  // center row
  input  logic                                          center_active,
  input  logic [1:0]                                    center_left,
  input  logic                                          row_start,

  // reads of rows c-2 to c+1
  input  logic                                          left_read,
  input  logic [LEFT_WORD_BITS-1:0]                     left_read_word,

  // newest row
  input  logic [LEFT_WORD_BITS-1:0]                     lookup_word,
  input  logic [1:0]                                    lookup_memory,
  input  logic                                          capture_load,

  // window
  input  logic [WINDOW_ROWS-1:0][2:0]                   row_select,
  input  logic [WINDOW_ROWS-1:0][WINDOW_RADIUS-1:0][1:0] edge_select,
  input  logic [WINDOW_ROWS-1:0][1:0]                   feed_select,
  input  logic [WINDOW_ROWS-1:0]                        start_select,
  input  logic [1:0]                                    feed_byte,
  input  logic                                          window_load,
  output logic [WINDOW_ROWS-1:0][WINDOW_WIDTH-1:0][7:0] window_left
);

  localparam int MEMORIES = 4;

  // edge tap codes, all others read zero
  localparam logic [1:0] TAP_SHIFT = 2'd0;
  localparam logic [1:0] TAP_EDGE = 2'd2;
  localparam logic [1:0] FEED_NEW = 2'd0;
  localparam logic [1:0] FEED_HOLD = 2'd2;

  // word assembly of the newest row
  logic [3:0][7:0]           assembly;
  logic                      assembly_valid;
  logic [1:0]                assembly_memory;
  logic [LEFT_WORD_BITS-1:0] assembly_address;
  logic [1:0]                byte_position;
  logic                      word_end;
  logic [3:0][7:0]           completed_word;

  assign byte_position = pixel_column[1:0];
  assign word_end = pixel_take & (byte_position == 2'd3 | pixel_eol);

  for (genvar b = 0; b < 4; b++) begin : g_assembly
    logic       byte_clock;
    logic [7:0] value;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_take & byte_position == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      value <= pixel_left;
    end

    assign assembly[b] = value;
    assign completed_word[b] = byte_position == 2'(b) ? pixel_left : value;
  end

  logic assembly_clock;

  dru_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (pixel_take),
    .test_enable (scan_en),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
    end else if (pixel_take) begin
      assembly_valid <= !word_end;
    end
  end

  always_ff @(posedge assembly_clock or negedge rst_n) begin
    if (!rst_n) begin
      assembly_memory <= '0;
      assembly_address <= '0;
    end else begin
      assembly_memory <= pixel_left_memory;
      assembly_address <= pixel_column[COLUMN_BITS-1:2];
    end
  end

  // completed word, waiting for its write
  logic [31:0]               complete;
  logic                      complete_pending;
  logic [1:0]                complete_memory;
  logic [LEFT_WORD_BITS-1:0] complete_address;
  logic [1:0]                complete_center;
  logic                      complete_clock;

  dru_clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gated_clk   (complete_clock)
  );

  always_ff @(posedge complete_clock) begin
    complete <= completed_word;
  end

  // the oldest row's word is read before the newest row's word replaces it
  logic [LEFT_WORD_BITS:0] read_count;
  logic [1:0]              center_distance;
  logic                    write_allowed;
  logic                    write_issue;

  assign center_distance = complete_center - center_left;
  assign write_allowed = !center_active
                       | center_distance == 2'd3
                       | (center_distance == 2'd0 & {1'b0, complete_address} < read_count);
  assign write_issue = complete_pending & write_allowed & !left_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_pending <= 1'b0;
    end else if (word_end) begin
      complete_pending <= 1'b1;
    end else if (write_issue) begin
      complete_pending <= 1'b0;
    end
  end

  // the place of the waiting word, read only while it is pending
  always_ff @(posedge complete_clock or negedge rst_n) begin
    if (!rst_n) begin
      complete_memory <= '0;
      complete_address <= '0;
      complete_center <= '0;
    end else begin
      complete_memory <= pixel_left_memory;
      complete_address <= pixel_column[COLUMN_BITS-1:2];
      complete_center <= pixel_left_memory + 2'd2;
    end
  end

  logic count_clock;

  dru_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (row_start || left_read),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (row_start) begin
      read_count <= '0;
    end else if (left_read) begin
      read_count <= {1'b0, left_read_word} + (LEFT_WORD_BITS + 1)'(1);
    end
  end

  // the write data stays in its own register until the SRAM has sampled it, since the next word may complete
  // at the same edge
  logic [31:0] write_data;
  logic        write_clock;

  dru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= complete;
  end

  // capture enable follows a read by one SRAM cycle
  logic read_issued;
  logic capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      capture <= 1'b0;
    end else begin
      read_issued <= left_read;
      capture <= read_issued;
    end
  end

  // four left rows
  logic [MEMORIES-1:0][31:0] captured;

  for (genvar i = 0; i < MEMORIES; i++) begin : g_row
    logic                      enable;
    logic                      write;
    logic [LEFT_WORD_BITS-1:0] address;
    logic [31:0]               read_data;
    logic [31:0]               word;
    logic                      address_clock;
    logic                      capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= left_read | (write_issue & complete_memory == 2'(i));
        write <= !left_read & write_issue & complete_memory == 2'(i);
      end
    end

    dru_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (left_read || write_issue),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else if (left_read) begin
        address <= left_read_word;
      end else begin
        address <= complete_address;
      end
    end

`ifdef DRU_WIDE_LINES
    dru_sram_1024x32 u_sram (
`else
    dru_sram_512x32 u_sram (
`endif
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word <= read_data;
    end

    assign captured[i] = word;
  end

  // newest row from the input words
  logic [31:0] input_word;
  logic        input_clock;

  dru_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (assembly_valid & assembly_memory == lookup_memory & assembly_address == lookup_word) begin
      input_word <= assembly;
    end else begin
      input_word <= complete;
    end
  end

  // row selection, byte feed and edge taps
  logic [WINDOW_ROWS-1:0][WINDOW_WIDTH-1:0][7:0] window_next;

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      logic [3:0][7:0] row_word;
      logic [7:0]      feed;
      case (row_select[r])
        3'd0: row_word = captured[0];
        3'd1: row_word = captured[1];
        3'd2: row_word = captured[2];
        3'd3: row_word = captured[3];
        3'd4: row_word = input_word;
        default: row_word = '0;
      endcase
      feed = row_word[feed_byte];

      for (int k = 0; k < WINDOW_RADIUS; k++) begin
        case (edge_select[r][k])
          TAP_SHIFT: window_next[r][k] = window_left[r][k+1];
          TAP_EDGE: window_next[r][k] = row_word[0];
          default: window_next[r][k] = '0;
        endcase
      end
      for (int k = WINDOW_RADIUS; k < WINDOW_WIDTH - 1; k++) begin
        window_next[r][k] = start_select[r] ? row_word[k-WINDOW_RADIUS] : window_left[r][k+1];
      end
      case (feed_select[r])
        FEED_NEW: window_next[r][WINDOW_WIDTH-1] = feed;
        FEED_HOLD: window_next[r][WINDOW_WIDTH-1] = window_left[r][WINDOW_WIDTH-1];
        default: window_next[r][WINDOW_WIDTH-1] = '0;
      endcase
    end
  end

  logic window_clock;

  dru_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_left <= window_next;
  end

  // a completed word is written before the next one replaces it
  assert property (@(posedge clk) disable iff (!rst_n) word_end |-> !complete_pending | write_issue);
  assert property (@(posedge clk) disable iff (!rst_n) center_active & complete_pending |-> center_distance != 2'd2);

endmodule
