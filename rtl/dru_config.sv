module dru_config
  import dru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        config_write,
  input  logic [6:0]                  config_address,
  input  logic [7:0]                  config_data,
  output logic [31:0][WEIGHT_BITS-1:0] weight_table,
  output logic [3:0][1:0]             ring_shift,
  output logic [7:0]                  truncation,
  output logic [7:0]                  threshold,
  output logic                        fit_mode,
  output logic [15:0][3:0]            correction_table
);

  localparam logic [6:0] RING_ADDRESS = 7'h30;
  localparam logic [6:0] TRUNCATION_ADDRESS = 7'h31;
  localparam logic [6:0] THRESHOLD_ADDRESS = 7'h32;
  localparam logic [6:0] FIT_MODE_ADDRESS = 7'h33;

  logic weight_select;
  logic correction_select;

  // address decode
  assign weight_select = config_write && config_address[6:5] == 2'b00;
  assign correction_select = config_write && config_address[6:4] == 3'b010;

  // clock gates
  // The gates open on configuration beats and also while the core is in reset. A simulator that starts with the reset
  // already low sees no falling edge on it, and these registers, whose reset values are the defaults, then take them
  // only at a clock edge.
  logic in_reset;
  logic weight_clock;
  logic correction_clock;
  logic scalar_clock;

  assign in_reset = !rst_n;

  dru_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_select || in_reset),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  dru_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (correction_select || in_reset),
    .test_enable (scan_en),
    .gated_clk   (correction_clock)
  );

  dru_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (config_write || in_reset),
    .test_enable (scan_en),
    .gated_clk   (scalar_clock)
  );

  // weight table
  always_ff @(posedge weight_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        weight_table[i] <= WEIGHT_BITS'(15 - i / 2);
      end
    end else if (weight_select) begin
      weight_table[config_address[4:0]] <= config_data[WEIGHT_BITS-1:0];
    end
  end

  // correction table
  always_ff @(posedge correction_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        correction_table[i] <= 4'(i);
      end
    end else if (correction_select) begin
      correction_table[config_address[3:0]] <= config_data[3:0];
    end
  end

  // scalar registers
  always_ff @(posedge scalar_clock or negedge rst_n) begin
    if (!rst_n) begin
      ring_shift <= 8'h90;
      truncation <= 8'd60;
      threshold <= 8'd255;
      fit_mode <= 1'b0;
    end else if (config_write) begin
      if (config_address == RING_ADDRESS) begin
        ring_shift <= config_data;
      end
      if (config_address == TRUNCATION_ADDRESS) begin
        truncation <= config_data;
      end
      if (config_address == THRESHOLD_ADDRESS) begin
        threshold <= config_data;
      end
      if (config_address == FIT_MODE_ADDRESS) begin
        fit_mode <= config_data[0];
      end
    end
  end

endmodule
