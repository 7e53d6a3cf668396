module output_stall_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ROWS = 5;
  localparam int RADIUS = 2;
  localparam int MAX_WIDTH = 64;
  localparam int MAX_BEATS = ROWS * MAX_WIDTH;
  localparam int BOUND = 36;
  localparam longint OUT_PERIOD = 10000;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 24;
  localparam int REPORT_LIMIT = 10;

  // design ports
  logic        clk_core = 1'b0;
  logic        clk_out = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_out_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [7:0]  in_left = '0;
  logic [7:0]  in_right = '0;
  logic [6:0]  in_disp = '0;
  logic        in_disp_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_eof = 1'b0;
  logic        in_config = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [10:0] out_disp;
  logic        out_disp_valid;
  logic [7:0]  out_cost;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dru dut (
    .clk_core       (clk_core),
    .clk_out        (clk_out),
    .rst_core_n     (rst_core_n),
    .rst_out_n      (rst_out_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_left        (in_left),
    .in_right       (in_right),
    .in_disp        (in_disp),
    .in_disp_valid  (in_disp_valid),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_eof         (in_eof),
    .in_config      (in_config),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_disp       (out_disp),
    .out_disp_valid (out_disp_valid),
    .out_cost       (out_cost),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // settings
  real    period_ns = 8.417;
  longint core_period;
  longint write_bound = 1500;
  longint read_bound;
  longint phase_step = 200;
  longint bound_phase_step = 100;
  longint watchdog_ns = 100000000;

  // clocks
  // edges stay on an integer picosecond grid, so that neither period drifts; clk_out takes each new phase while
  // both resets are asserted
  longint core_edges;
  longint core_edge_time;
  longint out_origin;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = longint'(period_ns * 1000.0);
    forever begin
      #(core_period - core_period / 2);
      core_edges++;
      core_edge_time = $time;
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      longint rise;
      if ($time < out_origin) begin
        rise = out_origin;
      end else begin
        rise = out_origin + (($time - out_origin) / OUT_PERIOD + 1) * OUT_PERIOD;
      end
      #(rise - $time);
      clk_out = 1'b1;
      #(OUT_PERIOD / 2);
      clk_out = 1'b0;
    end
  end

  // pointer crossing delays
  // zero-delay simulation lets a synchronizer take a pointer at the edge right after its change, which no routed
  // crossing does; every change therefore reaches the first stage after a transport delay
  typedef logic [dru_pkg::FIFO_POINTER_BITS-1:0] pointer_t;

  longint   write_delay;
  longint   read_delay;
  pointer_t write_gray_late;
  pointer_t read_gray_late;

  always @(dut.u_output.write_gray) begin
    write_gray_late <= #(write_delay) dut.u_output.write_gray;
  end

  always @(dut.u_output.read_gray) begin
    read_gray_late <= #(read_delay) dut.u_output.read_gray;
  end

  initial begin
    force dut.u_output.u_write_pointer_sync.d = write_gray_late;
    force dut.u_output.u_read_pointer_sync.d = read_gray_late;
  end

  // delay check
  // a capture counts as moved when the synchronizer takes another value than the pointer register holds
  longint write_changed [$];
  longint read_changed [$];
  int     delay_errors;
  longint write_moved;
  longint read_moved;

  always @(dut.u_output.write_gray) write_changed.push_back($time);
  always @(dut.u_output.read_gray) read_changed.push_back($time);

  always @(dut.u_output.u_write_pointer_sync.d) begin
    if (write_changed.size() == 0 || $time - write_changed.pop_front() != write_delay) begin
      delay_errors++;
    end
  end

  always @(dut.u_output.u_read_pointer_sync.d) begin
    if (read_changed.size() == 0 || $time - read_changed.pop_front() != read_delay) begin
      delay_errors++;
    end
  end

  always @(posedge clk_out) begin
    if (rst_out_n && dut.u_output.u_write_pointer_sync.d != dut.u_output.write_gray) begin
      write_moved++;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_output.u_read_pointer_sync.d != dut.u_output.read_gray) begin
      read_moved++;
    end
  end

  // frame
  int          width;
  int          beats;
  logic [7:0]  frame_left [MAX_BEATS];
  logic [7:0]  frame_right [MAX_BEATS];
  logic [6:0]  frame_disp [MAX_BEATS];
  logic        frame_disp_valid [MAX_BEATS];

  // half of the winners are 0, and column N - 4 of every row holds 0 so that each in_eol beat completes four
  // windows
  task automatic make_frame(input int line_width);
    width = line_width;
    beats = ROWS * line_width;
    process::self().srandom(line_width);
    for (int beat = 0; beat < beats; beat++) begin
      frame_left[beat] = 8'($urandom);
      frame_right[beat] = 8'($urandom);
      frame_disp[beat] = $urandom_range(1) == 0 ? 7'd0 : 7'($urandom_range(127, 1));
      frame_disp_valid[beat] = $urandom_range(7) != 0;
      if (beat % line_width == line_width - 4) begin
        frame_disp[beat] = 7'd0;
      end
    end
  endtask

  function automatic int completing_beat(input int beat);
    int row = beat / width;
    int column = beat % width;
    int reach = column + RADIUS + (frame_disp[beat] == 0 ? 1 : 0);
    return (row + 2) * width + (reach < width ? reach : width - 1);
  endfunction

  // sequence state
  longint accept_edge [MAX_BEATS];
  longint accept_time [MAX_BEATS];
  int     accepted;
  int     received;
  bit     sequence_open;
  longint last_low_time;
  int     errors;
  int     sequence_worst;
  int     sequence_worst_beat;
  int     sequence_counted;
  int     sequence_above;
  bit     pixel_counted [MAX_BEATS];

  // result monitor
  always @(posedge clk_out) begin
    if (rst_out_n) begin
      if (out_ready !== 1'b1) begin
        last_low_time = $time;
      end
      if ($isunknown(out_valid)) begin
        report_error("out_valid is unknown");
      end else if (out_valid && out_ready) begin
        take_result();
      end
    end
  end

  task automatic take_result();
    int row;
    int column;
    int source;
    longint end_edge;
    if (!sequence_open || received >= beats) begin
      report_error($sformatf("result %0d is beyond the frame of %0d", received, beats));
      return;
    end
    row = received / width;
    column = received % width;
    if (out_sof !== (received == 0) || out_eol !== (column == width - 1) || out_eof !== (received == beats - 1)) begin
      report_error($sformatf("result (%0d, %0d) has markers sof %b eol %b eof %b", row, column, out_sof, out_eol,
                             out_eof));
    end

    // latency of a pixel whose window completes
    if (row <= ROWS - 3) begin
      source = completing_beat(received);
      end_edge = core_edge_time == $time ? core_edges : core_edges + 1;
      if (source >= accepted) begin
        report_error($sformatf("result (%0d, %0d) leaves before its window is complete", row, column));
      end else if (accept_time[source] > last_low_time) begin
        int latency = int'(end_edge - accept_edge[source]);
        sequence_counted++;
        pixel_counted[received] = 1'b1;
        if (latency > BOUND) begin
          sequence_above++;
        end
        if (latency > sequence_worst) begin
          sequence_worst = latency;
          sequence_worst_beat = received;
        end
      end
    end
    received++;
  endtask

  function automatic void report_error(input string text);
    if (errors < REPORT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $time / 1000.0, text);
    end
    errors++;
  endfunction

  // one sequence
  // out_ready is 0 from the acceptance of the start beat until the resume beat is accepted and the resume wait
  // has passed, or for the length at most
  typedef struct {
    longint phase;
    int     row;
    int     start_column;
    int     resume_column;
    int     resume_wait;
    int     length;
    int     gap;
  } stall_t;

  task automatic run_sequence(input stall_t stall);
    int start_beat = stall.row * width + stall.start_column;
    int resume_beat = stall.resume_column < 0 ? -1 : stall.row * width + stall.resume_column;
    int gap_beat = stall.row * width + width - 2;
    bit stalled;
    longint stall_end;
    int gap_left;
    longint limit;

    @(posedge clk_core);
    rst_core_n <= 1'b0;
    rst_out_n <= 1'b0;
    in_valid <= 1'b0;
    out_ready <= 1'b1;
    out_origin = core_edge_time + core_period + stall.phase;
    repeat (RESET_CYCLES) @(posedge clk_core);
    write_changed.delete();
    read_changed.delete();

    accepted = 0;
    received = 0;
    last_low_time = 0;
    sequence_worst = 0;
    sequence_worst_beat = -1;
    sequence_counted = 0;
    sequence_above = 0;
    pixel_counted = '{default: 1'b0};
    sequence_open = 1'b1;
    stalled = 1'b0;
    gap_left = 0;
    drive_beat(0);
    @(negedge clk_out);
    rst_out_n <= 1'b1;
    @(negedge clk_core);
    rst_core_n <= 1'b1;

    limit = core_edges + 8 * beats + 400;
    while (received < beats || accepted < beats) begin
      @(posedge clk_core);
      if (core_edges > limit) begin
        report_error($sformatf("%0d of %0d results after %0d cycles", received, beats, 8 * beats + 400));
        break;
      end
      if (in_valid && in_ready) begin
        accept_edge[accepted] = core_edges;
        accept_time[accepted] = $time;
        if (accepted == start_beat) begin
          stalled = 1'b1;
          stall_end = core_edges + stall.length;
        end
        if (stalled && accepted == resume_beat && core_edges + stall.resume_wait < stall_end) begin
          stall_end = core_edges + stall.resume_wait;
        end
        if (accepted == gap_beat) begin
          gap_left = stall.gap;
        end
        accepted++;
      end
      if (stalled && core_edges >= stall_end) begin
        stalled = 1'b0;
      end
      out_ready <= !stalled;
      if (accepted >= beats) begin
        in_valid <= 1'b0;
      end else if (gap_left > 0) begin
        in_valid <= 1'b0;
        gap_left--;
      end else begin
        drive_beat(accepted);
      end
    end
    out_ready <= 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    sequence_open = 1'b0;
  endtask

  task automatic drive_beat(input int beat);
    in_valid <= 1'b1;
    in_config <= 1'b0;
    in_left <= frame_left[beat];
    in_right <= frame_right[beat];
    in_disp <= frame_disp[beat];
    in_disp_valid <= frame_disp_valid[beat];
    in_sof <= beat == 0;
    in_eol <= beat % width == width - 1;
    in_eof <= beat == beats - 1;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1000);
    $error("watchdog: the bench did not finish within %0d ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // totals
  int     total_sequences;
  longint total_counted;
  longint total_above;
  int     total_worst;
  int     group_worst;
  stall_t group_worst_stall;
  int     group_worst_beat;

  task automatic run_counted(input stall_t stall);
    int completed_beat = (stall.row - 2) * width + width - 1;
    int errors_before = errors;
    run_sequence(stall);
    total_sequences++;
    total_counted += sequence_counted;
    total_above += sequence_above;

    // a stall that ends by the in_eol beat must leave the pixel that this beat completes counted
    if (errors == errors_before && stall.resume_column >= 0 && !pixel_counted[completed_beat]) begin
      report_error($sformatf("pixel (%0d, %0d) was not counted, %s", stall.row - 2, width - 1, describe(stall)));
    end
    if (sequence_worst > total_worst) begin
      total_worst = sequence_worst;
    end
    if (sequence_worst > group_worst) begin
      group_worst = sequence_worst;
      group_worst_stall = stall;
      group_worst_beat = sequence_worst_beat;
    end
  endtask

  function automatic string describe(input stall_t stall);
    string text;
    text = $sformatf("phase %0.2f ns, stall in row %0d from column %0d", stall.phase / 1000.0, stall.row,
                     stall.start_column);
    if (stall.resume_column >= 0) begin
      text = {text, $sformatf(" until column %0d is accepted", stall.resume_column)};
      if (stall.resume_wait > 0) begin
        text = {text, $sformatf(" and %0d cycles", stall.resume_wait)};
      end
    end else begin
      text = {text, $sformatf(" for %0d cycles", stall.length)};
    end
    if (stall.gap > 0) begin
      text = {text, $sformatf(", %0d idle cycles before the in_eol beat", stall.gap)};
    end
    return text;
  endfunction

  function automatic void report_group(input string name);
    if (group_worst_beat < 0) begin
      $display("%s: no pixel counted", name);
    end else begin
      $display("%s: worst %0d cycles at pixel (%0d, %0d), %s", name, group_worst, group_worst_beat / width,
               group_worst_beat % width, describe(group_worst_stall));
    end
  endfunction

  function automatic stall_t line_end_stall(input longint phase, input int row, input int distance);
    stall_t stall;
    stall.phase = phase;
    stall.row = row;
    stall.start_column = width - 1 - distance < 0 ? 0 : width - 1 - distance;
    stall.resume_column = width - 1;
    stall.resume_wait = 0;
    stall.length = 64;
    stall.gap = 0;
    return stall;
  endfunction

  // sweep
  // out_ready returns at the acceptance of the in_eol beat, the latest return that still counts the pixels that
  // this beat completes; the stall start is searched at coarse phases, and the best starts run at every fine phase
  localparam int WIDTHS [4] = '{16, 23, 39, 64};
  localparam int STALL_ROW = 3;
  localparam int FIRST_DISTANCE = 4;
  localparam int LAST_DISTANCE = 11;
  localparam int COARSE_PHASES = 4;
  localparam int VARIANT_PHASES = 5;

  initial begin
    longint write_values [3];
    longint read_values [3];

    #1;
    void'($value$plusargs("write_delay_ps=%d", write_bound));
    read_bound = core_period;
    void'($value$plusargs("read_delay_ps=%d", read_bound));
    void'($value$plusargs("phase_step_ps=%d", phase_step));
    void'($value$plusargs("bound_phase_step_ps=%d", bound_phase_step));
    write_values = '{0, write_bound / 2, write_bound};
    read_values = '{0, read_bound / 2, read_bound};
    $display("clk_core %0.3f ns, clk_out %0.3f ns, pointer delays up to %0.3f ns (write) and %0.3f ns (read)",
             core_period / 1000.0, OUT_PERIOD / 1000.0, write_bound / 1000.0, read_bound / 1000.0);

    foreach (WIDTHS[w]) begin
      make_frame(WIDTHS[w]);
      foreach (write_values[i]) begin
        foreach (read_values[j]) begin
          write_delay = write_values[i];
          read_delay = read_values[j];
          sweep_delays(i == 2 && j == 2);
        end
      end
    end

    $display("BENCH latency at most %0d cycles over %0d pixels in %0d sequences, %0d above %0d", total_worst,
             total_counted, total_sequences, total_above, BOUND);
    $display("FIGURE latency_cycles %0d", total_worst);
    if (delay_errors != 0) begin
      report_error($sformatf("%0d pointer changes reached a synchronizer off their delay", delay_errors));
    end
    if (total_counted == 0) begin
      report_error("no pixel counted");
    end
    if (errors != 0) begin
      $error("%0d checks failed", errors);
    end
    if (total_worst > BOUND) begin
      $error("latency of %0d cycles above the bound of %0d", total_worst, BOUND);
    end
    if (errors == 0 && total_worst <= BOUND) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // one pair of pointer delays
  task automatic sweep_delays(input bit at_bounds);
    int distance_worst [int];
    int distance_sum [int];
    int distances [$];
    longint step = at_bounds ? bound_phase_step : phase_step;
    string name = $sformatf("N %0d, write delay %0.3f ns, read delay %0.3f ns", width, write_delay / 1000.0,
                            read_delay / 1000.0);

    write_moved = 0;
    read_moved = 0;
    group_worst = 0;
    group_worst_beat = -1;

    // stall start
    for (int distance = FIRST_DISTANCE; distance <= LAST_DISTANCE; distance++) begin
      distance_worst[distance] = 0;
      distance_sum[distance] = 0;
      for (int p = 0; p < COARSE_PHASES; p++) begin
        run_counted(line_end_stall(p * OUT_PERIOD / COARSE_PHASES, STALL_ROW, distance));
        distance_sum[distance] += sequence_worst;
        if (sequence_worst > distance_worst[distance]) begin
          distance_worst[distance] = sequence_worst;
        end
      end
      distances.push_back(distance);
    end
    distances.sort() with (item - 100 * (distance_worst[item] * 1000 + distance_sum[item]));

    // fine phases
    for (longint phase = 0; phase < OUT_PERIOD; phase += step) begin
      for (int k = 0; k < (at_bounds ? 2 : 1); k++) begin
        run_counted(line_end_stall(phase, STALL_ROW, distances[k]));
      end
    end

    report_group(name);
    if ((write_delay > 0 && write_moved == 0) || (read_delay > 0 && read_moved == 0)) begin
      report_error($sformatf("%s: the delays moved no capture (%0d write, %0d read)", name, write_moved,
                             read_moved));
    end
    if (at_bounds) begin
      $display("%s: %0d write and %0d read pointer captures moved by the delays", name, write_moved, read_moved);
      variants(distances[0]);
    end
  endtask

  // variants at the delay bounds
  task automatic variants(input int distance);
    stall_t stall;
    group_worst = 0;
    group_worst_beat = -1;
    for (int p = 0; p < VARIANT_PHASES; p++) begin
      longint phase = p * OUT_PERIOD / VARIANT_PHASES;

      // other rows
      run_counted(line_end_stall(phase, 2, distance));
      run_counted(line_end_stall(phase, 4, distance));

      // earlier returns
      for (int k = 1; k <= 2; k++) begin
        for (int wait_cycles = 0; wait_cycles < 2 * k; wait_cycles++) begin
          stall = line_end_stall(phase, STALL_ROW, distance);
          stall.resume_column = width - 1 - k;
          stall.resume_wait = wait_cycles;
          run_counted(stall);
        end
      end

      // idle cycles before the in_eol beat
      for (int gap = 2; gap <= 8; gap *= 2) begin
        stall = line_end_stall(phase, STALL_ROW, distance);
        stall.gap = gap;
        run_counted(stall);
      end

      // stalls of a fixed length, the longer ones stopping the input
      for (int length = 10; length <= 40; length *= 2) begin
        for (int scale = 1; scale <= 2; scale++) begin
          stall = line_end_stall(phase, STALL_ROW, scale * distance);
          stall.resume_column = -1;
          stall.length = length;
          run_counted(stall);
        end
      end
    end
    report_group($sformatf("N %0d, variants at the delay bounds", width));
  endtask

endmodule
