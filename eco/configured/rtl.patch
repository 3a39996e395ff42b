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
