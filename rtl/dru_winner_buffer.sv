module dru_winner_buffer
  import dru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // pixel stream
  input  logic                   pixel_take,
  input  logic                   pixel_eol,
  input  logic [6:0]             pixel_disp,
  input  logic                   pixel_disp_valid,
  input  logic [COLUMN_BITS-1:0] pixel_column,
  input  logic [1:0]             pixel_left_memory,

  // center row
  input  logic                   center_active,
  input  logic [1:0]             center_left,
  input  logic                   activate,
  input  logic                   advance,
  input  logic                   word_done,
  input  logic [COLUMN_BITS-1:0] last_column,

  // winners of the next pixels
  output logic [3:0][7:0]        winner_current,
  output logic                   winner_current_valid
);

  // word assembly of the newest row, valid bit above each winner
  logic [1:0]      entry_position;
  logic            word_end;
  logic [3:0][7:0] completed_word;

  assign entry_position = pixel_column[1:0];
  assign word_end = pixel_take & (entry_position == 2'd3 | pixel_eol);

  for (genvar b = 0; b < 4; b++) begin : g_assembly
    logic       entry_clock;
    logic [7:0] value;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_take & entry_position == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {pixel_disp_valid, pixel_disp};
    end

    assign completed_word[b] = entry_position == 2'(b) ? {pixel_disp_valid, pixel_disp} : value;
  end

  // completed word, waiting for its write
  logic [31:0]               complete;
  logic                      complete_pending;
  logic                      complete_memory;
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

  // prefetch of the center row, one word ahead, then the first word of the next row
  logic                      write_issue;
  logic [LEFT_WORD_BITS-1:0] fetch_word;
  logic                      fetch_next_row;
  logic                      fetch_issue;
  logic                      fetch_memory;
  logic                      read_issued;
  logic                      capture;
  logic                      capture_memory;
  logic                      next_valid;
  logic [LEFT_WORD_BITS-1:0] last_word;

  assign last_word = last_column[COLUMN_BITS-1:2];
  assign fetch_memory = center_left[0] ^ fetch_next_row;
  // a pending write goes first, since the next word may complete right behind it
  assign fetch_issue = center_active
                     & !next_valid
                     & !read_issued
                     & !capture
                     & (!fetch_next_row | fetch_word == '0)
                     & !write_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
      fetch_next_row <= 1'b0;
    end else if (activate) begin
      fetch_word <= '0;
      fetch_next_row <= 1'b0;
    end else begin
      if (fetch_issue) begin
        if (!fetch_next_row & fetch_word == last_word) begin
          fetch_word <= '0;
          fetch_next_row <= 1'b1;
        end else begin
          fetch_word <= fetch_word + 1'b1;
        end
      end
      if (advance) begin
        fetch_next_row <= 1'b0;
        if (!fetch_next_row & !fetch_issue) begin
          fetch_word <= '0;
        end
      end
    end
  end

  // the center row's word is read before the newest row's word replaces it
  logic [1:0] center_distance;
  logic       fetched;
  logic       write_allowed;

  assign center_distance = complete_center - center_left;
  assign fetched = complete_address < fetch_word;
  assign write_allowed = !center_active
                       | center_distance == 2'd3
                       | (center_distance == 2'd0 & (fetch_next_row | fetched))
                       | (center_distance == 2'd1 & fetch_next_row & fetched);
  assign write_issue = complete_pending & write_allowed;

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
      complete_memory <= 1'b0;
      complete_address <= '0;
      complete_center <= '0;
    end else begin
      complete_memory <= pixel_left_memory[0];
      complete_address <= pixel_column[COLUMN_BITS-1:2];
      complete_center <= pixel_left_memory + 2'd2;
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

  // the memory of the read in flight selects the capture
  logic read_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_memory <= 1'b0;
      capture <= 1'b0;
      capture_memory <= 1'b0;
    end else begin
      read_issued <= fetch_issue;
      capture <= read_issued;
      if (fetch_issue) begin
        read_memory <= fetch_memory;
      end
      if (read_issued) begin
        capture_memory <= read_memory;
      end
    end
  end

  // two winner rows
  logic [1:0][31:0] captured;

  for (genvar i = 0; i < 2; i++) begin : g_row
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
        enable <= (fetch_issue & fetch_memory == 1'(i)) | (write_issue & complete_memory == 1'(i));
        write <= write_issue & complete_memory == 1'(i);
      end
    end

    dru_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (fetch_issue || write_issue),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else if (fetch_issue) begin
        address <= fetch_word;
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
      .enable      (capture & capture_memory == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word <= read_data;
    end

    assign captured[i] = word;
  end

  // current word of the next pixel to launch
  logic [31:0] next_word;
  logic        current_load;
  logic        current_clock;

  assign next_word = capture_memory ? captured[1] : captured[0];
  assign current_load = (word_done | !winner_current_valid) & next_valid;

  dru_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    winner_current <= next_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (activate) begin
      winner_current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (current_load) begin
        winner_current_valid <= 1'b1;
      end else if (word_done) begin
        winner_current_valid <= 1'b0;
      end
      if (capture) begin
        next_valid <= 1'b1;
      end else if (current_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) word_end |-> !complete_pending | write_issue);
  assert property (@(posedge clk) disable iff (!rst_n) capture |-> !next_valid | current_load);

endmodule
