module gate_counter (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint cycles = 0;
  longint open_cycles = 0;

  // the values before the edge decide whether the gate passes it
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1 || test_enable === 1'b1) begin
      open_cycles++;
    end
  end

  final begin
    $display("GATE %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind dru_clock_gate gate_counter u_counter (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
