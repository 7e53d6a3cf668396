module dru_cost
  import dru_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [31:0][WEIGHT_BITS-1:0]                  weight_table,
  input  logic [3:0][1:0]                               ring_shift,
  input  logic [7:0]                                    truncation,
  input  logic                                          window_valid,
  input  logic [WINDOW_ROWS-1:0][WINDOW_WIDTH-1:0][7:0]  window_left,
  input  logic [WINDOW_ROWS-1:0][RIGHT_COLUMNS-1:0][7:0] window_right,
  input  logic [6:0]                                    window_disp,
  input  logic                                          window_disp_valid,
  input  logic                                          window_edge,
  input  logic                                          window_sof,
  input  logic                                          window_eol,
  input  logic                                          window_eof,
  output logic                                          cost_valid,
  output logic [COST_BITS-1:0]                          cost_minus,
  output logic [COST_BITS-1:0]                          cost_center,
  output logic [COST_BITS-1:0]                          cost_plus,
  output logic [WEIGHT_SUM_BITS-1:0]                    weight_sum,
  output logic [6:0]                                    cost_disp,
  output logic                                          cost_disp_valid,
  output logic                                          cost_edge,
  output logic                                          cost_sof,
  output logic                                          cost_eol,
  output logic                                          cost_eof
);

  // a unit takes one tap in the first half and, in the second, its mirror
  // image across the center row (across the center column on that row), so
  // both lie on one ring and the ring shift needs no select; the last unit
  // takes the center tap alone
  localparam int UNITS = (TAPS + 1) / 2;
  localparam int PAIRED_UNITS = UNITS - 1;
  localparam int CENTER_ROW = WINDOW_ROWS / 2;
  localparam int DISPARITIES = 3;
  localparam int GROUP_SIZE = 6;
  localparam int GROUP_GROWTH = 3;
  localparam int GROUPS = (UNITS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int DIFFERENCE_BITS = 8;
  localparam int PRODUCT_BITS = WEIGHT_BITS + DIFFERENCE_BITS;
  localparam int GROUP_BITS = PRODUCT_BITS + GROUP_GROWTH;
  localparam int GROUP_WEIGHT_BITS = WEIGHT_BITS + GROUP_GROWTH;
  localparam int HALF_BITS = COST_BITS - 1;
  localparam int HALF_WEIGHT_BITS = WEIGHT_SUM_BITS - 1;

  function automatic int tap_row(int unit, bit second);
    if (unit < 2 * WINDOW_WIDTH) begin
      return second ? WINDOW_ROWS - 1 - unit / WINDOW_WIDTH : unit / WINDOW_WIDTH;
    end
    return CENTER_ROW;
  endfunction

  function automatic int tap_column(int unit, bit second);
    if (unit < 2 * WINDOW_WIDTH) begin
      return unit % WINDOW_WIDTH;
    end
    return second ? WINDOW_WIDTH - 1 - (unit - 2 * WINDOW_WIDTH) : unit - 2 * WINDOW_WIDTH;
  endfunction

  function automatic int tap_ring(int unit);
    int row_offset;
    int column_offset;
    row_offset = tap_row(unit, 1'b0) - CENTER_ROW;
    column_offset = tap_column(unit, 1'b0) - WINDOW_RADIUS;
    row_offset = row_offset < 0 ? -row_offset : row_offset;
    column_offset = column_offset < 0 ? -column_offset : column_offset;
    return row_offset > column_offset ? row_offset : column_offset;
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[8] ? b - a : difference[7:0];
  endfunction

  logic second_half;
  logic [UNITS-1:0] unit_second;
  logic tap_valid;
  logic tap_second;
  logic group_valid;
  logic group_second;

  logic tap_clock;
  logic group_clock;
  logic first_clock;
  logic result_clock;
  logic field_clock;

  logic [UNITS-1:0][WEIGHT_BITS-1:0] unit_weight;
  logic [UNITS-1:0][DISPARITIES-1:0][DIFFERENCE_BITS-1:0] unit_difference;
  logic [UNITS-1:0][WEIGHT_BITS-1:0] tap_weight;
  logic [UNITS-1:0][DISPARITIES-1:0][DIFFERENCE_BITS-1:0] tap_difference;

  logic [GROUPS-1:0][DISPARITIES-1:0][GROUP_BITS-1:0] group_cost_next;
  logic [GROUPS-1:0][GROUP_WEIGHT_BITS-1:0] group_weight_next;
  logic [GROUPS-1:0][DISPARITIES-1:0][GROUP_BITS-1:0] group_cost;
  logic [GROUPS-1:0][GROUP_WEIGHT_BITS-1:0] group_weight;

  logic [DISPARITIES-1:0][COST_BITS-1:0] total_cost;
  logic [WEIGHT_SUM_BITS-1:0] total_weight;
  logic [DISPARITIES-1:0][HALF_BITS-1:0] first_cost;
  logic [HALF_WEIGHT_BITS-1:0] first_weight;

  logic [6:0] field_disp;
  logic field_disp_valid;
  logic field_edge;
  logic field_sof;
  logic field_eol;
  logic field_eof;

  // half sequence
  // each tap unit has its own copy of the half select, since one register
  // driving every tap mux was the slowest net of the unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      unit_second <= '0;
      tap_valid <= 1'b0;
      tap_second <= 1'b0;
      group_valid <= 1'b0;
      group_second <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      second_half <= window_valid;
      unit_second <= {UNITS{window_valid}};
      tap_valid <= window_valid || second_half;
      tap_second <= second_half;
      group_valid <= tap_valid;
      group_second <= tap_second;
      cost_valid <= group_valid && group_second;
    end
  end

  // clock gates
  dru_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (window_valid || second_half),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  dru_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  dru_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (group_valid && !group_second),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  dru_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (group_valid && group_second),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  dru_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (second_half),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  // weights and truncated differences
  for (genvar u = 0; u < UNITS; u++) begin : unit
    localparam int FIRST_ROW = tap_row(u, 1'b0);
    localparam int FIRST_COLUMN = tap_column(u, 1'b0);
    localparam int SECOND_ROW = tap_row(u, 1'b1);
    localparam int SECOND_COLUMN = tap_column(u, 1'b1);
    localparam int RING = tap_ring(u);

    logic [7:0] left_tap;
    logic [DISPARITIES-1:0][7:0] right_tap;
    logic [7:0] center_distance;
    logic [WEIGHT_BITS-1:0] table_weight;

    if (u < PAIRED_UNITS) begin : paired
      assign left_tap = unit_second[u] ? window_left[SECOND_ROW][SECOND_COLUMN] : window_left[FIRST_ROW][FIRST_COLUMN];
      for (genvar j = 0; j < DISPARITIES; j++) begin : disparity
        assign right_tap[j] = unit_second[u] ? window_right[SECOND_ROW][SECOND_COLUMN + 2 - j] : window_right[FIRST_ROW][FIRST_COLUMN + 2 - j];
      end
      assign unit_weight[u] = table_weight >> ring_shift[RING];
    end else begin : center
      assign left_tap = window_left[FIRST_ROW][FIRST_COLUMN];
      for (genvar j = 0; j < DISPARITIES; j++) begin : disparity
        assign right_tap[j] = window_right[FIRST_ROW][FIRST_COLUMN + 2 - j];
      end
      assign unit_weight[u] = unit_second[u] ? '0 : table_weight >> ring_shift[RING];
    end

    assign center_distance = distance(left_tap, window_left[CENTER_ROW][WINDOW_RADIUS]);
    assign table_weight = weight_table[center_distance[7:3]];

    for (genvar j = 0; j < DISPARITIES; j++) begin : truncate
      logic [7:0] right_distance;
      assign right_distance = distance(left_tap, right_tap[j]);
      assign unit_difference[u][j] = right_distance < truncation ? right_distance : truncation;
    end
  end

  always_ff @(posedge tap_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_weight <= '0;
      tap_difference <= '0;
    end else begin
      tap_weight <= unit_weight;
      tap_difference <= unit_difference;
    end
  end

  // products and group sums
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_weight_next[g] = '0;
      for (int j = 0; j < DISPARITIES; j++) begin
        group_cost_next[g][j] = '0;
      end
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (g * GROUP_SIZE + i < UNITS) begin
          group_weight_next[g] += GROUP_WEIGHT_BITS'(tap_weight[g * GROUP_SIZE + i]);
          for (int j = 0; j < DISPARITIES; j++) begin
            group_cost_next[g][j] += GROUP_BITS'(tap_weight[g * GROUP_SIZE + i] * tap_difference[g * GROUP_SIZE + i][j]);
          end
        end
      end
    end
  end

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_cost <= '0;
      group_weight <= '0;
    end else begin
      group_cost <= group_cost_next;
      group_weight <= group_weight_next;
    end
  end

  // half sums, with the first half added in for the second
  always_comb begin
    total_weight = group_second ? WEIGHT_SUM_BITS'(first_weight) : '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_weight += WEIGHT_SUM_BITS'(group_weight[g]);
    end
    for (int j = 0; j < DISPARITIES; j++) begin
      total_cost[j] = group_second ? COST_BITS'(first_cost[j]) : '0;
      for (int g = 0; g < GROUPS; g++) begin
        total_cost[j] += COST_BITS'(group_cost[g][j]);
      end
    end
  end

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_cost <= '0;
      first_weight <= '0;
    end else begin
      for (int j = 0; j < DISPARITIES; j++) begin
        first_cost[j] <= total_cost[j][HALF_BITS-1:0];
      end
      first_weight <= total_weight[HALF_WEIGHT_BITS-1:0];
    end
  end

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      cost_minus <= '0;
      cost_center <= '0;
      cost_plus <= '0;
      weight_sum <= '0;
      cost_disp <= '0;
      cost_disp_valid <= 1'b0;
      cost_edge <= 1'b0;
      cost_sof <= 1'b0;
      cost_eol <= 1'b0;
      cost_eof <= 1'b0;
    end else begin
      cost_minus <= total_cost[0];
      cost_center <= total_cost[1];
      cost_plus <= total_cost[2];
      weight_sum <= total_weight;
      cost_disp <= field_disp;
      cost_disp_valid <= field_disp_valid;
      cost_edge <= field_edge;
      cost_sof <= field_sof;
      cost_eol <= field_eol;
      cost_eof <= field_eof;
    end
  end

  // pixel fields, taken while the window still holds
  always_ff @(posedge field_clock or negedge rst_n) begin
    if (!rst_n) begin
      field_disp <= '0;
      field_disp_valid <= 1'b0;
      field_edge <= 1'b0;
      field_sof <= 1'b0;
      field_eol <= 1'b0;
      field_eof <= 1'b0;
    end else begin
      field_disp <= window_disp;
      field_disp_valid <= window_disp_valid;
      field_edge <= window_edge;
      field_sof <= window_sof;
      field_eol <= window_eol;
      field_eof <= window_eof;
    end
  end

  // both halves read the window, so windows come two cycles apart at least
  assert property (@(posedge clk) disable iff (!rst_n) window_valid |=> !window_valid);

endmodule
