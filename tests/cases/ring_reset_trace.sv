// ============================================================================
// ring_reset_trace.sv    Ring reset release trace, bound into the bench
// ============================================================================

`timescale 1ns/1ps

module ring_reset_trace;

  always @(bis_tb.ring_rst_n)
    $display("TRACE %0.3f ring_rst_n=%b", $realtime, bis_tb.ring_rst_n);

  // values at the edge, then 1 ps after it
  always @(posedge bis_tb.ring_clk) begin
    $display("TRACE %0.3f ring_clk rises: first_stage=%b second_stage=%b ring_domain_rst_n=%b ring_in_valid=%b ring_in_data=%h",
             $realtime, bis_tb.dut.u_reset_sync_ring.first_stage, bis_tb.dut.u_reset_sync_ring.second_stage,
             bis_tb.dut.ring_domain_rst_n, bis_tb.ring_in_valid, bis_tb.ring_in_data);
    #0.001;
    $display("TRACE %0.3f after edge: first_stage=%b second_stage=%b ring_domain_rst_n=%b ring_out_valid=%b bench ring_cycle=%0d",
             $realtime, bis_tb.dut.u_reset_sync_ring.first_stage, bis_tb.dut.u_reset_sync_ring.second_stage,
             bis_tb.dut.ring_domain_rst_n, bis_tb.ring_out_valid, bis_tb.ring_cycle);
  end

endmodule

bind bis_tb ring_reset_trace ring_reset_trace ();
