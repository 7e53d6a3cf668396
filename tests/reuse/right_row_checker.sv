module right_row_checker;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 5;
  localparam int WORDS = 256;
  localparam int REPORT_LIMIT = 20;

  // a launch in flight, from its launch cycle to its window load
  typedef struct {
    int          cycle;
    logic [7:0]  address_a;
    logic [7:0]  address_b;
    bit          hit;
    bit          b_taken;
    logic [63:0] expect_a [ROWS];
    logic [63:0] expect_b [ROWS];
    bit          known_a [ROWS];
    bit          known_b [ROWS];
  } launch_t;

  // taps on the right buffer
  logic                       clk;
  logic                       rst_n;
  logic                       launch;
  logic                       read_b;
  logic                       write_grant;
  logic [7:0]                 read_a_address;
  logic [7:0]                 read_b_address;
  logic                       window_load;
  logic [ROWS-1:0]            enable;
  logic [ROWS-1:0]            write;
  logic [ROWS-1:0][7:0]       address;
  logic [ROWS-1:0][63:0]      write_data;
  logic [ROWS-1:0][63:0]      word_a;
  logic [ROWS-1:0][63:0]      word_b;

  assign clk = dru_tb.dut.u_right_buffer.clk;
  assign rst_n = dru_tb.dut.u_right_buffer.rst_n;
  assign launch = dru_tb.dut.u_right_buffer.launch;
  assign read_b = dru_tb.dut.u_right_buffer.read_b;
  assign write_grant = dru_tb.dut.u_right_buffer.write_grant;
  assign read_a_address = dru_tb.dut.u_right_buffer.read_a_address;
  assign read_b_address = dru_tb.dut.u_right_buffer.read_b_address;
  assign window_load = dru_tb.dut.u_right_buffer.window_load;

  for (genvar i = 0; i < ROWS; i++) begin : g_tap
    assign enable[i] = dru_tb.dut.u_right_buffer.g_row[i].u_sram.enable;
    assign write[i] = dru_tb.dut.u_right_buffer.g_row[i].u_sram.write;
    assign address[i] = dru_tb.dut.u_right_buffer.g_row[i].u_sram.address;
    assign write_data[i] = dru_tb.dut.u_right_buffer.g_row[i].u_sram.write_data;
    assign word_a[i] = dru_tb.dut.u_right_buffer.g_row[i].word_a;
    assign word_b[i] = dru_tb.dut.u_right_buffer.g_row[i].word_b;
  end

  // The RTL before the read reuse reads every pair, so its hits are only counted. With the tag in the RTL every
  // predicted hit must leave the SRAMs disabled.
`ifdef RIGHT_BUFFER_TAG
  localparam bit REUSE = 1'b1;
`else
  localparam bit REUSE = 1'b0;
