// ===========================================================================
// scan_shift_tb.sv    Shift a pattern through every scan chain
// ===========================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int       CHAINS         = 9;
  localparam int       PATTERN_LENGTH = 256;
  localparam int       RUN_LENGTH     = 16;
  localparam time      SHIFT_PERIOD   = 10000ps;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  // Both clocks run at the shift rate from one source. The resets are held
  // inactive, since scan_en selects SI in every flop.
  logic              clk          = 1'b0;
  logic              rst_n        = 1'b1;
  logic              ring_rst_n   = 1'b1;
  logic              scan_en      = 1'b1;
  logic              test_mode    = 1'b1;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  bis u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ha_req_valid    (1'b0),
    .ha_req_ready    (),
    .ha_req_data     (64'd0),
    .ha_rsp_valid    (),
    .ha_rsp_ready    (1'b0),
    .ha_rsp_data     (),
    .ha_rel_valid    (1'b0),
    .ha_rel_ready    (),
    .ha_rel_data     (64'd0),
    .link_snp_valid  (),
    .link_snp_data   (),
    .link_snp_credit (1'b0),
    .link_ack_valid  (1'b0),
    .link_ack_data   (32'd0),
    .link_ack_credit (),
    .ring_clk        (clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Runs of zeros and ones, then a 16-bit LFSR seeded apart for each chain,
  // so that a chain wired to another chain's output is caught.
  logic [PATTERN_LENGTH-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int t = 0; t < PATTERN_LENGTH; t++) begin
        if (t < RUN_LENGTH) begin
          pattern[chain][t] = 1'b0;
        end else if (t < 2 * RUN_LENGTH) begin
          pattern[chain][t] = 1'b1;
        end else if (t < 3 * RUN_LENGTH) begin
          pattern[chain][t] = 1'b0;
        end else begin
          pattern[chain][t] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every flop starts unknown and only SI reaches it, so a chain's output
  // turns known exactly when the first shifted bit arrives. That edge count
  // is the chain length, and the first run of zeros gives the inversion.
  int   scan_flops;
  int   shift_limit;
  int   errors;
  int   length    [CHAINS];
  logic inversion [CHAINS];
  int   compared  [CHAINS];

  function automatic void fail(int chain, string message);
    errors++;
    if (compared[chain] >= 0) begin
      $error("chain %0d: %s", chain, message);
    end
    compared[chain] = -1;
  endfunction

  initial begin
    int total;
    int shift;
    logic [CHAINS-1:0] before_edge;
    logic [CHAINS-1:0] after_input;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $fatal(1, "+scan_flops=N, the netlist's scan flop count, is missing");
    end
    if (!$value$plusargs("shift_limit=%d", shift_limit)) begin
      shift_limit = scan_flops + PATTERN_LENGTH + 8;
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]    = -1;
      inversion[chain] = 1'bx;
      compared[chain]  = 0;
    end

    // Shift, sampling scan_out after each rising edge and before the next
    // bit goes in
    #(1ps);
    for (shift = 0; shift < shift_limit; shift++) begin
      if (shift > 0) @(negedge clk);
      before_edge = scan_out;

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < PATTERN_LENGTH ? pattern[chain][shift] : 1'b0;
      end
      #(1ps);
      after_input = scan_out;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[chain] < 0) continue;

        if (after_input[chain] !== before_edge[chain]) begin
          fail(chain, $sformatf("scan_out moved with scan_in, without a clock edge, at shift %0d", shift));
          continue;
        end

        if (length[chain] < 0) begin
          if (!$isunknown(before_edge[chain])) begin
            length[chain]    = shift;
            inversion[chain] = before_edge[chain];
            if (shift == 0) begin
              fail(chain, "scan_out is known before any shift, so the chain has length 0");
            end
          end
          if (length[chain] < 0) continue;
        end

        if (shift - length[chain] < PATTERN_LENGTH) begin
          logic expected;
          expected = pattern[chain][shift - length[chain]] ^ inversion[chain];
          if (before_edge[chain] !== expected) begin
            fail(chain, $sformatf("bit %0d of the pattern came out as %b, expected %b (length %0d, inversion %b)",
                                  shift - length[chain], before_edge[chain], expected,
                                  length[chain], inversion[chain]));
          end else begin
            compared[chain]++;
          end
        end
      end

      // Done when every chain has returned the whole pattern or failed
      begin
        bit finished;
        finished = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (compared[chain] >= 0 && compared[chain] < PATTERN_LENGTH) finished = 1'b0;
        end
        if (finished) break;
      end
    end

    // Chains that never finished
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < 0) continue;
      if (length[chain] < 0) begin
        fail(chain, $sformatf("scan_out stayed unknown for %0d shifts, so the chain is broken", shift_limit));
      end else if (compared[chain] < PATTERN_LENGTH) begin
        fail(chain, $sformatf("only %0d of %0d pattern bits came out", compared[chain], PATTERN_LENGTH));
      end
    end

    // Results
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d  length %6d  inversion %b  %s", chain, length[chain], inversion[chain],
               compared[chain] == PATTERN_LENGTH ? "PASS" : "FAIL");
      if (length[chain] > 0) total += length[chain];
    end
    $display("CHAINS total length %0d, scan flops in the netlist %0d", total, scan_flops);
    if (errors == 0 && total != scan_flops) begin
      errors++;
      $error("the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
    end

    if (errors == 0) begin
      $display("RESULT scan_shift PASS");
    end else begin
      $display("RESULT scan_shift FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
