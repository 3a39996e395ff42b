// ============================================================================
// bis_sync.sv    Two-flop synchronizer
// ============================================================================

module bis_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit is synchronized on its own, so a wide d must hold independent
  // levels and never a value that changes as a whole.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
