--- a/rtl/dru_config.sv
+++ b/rtl/dru_config.sv
@@ -12,6 +12,7 @@
   output logic [7:0]                  truncation,
   output logic [7:0]                  threshold,
   output logic                        fit_mode,
+  output logic                        invalid_code,
   output logic [15:0][3:0]            correction_table
 );
 
@@ -19,6 +20,7 @@
   localparam logic [6:0] TRUNCATION_ADDRESS = 7'h31;
   localparam logic [6:0] THRESHOLD_ADDRESS = 7'h32;
   localparam logic [6:0] FIT_MODE_ADDRESS = 7'h33;
+  localparam logic [6:0] INVALID_CODE_ADDRESS = 7'h34;
 
   logic weight_select;
   logic correction_select;
@@ -103,5 +105,17 @@
       end
     end
   end
+
+  // invalid code
+  // The register stays on the core clock, since a flop added after layout joins a clock leaf that is already there.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invalid_code <= 1'b0;
+    end else if (config_write) begin
+      if (config_address == INVALID_CODE_ADDRESS) begin
+        invalid_code <= config_data[0];
+      end
+    end
+  end
 
 endmodule
--- a/rtl/dru_refine.sv
+++ b/rtl/dru_refine.sv
@@ -6,6 +6,7 @@
   input  logic                       scan_en,
   input  logic [7:0]                 threshold,
   input  logic                       fit_mode,
+  input  logic                       invalid_code,
   input  logic [15:0][3:0]           correction_table,
   input  logic                       cost_valid,
   input  logic [COST_BITS-1:0]       cost_minus,
@@ -104,6 +105,8 @@
   logic [3:0] quotient_middle;
   logic [5:0] quotient_last;
   logic [7:0] ncost;
+  logic result_disp_valid;
+  logic invalid_mask;
 
   // winner check, slopes and fit denominator
   assign minus_rise = $signed({1'b0, cost_minus}) - $signed({1'b0, cost_center});
@@ -331,13 +334,16 @@
   end
 
   // valid bit and result word
+  assign result_disp_valid = accepted[STAGES] && winner[STAGES] && ncost <= threshold;
+  assign invalid_mask = invalid_code && !result_disp_valid;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_valid <= 1'b0;
       result_word <= '0;
     end else begin
       result_valid <= valid[STAGES];
-      result_word <= {sof[STAGES], eol[STAGES], eof[STAGES], accepted[STAGES] && winner[STAGES] && ncost <= threshold, ncost, result_disp};
+      result_word <= {sof[STAGES], eol[STAGES], eof[STAGES], result_disp_valid, ncost | {8{invalid_mask}}, result_disp & ~{OUT_DISP_BITS{invalid_mask}}};
     end
   end
 
--- a/rtl/dru.sv
+++ b/rtl/dru.sv
@@ -85,6 +85,7 @@
   logic [7:0]                    truncation;
   logic [7:0]                    threshold;
   logic                          fit_mode;
+  logic                          invalid_code;
   logic [15:0][3:0]              correction_table;
 
   // scheduling
@@ -213,6 +214,7 @@
     .truncation       (truncation),
     .threshold        (threshold),
     .fit_mode         (fit_mode),
+    .invalid_code     (invalid_code),
     .correction_table (correction_table)
   );
 
@@ -414,6 +416,7 @@
     .scan_en          (scan_en),
     .threshold        (threshold),
     .fit_mode         (fit_mode),
+    .invalid_code     (invalid_code),
     .correction_table (correction_table),
     .cost_valid       (cost_valid),
     .cost_minus       (cost_minus),
