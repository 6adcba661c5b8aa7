--- a/tb/gavial_fec_tb.sv
+++ b/tb/gavial_fec_tb.sv
@@ -1756,6 +1756,9 @@
     check_all_counters(1);
   endtask
 
+  // REVISION B
+  `include "eco/late_codewords.svh"
+
   task automatic run_test();
     case (test_name)
       "sustained": test_sustained();
@@ -1770,6 +1773,7 @@
       "resets": test_resets();
       "reset_crossing": test_reset_crossing();
       "random_start": test_random_start();
+      "late_codewords": test_late_codewords();
       "short_grants": test_short_grants();
       "in_step_gap": test_in_step_gap();
       // the run of shortened_eob, whose name has the same length, with every slice paced like
