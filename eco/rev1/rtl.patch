--- a/rtl/bis_config.sv
+++ b/rtl/bis_config.sv
@@ -60,6 +60,16 @@
     end
   end
 
+  // CONFIGURED is set by a write to SCRATCH and cleared by the ring reset.
+  logic configured;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n)
+      configured <= 1'b0;
+    else if (reg_write && reg_address == ADDRESS_SCRATCH)
+      configured <= 1'b1;
+  end
+
   // --------------------------------------------------------------------------
   // INJECT to the main domain
   // --------------------------------------------------------------------------
@@ -218,7 +228,7 @@
       ADDRESS_CORRECTED:       reg_read_data = corrected;
       ADDRESS_PROTOCOL_ERRORS: reg_read_data = protocol_errors;
       ADDRESS_STATE:           reg_read_data = {state[12], 1'b0, state[11:6], 2'b00, state[5:0]};
-      ADDRESS_REVISION:        reg_read_data = {8'h00, revision};
+      ADDRESS_REVISION:        reg_read_data = {7'h00, configured, revision};
       default:                 reg_read_data = 16'h0000;
     endcase
   end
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
