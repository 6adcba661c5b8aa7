diff --git a/tb/gavial_fec_tb.sv b/tb/gavial_fec_tb.sv
index 30f2e07..9b9cc89 100644
--- a/tb/gavial_fec_tb.sv
+++ b/tb/gavial_fec_tb.sv
@@ -2005,6 +2005,9 @@ module gavial_fec_tb;
     check_all_counters(1);
   endtask
 
+  // REVISION B
+  `include "eco/late_codewords.svh"
+
   task automatic run_test();
     case (test_name)
       "sustained": test_sustained();
@@ -2019,6 +2022,7 @@ module gavial_fec_tb;
       "resets": test_resets();
       "reset_crossing": test_reset_crossing();
       "random_start": test_random_start();
+      "late_codewords": test_late_codewords();
       "short_grants": test_short_grants();
       "in_step_gap": test_in_step_gap();
       "latency_order": test_latency_order();
