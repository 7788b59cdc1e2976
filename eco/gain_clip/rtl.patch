diff -ruN a/rtl/gannet_sfb.sv b/rtl/gannet_sfb.sv
--- a/rtl/gannet_sfb.sv	2026-12-22 04:31:50.039292002 +0000
+++ b/rtl/gannet_sfb.sv	2026-12-22 04:31:54.056833371 +0000
@@ -361,7 +361,8 @@
     .gain_q              (gain_q),
     .gain_start          (gain_start),
     .gain_empty          (gain_empty),
-    .gain_transmit       (gain_transmit)
+    .gain_transmit       (gain_transmit),
+    .gain_saturated      (event_saturated)
   );
 
   sfb_stream_out u_stream_out (
@@ -489,7 +490,7 @@
     .filter_sample   (filter_sample),
     .filter_start    (filter_start),
     .filter_transmit  (filter_transmit),
-    .filter_saturated (event_saturated)
+    .filter_saturated ()
   );
 
 endmodule
diff -ruN a/rtl/sfb_gain.sv b/rtl/sfb_gain.sv
--- a/rtl/sfb_gain.sv	2026-12-22 04:31:50.036606669 +0000
+++ b/rtl/sfb_gain.sv	2026-12-22 04:32:04.412603847 +0000
@@ -36,7 +36,8 @@
   output logic signed [11:0] gain_q,
   output logic               gain_start,
   output logic               gain_empty,
-  output logic               gain_transmit
+  output logic               gain_transmit,
+  output logic               gain_saturated
 );
 
   logic        advance;
@@ -318,4 +319,26 @@
     end
   end
 
+  // Flag the rounded values that saturate() clips
+  logic signed [12:0] rounded_i;
+  logic signed [12:0] rounded_q;
+  logic               clip_i;
+  logic               clip_q;
+
+  assign rounded_i = round_product(e_low_i, e_high_i, e_negative_i);
+  assign rounded_q = round_product(e_low_q, e_high_q, e_negative_q);
+  assign clip_i = (rounded_i > 13'sd2047) || (rounded_i < -13'sd2048);
+  assign clip_q = (rounded_q > 13'sd2047) || (rounded_q < -13'sd2048);
+
+  // Flag a transmitted bin that clipped. The register runs on the free clock and takes the advance term, because
+  // the e stage holds its bin across a stall and the bin must count once. The reset e_valid keeps the unreset e
+  // stage contents after a sample reset from counting.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gain_saturated <= 1'b0;
+    end else begin
+      gain_saturated <= advance & e_valid & ~e_empty & (clip_i | clip_q);
+    end
+  end
+
 endmodule
