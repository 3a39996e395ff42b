// ============================================================================
// bis_entry_count.sv    Count of set bits over the tracker entries
// ============================================================================

module bis_entry_count #(
  parameter int N = 32
) (
  input  logic [N-1:0] bits,
  output logic [6:0]   count
);

  always_comb begin
    count = '0;
    for (int i = 0; i < N; i++) begin
      count = count + 7'(bits[i]);
    end
  end

endmodule
