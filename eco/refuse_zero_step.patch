--- a/rtl/svc_cdc.sv
+++ b/rtl/svc_cdc.sv
@@ -52,6 +52,8 @@
     logic        ack;
     logic        ack_seen;
     logic        start;
+    logic        answered;
+    logic        refused;
     logic        running_seen;
     logic        sample_active;
 
@@ -101,7 +103,17 @@
     );
 
     assign start = request & ~req & ~ack_seen;
-    assign done = req & ack_seen;
+    assign answered = req & ack_seen;
+
+    // Refuse a start with a zero grid pitch
+    // The decision takes the write's data in the cycle that would raise the request, and the AHB
+    // slave registers the ERROR from it, so no path runs from ahb_hwdata to a port in one cycle.
+    // The refused write raises no request, so the sample side never sees it.
+    assign refused = start & request_write & (request_index == CTRL) & request_data[0]
+                   & (fabric_grid_step == '0);
+
+    assign done = answered | refused;
+    assign error = answer_error | refused;
 
     // Mark the end of the fabric reset for the sample side
     always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
@@ -116,9 +128,9 @@
     always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
         if (!fabric_rst_n) begin
             req <= 1'b0;
-        end else if (start) begin
+        end else if (start & ~refused) begin
             req <= 1'b1;
-        end else if (done) begin
+        end else if (answered) begin
             req <= 1'b0;
         end
     end
@@ -141,13 +153,11 @@
 
     // Capture the answer
     always_ff @(posedge fabric_clk) begin
-        if (done) begin
+        if (answered) begin
             response_data <= answer_data;
         end
     end
 
-    assign error = answer_error;
-
     // Return the running state
     // The sample reset pin is taken directly, not the synchronised reset, so that CTRL reads 0
     // within four fabric cycles of the pin falling.
