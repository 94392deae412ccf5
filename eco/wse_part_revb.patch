--- a/rtl/wse_encode.v
+++ b/rtl/wse_encode.v
@@ -148,7 +148,6 @@
     wire [7:0] block_exponent;
     wire [3:0] shift_left;
     wire [1:0] shift_right;
-    wire       block_zero;
     reg  [6:0] block_tag;
 
     wse_encode_exp u_exp (
@@ -160,9 +159,15 @@
         .exponent   (block_exponent),
         .shift_left (shift_left),
         .shift_right(shift_right),
-        .zero       (block_zero)
+        .zero       ()
     );
 
+    // Flush a block below the exponent floor
+    // A block whose exponent is below 128 leaves with a need of 0, whatever its values. The flag is taken from
+    // the exponent register, which is loaded with the zero flag and holds both until the block's last column
+    // has passed. An all-zero block has exponent 0, so the flag covers it too.
+    wire below_floor = ~block_exponent[7];
+
     always @(posedge clk) begin
         if (block_done) begin
             block_tag <= gather_tag;
@@ -251,7 +256,7 @@
         end
         if (shift_valid & (shift_index == 2'd3)) begin
             column_or_slot <= write_slot;
-            column_or_zero <= block_zero;
+            column_or_zero <= below_floor;
         end
         need_slot <= column_or_slot;
         need_zero <= column_or_zero;
