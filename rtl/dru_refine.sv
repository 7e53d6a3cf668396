module dru_refine
  import dru_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 threshold,
  input  logic                       fit_mode,
  input  logic [15:0][3:0]           correction_table,
  input  logic                       cost_valid,
  input  logic [COST_BITS-1:0]       cost_minus,
  input  logic [COST_BITS-1:0]       cost_center,
  input  logic [COST_BITS-1:0]       cost_plus,
  input  logic [WEIGHT_SUM_BITS-1:0] weight_sum,
  input  logic [6:0]                 cost_disp,
  input  logic                       cost_disp_valid,
  input  logic                       cost_edge,
  input  logic                       cost_sof,
  input  logic                       cost_eol,
  input  logic                       cost_eof,
  output logic                       result_valid,
  output logic [22:0]                result_word
);

  localparam int STAGES = 4;
  localparam int DENOMINATOR_BITS = COST_BITS + 2;
  localparam int MAGNITUDE_BITS = DENOMINATOR_BITS - 1;
  localparam int FIT_BITS = COST_BITS + 7;
  localparam int REMAINDER_BITS = COST_BITS + 4;
  localparam int UPPER_BITS = WEIGHT_SUM_BITS + 1;

  // one restoring step on the remainder bits at and above the divisor's
  // position, returned as {quotient bit, new remainder bits}
  function automatic logic [UPPER_BITS:0] divide_step(input logic [UPPER_BITS-1:0] upper,
                                                      input logic [WEIGHT_SUM_BITS-1:0] divisor);
    logic [UPPER_BITS:0] trial;
    trial = {1'b0, upper} - {2'b0, divisor};
    if (trial[UPPER_BITS]) begin
      return {1'b0, upper};
    end
    return {1'b1, trial[UPPER_BITS-1:0]};
  endfunction

  logic [STAGES:1] valid;
  logic [STAGES:1] stage_clock;
  logic [STAGES:1] sof;
  logic [STAGES:1] eol;
  logic [STAGES:1] eof;
  logic [STAGES:1] accepted;
  logic [STAGES:1] winner;
  logic [2:1] negative;
  logic [3:1][6:0] disp;
  logic [3:1][WEIGHT_SUM_BITS-1:0] divisor;

  logic signed [COST_BITS:0] minus_rise;
  logic signed [COST_BITS:0] plus_rise;
  logic signed [COST_BITS:0] slope;
  logic signed [COST_BITS:0] reverse_slope;
  logic signed [DENOMINATOR_BITS-1:0] parabola;
  logic signed [COST_BITS:0] equiangular;
  logic [COST_BITS-1:0] slope_magnitude;
  logic signed [DENOMINATOR_BITS-1:0] denominator;

  logic [MAGNITUDE_BITS-1:0] denominator_magnitude;
  logic signed [FIT_BITS-1:0] scaled_slope;
  logic signed [FIT_BITS-1:0] scaled_denominator;
  logic signed [FIT_BITS-1:0] fit_first;
  logic signed [FIT_BITS-1:0] fit_fourth;
  logic signed [FIT_BITS-1:0] fit_eighth;
  logic fit_positive;
  logic fit_saturated;
  logic fit_high;
  logic [REMAINDER_BITS-1:0] fit_remainder;
  logic [MAGNITUDE_BITS-1:0] fit_denominator;
  logic [MAGNITUDE_BITS+2:0] fit_denominator_six;

  logic signed [REMAINDER_BITS:0] remainder_second;
  logic signed [REMAINDER_BITS:0] remainder_fourth;
  logic signed [REMAINDER_BITS:0] remainder_sixth;
  logic [2:0] fit_quotient;
  logic [3:0] offset_next;
  logic [3:0] offset;

  logic [3:0] correction;
  logic signed [OUT_DISP_BITS:0] corrected;
  logic [OUT_DISP_BITS-1:0] result_disp;

  logic [UPPER_BITS:0] step_seven;
  logic [UPPER_BITS:0] step_six;
  logic [UPPER_BITS:0] step_five;
  logic [UPPER_BITS:0] step_four;
  logic [UPPER_BITS:0] step_three;
  logic [UPPER_BITS:0] step_two;
  logic [UPPER_BITS:0] step_one;
  logic [UPPER_BITS:0] step_zero;
  logic [COST_BITS-1:0] after_seven;
  logic [COST_BITS-4:0] after_five;
  logic [COST_BITS-6:0] after_three;
  logic [COST_BITS-8:0] after_one;
  logic [COST_BITS-3:0] remainder_first;
  logic [COST_BITS-5:0] remainder_middle;
  logic [COST_BITS-7:0] remainder_last;
  logic [1:0] quotient_first;
  logic [3:0] quotient_middle;
  logic [5:0] quotient_last;
  logic [7:0] ncost;

  // winner check, slopes and fit denominator
  assign minus_rise = $signed({1'b0, cost_minus}) - $signed({1'b0, cost_center});
  assign plus_rise = $signed({1'b0, cost_plus}) - $signed({1'b0, cost_center});
  assign slope = $signed({1'b0, cost_minus}) - $signed({1'b0, cost_plus});
  assign reverse_slope = $signed({1'b0, cost_plus}) - $signed({1'b0, cost_minus});
  assign parabola = $signed({2'b0, cost_minus}) + $signed({2'b0, cost_plus}) - $signed({1'b0, cost_center, 1'b0});
  assign equiangular = slope[COST_BITS] ? plus_rise : minus_rise;

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      slope_magnitude <= '0;
      denominator <= '0;
    end else begin
      slope_magnitude <= slope[COST_BITS] ? reverse_slope[COST_BITS-1:0] : slope[COST_BITS-1:0];
      denominator <= fit_mode ? DENOMINATOR_BITS'(equiangular) : parabola;
    end
  end

  // stage valid bits and stage clocks
  // A register of stage k other than its valid bit is read only while stage k holds a pixel, so it takes a clock that
  // opens only for a pixel in stage k - 1. The result word stays on the core clock, since the metal-only ECO rewires
  // its inputs.
  logic [STAGES:1] stage_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], cost_valid};
    end
  end

  assign stage_enable = {valid[STAGES-1:1], cost_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );
  end

  // pixel fields
  logic [STAGES:1] sof_next;
  logic [STAGES:1] eol_next;
  logic [STAGES:1] eof_next;
  logic [STAGES:1] accepted_next;
  logic [STAGES:1] winner_next;
  logic [2:1] negative_next;
  logic [3:1][6:0] disp_next;
  logic [3:1][WEIGHT_SUM_BITS-1:0] divisor_next;

  assign sof_next = {sof[STAGES-1:1], cost_sof};
  assign eol_next = {eol[STAGES-1:1], cost_eol};
  assign eof_next = {eof[STAGES-1:1], cost_eof};
  assign accepted_next = {accepted[STAGES-1:1], cost_disp_valid && !cost_edge};
  assign winner_next = {winner[STAGES-1:1], !minus_rise[COST_BITS] && !plus_rise[COST_BITS]};
  assign negative_next = {negative[1], slope[COST_BITS]};
  assign disp_next = {disp[2:1], cost_disp};
  assign divisor_next = {divisor[2:1], weight_sum};

  for (genvar k = 1; k <= STAGES; k++) begin : g_fields
    always_ff @(posedge stage_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        sof[k] <= 1'b0;
        eol[k] <= 1'b0;
        eof[k] <= 1'b0;
        accepted[k] <= 1'b0;
        winner[k] <= 1'b0;
      end else begin
        sof[k] <= sof_next[k];
        eol[k] <= eol_next[k];
        eof[k] <= eof_next[k];
        accepted[k] <= accepted_next[k];
        winner[k] <= winner_next[k];
      end
    end

    if (k <= 2) begin : g_negative
      always_ff @(posedge stage_clock[k] or negedge rst_n) begin
        if (!rst_n) begin
          negative[k] <= 1'b0;
        end else begin
          negative[k] <= negative_next[k];
        end
      end
    end

    if (k <= 3) begin : g_pass
      always_ff @(posedge stage_clock[k] or negedge rst_n) begin
        if (!rst_n) begin
          disp[k] <= '0;
          divisor[k] <= '0;
        end else begin
          disp[k] <= disp_next[k];
          divisor[k] <= divisor_next[k];
        end
      end
    end
  end

  // fit quotient: with m = |a - b| and e the denominator over two, the
  // rounded quotient reaches j exactly when 16m >= (2j - 1) e; this stage
  // decides j = 8 and j = 4 and keeps 16m + e, less 8e from j = 4 on
  assign denominator_magnitude = denominator[MAGNITUDE_BITS-1:0];
  assign scaled_slope = $signed({3'b0, slope_magnitude, 4'b0});
  assign scaled_denominator = $signed({6'b0, denominator_magnitude});
  assign fit_first = scaled_slope + scaled_denominator;
  assign fit_fourth = scaled_slope - (scaled_denominator <<< 3) + scaled_denominator;
  assign fit_eighth = scaled_slope - (scaled_denominator <<< 4) + scaled_denominator;

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      fit_positive <= 1'b0;
      fit_saturated <= 1'b0;
      fit_high <= 1'b0;
      fit_remainder <= '0;
      fit_denominator <= '0;
      fit_denominator_six <= '0;
    end else begin
      fit_positive <= !denominator[DENOMINATOR_BITS-1] && denominator != '0;
      fit_saturated <= !fit_eighth[FIT_BITS-1];
      fit_high <= !fit_fourth[FIT_BITS-1];
      fit_remainder <= fit_fourth[FIT_BITS-1] ? fit_first[REMAINDER_BITS-1:0] : fit_fourth[REMAINDER_BITS-1:0];
      fit_denominator <= denominator_magnitude;
      fit_denominator_six <= {denominator_magnitude, 2'b0} + {1'b0, denominator_magnitude, 1'b0};
    end
  end

  // last two quotient bits against 2e, 4e and 6e, then saturation and sign
  assign remainder_second = $signed({1'b0, fit_remainder}) - $signed({3'b0, fit_denominator, 1'b0});
  assign remainder_fourth = $signed({1'b0, fit_remainder}) - $signed({2'b0, fit_denominator, 2'b0});
  // 6e comes from the stage before, so the three compares run side by side
  assign remainder_sixth = $signed({1'b0, fit_remainder}) - $signed({1'b0, fit_denominator_six});
  assign fit_quotient[2] = fit_high;
  assign fit_quotient[1] = !remainder_fourth[REMAINDER_BITS];
  assign fit_quotient[0] = remainder_fourth[REMAINDER_BITS] ? !remainder_second[REMAINDER_BITS] : !remainder_sixth[REMAINDER_BITS];

  always_comb begin
    if (!fit_positive) begin
      offset_next = 4'd0;
    end else if (negative[2]) begin
      offset_next = fit_saturated ? 4'b1000 : 4'(-{1'b0, fit_quotient});
    end else begin
      offset_next = fit_saturated ? 4'd7 : {1'b0, fit_quotient};
    end
  end

  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= offset_next;
    end
  end

  // correction; 16 x 127 + 7 stays below 2048, so only the lower clamp acts
  assign correction = correction_table[offset];
  assign corrected = $signed({1'b0, disp[3], 4'b0}) + $signed({{(OUT_DISP_BITS - 3){correction[3]}}, correction});

  always_ff @(posedge stage_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      result_disp <= '0;
    end else begin
      result_disp <= corrected[OUT_DISP_BITS] ? '0 : corrected[OUT_DISP_BITS-1:0];
    end
  end

  // normalized cost, two quotient bits a stage; the cost at d is at most
  // 255 times the weight sum, and a weight sum of 0 sets every bit
  assign step_seven = divide_step(cost_center[COST_BITS-1:7], weight_sum);
  assign after_seven = {step_seven[UPPER_BITS-1:0], cost_center[6:0]};
  assign step_six = divide_step(after_seven[COST_BITS-2:6], weight_sum);

  assign step_five = divide_step(remainder_first[COST_BITS-3:5], divisor[1]);
  assign after_five = {step_five[UPPER_BITS-2:0], remainder_first[4:0]};
  assign step_four = divide_step(after_five[COST_BITS-4:4], divisor[1]);

  assign step_three = divide_step(remainder_middle[COST_BITS-5:3], divisor[2]);
  assign after_three = {step_three[UPPER_BITS-2:0], remainder_middle[2:0]};
  assign step_two = divide_step(after_three[COST_BITS-6:2], divisor[2]);

  assign step_one = divide_step(remainder_last[COST_BITS-7:1], divisor[3]);
  assign after_one = {step_one[UPPER_BITS-2:0], remainder_last[0]};
  assign step_zero = divide_step(after_one, divisor[3]);

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      remainder_first <= '0;
      quotient_first <= '0;
    end else begin
      remainder_first <= {step_six[UPPER_BITS-2:0], after_seven[5:0]};
      quotient_first <= {step_seven[UPPER_BITS], step_six[UPPER_BITS]};
    end
  end

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      remainder_middle <= '0;
      quotient_middle <= '0;
    end else begin
      remainder_middle <= {step_four[UPPER_BITS-2:0], after_five[3:0]};
      quotient_middle <= {quotient_first, step_five[UPPER_BITS], step_four[UPPER_BITS]};
    end
  end

  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      remainder_last <= '0;
      quotient_last <= '0;
    end else begin
      remainder_last <= {step_two[UPPER_BITS-2:0], after_three[1:0]};
      quotient_last <= {quotient_middle, step_three[UPPER_BITS], step_two[UPPER_BITS]};
    end
  end

  always_ff @(posedge stage_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      ncost <= '0;
    end else begin
      ncost <= {quotient_last, step_one[UPPER_BITS], step_zero[UPPER_BITS]};
    end
  end

  // valid bit and result word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word <= '0;
    end else begin
      result_valid <= valid[STAGES];
      result_word <= {sof[STAGES], eol[STAGES], eof[STAGES], accepted[STAGES] && winner[STAGES] && ncost <= threshold, ncost, result_disp};
    end
  end

endmodule
