--- a/rtl/joint_detector.sv
+++ b/rtl/joint_detector.sv
@@ -289,11 +289,9 @@
   logic [15:0]  cfg_loading;
   logic [511:0] cfg_codes;
 
-  // The pivot floor arrives with the B stepping.
+  // pivot floor of the reciprocal square root
   logic         floor_event;
 
-  assign floor_event = 1'b0;
-
   jd_regfile #(
     .LANES (LANES)
   ) u_regs (
@@ -500,7 +498,8 @@
     .lane_diag   (lane_diag),
     .recip_valid (recip_valid),
     .recip_r     (recip_r),
-    .recip_t     (recip_t)
+    .recip_t     (recip_t),
+    .floor_event (floor_event)
   );
 
   // compute units
