--- a/tb/bis_ref_pkg.sv
+++ b/tb/bis_ref_pkg.sv
@@ -42,7 +42,9 @@
   localparam bit [7:0] REG_CORRECTED       = 8'h04;
   localparam bit [7:0] REG_PROTOCOL_ERRORS = 8'h05;
   localparam bit [7:0] REG_STATE           = 8'h06;
+  localparam bit [7:0] REG_REVISION        = 8'h07;
   localparam bit [15:0] ID_VALUE           = 16'h0B15;
+  localparam bit [7:0] REVISION_VALUE      = 8'h01;
 
   typedef bit [41:0] line_t;
 
--- a/tb/bis_tb.sv
+++ b/tb/bis_tb.sv
@@ -198,6 +198,7 @@
   int         ring_epoch      = 0;
   bit [15:0]  shadow_scratch  = 0;
   bit [15:0]  shadow_inject   = 0;
+  bit         shadow_configured = 0;
   bit         ring_exp_valid[longint];
   bit [15:0]  ring_exp_data[longint];
   int         ring_exp_kind[longint];
@@ -1121,6 +1122,7 @@
       REG_ID:      return ID_VALUE;
       REG_SCRATCH: return shadow_scratch;
       REG_INJECT:  return shadow_inject;
+      REG_REVISION: return {7'h00, shadow_configured, REVISION_VALUE};
       REG_UNCORR_LOG, REG_CORRECTED, REG_PROTOCOL_ERRORS, REG_STATE: begin
         known = 0;
         return 0;
@@ -1157,8 +1159,10 @@
     if (item.response || item.hops != 0)
       return;
     if (item.write) begin
-      if (item.address == REG_SCRATCH)
+      if (item.address == REG_SCRATCH) begin
         shadow_scratch = item.data;
+        shadow_configured = 1;
+      end
       if (item.address == REG_INJECT)
         shadow_inject = item.data;
       return;
@@ -1483,6 +1487,7 @@
     ring_in_reset = 1;
     shadow_scratch = 0;
     shadow_inject = 0;
+    shadow_configured = 0;
     foreach (ring_tx[i])
       if (ring_tx[i].result != null) begin
         ring_tx[i].result.lost = 1;
@@ -2600,6 +2605,7 @@
       wait_ring_edges(8);
       check_register(REG_SCRATCH, 0);
       check_register(REG_INJECT, 0);
+      check_register(REG_REVISION, {7'h00, 1'b0, REVISION_VALUE});
       ring_hold = 0;
     end
     wait_edges(urange(200, 600));
@@ -2664,12 +2670,18 @@
     set_link(16, 1, 20, 1, 40);
     start_run();
     setup_hot_lines();
-    for (int i = 0; i < 3; i++)
+
+    // CONFIGURED stays set through every main reset
+    ring_write(REG_SCRATCH, 16'($urandom));
+    for (int i = 0; i < 3; i++) begin
       reset_in_traffic(1, 0, 0);
+      check_register(REG_REVISION, {7'h00, 1'b1, REVISION_VALUE});
+    end
     // from before the data flit is sampled (20 ns) to after the crossing ends
     for (int i = 0; i < 22; i++)
       reset_during_transfer(1, 12.0 + 2.0 * period_ns * real'(i));
     main_phase_sweep();
+    check_register(REG_REVISION, {7'h00, 1'b1, REVISION_VALUE});
     run_random(1500, 0);
     finish_run();
   endtask
@@ -2863,23 +2875,33 @@
   // ---------------------------------------------------------------------------
 
   task automatic directed_ring();
-    bit [15:0] value = 16'($urandom);
+    bit [15:0] value = 16'($urandom) | 16'h0001;
     ring_result_c result;
     check_register(REG_ID, ID_VALUE);
-    ring_write(REG_SCRATCH, value);
-    check_register(REG_SCRATCH, value);
     ring_write(REG_ID, ~ID_VALUE);
     check_register(REG_ID, ID_VALUE);
     ring_write(REG_CORRECTED, 16'hFFFF);
     check_register(REG_CORRECTED, 0);
-    ring_write(8'h07, 16'hFFFF);
-    check_register(8'h07, 0);
+    ring_write(REG_REVISION, 16'hFFFF);
+    check_register(REG_REVISION, {7'h00, 1'b0, REVISION_VALUE});
     check_register(8'h80, 0);
     check_register(8'hFF, 0);
     ring_write(REG_INJECT, 16'h3FFF & 16'($urandom) & 16'hFFFC);
     check_register(REG_INJECT, shadow_inject);
     ring_write(REG_INJECT, 0);
 
+    // CONFIGURED: no write above sets it, a write to SCRATCH of any value does
+    check_register(REG_REVISION, {7'h00, 1'b0, REVISION_VALUE});
+    ring_write(REG_SCRATCH, value);
+    check_register(REG_SCRATCH, value);
+    check_register(REG_REVISION, {7'h00, 1'b1, REVISION_VALUE});
+    ring_reset_pulse();
+    check_register(REG_SCRATCH, 0);
+    check_register(REG_REVISION, {7'h00, 1'b0, REVISION_VALUE});
+    ring_write(REG_SCRATCH, 0);
+    check_register(REG_REVISION, {7'h00, 1'b1, REVISION_VALUE});
+    ring_write(REG_SCRATCH, value);
+
     // forwarding, responses and back-to-back packets
     for (int hops = 1; hops < 16; hops++)
       ring_packet(8'(urange(0, 255)), 1'(hops % 2), 16'($urandom), 4'(hops), 0, result);