`endif

  // copy of the five right rows, from the write ports
  logic [63:0] copy [ROWS][WORDS];
  bit          written [ROWS][WORDS];

  // tag predicted from the specification
  bit          tag_valid = 1'b0;
  logic [7:0]  tag_a;
  logic [7:0]  tag_b;
  bit          before_valid = 1'b0;
  logic [7:0]  before_a;
  logic [7:0]  before_b;
  int          clear_cycle = -10;
  logic [7:0]  cleared_a;
  logic [7:0]  cleared_b;

  launch_t     flight [$];
  bit          launch_last = 1'b0;
  logic [7:0]  address_a_last;
  int          cycle = 0;
  bit          reset_last = 1'b0;

  // counts
  int          errors = 0;
  int          pin_errors = 0;
  int          word_errors = 0;
  int          launches = 0;
  int          hits = 0;
  int          hits_seen = 0;
  int          window_loads = 0;
  int          words_compared = 0;
  int          words_unwritten = 0;
  int          reads [ROWS];
  int          writes = 0;
  int          resets = 0;
  int          clears = 0;
  int          clear_then_same_pair = 0;
  int          clear_then_next_cycle = 0;
  int          pair_before_last = 0;
  int          launches_after_reset = 0;
  int          two_cycle_launches = 0;
  bit          shift_required = 1'b0;
  int          shifts = 0;
  int          shift_cycles = 0;
  int          last_launch_cycle = -10;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("REUSE ERROR at %0t, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string pair_name(logic [7:0] a, logic [7:0] b);
    return $sformatf("(%0d, %0d)", a, b);
  endfunction

  initial begin
    for (int i = 0; i < ROWS; i++) begin
      reads[i] = 0;
      for (int w = 0; w < WORDS; w++)
        written[i][w] = 1'b0;
    end
  end

  // SRAM pins of one cycle: reads on a miss, none on a hit
  function automatic void check_pins(string slot, launch_t pixel, logic [7:0] expected_address);
    for (int i = 0; i < ROWS; i++) begin
      if (pixel.hit) begin
        if (enable[i] !== 1'b0) begin
          pin_errors++;
          report($sformatf("row %0d is enabled in the %s cycle of a hit on pair %s launched in cycle %0d",
                           i, slot, pair_name(pixel.address_a, pixel.address_b), pixel.cycle));
        end
      end else if (enable[i] !== 1'b1 || write[i] !== 1'b0 || address[i] !== expected_address) begin
        pin_errors++;
        report($sformatf("row %0d in the %s cycle of a miss on pair %s launched in cycle %0d: enable %b write %b address %0d",
                         i, slot, pair_name(pixel.address_a, pixel.address_b), pixel.cycle,
                         enable[i], write[i], address[i]));
      end
    end
  endfunction

  // Every signal is sampled at the falling edge, half a cycle after the rising edge that set it, so no ordering
  // of simulator events between the design and this checker matters.
  always @(negedge clk) begin
    cycle++;

    if (rst_n !== 1'b1) begin
      if (!reset_last)
        resets++;
      reset_last = 1'b1;
      tag_valid = 1'b0;
      before_valid = 1'b0;
      launch_last = 1'b0;
      launches_after_reset = 0;
      flight.delete();
    end else begin
      reset_last = 1'b0;

      if ($isunknown({launch, read_b, write_grant, window_load}))
        report($sformatf("unknown slot control: launch %b read_b %b write_grant %b window_load %b",
                         launch, read_b, write_grant, window_load));
      if (launch === 1'b1 && write_grant === 1'b1)
        report("launch and write grant in one cycle");

      // pair of the launch in the cycle before, now that its word B address is known
      if (launch_last) begin
        launch_t pixel;
        pixel.cycle = cycle - 1;
        pixel.address_a = address_a_last;
        pixel.address_b = read_b_address;
        pixel.b_taken = 1'b0;
        if (read_b !== 1'b1)
          report($sformatf("no read B cycle after the launch in cycle %0d", cycle - 1));
        pixel.hit = tag_valid && tag_a == pixel.address_a && tag_b == pixel.address_b;
        if (!pixel.hit && clear_cycle >= last_launch_cycle && cleared_a == pixel.address_a && cleared_b == pixel.address_b) begin
          clear_then_same_pair++;
          if (clear_cycle == pixel.cycle - 1)
            clear_then_next_cycle++;
        end
        if ({tag_a, tag_b} != {pixel.address_a, pixel.address_b} && before_valid
            && {before_a, before_b} == {pixel.address_a, pixel.address_b} && pixel.cycle - last_launch_cycle == 2)
          pair_before_last++;
        if (pixel.cycle - last_launch_cycle == 2)
          two_cycle_launches++;
        if (resets > 0 && launches_after_reset == 0)
          $display("REUSE first launch after a reset in cycle %0d: pair %s, %s", pixel.cycle,
                   pair_name(pixel.address_a, pixel.address_b), pixel.hit ? "hit" : "miss");
        launches_after_reset++;
        launches++;
        if (pixel.hit)
          hits++;
        before_valid = tag_valid;
        before_a = tag_a;
        before_b = tag_b;
        tag_valid = 1'b1;
        tag_a = pixel.address_a;
        tag_b = pixel.address_b;
        last_launch_cycle = pixel.cycle;
        if (!REUSE)
          pixel.hit = 1'b0;

        // read A reaches the SRAM at the end of this cycle
        for (int i = 0; i < ROWS; i++) begin
          pixel.known_a[i] = written[i][pixel.address_a];
          pixel.expect_a[i] = copy[i][pixel.address_a];
          pixel.known_b[i] = 1'b0;
        end
        if (enable === '0)
          hits_seen++;
        check_pins("read A", pixel, pixel.address_a);
        flight.push_back(pixel);
      end

      // read B of the launch two cycles back
      foreach (flight[n]) begin
        if (flight[n].cycle == cycle - 2) begin
          check_pins("read B", flight[n], flight[n].address_b);
          flight[n].b_taken = 1'b1;
          for (int i = 0; i < ROWS; i++) begin
            flight[n].known_b[i] = written[i][flight[n].address_b];
            flight[n].expect_b[i] = copy[i][flight[n].address_b];
          end
        end
      end

      // window load of the oldest launch in flight
      if (window_load === 1'b1) begin
        window_loads++;
        if (flight.size() == 0) begin
          report("window load without a launch in flight");
        end else begin
          launch_t pixel;
          pixel = flight.pop_front();
          if (!pixel.b_taken || cycle - pixel.cycle < 4)
            report($sformatf("window load in cycle %0d of the launch in cycle %0d, before its words were captured",
                             cycle, pixel.cycle));
          for (int i = 0; i < ROWS; i++) begin
            if (pixel.known_a[i]) begin
              words_compared++;
              if (word_a[i] !== pixel.expect_a[i]) begin
                word_errors++;
                report($sformatf("row %0d word A of pair %s launched in cycle %0d (%s): captured %h, the row holds %h",
                                 i, pair_name(pixel.address_a, pixel.address_b), pixel.cycle,
                                 pixel.hit ? "hit" : "miss", word_a[i], pixel.expect_a[i]));
              end
            end else begin
              words_unwritten++;
            end
            if (pixel.known_b[i]) begin
              words_compared++;
              if (word_b[i] !== pixel.expect_b[i]) begin
                word_errors++;
                report($sformatf("row %0d word B of pair %s launched in cycle %0d (%s): captured %h, the row holds %h",
                                 i, pair_name(pixel.address_a, pixel.address_b), pixel.cycle,
                                 pixel.hit ? "hit" : "miss", word_b[i], pixel.expect_b[i]));
              end
            end else begin
              words_unwritten++;
            end
          end
        end
      end

      // a write clears the tag in its grant cycle, which is the cycle before it reaches the SRAM pins
      for (int i = 0; i < ROWS; i++) begin
        if (enable[i] === 1'b1 && write[i] === 1'b1) begin
          writes++;
          if ($isunknown(address[i])) begin
            report($sformatf("row %0d written at an unknown address", i));
          end else begin
            if (tag_valid && (address[i] == tag_a || address[i] == tag_b)) begin
              tag_valid = 1'b0;
              clears++;
              clear_cycle = cycle - 1;
              cleared_a = tag_a;
              cleared_b = tag_b;
            end
            copy[i][address[i]] = write_data[i];
            written[i][address[i]] = 1'b1;
          end
        end else if (enable[i] === 1'b1 && write[i] === 1'b0) begin
          reads[i]++;
        end else if ($isunknown({enable[i], write[i]})) begin
          report($sformatf("row %0d enable %b write %b", i, enable[i], write[i]));
        end
      end

      launch_last = launch === 1'b1;
      address_a_last = read_a_address;
      if (launch === 1'b1 && $isunknown(read_a_address))
        report("launch with an unknown word A address");
    end
  end

  // verdict, also after the testbench's own stop
  final begin
    string line;
    bit    completed;

    $display("REUSE mode: %s", REUSE ? "tag in the RTL, predicted hits must leave the SRAMs disabled"
                                     : "no tag in the RTL, every launch must read");
    $display("REUSE %0d launches, %0d window loads, %0d in flight at the end, %0d core resets",
             launches, window_loads, flight.size(), resets);
    $display("REUSE %0d words compared, %0d never written, %0d writes", words_compared, words_unwritten, writes);
    line = "REUSE reads per pixel:";
    for (int i = 0; i < ROWS; i++)
      line = {line, $sformatf(" row %0d %0.3f", i, launches == 0 ? 0.0 : real'(reads[i]) / real'(launches))};
    $display("%s", line);
    $display("REUSE hit rate %0.1f%% (%0d of %0d launches left the SRAMs disabled), %0.1f%% predicted (%0d)",
             launches == 0 ? 0.0 : 100.0 * hits_seen / launches, hits_seen, launches,
             launches == 0 ? 0.0 : 100.0 * hits / launches, hits);
    $display("REUSE corners: %0d two-cycle launches, %0d returns to the pair before last, %0d tag clears, %0d launches on a cleared pair, %0d of them in the cycle after the grant",
             two_cycle_launches, pair_before_last, clears, clear_then_same_pair, clear_then_next_cycle);

    if (shift_required)
      $display("REUSE %0d scan shifts of %0d cycles in all", shifts, shift_cycles);

    completed = dru_tb.finished && dru_tb.stim_index == dru_tb.stim_length && dru_tb.stim_length > 0;
    if (!completed)
      report("the testbench stopped before the end of its stimulus");
    if (dru_tb.failures != 0)
      report($sformatf("the testbench failed with %0d errors: %s", dru_tb.failures, dru_tb.first_failure));
    if (launches == 0)
      report("no launch was seen");
    if (shift_required && shifts == 0)
      report("no scan shift was made, since no idle record comes before a core reset");
    if (flight.size() != 0)
      report($sformatf("%0d launches never reached a window load", flight.size()));
    $display("REUSE errors: %0d at the SRAM pins, %0d in the captured words, %0d in the testbench",
             pin_errors, word_errors, dru_tb.failures);
    if (errors == 0)
      $display("REUSE PASS");
    else
      $display("REUSE FAIL %0d errors", errors);
  end

endmodule
