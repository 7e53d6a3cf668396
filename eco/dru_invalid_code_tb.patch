--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -21,6 +21,8 @@
   localparam int READY_HELD = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_RANDOM_UNTIL_RESET = 2;
+  localparam int READY_SLOW = 3;
+  localparam int SLOW_PERIOD = 4;
 
   // design ports
   logic        clk_core = 1'b0;
@@ -89,6 +91,8 @@
   bit          check_line_rate = 1'b0;
   bit          print_figures = 1'b0;
   bit          edge_replication = 1'b0;
+  bit          invalid_code = 1'b0;
+  bit          code_run = 1'b0;
   int          core_period_ps = 8417;
 
   // case files
@@ -124,6 +128,7 @@
   int unsigned ready_state = 1;
   int          ready_mode = 0;
   int          ready_hold = 0;
+  int          slow_phase = 0;
 
   // failures
   int          failures = 0;
@@ -274,6 +279,19 @@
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
+        backpressure = READY_SLOW;
+      end
       default: note_failure($sformatf("unknown run '%s'", test_name));
     endcase
     if ($value$plusargs("gaps=%d", value))
@@ -285,10 +303,14 @@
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
@@ -321,6 +343,10 @@
 
     stim_name = {case_folder, test_name, ".stim.hex"};
     expect_name = {case_folder, test_name, ".expect.hex"};
+    if (code_run) begin
+      stim_name = {"tests/cases/metal_eco/", test_name, ".stim.hex"};
+      expect_name = {"tests/cases/metal_eco/", test_name, ".expect.hex"};
+    end
     if (!file_exists(stim_name)) begin
       note_failure($sformatf("cannot read %s", stim_name));
       return;
@@ -439,6 +465,8 @@
       $display("BENCH random output backpressure, latency not measured");
     if (backpressure == READY_RANDOM_UNTIL_RESET)
       $display("BENCH random output backpressure until the last reset, latency measured on the frames after it");
+    if (backpressure == READY_SLOW)
+      $display("BENCH out_ready high one output cycle in %0d, latency not measured", SLOW_PERIOD);
   endtask
 
   // clocks
@@ -872,6 +900,9 @@
     int unsigned draw;
     if (ready_low) begin
       out_ready = 1'b0;
+    end else if (backpressure == READY_SLOW) begin
+      slow_phase = (slow_phase + 1) % SLOW_PERIOD;
+      out_ready = slow_phase == 0;
     end else if (!ready_random()) begin
       out_ready = 1'b1;
     end else begin
