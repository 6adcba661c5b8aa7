diff --git a/rtl/slice/fec_slice.v b/rtl/slice/fec_slice.v
index 8bab06d..3e84987 100644
--- a/rtl/slice/fec_slice.v
+++ b/rtl/slice/fec_slice.v
@@ -87,6 +87,10 @@ wire  [3:0] set_end_threshold;
 wire  [3:0] set_backlog_limit;
 wire [31:0] set_spare;
 
+// Bit 0 of the spare settings word keeps erasure hints from the solver.
+wire        set_ignore_hints = set_spare[0];
+wire        set_hints_used = set_use_hints && !set_ignore_hints;
+
 fec_ring_node #(
     .BACKLOG_RESET (BACKLOG_RESET)
 ) u_ring_node (
@@ -365,7 +369,7 @@ fec_backend #(
     .clk_engine        (clk_engine),
     .rst_n             (core_reset_n),
     .slice_id          (core_slice_id),
-    .set_use_hints     (set_use_hints),
+    .set_use_hints     (set_hints_used),
     .set_backlog_limit (set_backlog_limit),
     .free_valid        (free_valid),
     .free_slot         (free_slot),
diff --git a/tb/gavial_fec_model_pkg.sv b/tb/gavial_fec_model_pkg.sv
index c8f8f24..7693b42 100644
--- a/tb/gavial_fec_model_pkg.sv
+++ b/tb/gavial_fec_model_pkg.sv
@@ -631,6 +631,7 @@ package gavial_fec_model_pkg;
     int burst_threshold;
     int end_threshold;
     bit use_hints;
+    bit ignore_hints;
     bit skip_engines;               // backlog limit 0: every errored codeword passes the engines by
 
     bit locked;
@@ -672,6 +673,7 @@ package gavial_fec_model_pkg;
       burst_threshold = 6;
       end_threshold = 3;
       use_hints = 1;
+      ignore_hints = 0;
       skip_engines = 0;
       codewords = 0;
       clear_counters();
@@ -852,7 +854,7 @@ package gavial_fec_model_pkg;
         payload_symbols(open_block, data_blocks, received);
         for (int j = 0; j < PARITY_SYMBOLS; j++)
           received.value[DATA_SYMBOLS + j] = parity_symbol(open_block[data_blocks + j / 8], j % 8);
-        if (use_hints)
+        if (use_hints && !ignore_hints)
           for (int b = 0; b < data_blocks; b++)
             if (header_invalid(open_block[b])) erasure.push_back(erasure_symbol(b));
         decoding = rs_decode(received, erasure);
diff --git a/tb/gavial_fec_tb.sv b/tb/gavial_fec_tb.sv
index 650a45b..30f2e07 100644
--- a/tb/gavial_fec_tb.sv
+++ b/tb/gavial_fec_tb.sv
@@ -526,6 +526,7 @@ module gavial_fec_tb;
         1: receiver[p].burst_threshold = value & 15;
         2: receiver[p].end_threshold = value & 15;
         3: receiver[p].skip_engines = (value & 15) == 0;
+        4: receiver[p].ignore_hints = value[0];
         default: ;
       endcase
     end
@@ -534,6 +535,7 @@ module gavial_fec_tb;
   function automatic void default_settings();
     foreach (receiver[p]) begin
       receiver[p].use_hints = 1;
+      receiver[p].ignore_hints = 0;
       receiver[p].burst_threshold = 6;
       receiver[p].end_threshold = 3;
       receiver[p].skip_engines = 0;
