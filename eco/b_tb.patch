--- a/tb/gavial_fec_tb.sv
+++ b/tb/gavial_fec_tb.sv
@@ -1760,6 +1760,7 @@
 
   // REVISION B
   `include "eco/late_codewords.svh"
+  `include "eco/ignore_hints.svh"
 
   task automatic run_test();
     case (test_name)
@@ -1776,6 +1777,7 @@
       "reset_crossing": test_reset_crossing();
       "random_start": test_random_start();
       "late_codewords": test_late_codewords();
+      "ignore_hints": test_ignore_hints();
       "short_grants": test_short_grants();
       "in_step_gap": test_in_step_gap();
       // the run of shortened_eob, whose name has the same length, with every slice paced like
