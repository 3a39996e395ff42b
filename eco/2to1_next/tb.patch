--- a/tb/bis_ref_pkg.sv
+++ b/tb/bis_ref_pkg.sv
@@ -45,9 +45,9 @@
   localparam bit [7:0] REG_REVISION        = 8'h07;
   localparam bit [15:0] ID_VALUE           = 16'h0B15;
 
-  // REVISION of the 2:1 derivative at its first masks
+  // REVISION of the 2:1 derivative, metal revision trial
   localparam bit [3:0] PART_VALUE          = 4'h1;
-  localparam bit [7:0] METAL_VALUE         = 8'h01;
+  localparam bit [7:0] METAL_VALUE         = 8'h02;
 
   function automatic bit [15:0] revision_value(bit configured);
     return {PART_VALUE, 3'b000, configured, METAL_VALUE};
