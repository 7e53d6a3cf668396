--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -321,6 +321,8 @@
 
     stim_name = {case_folder, test_name, ".stim.hex"};
     expect_name = {case_folder, test_name, ".expect.hex"};
+    if (edge_replication)
+      expect_name = {case_folder, "eco/", test_name, ".expect.hex"};
     if (!file_exists(stim_name)) begin
       note_failure($sformatf("cannot read %s", stim_name));
       return;
