--- a/tb/shama_rtu_tb.sv
+++ b/tb/shama_rtu_tb.sv
@@ -416,8 +416,8 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     operations[0] = 320'd0;
-    $readmemh({"tests/cases/", test_name, ".ops.hex"}, operations);
-    $readmemh({"tests/cases/", test_name, ".results.hex"}, results);
+    $readmemh({"build/eco_patch/tests/cases/", test_name, ".ops.hex"}, operations);
+    $readmemh({"build/eco_patch/tests/cases/", test_name, ".results.hex"}, results);
     result_count = operations[0][31:0];
     power_up_plan = operations[0][128 +: 67];
     $display("test %s, MACS %0d assumed", test_name, MACS);
