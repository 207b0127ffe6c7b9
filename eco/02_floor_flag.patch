--- a/rtl/joint_detector.sv
+++ b/rtl/joint_detector.sv
@@ -293,11 +293,9 @@
   logic         solved;
   logic         drained_event;
 
-  // The pivot floor arrives with the B stepping.
+  // pivot floor of the reciprocal square root
   logic         floor_event;
 
-  assign floor_event = 1'b0;
-
   jd_regfile #(
     .LANES (LANES)
   ) u_regs (
@@ -504,7 +502,8 @@
     .lane_diag   (lane_diag),
     .recip_valid (recip_valid),
     .recip_r     (recip_r),
-    .recip_t     (recip_t)
+    .recip_t     (recip_t),
+    .floor_event (floor_event)
   );
 
   // compute units
