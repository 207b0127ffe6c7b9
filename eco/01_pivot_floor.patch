--- a/rtl/jd_rsqrt.sv
+++ b/rtl/jd_rsqrt.sv
@@ -21,7 +21,8 @@
 
   output logic                recip_valid,
   output logic [11:0]         recip_r,
-  output logic [2:0]          recip_t
+  output logic [2:0]          recip_t,
+  output logic                floor_event
 );
 
   // tables of the initial estimate y0 and of s1 = (y0 * y0) >> 6
@@ -115,18 +116,23 @@
   end
 
   // table stage
-  // The index is the upper byte of the pivot itself. Keep this stage shallow,
-  // because the pivot floor of a later metal fix goes in front of the lookup.
+  // A pivot whose upper byte is zero is floored to 256, so it reads entry 1
+  // and the Newton step works on 256. The exponent of 256 is the one it had.
+  logic        floored;
+  logic [15:0] pivot_floored;
   logic [7:0]  index;
   logic [15:0] pivot_table;
   logic [2:0]  exponent_table;
   logic [10:0] estimate;
   logic [15:0] square;
 
-  assign index = pivot_scaled[15:8];
+  assign floored = (pivot_scaled[15:8] == 8'd0);
+  assign pivot_floored = {pivot_scaled[15:9], pivot_scaled[8] | floored, pivot_scaled[7:0] & {8{~floored}}};
+  assign index = pivot_floored[15:8];
+  assign floor_event = floored & valid_scaled;
 
   always_ff @(posedge rsqrt_clk) begin
-    pivot_table <= pivot_scaled;
+    pivot_table <= pivot_floored;
     exponent_table <= exponent_scaled;
     estimate <= estimate_table[index];
     square <= square_table[index];
