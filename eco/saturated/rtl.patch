diff -ruN a/rtl/gannet_sfb.sv b/rtl/gannet_sfb.sv
--- a/rtl/gannet_sfb.sv	2026-12-21 17:09:58.297698046 +0000
+++ b/rtl/gannet_sfb.sv	2026-12-21 17:09:58.313561613 +0000
@@ -55,6 +55,7 @@
   logic        event_strobe_merged;
   logic        event_unready_switch;
   logic        event_refused_write;
+  logic        event_saturated;
 
   // Plan table access
   logic        plan_request;
@@ -168,6 +169,7 @@
     .event_strobe_merged    (event_strobe_merged),
     .event_unready_switch   (event_unready_switch),
     .event_refused_write    (event_refused_write),
+    .event_saturated        (event_saturated),
     .last_dwell             (last_dwell),
     .parity_error           (parity_error),
     .parity_inject          (parity_inject),
@@ -486,7 +488,8 @@
     .sum_transmit    (sum_transmit),
     .filter_sample   (filter_sample),
     .filter_start    (filter_start),
-    .filter_transmit (filter_transmit)
+    .filter_transmit  (filter_transmit),
+    .filter_saturated (event_saturated)
   );
 
 endmodule
diff -ruN a/rtl/sfb_ifft.sv b/rtl/sfb_ifft.sv
--- a/rtl/sfb_ifft.sv	2026-12-21 17:09:58.298747457 +0000
+++ b/rtl/sfb_ifft.sv	2026-12-21 17:09:58.314017405 +0000
@@ -343,16 +343,18 @@
     .WIDTH (20),
     .SHIFT (2)
   ) u_scale_i (
-    .value  (stage4_i),
-    .result (scaled_i)
+    .value   (stage4_i),
+    .result  (scaled_i),
+    .clipped ()
   );
 
   sfb_round_saturate #(
     .WIDTH (20),
     .SHIFT (2)
   ) u_scale_q (
-    .value  (stage4_q),
-    .result (scaled_q)
+    .value   (stage4_q),
+    .result  (scaled_q),
+    .clipped ()
   );
 
   always_ff @(posedge pipeline_clock) begin
diff -ruN a/rtl/sfb_registers.sv b/rtl/sfb_registers.sv
--- a/rtl/sfb_registers.sv	2026-12-21 17:09:58.299282466 +0000
+++ b/rtl/sfb_registers.sv	2026-12-21 17:09:58.314334843 +0000
@@ -29,6 +29,7 @@
   input  logic            event_strobe_merged,
   input  logic            event_unready_switch,
   input  logic            event_refused_write,
+  input  logic            event_saturated,
   output logic [3:0]      last_dwell,
 
   // Back end
@@ -58,7 +59,7 @@
   localparam logic [7:0] PARITY_INJECT = 8'h06;
   localparam logic [7:0] FIRST_COUNTER = 8'h10;
 
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
 
   logic [3:0]  command;
   logic [7:0]  address;
@@ -76,7 +77,7 @@
   logic [15:0]         counter [COUNTERS];
   logic [2:0]          increment [COUNTERS];
   logic [COUNTERS-1:0] clear_select;
-  logic [7:0]          event_bits;
+  logic [8:0]          event_bits;
   logic [TAPS:0]       parity_bits;
   logic [2:0]          parity_count;
 
@@ -208,7 +209,7 @@
       event_bits <= '0;
       parity_bits <= '0;
     end else begin
-      event_bits <= {event_realign, event_unready_switch, event_refused_write, event_strobe_merged,
+      event_bits <= {event_saturated, event_realign, event_unready_switch, event_refused_write, event_strobe_merged,
                      event_missing_marker, event_misplaced_marker, event_uncorrectable, event_corrected};
       parity_bits <= parity_error;
     end
@@ -231,6 +232,7 @@
   assign increment[6] = 3'(event_bits[5]);
   assign increment[7] = 3'(event_bits[6]);
   assign increment[8] = 3'(event_bits[7]);
+  assign increment[9] = 3'(event_bits[8]);
 
   // Decode counter clears at capture, off the adder path
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/sfb_round_saturate.sv b/rtl/sfb_round_saturate.sv
--- a/rtl/sfb_round_saturate.sv	2026-12-21 17:09:58.299772932 +0000
+++ b/rtl/sfb_round_saturate.sv	2026-12-21 17:09:58.314637503 +0000
@@ -5,7 +5,8 @@
   parameter int SHIFT = 2
 ) (
   input  logic signed [WIDTH-1:0] value,
-  output logic signed [15:0]      result
+  output logic signed [15:0]      result,
+  output logic                    clipped
 );
 
   localparam int FLOOR = WIDTH - SHIFT;
@@ -25,12 +26,14 @@
 
   // Clip to the 16-bit range
   always_comb begin
+    clipped = 1'b1;
     if (rounded > (FLOOR + 1)'(32767)) begin
       result = 16'sh7fff;
     end else if (rounded < -(FLOOR + 1)'(32768)) begin
       result = -16'sh8000;
     end else begin
       result = rounded[15:0];
+      clipped = 1'b0;
     end
   end
 
diff -ruN a/rtl/sfb_sum.sv b/rtl/sfb_sum.sv
--- a/rtl/sfb_sum.sv	2026-12-21 17:09:58.300469676 +0000
+++ b/rtl/sfb_sum.sv	2026-12-21 17:09:58.537898414 +0000
@@ -13,7 +13,8 @@
   input  logic                   sum_transmit,
   output logic [31:0]            filter_sample,
   output logic                   filter_start,
-  output logic                   filter_transmit
+  output logic                   filter_transmit,
+  output logic                   filter_saturated
 );
 
   localparam int LINES = TAPS + 1;
@@ -88,21 +89,25 @@
   // Scale by 2^-13 into the output register
   logic signed [15:0] scaled_i;
   logic signed [15:0] scaled_q;
+  logic               clipped_i;
+  logic               clipped_q;
 
   sfb_round_saturate #(
     .WIDTH (33),
     .SHIFT (13)
   ) u_scale_i (
-    .value  (total_i),
-    .result (scaled_i)
+    .value   (total_i),
+    .result  (scaled_i),
+    .clipped (clipped_i)
   );
 
   sfb_round_saturate #(
     .WIDTH (33),
     .SHIFT (13)
   ) u_scale_q (
-    .value  (total_q),
-    .result (scaled_q)
+    .value   (total_q),
+    .result  (scaled_q),
+    .clipped (clipped_q)
   );
 
   always_ff @(posedge pipeline_clock) begin
@@ -127,4 +132,14 @@
     end
   end
 
+  // Flag an output sample that clipped as it enters the output register. Samples without the transmit flag, such
+  // as the unknown contents of the pipeline after power-up, are never output and are not counted.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      filter_saturated <= 1'b0;
+    end else begin
+      filter_saturated <= advance && transmit_delay[1] && (clipped_i || clipped_q);
+    end
+  end
+
 endmodule
