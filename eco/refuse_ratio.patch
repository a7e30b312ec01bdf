--- a/rtl/svc_cdc.sv
+++ b/rtl/svc_cdc.sv
@@ -46,6 +46,8 @@
     localparam logic [3:0] COEF_DATA = 4'd9;
     localparam logic [9:0] LEAD_MAX = 10'd960;
     localparam logic [3:0] SKEW_MAX = 4'd8;
+    localparam logic [15:0] RATIO_MIN = 16'h1000;
+    localparam logic [15:0] RATIO_MAX = 16'h4000;
 
     logic        awake;
     logic        req;
@@ -54,6 +56,7 @@
     logic        start;
     logic        answered;
     logic        refused;
+    logic        unusable;
     logic        running_seen;
     logic        sample_active;
 
@@ -105,12 +108,12 @@
     assign start = request & ~req & ~ack_seen;
     assign answered = req & ack_seen;
 
-    // Refuse a start with a zero grid pitch
+    // Refuse a start with a zero grid pitch or a ratio outside 16.0 to 64.0
     // The decision takes the write's data in the cycle that would raise the request, and the AHB
     // slave registers the ERROR from it, so no path runs from ahb_hwdata to a port in one cycle.
     // The refused write raises no request, so the sample side never sees it.
-    assign refused = start & request_write & (request_index == CTRL) & request_data[0]
-                   & (fabric_grid_step == '0);
+    assign unusable = (fabric_grid_step == '0) | (fabric_ratio < RATIO_MIN) | (fabric_ratio > RATIO_MAX);
+    assign refused = start & request_write & (request_index == CTRL) & request_data[0] & unusable;
 
     assign done = answered | refused;
     assign error = answer_error | refused;
