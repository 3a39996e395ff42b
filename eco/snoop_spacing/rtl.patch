--- a/rtl/bis_snoop_queue.sv
+++ b/rtl/bis_snoop_queue.sv
@@ -107,8 +107,30 @@
   assign barrier_distance = head_barrier_q - response_pop_seq;
   assign barrier_wait     = barrier_distance != 8'd0 && barrier_distance <= responses_queued;
 
+  // With the spacing strap set, a snoop leaves at most once in three cycles,
+  // for a link layer that needs two idle cycles between snoop flits. The
+  // strap is a tie-low in the base metal, so snoops still leave back to back.
+  logic spacing_strap;
+  logic spacing_open;
+  logic sent_before_q;
+  logic spacing_wait;
+
+  TIEHIx1_ASAP7_75t_R u_spacing_high (
+    .H (spacing_open)
+  );
+
+  TIELOx1_ASAP7_75t_R u_spacing_low (
+    .L (spacing_strap)
+  );
+
+  always_ff @(posedge clk) begin
+    sent_before_q <= link_snp_valid_q;
+  end
+
+  assign spacing_wait = spacing_strap && (link_snp_valid_q || sent_before_q);
+
   assign head_index = head_index_q;
-  assign sent       = head_valid_q && credit_q != 7'd0 && !barrier_wait;
+  assign sent       = head_valid_q && credit_q != 7'd0 && !barrier_wait && !spacing_wait;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
