// ============================================================================
// bis_release_walker.sv    Expands a buffer release into line lookups
// ============================================================================

module bis_release_walker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rel_pending,
  input  logic [63:0] rel_data,
  output logic        rel_take,
  output logic        rel_done,

  output logic        candidate_valid,
  output logic        candidate_more,
  output logic [41:0] candidate_line,
  input  logic        advance,

  input  logic        lookup_decided,
  input  logic        recall_busy,

  output logic        done_request,
  input  logic        done_grant
);

  logic        active_q;
  logic [41:0] line_q;
  logic [20:0] upper_plus_one_q;
  logic [21:0] remaining_q;
  logic [6:0]  outstanding_q;

  assign rel_take        = rel_pending && !active_q;
  assign candidate_valid = active_q && remaining_q != 22'd0;
  assign candidate_more  = remaining_q > 22'd1;
  assign candidate_line  = line_q;

  // Completion waits for every lookup and recall of the release
  assign done_request = active_q && remaining_q == 22'd0 && outstanding_q == 7'd0 && !recall_busy;
  assign rel_done     = done_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      remaining_q   <= 22'd0;
      outstanding_q <= 7'd0;
    end else begin
      if (rel_take) begin
        active_q    <= 1'b1;
        remaining_q <= rel_data[63:42];
      end else if (done_grant) begin
        active_q    <= 1'b0;
      end else if (advance) begin
        remaining_q <= remaining_q - 22'd1;
      end
      outstanding_q <= outstanding_q + 7'(advance) - 7'(lookup_decided);
    end
  end

  // Next line, modulo 2^42. The upper half's increment is kept ready in a
  // register, so a cycle holds only the 21-bit increment of the lower half.
  always_ff @(posedge clk) begin
    if (rel_take) begin
      line_q           <= rel_data[41:0];
      upper_plus_one_q <= rel_data[41:21] + 21'd1;
    end else if (advance) begin
      line_q[20:0] <= line_q[20:0] + 21'd1;
      if (&line_q[20:0]) begin
        line_q[41:21]    <= upper_plus_one_q;
        upper_plus_one_q <= upper_plus_one_q + 21'd1;
      end
    end
  end

endmodule
