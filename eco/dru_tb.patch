--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -293,6 +293,8 @@
 
     stim_name = {"tests/cases/", test_name, ".stim.hex"};
     expect_name = {"tests/cases/", test_name, ".expect.hex"};
+    if (edge_replication)
+      expect_name = {"tests/cases/eco/", test_name, ".expect.hex"};
     if (!file_exists(stim_name)) begin
       note_failure($sformatf("cannot read %s", stim_name));
       return;
