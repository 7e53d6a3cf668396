--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -21,6 +21,9 @@
   localparam int READY_HELD = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_RANDOM_UNTIL_RESET = 2;
+  localparam int READY_SLOW = 3;
+  localparam int SLOW_PERIOD = 4;
+  localparam logic [6:0] CODE_ADDRESS = 7'h34;
 
   // design ports
   logic        clk_core = 1'b0;
@@ -89,6 +92,9 @@
   bit          check_line_rate = 1'b0;
   bit          print_figures = 1'b0;
   bit          edge_replication = 1'b0;
+  bit          invalid_code = 1'b0;
+  bit          code_run = 1'b0;
+  bit          flush_run = 1'b0;
   int          core_period_ps = 8417;
 
   // case files
@@ -174,6 +180,13 @@
   int          latency_last_max = 0;
   int          latency_inner_max = 0;
 
+  // invalid code writes between frames
+  int          code_writes = 0;
+  int          code_overlaps = 0;
+  int          code_frame = -1;
+  bit          code_overlap_seen = 1'b0;
+  int          slow_phase = 0;
+
   function automatic int unsigned next_random(inout int unsigned state);
     state = state ^ (state << 13);
     state = state ^ (state >> 17);
@@ -213,6 +226,12 @@
       if (lines_measured == 0)
         note_failure("no line was measured");
     end
+    if (completed && code_run) begin
+      $display("BENCH %0d of %0d writes of 0x34 after a frame were applied while results of that frame were still to leave",
+               code_overlaps, code_writes);
+      if (flush_run && (code_writes == 0 || code_overlaps < code_writes))
+        note_failure("a write of 0x34 after in_eof was applied once the frame before had left, so the flush was not tested");
+    end
     if (completed && print_figures) begin
       $display("FIGURE latency_cycles %0d", latency_max);
       if (edge_replication) begin
@@ -262,6 +281,20 @@
         check_line_rate = 1'b1;
       end
       "edges", "fits", "lines": ;
+      "invalid_code": begin
+        code_run = 1'b1;
+        input_gaps = 1'b1;
+        backpressure = READY_RANDOM;
+      end
+      "invalid_code_reset": begin
+        code_run = 1'b1;
+        backpressure = READY_RANDOM_UNTIL_RESET;
+      end
+      "invalid_code_flush": begin
+        code_run = 1'b1;
+        flush_run = 1'b1;
+        backpressure = READY_SLOW;
+      end
       default: note_failure($sformatf("unknown run '%s'", test_name));
     endcase
     if ($value$plusargs("gaps=%d", value))
@@ -271,10 +304,14 @@
     if ($value$plusargs("revision=%s", revision)) begin
       if (revision == "eco")
         edge_replication = 1'b1;
+      else if (revision == "metal_eco")
+        invalid_code = 1'b1;
       else if (revision != "base")
         note_failure($sformatf("unknown revision '%s'", revision));
     end
-    check_latency = backpressure != READY_RANDOM;
+    if (code_run && !invalid_code)
+      note_failure($sformatf("run '%s' needs +revision=metal_eco", test_name));
+    check_latency = backpressure != READY_RANDOM && backpressure != READY_SLOW;
     if (input_gaps || backpressure == READY_RANDOM) begin
       check_line_rate = 1'b0;
       print_figures = 1'b0;
@@ -305,6 +342,10 @@
 
     stim_name = {"tests/cases/", test_name, ".stim.hex"};
     expect_name = {"tests/cases/", test_name, ".expect.hex"};
+    if (code_run) begin
+      stim_name = {"tests/cases/metal_eco/", test_name, ".stim.hex"};
+      expect_name = {"tests/cases/metal_eco/", test_name, ".expect.hex"};
+    end
     if (!file_exists(stim_name)) begin
       note_failure($sformatf("cannot read %s", stim_name));
       return;
@@ -403,6 +444,8 @@
       $display("BENCH random output backpressure, latency not measured");
     if (backpressure == READY_RANDOM_UNTIL_RESET)
       $display("BENCH random output backpressure until the last reset, latency measured on the frames after it");
+    if (backpressure == READY_SLOW)
+      $display("BENCH out_ready high one output cycle in %0d, latency not measured", SLOW_PERIOD);
   endtask
 
   // clocks
@@ -471,6 +514,11 @@
 
     beats_accepted++;
     last_progress_cycle = core_cycle;
+    if (word[27] && word[22:16] == CODE_ADDRESS && !input_open && input_frame >= 0) begin
+      code_writes++;
+      code_frame = input_frame;
+      code_overlap_seen = 1'b0;
+    end
     if (word[27])
       return;
 
@@ -776,6 +824,10 @@
       else
         failures++;
     end
+    if (expect_frame == code_frame && !code_overlap_seen) begin
+      code_overlap_seen = 1'b1;
+      code_overlaps++;
+    end
     check_window(expect_frame, expect_row, expect_column, result_edge);
   endfunction
 
@@ -825,6 +877,9 @@
     int unsigned draw;
     if (ready_low) begin
       out_ready = 1'b0;
+    end else if (backpressure == READY_SLOW) begin
+      slow_phase = (slow_phase + 1) % SLOW_PERIOD;
+      out_ready = slow_phase == 0;
     end else if (!ready_random()) begin
       out_ready = 1'b1;
     end else begin
