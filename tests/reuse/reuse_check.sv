module reuse_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 5;
  localparam int SHIFT_MARGIN = 20;
  localparam int QUIET_CYCLES = 100;
  localparam int SHIFT_LEAST = 200;

  dru_tb dru_tb ();

  right_row_checker u_checker ();

  // scan shift ahead of a core reset
  // With +scan_shift, every idle record that is followed by a core reset record holds scan_en and scan_mode high
  // from the time that the frame's last pixel is out of the pipeline to shortly before the idle time ends, and
  // random values are forced into the capture registers (and the tag, where the RTL has one) in every cycle of the
  // shift. The values are released after scan_en falls, so the registers keep the last ones until the reset and
  // the next launch.
  bit          scan_shift = 1'b0;
  bit          depositing = 1'b0;
  logic [63:0] deposit_a [ROWS];
  logic [63:0] deposit_b [ROWS];
  logic [7:0]  deposit_tag_a;
  logic [7:0]  deposit_tag_b;

  for (genvar i = 0; i < ROWS; i++) begin : g_deposit
    always @(negedge dru_tb.clk_core) begin
      if (depositing) begin
        force dru_tb.dut.u_right_buffer.g_row[i].word_a = deposit_a[i];
        force dru_tb.dut.u_right_buffer.g_row[i].word_b = deposit_b[i];
      end
    end

    always @(negedge depositing) begin
      release dru_tb.dut.u_right_buffer.g_row[i].word_a;
      release dru_tb.dut.u_right_buffer.g_row[i].word_b;
    end
  end

`ifdef RIGHT_BUFFER_TAG
  always @(negedge dru_tb.clk_core) begin
    if (depositing) begin
      force dru_tb.dut.u_right_buffer.tag_valid = 1'b1;
      force dru_tb.dut.u_right_buffer.tag_a = deposit_tag_a;
      force dru_tb.dut.u_right_buffer.tag_b = deposit_tag_b;
    end
  end

  always @(negedge depositing) begin
    release dru_tb.dut.u_right_buffer.tag_valid;
    release dru_tb.dut.u_right_buffer.tag_a;
    release dru_tb.dut.u_right_buffer.tag_b;
  end
`endif

  function automatic bit shift_record(int index);
    logic [31:0] word;
    logic [31:0] next;
    word = dru_tb.stim_words[index];
    next = dru_tb.stim_words[index + 1];
    return word[31:28] == 4'h3 && next[31:28] == 4'h1;
  endfunction

  initial begin : shifter
    int   cycles;
    int   index;
    int   done;
    int   finish;

    scan_shift = $test$plusargs("scan_shift");
    u_checker.shift_required = scan_shift;
    if (scan_shift) begin
      done = -1;
      forever begin
        @(negedge dru_tb.clk_core);
        index = dru_tb.stim_index;
        if (dru_tb.core_started && index != done && index < dru_tb.stim_length && shift_record(index)) begin
          done = index;
          finish = dru_tb.core_cycle + int'(dru_tb.stim_words[index][15:0]) - SHIFT_MARGIN;

          // the last rows of the frame are still refined after its last beat
          while (dru_tb.core_cycle - u_checker.last_launch_cycle < QUIET_CYCLES || u_checker.flight.size() != 0)
            @(negedge dru_tb.clk_core);
          cycles = finish - dru_tb.core_cycle;
          if (cycles < SHIFT_LEAST) begin
            u_checker.report($sformatf("idle record %0d leaves %0d cycles for a scan shift, fewer than %0d",
                                       index, cycles, SHIFT_LEAST));
            continue;
          end
          $display("REUSE scan shift of %0d cycles at core cycle %0d, record %0d", cycles, dru_tb.core_cycle, index);
          dru_tb.scan_mode = 1'b1;
          dru_tb.scan_en = 1'b1;
          depositing = 1'b1;
          repeat (cycles) begin
            for (int i = 0; i < ROWS; i++) begin
              deposit_a[i] = {$urandom, $urandom};
              deposit_b[i] = {$urandom, $urandom};
            end
            deposit_tag_a = 8'($urandom);
            deposit_tag_b = 8'($urandom);
            @(negedge dru_tb.clk_core);
            u_checker.shift_cycles++;
          end

          // the last values name the pair that the first pixel after the reset reads
          deposit_tag_a = 8'd0;
          deposit_tag_b = 8'd0;
          dru_tb.scan_en = 1'b0;
          dru_tb.scan_mode = 1'b0;
          @(negedge dru_tb.clk_core);
          @(negedge dru_tb.clk_core);
          depositing = 1'b0;
          u_checker.shifts++;
        end
      end
    end
  end

endmodule
