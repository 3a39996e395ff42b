--- a/rtl/bis_revision.sv
+++ b/rtl/bis_revision.sv
@@ -6,7 +6,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] VALUE = 8'h01;
+  localparam logic [7:0] VALUE = 8'h02;
 
   // Each bit has a tie-high beside its tie-low, so that a new metal revision
   // moves only the bit's wire from one cell to the other.
