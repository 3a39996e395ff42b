--- a/rtl/bis_revision.sv
+++ b/rtl/bis_revision.sv
@@ -6,18 +6,23 @@
   output logic [7:0] revision
 );
 
+  localparam logic [7:0] VALUE = 8'h01;
+
   // Each bit has a tie-high beside its tie-low, so that a new metal revision
   // moves only the bit's wire from one cell to the other.
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
-    logic high_open;
+    logic high;
+    logic low;
 
     TIEHIx1_ASAP7_75t_R u_high (
-      .H (high_open)
+      .H (high)
     );
 
     TIELOx1_ASAP7_75t_R u_low (
-      .L (revision[bit_index])
+      .L (low)
     );
+
+    assign revision[bit_index] = VALUE[bit_index] ? high : low;
   end
 
 endmodule
