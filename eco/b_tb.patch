diff --git a/tb/gavial_fec_tb.sv b/tb/gavial_fec_tb.sv
index 9b9cc89..6f1c6c0 100644
--- a/tb/gavial_fec_tb.sv
+++ b/tb/gavial_fec_tb.sv
@@ -2007,6 +2007,7 @@ module gavial_fec_tb;
 
   // REVISION B
   `include "eco/late_codewords.svh"
+  `include "eco/ignore_hints.svh"
 
   task automatic run_test();
     case (test_name)
@@ -2023,6 +2024,7 @@ module gavial_fec_tb;
       "reset_crossing": test_reset_crossing();
       "random_start": test_random_start();
       "late_codewords": test_late_codewords();
+      "ignore_hints": test_ignore_hints();
       "short_grants": test_short_grants();
       "in_step_gap": test_in_step_gap();
       "latency_order": test_latency_order();
