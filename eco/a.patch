diff --git a/rtl/slice/fec_output.v b/rtl/slice/fec_output.v
index 36a171a..3a5fe24 100644
--- a/rtl/slice/fec_output.v
+++ b/rtl/slice/fec_output.v
@@ -938,7 +938,7 @@ always @(posedge clk) begin
     mac_port <= {slice_id, group_port};
     mac_sop <= group_first && group_sop;
     mac_eop <= group_last && group_eop;
-    mac_header <= group_uncorrectable ? 2'b00 : (block[0] ? 2'b10 : 2'b01);
+    mac_header <= (group_uncorrectable || group_late) ? 2'b00 : (block[0] ? 2'b10 : 2'b01);
     mac_data <= block[64:1];
     mac_time <= (group_first && group_sop) ? group_time : 32'd0;
     evt_port <= group_port;
diff --git a/tb/gavial_fec_model_pkg.sv b/tb/gavial_fec_model_pkg.sv
index 918fa15..c8f8f24 100644
--- a/tb/gavial_fec_model_pkg.sv
+++ b/tb/gavial_fec_model_pkg.sv
@@ -874,7 +874,7 @@ package gavial_fec_model_pkg;
           expected_block.header = HEADER_ERROR;
           expected_block.data = open_block[b][65:2];
         end else begin
-          expected_block.header = corrected_block[0] ? HEADER_DATA : HEADER_CONTROL;
+          expected_block.header = is_late ? HEADER_ERROR : corrected_block[0] ? HEADER_DATA : HEADER_CONTROL;
           expected_block.data = corrected_block[64:1];
         end
         expected_block.sop = burst_first && b == 0;
