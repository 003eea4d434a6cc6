diff --git a/rtl/sova_detector.sv b/rtl/sova_detector.sv
index 14537ad..7e754e4 100644
--- a/rtl/sova_detector.sv
+++ b/rtl/sova_detector.sv
@@ -148,6 +148,11 @@ module sova_detector #(
     assign dec8 = decision_q[0][8];
     assign dec8_valid = position_valid_q[8];
     assign soft_valid = position_valid_q[DEPTH-1];
-    assign soft_data = soft_valid ? {~decision_q[0][DEPTH-1], reliability_q[0][DEPTH-1]} : 6'd0;
+
+    // Release 2.1: 000000 is the erasure's code alone. A detected output of reliability 0 leaves
+    // with reliability 1 and keeps its decision, so no detected output reads 000000.
+    logic [4:0] out_reliability;
+    assign out_reliability = reliability_q[0][DEPTH-1] == 5'd0 ? 5'd1 : reliability_q[0][DEPTH-1];
+    assign soft_data = soft_valid ? {~decision_q[0][DEPTH-1], out_reliability} : 6'd0;
 
 endmodule
