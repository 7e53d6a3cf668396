module dru_right_buffer
  import dru_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // pixel stream
  input  logic                                          pixel_take,
  input  logic                                          pixel_sof,
  input  logic                                          pixel_eol,
  input  logic                                          pixel_early,
  input  logic [7:0]                                    pixel_right,
  input  logic [COLUMN_BITS-1:0]                        pixel_column,
  input  logic [2:0]                                    pixel_right_memory,

  // slots
  input  logic                                          launch,
  input  logic                                          read_b,
  input  logic                                          write_grant,
  input  logic [RIGHT_WORD_BITS-1:0]                    read_a_address,
  input  logic [RIGHT_WORD_BITS-1:0]                    read_b_address,
  input  logic [RIGHT_WORD_BITS-1:0]                    launch_b_address,
  input  logic                                          due_word,
  input  logic                                          due_all,
  output logic                                          write_request,

  // newest row
  input  logic [RIGHT_WORD_BITS-1:0]                    lookup_a,
  input  logic [RIGHT_WORD_BITS-1:0]                    lookup_b,
  input  logic [2:0]                                    lookup_memory,
  input  logic                                          capture_load,
  output logic                                          use_bypass,

  // window
  input  logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][4:0] funnel_select,
  input  logic [RIGHT_COLUMNS-1:0][4:0]                 bypass_select,
  input  logic [WINDOW_ROWS-1:0][2:0]                   row_select,
  input  logic                                          window_load,
  output logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][7:0] window_right
);

  localparam int MEMORIES = 5;
  localparam int RECENT = 3;

  typedef struct packed {
    logic                       valid;
    logic                       due;
    logic                       issued;
    logic [2:0]                 memory;
    logic [RIGHT_WORD_BITS-1:0] address;
  } word_tag_t;

  // word assembly of the newest row
  logic [7:0][7:0]             assembly;
  logic                        assembly_valid;
  logic [2:0]                  assembly_memory;
  logic [RIGHT_WORD_BITS-1:0]  assembly_address;
  logic [2:0]                  byte_position;
  logic                        word_end;
  logic [7:0][7:0]             completed_word;

  assign byte_position = pixel_column[2:0];
  assign word_end = pixel_take & (byte_position == 3'd7 | pixel_eol);

  for (genvar b = 0; b < 8; b++) begin : g_assembly
    logic byte_clock;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_take & byte_position == 3'(b)),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    logic [7:0] value;

    always_ff @(posedge byte_clock) begin
      value <= pixel_right;
    end

    assign assembly[b] = value;
    assign completed_word[b] = byte_position == 3'(b) ? pixel_right : value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
      assembly_memory <= '0;
      assembly_address <= '0;
    end else if (pixel_take) begin
      assembly_valid <= !word_end;
      assembly_memory <= pixel_right_memory;
      assembly_address <= pixel_column[COLUMN_BITS-1:3];
    end
  end

  // completed words wait here for their write slot and serve the bypass
  logic [RECENT-1:0][63:0]     recent;
  word_tag_t [RECENT-1:0]      recent_tag;
  word_tag_t [RECENT-1:0]      marked_tag;
  logic [RECENT-1:0]           eligible;
  logic [RECENT-1:0]           chosen;
  logic                        recent_clock;

  dru_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gated_clk   (recent_clock)
  );

  always_ff @(posedge recent_clock) begin
    recent[0] <= completed_word;
    for (int i = 1; i < RECENT; i++) begin
      recent[i] <= recent[i-1];
    end
  end

  // words of rows 0 and 1 are due at once, later ones when the launches pass them (a cycle late, like the
  // beats) or when the center row moves on
  logic due_word_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_word_late <= 1'b0;
    end else begin
      due_word_late <= due_word;
    end
  end

  // write slots go to the oldest due word
  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      eligible[i] = recent_tag[i].valid & recent_tag[i].due & !recent_tag[i].issued;
    end
    chosen = '0;
    if (eligible[2]) begin
      chosen[2] = 1'b1;
    end else if (eligible[1]) begin
      chosen[1] = 1'b1;
    end else if (eligible[0]) begin
      chosen[0] = 1'b1;
    end
    for (int i = 0; i < RECENT; i++) begin
      marked_tag[i] = recent_tag[i];
      marked_tag[i].due = recent_tag[i].due | due_all | (i == 0 && due_word_late);
      marked_tag[i].issued = recent_tag[i].issued | (write_grant & chosen[i]);
    end
  end

  assign write_request = |eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_tag <= '0;
    end else if (pixel_take & pixel_sof) begin
      recent_tag <= '0;
    end else if (word_end) begin
      recent_tag[0].valid <= 1'b1;
      recent_tag[0].due <= pixel_early;
      recent_tag[0].issued <= 1'b0;
      recent_tag[0].memory <= pixel_right_memory;
      recent_tag[0].address <= pixel_column[COLUMN_BITS-1:3];
      for (int i = 1; i < RECENT; i++) begin
        recent_tag[i] <= marked_tag[i-1];
      end
    end else begin
      recent_tag <= marked_tag;
    end
  end

  // write slot
  logic [63:0]                write_data;
  logic [RIGHT_WORD_BITS-1:0] write_address;
  logic [2:0]                 write_memory;
  logic                       write_clock;

  dru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= chosen[2] ? recent[2] : chosen[1] ? recent[1] : recent[0];
  end

  always_comb begin
    write_address = recent_tag[0].address;
    write_memory = recent_tag[0].memory;
    for (int i = 0; i < RECENT; i++) begin
      if (chosen[i]) begin
        write_address = recent_tag[i].address;
        write_memory = recent_tag[i].memory;
      end
    end
  end

  // read reuse
  // The tag takes the pair in the launch cycle itself. Taken from the capture registers it would still hold the
  // pixel before last at the next launch, two cycles later.
  logic                       tag_valid;
  logic [RIGHT_WORD_BITS-1:0] tag_a;
  logic [RIGHT_WORD_BITS-1:0] tag_b;
  logic                       hit;
  logic                       hit_b;
  logic                       tag_clear;
  logic                       read_a;
  logic                       read_b_needed;

  assign hit = launch & tag_valid & tag_a == read_a_address & tag_b == launch_b_address;
  assign tag_clear = write_grant & (write_address == tag_a | write_address == tag_b);
  assign read_a = launch & !hit;
  assign read_b_needed = read_b & !hit_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_a <= '0;
      tag_b <= '0;
      hit_b <= 1'b0;
    end else begin
      hit_b <= hit;
      if (launch) begin
        tag_valid <= 1'b1;
        tag_a <= read_a_address;
        tag_b <= launch_b_address;
      end else if (tag_clear) begin
        tag_valid <= 1'b0;
      end
    end
  end

  // capture enables follow the reads by one SRAM cycle
  logic read_a_issued;
  logic read_b_issued;
  logic capture_a;
  logic capture_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_issued <= 1'b0;
      read_b_issued <= 1'b0;
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      read_a_issued <= read_a;
      read_b_issued <= read_b_needed;
      capture_a <= read_a_issued;
      capture_b <= read_b_issued;
    end
  end

  // five right rows, each with its capture registers and funnel in its channel
  logic [MEMORIES-1:0][RIGHT_COLUMNS-1:0][7:0] funnel;

  for (genvar i = 0; i < MEMORIES; i++) begin : g_row
    logic                       enable;
    logic                       write;
    logic [RIGHT_WORD_BITS-1:0] address;
    logic [63:0]                read_data;
    logic [63:0]                word_a;
    logic [63:0]                word_b;
    logic                       clock_a;
    logic                       clock_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        address <= '0;
      end else begin
        enable <= read_a | read_b_needed | (write_grant & write_memory == 3'(i));
        write <= write_grant & write_memory == 3'(i);
        if (write_grant) begin
          address <= write_address;
        end else if (read_b) begin
          address <= read_b_address;
        end else begin
          address <= read_a_address;
        end
      end
    end

`ifdef DRU_WIDE_LINES
    dru_sram_512x64 u_sram (
`else
    dru_sram_256x64 u_sram (
`endif
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    dru_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (capture_a),
      .test_enable (scan_en),
      .gated_clk   (clock_a)
    );

    dru_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (capture_b),
      .test_enable (scan_en),
      .gated_clk   (clock_b)
    );

    always_ff @(posedge clock_a) begin
      word_a <= read_data;
    end

    always_ff @(posedge clock_b) begin
      word_b <= read_data;
    end

    logic [15:0][7:0] pair;
    logic [RIGHT_COLUMNS-1:0][7:0] columns;

    assign pair = {word_b, word_a};

    always_comb begin
      for (int k = 0; k < RIGHT_COLUMNS; k++) begin
        columns[k] = funnel_select[i][k][4] ? 8'd0 : pair[funnel_select[i][k][3:0]];
      end
    end

    assign funnel[i] = columns;
  end

  // bypass of the newest row's words that are not in memory yet
  logic [2:0] match_a;
  logic [2:0] match_b;
  logic [63:0] bypass_a_next;
  logic [63:0] bypass_b_next;

  always_comb begin
    match_a[0] = assembly_valid & assembly_memory == lookup_memory & assembly_address == lookup_a;
    match_b[0] = assembly_valid & assembly_memory == lookup_memory & assembly_address == lookup_b;
    for (int i = 0; i < RECENT - 1; i++) begin
      match_a[i+1] = recent_tag[i].valid & recent_tag[i].memory == lookup_memory & recent_tag[i].address == lookup_a;
    end
    for (int i = 0; i < RECENT - 1; i++) begin
      match_b[i+1] = recent_tag[i].valid & recent_tag[i].memory == lookup_memory & recent_tag[i].address == lookup_b;
    end
    if (match_a[0]) begin
      bypass_a_next = assembly;
    end else if (match_a[1]) begin
      bypass_a_next = recent[0];
    end else if (match_a[2]) begin
      bypass_a_next = recent[1];
    end else begin
      bypass_a_next = recent[2];
    end
    if (match_b[0]) begin
      bypass_b_next = assembly;
    end else if (match_b[1]) begin
      bypass_b_next = recent[0];
    end else begin
      bypass_b_next = recent[1];
    end
  end

  // the newest row reads the bypass while word A or B is one of the three youngest; a window that ends inside
  // word A may leave word B not yet started, and then word B is never selected
  assign use_bypass = |match_a | |match_b;

  logic [63:0] bypass_a;
  logic [63:0] bypass_b;
  logic        bypass_clock;
  logic [RIGHT_COLUMNS-1:0][7:0] bypass_funnel;

  dru_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_a <= bypass_a_next;
    bypass_b <= bypass_b_next;
  end

  logic [15:0][7:0] bypass_pair;

  assign bypass_pair = {bypass_b, bypass_a};

  always_comb begin
    for (int k = 0; k < RIGHT_COLUMNS; k++) begin
      bypass_funnel[k] = bypass_select[k][4] ? 8'd0 : bypass_pair[bypass_select[k][3:0]];
    end
  end

  // row selection into the window registers
  logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][7:0] window_next;
  logic window_clock;

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      case (row_select[r])
        3'd0: window_next[r] = funnel[0];
        3'd1: window_next[r] = funnel[1];
        3'd2: window_next[r] = funnel[2];
        3'd3: window_next[r] = funnel[3];
        3'd4: window_next[r] = funnel[4];
        3'd5: window_next[r] = bypass_funnel;
        default: window_next[r] = '0;
      endcase
    end
  end

  dru_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_right <= window_next;
  end

  // a word leaves the bypass only once its write slot has passed
  assert property (@(posedge clk) disable iff (!rst_n) word_end & !pixel_sof |-> !recent_tag[2].valid | recent_tag[2].issued);
  assert property (@(posedge clk) disable iff (!rst_n) recent_tag[2].valid |-> recent_tag[2].issued);
  assert property (@(posedge clk) disable iff (!rst_n) write_grant |-> write_request);

  // a grant never shares a cycle with a launch, so the tag takes a load or a clear, never both
  assert property (@(posedge clk) disable iff (!rst_n) !(launch & write_grant));
  assert property (@(posedge clk) disable iff (!rst_n) hit_b |-> read_b);

endmodule
