module dru
  import dru_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_out,
  input  logic        rst_core_n,
  input  logic        rst_out_n,

  // matcher link
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_left,
  input  logic [7:0]  in_right,
  input  logic [6:0]  in_disp,
  input  logic        in_disp_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_config,

  // frame writer link
  output logic        out_valid,
  input  logic        out_ready,
  output logic [10:0] out_disp,
  output logic        out_disp_valid,
  output logic [7:0]  out_cost,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // the chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic out_rst_n;

  dru_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  dru_reset_sync u_reset_out (
    .clk        (clk_out),
    .rst_n      (rst_out_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (out_rst_n)
  );

  // pixel stream
  logic                   pixel_take;
  logic                   pixel_sof;
  logic                   pixel_eol;
  logic                   pixel_eof;
  logic                   pixel_early;
  logic                   pixel_second_row;
  logic [COLUMN_BITS-1:0] last_column;
  logic                   stream_take;
  logic [7:0]             stream_left;
  logic [7:0]             stream_right;
  logic [6:0]             stream_disp;
  logic                   stream_disp_valid;
  logic [COLUMN_BITS-1:0] stream_column;
  logic                   stream_sof;
  logic                   stream_eol;
  logic                   stream_early;
  logic [1:0]             stream_left_memory;
  logic [2:0]             stream_right_memory;

  // configuration
  logic                          config_write;
  logic [6:0]                    config_address;
  logic [7:0]                    config_data;
  logic [31:0][WEIGHT_BITS-1:0]  weight_table;
  logic [3:0][1:0]               ring_shift;
  logic [7:0]                    truncation;
  logic [7:0]                    threshold;
  logic                          fit_mode;
  logic [15:0][3:0]              correction_table;

  // scheduling
  logic [3:0]             beat_credit;
  logic                   reads_done;
  logic                   drained;
  logic                   launch;
  logic                   read_b;
  logic                   write_grant;
  logic                   write_request;
  logic                   activate;
  logic                   advance;
  logic                   word_done;
  logic                   due_word;
  logic                   center_active;
  logic [COLUMN_BITS-1:0] center_column;
  logic [COLUMN_BITS-1:0] center_remaining;
  logic [6:0]             center_disp;
  logic                   center_disp_valid;
  logic [1:0]             center_left;
  logic [2:0]             center_right;
  logic                   top_out2;
  logic                   top_out1;
  logic                   bottom_out1;
  logic                   bottom_out2;
  logic [3:0][7:0]        winner_current;
  logic                   winner_current_valid;

  // window selection
  logic                                           use_bypass;
  logic [RIGHT_WORD_BITS-1:0]                     read_a_address;
  logic [RIGHT_WORD_BITS-1:0]                     read_b_address;
  logic [RIGHT_WORD_BITS-1:0]                     launch_b_address;
  logic [RIGHT_WORD_BITS-1:0]                     lookup_a;
  logic [RIGHT_WORD_BITS-1:0]                     lookup_b;
  logic [2:0]                                     lookup_memory;
  logic                                           capture_load;
  logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][4:0] funnel_select;
  logic [RIGHT_COLUMNS-1:0][4:0]                  bypass_select;
  logic [WINDOW_ROWS-1:0][2:0]                    right_row_select;
  logic                                           left_read;
  logic [LEFT_WORD_BITS-1:0]                      left_read_word;
  logic [LEFT_WORD_BITS-1:0]                      left_lookup_word;
  logic [1:0]                                     left_lookup_memory;
  logic [WINDOW_ROWS-1:0][2:0]                    left_row_select;
  logic [WINDOW_ROWS-1:0][WINDOW_RADIUS-1:0][1:0] left_edge_select;
  logic [WINDOW_ROWS-1:0][1:0]                    left_feed_select;
  logic [WINDOW_ROWS-1:0]                         left_start_select;
  logic [1:0]                                     feed_byte;
  logic                                           window_load;

  // window
  logic                                            window_valid;
  logic [WINDOW_ROWS-1:0][WINDOW_WIDTH-1:0][7:0]   window_left;
  logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][7:0]  window_right;
  logic [6:0]                                      window_disp;
  logic                                            window_disp_valid;
  logic                                            window_edge;
  logic                                            window_sof;
  logic                                            window_eol;
  logic                                            window_eof;

  // costs and results
  logic                       cost_valid;
  logic [COST_BITS-1:0]       cost_minus;
  logic [COST_BITS-1:0]       cost_center;
  logic [COST_BITS-1:0]       cost_plus;
  logic [WEIGHT_SUM_BITS-1:0] weight_sum;
  logic [6:0]                 cost_disp;
  logic                       cost_disp_valid;
  logic                       cost_edge;
  logic                       cost_sof;
  logic                       cost_eol;
  logic                       cost_eof;
  logic                       result_valid;
  logic [22:0]                result_word;
  logic [FIFO_POINTER_BITS-1:0] occupancy;

  dru_input u_input (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_left             (in_left),
    .in_right            (in_right),
    .in_disp             (in_disp),
    .in_disp_valid       (in_disp_valid),
    .in_sof              (in_sof),
    .in_eol              (in_eol),
    .in_eof              (in_eof),
    .in_config           (in_config),
    .beat_credit         (beat_credit),
    .reads_done          (reads_done),
    .drained             (drained),
    .pixel_take          (pixel_take),
    .pixel_sof           (pixel_sof),
    .pixel_eol           (pixel_eol),
    .pixel_eof           (pixel_eof),
    .pixel_early         (pixel_early),
    .pixel_second_row    (pixel_second_row),
    .last_column         (last_column),
    .stream_take         (stream_take),
    .stream_left         (stream_left),
    .stream_right        (stream_right),
    .stream_disp         (stream_disp),
    .stream_disp_valid   (stream_disp_valid),
    .stream_column       (stream_column),
    .stream_sof          (stream_sof),
    .stream_eol          (stream_eol),
    .stream_early        (stream_early),
    .stream_left_memory  (stream_left_memory),
    .stream_right_memory (stream_right_memory),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data)
  );

  dru_config u_config (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .weight_table     (weight_table),
    .ring_shift       (ring_shift),
    .truncation       (truncation),
    .threshold        (threshold),
    .fit_mode         (fit_mode),
    .correction_table (correction_table)
  );

  dru_scheduler u_scheduler (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .pixel_take           (pixel_take),
    .pixel_sof            (pixel_sof),
    .pixel_eol            (pixel_eol),
    .pixel_eof            (pixel_eof),
    .pixel_early          (pixel_early),
    .pixel_second_row     (pixel_second_row),
    .last_column          (last_column),
    .winner_current       (winner_current),
    .winner_current_valid (winner_current_valid),
    .write_request        (write_request),
    .result_valid         (result_valid),
    .occupancy            (occupancy),
    .beat_credit          (beat_credit),
    .reads_done           (reads_done),
    .drained              (drained),
    .launch               (launch),
    .read_b               (read_b),
    .write_grant          (write_grant),
    .activate             (activate),
    .advance              (advance),
    .word_done            (word_done),
    .due_word             (due_word),
    .center_active        (center_active),
    .center_column        (center_column),
    .center_remaining     (center_remaining),
    .center_disp          (center_disp),
    .center_disp_valid    (center_disp_valid),
    .center_left          (center_left),
    .center_right         (center_right),
    .top_out2             (top_out2),
    .top_out1             (top_out1),
    .bottom_out1          (bottom_out1),
    .bottom_out2          (bottom_out2)
  );

  dru_winner_buffer u_winner_buffer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pixel_take           (stream_take),
    .pixel_eol            (stream_eol),
    .pixel_disp           (stream_disp),
    .pixel_disp_valid     (stream_disp_valid),
    .pixel_column         (stream_column),
    .pixel_left_memory    (stream_left_memory),
    .center_active        (center_active),
    .center_left          (center_left),
    .activate             (activate),
    .advance              (advance),
    .word_done            (word_done),
    .last_column          (last_column),
    .winner_current       (winner_current),
    .winner_current_valid (winner_current_valid)
  );

  dru_window_select u_window_select (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .launch             (launch),
    .read_b             (read_b),
    .activate           (activate),
    .advance            (advance),
    .center_column      (center_column),
    .center_remaining   (center_remaining),
    .center_disp        (center_disp),
    .center_disp_valid  (center_disp_valid),
    .last_column        (last_column),
    .center_left        (center_left),
    .center_right       (center_right),
    .top_out2           (top_out2),
    .top_out1           (top_out1),
    .bottom_out1        (bottom_out1),
    .bottom_out2        (bottom_out2),
    .use_bypass         (use_bypass),
    .read_a_address     (read_a_address),
    .read_b_address     (read_b_address),
    .launch_b_address   (launch_b_address),
    .lookup_a           (lookup_a),
    .lookup_b           (lookup_b),
    .lookup_memory      (lookup_memory),
    .capture_load       (capture_load),
    .funnel_select      (funnel_select),
    .bypass_select      (bypass_select),
    .right_row_select   (right_row_select),
    .left_read          (left_read),
    .left_read_word     (left_read_word),
    .left_lookup_word   (left_lookup_word),
    .left_lookup_memory (left_lookup_memory),
    .left_row_select    (left_row_select),
    .left_edge_select   (left_edge_select),
    .left_feed_select   (left_feed_select),
    .left_start_select  (left_start_select),
    .feed_byte          (feed_byte),
    .window_load        (window_load),
    .window_valid       (window_valid),
    .window_disp        (window_disp),
    .window_disp_valid  (window_disp_valid),
    .window_edge        (window_edge),
    .window_sof         (window_sof),
    .window_eol         (window_eol),
    .window_eof         (window_eof)
  );

  dru_left_buffer u_left_buffer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pixel_take        (stream_take),
    .pixel_eol         (stream_eol),
    .pixel_left        (stream_left),
    .pixel_column      (stream_column),
    .pixel_left_memory (stream_left_memory),
    .center_active     (center_active),
    .center_left       (center_left),
    .row_start         (activate | advance),
    .left_read         (left_read),
    .left_read_word    (left_read_word),
    .lookup_word       (left_lookup_word),
    .lookup_memory     (left_lookup_memory),
    .capture_load      (capture_load),
    .row_select        (left_row_select),
    .edge_select       (left_edge_select),
    .feed_select       (left_feed_select),
    .start_select      (left_start_select),
    .feed_byte         (feed_byte),
    .window_load       (window_load),
    .window_left       (window_left)
  );

  dru_right_buffer u_right_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pixel_take         (stream_take),
    .pixel_sof          (stream_sof),
    .pixel_eol          (stream_eol),
    .pixel_early        (stream_early),
    .pixel_right        (stream_right),
    .pixel_column       (stream_column),
    .pixel_right_memory (stream_right_memory),
    .launch             (launch),
    .read_b             (read_b),
    .write_grant        (write_grant),
    .read_a_address     (read_a_address),
    .read_b_address     (read_b_address),
    .launch_b_address   (launch_b_address),
    .due_word           (due_word),
    .due_all            (advance),
    .write_request      (write_request),
    .lookup_a           (lookup_a),
    .lookup_b           (lookup_b),
    .lookup_memory      (lookup_memory),
    .capture_load       (capture_load),
    .use_bypass         (use_bypass),
    .funnel_select      (funnel_select),
    .bypass_select      (bypass_select),
    .row_select         (right_row_select),
    .window_load        (window_load),
    .window_right       (window_right)
  );

  dru_cost u_cost (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .weight_table      (weight_table),
    .ring_shift        (ring_shift),
    .truncation        (truncation),
    .window_valid      (window_valid),
    .window_left       (window_left),
    .window_right      (window_right),
    .window_disp       (window_disp),
    .window_disp_valid (window_disp_valid),
    .window_edge       (window_edge),
    .window_sof        (window_sof),
    .window_eol        (window_eol),
    .window_eof        (window_eof),
    .cost_valid        (cost_valid),
    .cost_minus        (cost_minus),
    .cost_center       (cost_center),
    .cost_plus         (cost_plus),
    .weight_sum        (weight_sum),
    .cost_disp         (cost_disp),
    .cost_disp_valid   (cost_disp_valid),
    .cost_edge         (cost_edge),
    .cost_sof          (cost_sof),
    .cost_eol          (cost_eol),
    .cost_eof          (cost_eof)
  );

  dru_refine u_refine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .threshold        (threshold),
    .fit_mode         (fit_mode),
    .correction_table (correction_table),
    .cost_valid       (cost_valid),
    .cost_minus       (cost_minus),
    .cost_center      (cost_center),
    .cost_plus        (cost_plus),
    .weight_sum       (weight_sum),
    .cost_disp        (cost_disp),
    .cost_disp_valid  (cost_disp_valid),
    .cost_edge        (cost_edge),
    .cost_sof         (cost_sof),
    .cost_eol         (cost_eol),
    .cost_eof         (cost_eof),
    .result_valid     (result_valid),
    .result_word      (result_word)
  );

  dru_output u_output (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .clk_out        (clk_out),
    .rst_out_n      (out_rst_n),
    .write_valid    (result_valid),
    .write_word     (result_word),
    .occupancy      (occupancy),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_disp       (out_disp),
    .out_disp_valid (out_disp_valid),
    .out_cost       (out_cost),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof)
  );

endmodule
