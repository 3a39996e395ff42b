// ============================================================================
// edge_release_tb.sv    Reset release in the time step of a clock edge
// ============================================================================

`timescale 1ns/1ps

module edge_release_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_out;

  bis_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_out)
  );

  // half period of 0.5555 ns on a 1 ps step
  initial forever #0.5555 clk = ~clk;

  // released in the time step of the fifth rising edge
  initial begin
    #(9.0 * 0.556);
    rst_n = 1'b1;
  end

  always @(posedge clk)
    if ($realtime < 12.0)
      #0.001 $display("EDGE %0.3f first_stage=%b second_stage=%b", $realtime - 0.001, u_sync.first_stage,
                      u_sync.second_stage);

  initial #12.0 $finish;

endmodule
