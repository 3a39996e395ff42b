// ============================================================================
// bis_way_slice.sv    Bank select, SEC-DED and tag compare of one way
// ============================================================================

module bis_way_slice
  import bis_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  input  logic        read_bank1,
  input  logic [32:0] lookup_tag,
  output logic [63:0] word_q,
  output logic [4:0]  sharer_count_q,
  output logic        valid_q,
  output logic        match_q,
  output logic        uncorrectable_q,
  output logic        corrected_q
);

  logic        bank1_q;
  logic [63:0] raw;
  logic [6:0]  check;
  logic [63:0] raw_q;
  logic [5:0]  syndrome_q;
  logic        parity_error_q;
  logic [32:0] tag_q;
  logic [63:0] flip;
  logic [63:0] word;

  // ==========================================================================
  // P2: bank select and syndrome
  // ==========================================================================

  // Each slice keeps its own copy of the bank read last cycle, to avoid a
  // select that fans out to every way.
  always_ff @(posedge clk) begin
    bank1_q <= read_bank1;
  end

  // The syndrome is formed behind the SRAM access, which leaves room in P2,
  // so P3 holds only the correction and the compare.
  assign raw   = bank1_q ? bank1_rdata : bank0_rdata;
  assign check = secded_check(raw[56:0]);

  always_ff @(posedge clk) begin
    raw_q          <= raw;
    syndrome_q     <= raw[62:57] ^ check[5:0];
    parity_error_q <= ^raw;
    tag_q          <= lookup_tag;
  end

  // ==========================================================================
  // P3: correct and compare
  // ==========================================================================

  assign flip = secded_flip(syndrome_q, parity_error_q);
  assign word = raw_q ^ flip;

  always_ff @(posedge clk) begin
    word_q          <= word;
    sharer_count_q  <= count_ones16(word[51:36]);
    valid_q         <= word[35:33] == STATE_VALID;
    match_q         <= word[32:0] == tag_q;
    uncorrectable_q <= syndrome_q != 6'd0 && !parity_error_q;
    corrected_q     <= parity_error_q;
  end

endmodule
