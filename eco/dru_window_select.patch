--- a/rtl/dru_window_select.sv
+++ b/rtl/dru_window_select.sv
@@ -63,9 +63,9 @@
 
   // edge tap codes
   localparam logic [1:0] TAP_SHIFT = 2'd0;
-  localparam logic [1:0] TAP_ZERO = 2'd1;
+  localparam logic [1:0] TAP_EDGE = 2'd2;
   localparam logic [1:0] FEED_NEW = 2'd0;
-  localparam logic [1:0] FEED_ZERO = 2'd1;
+  localparam logic [1:0] FEED_HOLD = 2'd2;
 
   // right column 0 lies at x - d - START_OFFSET, and the last one RIGHT_SPAN columns further
   localparam int START_OFFSET = WINDOW_RADIUS + 1;
@@ -318,6 +318,16 @@
       column_select[k][4] = 4'(k) < stage2.left_outside | 4'(k) >= stage2.right_inside;
     end
 
+    // Both words hold the line's first word when a column lies left of it, and word B holds its last word when one
+    // lies beyond it, so an outside column takes byte 0 or the last byte of word B.
+    for (int k = 0; k < RIGHT_COLUMNS; k++) begin
+      if (4'(k) < stage2.left_outside) begin
+        column_select[k] = 5'd8;
+      end else if (column_select[k][4]) begin
+        column_select[k] = {2'b01, last_column[2:0]};
+      end
+    end
+
     row_inside[0] = !stage2.top_out2;
     row_inside[1] = !stage2.top_out1;
     row_inside[2] = 1'b1;
@@ -344,11 +354,27 @@
       end
     end
 
-    edge_next = stage2.top_out2
-              | stage2.bottom_out2
-              | !stage2.column_inner
-              | stage2.left_outside != '0
-              | stage2.right_inside != COLUMNS_ALL;
+    // rows outside the frame take its first or last row, which is inside whenever it is taken
+    if (stage2.top_out1) begin
+      right_row_next[0] = right_row_next[2];
+      right_row_next[1] = right_row_next[2];
+      left_row_next[0] = left_row_next[2];
+      left_row_next[1] = left_row_next[2];
+    end else if (stage2.top_out2) begin
+      right_row_next[0] = right_row_next[1];
+      left_row_next[0] = left_row_next[1];
+    end
+    if (stage2.bottom_out1) begin
+      right_row_next[3] = right_row_next[2];
+      right_row_next[4] = right_row_next[2];
+      left_row_next[3] = left_row_next[2];
+      left_row_next[4] = left_row_next[2];
+    end else if (stage2.bottom_out2) begin
+      right_row_next[4] = right_row_next[3];
+      left_row_next[4] = left_row_next[3];
+    end
+
+    edge_next = 1'b0;
   end
 
   // select registers, one for every funnel column, edge tap and row
@@ -384,9 +410,9 @@
         right_row_select[r] <= right_row_next[r];
         left_row_select[r] <= left_row_next[r];
         for (int k = 0; k < WINDOW_RADIUS; k++) begin
-          left_edge_select[r][k] <= stage2.line_start ? TAP_ZERO : TAP_SHIFT;
+          left_edge_select[r][k] <= stage2.line_start ? TAP_EDGE : TAP_SHIFT;
         end
-        left_feed_select[r] <= stage2.feed_outside ? FEED_ZERO : FEED_NEW;
+        left_feed_select[r] <= stage2.feed_outside ? FEED_HOLD : FEED_NEW;
         left_start_select[r] <= stage2.line_start;
       end
       feed_byte <= stage2.feed_byte;
