module dru_output
  import dru_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_en,
  input  logic                         clk_out,
  input  logic                         rst_out_n,
  input  logic                         write_valid,
  input  logic [22:0]                  write_word,
  output logic [FIFO_POINTER_BITS-1:0] occupancy,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [OUT_DISP_BITS-1:0]     out_disp,
  output logic                         out_disp_valid,
  output logic [7:0]                   out_cost,
  output logic                         out_sof,
  output logic                         out_eol,
  output logic                         out_eof
);

  localparam int WORD_BITS = 23;
  localparam int INDEX_BITS = FIFO_POINTER_BITS - 1;
  localparam int SOF_BIT = 22;
  localparam int READ_HOLD = 5;

  function automatic logic [FIFO_POINTER_BITS-1:0] to_gray(input logic [FIFO_POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_POINTER_BITS-1:0] from_gray(input logic [FIFO_POINTER_BITS-1:0] value);
    logic [FIFO_POINTER_BITS-1:0] result;
    result[FIFO_POINTER_BITS-1] = value[FIFO_POINTER_BITS-1];
    for (int i = FIFO_POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic output_running;
  logic dropping;
  logic write_enable;
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] write_pointer_next;
  logic [FIFO_POINTER_BITS-1:0] write_pointer_after;
  logic [FIFO_POINTER_BITS-1:0] write_gray;
  logic [FIFO_POINTER_BITS-1:0] read_gray_core;
  logic [FIFO_DEPTH-1:0][WORD_BITS-1:0] storage;

  logic core_running;
  logic [READ_HOLD-1:0] read_hold;
  logic read_enable;
  logic [FIFO_POINTER_BITS-1:0] read_pointer;
  logic [FIFO_POINTER_BITS-1:0] read_pointer_next;
  logic [FIFO_POINTER_BITS-1:0] read_gray;
  logic [FIFO_POINTER_BITS-1:0] write_gray_out;
  logic [WORD_BITS-1:0] read_word;

  // reset copies and pointer synchronizers
  dru_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_output_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_out_n),
    .q     (output_running)
  );

  // The 60 fps grade returns credits through two stages, one core cycle sooner. A read pointer that an output reset
  // clears can then reach the core a cycle before that reset's copy, which can only let a pixel launch a cycle early,
  // since that copy empties the FIFO. The write pointer keeps its third stage, so that a core reset's copy still
  // reaches the read side first.
  dru_sync #(
    .WIDTH  (FIFO_POINTER_BITS),
    .STAGES (READ_POINTER_STAGES)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  dru_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk_out),
    .rst_n (rst_out_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  dru_sync #(
    .WIDTH  (FIFO_POINTER_BITS),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (clk_out),
    .rst_n (rst_out_n),
    .d     (write_gray),
    .q     (write_gray_out)
  );

  // write side
  assign write_enable = write_valid && output_running && (!dropping || write_word[SOF_BIT]);
  assign write_pointer_next = write_pointer + 1'b1;

  always_comb begin
    if (!output_running) begin
      write_pointer_after = '0;
    end else if (write_enable) begin
      write_pointer_after = write_pointer_next;
    end else begin
      write_pointer_after = write_pointer;
    end
  end

  // the occupancy register takes the write pointer of its own edge and the
  // read pointer of the edge before, so it errs only on the full side
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= write_pointer_after - from_gray(read_gray_core);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropping <= 1'b1;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      dropping <= !output_running || (dropping && !(write_valid && write_word[SOF_BIT]));
      write_pointer <= write_pointer_after;
      write_gray <= to_gray(write_pointer_after);
    end
  end

  // the storage has no reset, so that a core reset cannot change a word
  // that the output side reads before it learns of that reset
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clock;

    dru_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      storage[i] <= write_word;
    end
  end

  // the core clears its write pointer up to four core cycles after an
  // output reset begins, so a short output reset can end with the old
  // pointer still on its way; reads wait until that value has passed
  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      read_hold <= '0;
    end else begin
      read_hold <= {read_hold[READ_HOLD-2:0], 1'b1};
    end
  end

  // read side and output register
  assign read_enable = core_running && read_hold[READ_HOLD-1] && write_gray_out != read_gray && (!out_valid || out_ready);
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_word = storage[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!core_running) begin
      // a result already offered stays until it is taken
      out_valid <= out_valid && !out_ready;
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      out_valid <= 1'b1;
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_eof <= 1'b0;
      out_disp_valid <= 1'b0;
      out_cost <= '0;
      out_disp <= '0;
    end else if (read_enable) begin
      out_sof <= read_word[22];
      out_eol <= read_word[21];
      out_eof <= read_word[20];
      out_disp_valid <= read_word[19];
      out_cost <= read_word[18:11];
      out_disp <= read_word[10:0];
    end
  end

endmodule
