// ============================================================================
// bis_revision.sv    Metal revision field from tie-cell pairs
// ============================================================================

module bis_revision (
  output logic [7:0] revision
);

  // Each bit has a tie-high beside its tie-low, so that a new metal revision
  // moves only the bit's wire from one cell to the other.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high_open;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high_open)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (revision[bit_index])
    );
  end

endmodule
