--- a/rtl/frc.sv
+++ b/rtl/frc.sv
@@ -109,6 +109,7 @@
   logic                                                beat_tlast;
   logic [DATA_BITS-1:0]                                beat_data;
   logic                                                parity_clear;
+  logic                                                beat_clear_write;
   logic [PARITY_BITS-1:0]                              beat_parity;
   logic [PARITY_BITS-1:0]                              beat_checks;
   logic                                                beat_skip;
@@ -198,6 +199,7 @@
     .beat_early        (beat_early),
     .beat_close        (beat_close),
     .beat_tlast        (beat_tlast),
+    .beat_clear_write  (beat_clear_write),
     .beat_data         (beat_data),
     .beat_parity       (beat_parity),
     .beat_checks       (beat_checks)
@@ -441,7 +443,7 @@
   );
 
   // parity alarm clear, a write to PARITY_ERRORS of any context
-  assign parity_clear = beat_config_write & (beat_data[15:8] == REG_PARITY_ERRORS);
+  assign parity_clear = beat_clear_write & (beat_data[15:8] == REG_PARITY_ERRORS);
 
   frc_egress u_egress (
     .clk                 (clk),
--- a/rtl/frc_ingress.sv
+++ b/rtl/frc_ingress.sv
@@ -55,6 +55,7 @@
   output logic                     beat_early,
   output logic                     beat_close,
   output logic                     beat_tlast,
+  output logic                     beat_clear_write,
   output logic [DATA_BITS-1:0]     beat_data,
   output logic [PARITY_BITS-1:0]   beat_parity,
   output logic [PARITY_BITS-1:0]   beat_checks
@@ -228,6 +229,7 @@
       beat_early <= 1'b0;
       beat_close <= 1'b0;
       beat_tlast <= 1'b0;
+      beat_clear_write <= 1'b0;
     end else begin
       beat_valid <= decode_valid;
       beat_context <= charge_context;
@@ -248,6 +250,7 @@
       end
       beat_close <= decode_valid & ~start & ~written & decode_last & (missing != '0);
       beat_tlast <= decode_valid & decode_last;
+      beat_clear_write <= decode_valid & start & (decode_dest < 4'(NUM_CONTEXTS)) & ~decode_bad & decode_config_write & ~pending_hit;
     end
   end
 
