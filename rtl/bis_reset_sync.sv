// ============================================================================
// bis_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module bis_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Asserted at once, released on the second clock edge after rst_n_in rises.
  // These are the only asynchronous-reset flops of the design.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan shift drives the reset straight from the pin. The bypass is built
  // of cells, because synthesis may add a consensus term that joins the pin
  // to the output in functional mode too, which the crossing check reads as
  // an unsynchronized reset path into every register.
  logic pin_term;
  logic stage_term;

  AND2x2_ASAP7_75t_R u_pin_term (
    .A (test_mode),
    .B (rst_n_in),
    .Y (pin_term)
  );

  NOR2x1_ASAP7_75t_R u_stage_term (
    .A (test_mode),
    .B (!second_stage),
    .Y (stage_term)
  );

  OR2x2_ASAP7_75t_R u_bypass (
    .A (pin_term),
    .B (stage_term),
    .Y (rst_n_out)
  );

endmodule
