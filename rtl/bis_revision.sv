// ============================================================================
// bis_revision.sv    Metal revision field from tie-cell pairs
// ============================================================================

module bis_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] VALUE = 8'h04;

  // Each bit has a tie-high beside its tie-low, so that a new metal revision
  // moves only the bit's wire from one cell to the other.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
