Response reset: the register file's refusal loses its reset, like the response data, so that a sample
reset can no longer change a response that the ring half reads without a synchronizer.

--- a/rtl/sfb_registers.sv
+++ b/rtl/sfb_registers.sv
@@ -174,14 +174,19 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       response_valid <= 1'b0;
-      response_refused <= 1'b0;
     end else begin
       response_valid <= register_step || plan_done;
-      if (register_step) begin
-        response_refused <= step_refused;
-      end else if (plan_done) begin
-        response_refused <= plan_refused;
-      end
+    end
+  end
+
+  // The refusal, like the data, has no reset: the ring half reads both without a synchronizer once the response
+  // toggle has changed, so a sample reset must leave them as they are. The ring half answers a request that the
+  // reset cut as refused on its own.
+  always_ff @(posedge clk) begin
+    if (register_step) begin
+      response_refused <= step_refused;
+    end else if (plan_done) begin
+      response_refused <= plan_refused;
     end
   end
 
