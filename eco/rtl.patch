--- a/rtl/frc_csr.sv
+++ b/rtl/frc_csr.sv
@@ -67,12 +67,17 @@
   assign max_packet_new = (beat_value == '0) ? COUNT_BITS'(1) : value_capped;
 
   // global counter
+  // The two error counts stop at all ones rather than wrap, so that a reader
+  // that samples them now and then never sees a small count while faults go on.
   logic [COUNTER_BITS-1:0] bad_beats;
+  logic                    bad_beats_full;
+
+  assign bad_beats_full = &bad_beats;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       bad_beats <= '0;
-    end else if (count_bad) begin
+    end else if (count_bad & ~bad_beats_full) begin
       bad_beats <= bad_beats + 1'b1;
     end
   end
@@ -149,8 +154,11 @@
     logic [COUNTER_BITS-1:0] beats_dropped;
     logic [COUNTER_BITS-1:0] beats_merged;
     logic [COUNTER_BITS-1:0] parity_errors;
+    logic                    parity_errors_full;
     logic                    frame_hit;
 
+    assign parity_errors_full = &parity_errors;
+
     assign frame_hit = beat_frame_start & beat_select[c];
 
     always_ff @(posedge clk) begin
@@ -181,7 +189,7 @@
         if (count_merged & merged_select[c]) begin
           beats_merged <= beats_merged + 1'b1;
         end
-        if (parity_event_valid & parity_select[c]) begin
+        if (parity_event_valid & parity_select[c] & ~parity_errors_full) begin
           parity_errors <= parity_errors + 1'b1;
         end
       end
