// ============================================================================
// bis_decide.sv    P4 hit, victim, next entry, recall and response
// ============================================================================

module bis_decide
  import bis_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             lookup_valid,
  input  lookup_t          lookup,
  input  logic [7:0][63:0] way_word,
  input  logic [7:0][4:0]  way_count,
  input  logic [7:0]       way_valid,
  input  logic [7:0]       way_match,
  input  logic [7:0]       way_uncorrectable,
  input  logic [7:0]       way_corrected,
  input  logic [15:0]      inject,

  // Response
  output logic             response_valid_q,
  output logic [39:0]      response_data_q,
  output logic             credit_return_q,

  // Recall
  output logic             recall_valid_q,
  output logic [41:0]      recall_line_q,
  output logic [15:0]      recall_mask_q,
  output logic             recall_owner_q,
  output logic [13:0]      recall_txn_q,
  output logic             recall_corrected_q,
  output logic             recall_replayed_q,
  output logic             recall_release_q,
  output logic             release_decided_q,

  // Directory write
  output logic             write_valid_q,
  output logic             write_bank_q,
  output logic [7:0]       write_address_q,
  output logic [7:0]       write_enable_q,
  output logic [7:0][63:0] write_data_q,

  // Status
  output logic [15:0]      corrected_count_q,
  output logic [15:0]      uncorrectable_log_q
);

  logic             is_release;
  logic             is_fill;
  logic             is_evict;
  logic             is_read;
  logic             is_write;
  logic             is_bad;
  logic [7:0]       hit_way;
  logic             hit;
  logic             set_bad;
  logic             corrected_any;
  logic [7:0]       free_way;
  logic [7:0]       free_first;
  logic             free_any;
  logic [7:0][15:0] way_sharers;
  logic [7:0]       victim_way;
  logic [15:0]      hit_sharers;
  logic [15:0]      victim_sharers;
  logic [32:0]      victim_tag;
  logic [15:0]      slice_bit;
  logic [15:0]      fill_sharers;
  logic [15:0]      evict_sharers;
  logic [56:0]      target_data;
  logic [7:0]       target_way;
  logic             target_enable;
  logic [63:0]      inject_mask;
  logic [63:0]      target_word;
  logic [7:0]       write_enable;
  logic [7:0][63:0] write_data;
  logic             evict_recall;
  logic             write_recall;
  logic             response_valid;
  logic [3:0]       status;
  logic [15:0]      response_sharers;
  logic [5:0]       flags;
  logic [3:0]       corrected_ways;
  logic [16:0]      corrected_sum;
  logic [2:0]       bad_way;

  // ==========================================================================
  // Opcode classes
  // ==========================================================================

  assign is_release = lookup.release_lookup;
  assign is_fill    = lookup.op == OP_GPU_READ || lookup.op == OP_GPU_WRITE;
  assign is_evict   = lookup.op == OP_GPU_EVICT;
  assign is_read    = lookup.op == OP_CPU_READ;
  assign is_write   = lookup.op == OP_CPU_WRITE;
  assign is_bad     = lookup.op > OP_CPU_WRITE;

  // ==========================================================================
  // Way classes
  // ==========================================================================

  assign hit_way       = way_valid & way_match & ~way_uncorrectable;
  assign hit           = |hit_way;
  assign set_bad       = |way_uncorrectable;
  assign corrected_any = |way_corrected;
  assign free_way      = ~way_valid & ~way_uncorrectable;
  assign free_first    = free_way & (~free_way + 8'd1);
  assign free_any      = |free_way;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_sharers[w] = way_word[w][51:36];
    end
  end

  // Victim: fewest sharers, lowest way among equals
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      victim_way[w] = 1'b1;
      for (int v = 0; v < 8; v++) begin
        if (v < w && way_count[v] <= way_count[w]) begin
          victim_way[w] = 1'b0;
        end
        if (v > w && way_count[v] < way_count[w]) begin
          victim_way[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    hit_sharers    = '0;
    victim_sharers = '0;
    victim_tag     = '0;
    for (int w = 0; w < 8; w++) begin
      hit_sharers    = hit_sharers | (hit_way[w] ? way_sharers[w] : 16'd0);
      victim_sharers = victim_sharers | (victim_way[w] ? way_sharers[w] : 16'd0);
      victim_tag     = victim_tag | (victim_way[w] ? way_word[w][32:0] : 33'd0);
    end
  end

  // ==========================================================================
  // Next entry
  // ==========================================================================

  assign slice_bit     = 16'd1 << lookup.slice;
  assign fill_sharers  = hit ? (hit_sharers | slice_bit) : slice_bit;
  assign evict_sharers = hit_sharers & ~slice_bit;

  // An entry left with no sharers, or recalled by a write, is written as zero
  always_comb begin
    target_data = '0;
    if (is_fill) begin
      target_data = {5'd0, fill_sharers, STATE_VALID, lookup.line[41:9]};
    end else if (is_evict && evict_sharers != 16'd0) begin
      target_data = {5'd0, evict_sharers, STATE_VALID, lookup.line[41:9]};
    end
  end

  assign target_way    = (is_fill && !hit) ? (free_any ? free_first : victim_way) : hit_way;
  assign target_enable = lookup_valid && !set_bad && (is_fill || ((is_evict || is_write) && hit));

  // Error injection after encoding
  always_comb begin
    inject_mask = '0;
    if (inject[1:0] == 2'd1 || inject[1:0] == 2'd2) begin
      inject_mask[inject[7:2]] = 1'b1;
    end
    if (inject[1:0] == 2'd2) begin
      inject_mask[inject[13:8]] = 1'b1;
    end
  end

  assign target_word = secded_encode(target_data) ^ inject_mask;

  // Corrected ways are written back in the same slot
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      write_enable[w] = (target_enable && target_way[w]) || (lookup_valid && way_corrected[w]);
      write_data[w]   = (target_enable && target_way[w]) ? target_word : (way_word[w] ^ inject_mask);
    end
  end

  // ==========================================================================
  // Recall and response
  // ==========================================================================

  assign evict_recall = lookup_valid && !set_bad && is_fill && !hit && !free_any && victim_sharers != 16'd0;
  assign write_recall = lookup_valid && !set_bad && is_write && hit && hit_sharers != 16'd0;

  always_comb begin
    status           = STATUS_OK;
    response_sharers = '0;
    flags            = {2'b00, lookup.replayed, corrected_any, evict_recall, hit};
    if (is_bad) begin
      status = STATUS_BAD_OPCODE;
      flags  = '0;
    end else if (set_bad) begin
      status = STATUS_UNCORRECTABLE;
    end else if (is_fill) begin
      response_sharers = fill_sharers;
    end else if (is_evict && hit) begin
      response_sharers = evict_sharers;
    end else if (is_read && hit) begin
      response_sharers = hit_sharers;
    end
  end

  assign response_valid = lookup_valid && !is_release && !write_recall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q  <= 1'b0;
      credit_return_q   <= 1'b0;
      recall_valid_q    <= 1'b0;
      release_decided_q <= 1'b0;
      write_valid_q     <= 1'b0;
    end else begin
      response_valid_q  <= response_valid;
      credit_return_q   <= lookup_valid && !response_valid;
      recall_valid_q    <= evict_recall || write_recall;
      release_decided_q <= lookup_valid && is_release;
      write_valid_q     <= target_enable || (lookup_valid && corrected_any);
    end
  end

  always_ff @(posedge clk) begin
    response_data_q    <= {flags, response_sharers, status, lookup.txn};
    recall_line_q      <= evict_recall ? {victim_tag, lookup.line[8:0]} : lookup.line;
    recall_mask_q      <= evict_recall ? victim_sharers : hit_sharers;
    recall_owner_q     <= write_recall && !is_release;
    recall_txn_q       <= lookup.txn;
    recall_corrected_q <= corrected_any;
    recall_replayed_q  <= lookup.replayed;
    recall_release_q   <= is_release;
    write_bank_q       <= lookup.line[0];
    write_address_q    <= lookup.line[8:1];
    write_enable_q     <= write_enable;
    write_data_q       <= write_data;
  end

  // ==========================================================================
  // Error status
  // ==========================================================================

  always_comb begin
    corrected_ways = '0;
    bad_way        = '0;
    for (int w = 7; w >= 0; w--) begin
      corrected_ways = corrected_ways + 4'(way_corrected[w]);
      if (way_uncorrectable[w]) begin
        bad_way = 3'(w);
      end
    end
  end

  assign corrected_sum = {1'b0, corrected_count_q} + 17'(corrected_ways);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count_q   <= '0;
      uncorrectable_log_q <= '0;
    end else if (lookup_valid) begin
      corrected_count_q <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      if (set_bad && !uncorrectable_log_q[15]) begin
        uncorrectable_log_q <= {1'b1, bad_way, 3'b000, lookup.line[8:0]};
      end
    end
  end

endmodule
