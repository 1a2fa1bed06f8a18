--- a/rtl/frc.sv
+++ b/rtl/frc.sv
@@ -108,6 +108,7 @@
   logic                                                beat_close;
   logic                                                beat_tlast;
   logic [DATA_BITS-1:0]                                beat_data;
+  logic                                                parity_clear;
   logic [PARITY_BITS-1:0]                              beat_parity;
   logic [PARITY_BITS-1:0]                              beat_checks;
   logic                                                beat_skip;
@@ -439,6 +440,9 @@
     .isp_credits        (isp_credits)
   );
 
+  // parity alarm clear, a write to PARITY_ERRORS of any context
+  assign parity_clear = beat_config_write & (beat_data[15:8] == REG_PARITY_ERRORS);
+
   frc_egress u_egress (
     .clk                 (clk),
     .reset               (reset),
@@ -451,6 +455,7 @@
     .tag_position        (tag_position),
     .early_pending       (early_pending),
     .early_index         (early_index),
+    .parity_clear        (parity_clear),
     .m_axis_tvalid       (m_axis_tvalid),
     .m_axis_tdata        (m_axis_tdata),
     .m_axis_tuser        (m_axis_tuser),
--- a/rtl/frc_egress.sv
+++ b/rtl/frc_egress.sv
@@ -23,6 +23,7 @@
   // early-end records
   input  logic [NUM_CONTEXTS-1:0]             early_pending,
   input  logic [NUM_CONTEXTS*INDEX_BITS-1:0]  early_index,
+  input  logic                                parity_clear,
 
   // egress port
   output logic                                m_axis_tvalid,
@@ -122,8 +123,11 @@
     end else begin
       parity_event_valid <= m_axis_tvalid & (|byte_check);
       parity_event_context <= m_axis_tdest;
+      // A mismatch in the clear's cycle wins, so no fault is lost.
       if (m_axis_tvalid && (|byte_check)) begin
         parity_error <= 1'b1;
+      end else if (parity_clear) begin
+        parity_error <= 1'b0;
       end
     end
   end
