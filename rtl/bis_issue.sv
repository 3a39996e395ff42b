// ============================================================================
// bis_issue.sv    P1 arbitration, ordering checks and read command
// ============================================================================

module bis_issue
  import bis_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  // Ingress head
  input  logic         ingress_valid,
  input  lookup_t      ingress_lookup,
  output logic         ingress_pop,

  // Replay head
  input  logic         replay_valid,
  input  replay_word_t replay_word,
  input  logic [41:0]  replay_line,
  input  logic         replay_drain,
  input  logic [6:0]   replay_count,
  output logic         replay_pop,

  // Same-line check
  output logic [41:0]  candidate_line,
  input  logic         candidate_match,
  input  logic         candidate_owed,
  input  logic [5:0]   candidate_index,
  output logic         candidate_issue,

  // Admission
  input  logic [5:0]   free_entries,
  input  logic         allocation_new,
  input  logic [5:0]   waiter_entries,
  input  logic         credit_replay,
  input  logic         credit_ingress,
  input  logic         credit_owed,
  input  logic [1:0]   bank_blocked,

  // Park
  output logic         park_enable,
  output logic         park_valid,
  output replay_word_t park_word,

  // Read command
  output logic         issue_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,

  // Pipeline stages
  output lookup_t      p2_q,
  output logic         p4_valid_q,
  output lookup_t      p4_q
);

  localparam int HISTORY = 6;

  lookup_t                   replay_lookup;
  lookup_t                   issue_lookup;
  lookup_t                   p3_q;
  logic                      p2_valid_q;
  logic                      p3_valid_q;
  logic                      park_last_q;
  logic [HISTORY-1:0]        history_valid_q;
  logic [HISTORY-1:0][8:0]   history_set_q;
  logic                      replay_held;
  logic                      new_held;
  logic [7:0]                margin;
  logic [4:1]                margin_at_least_q;
  logic [1:0]                recent;
  logic                      room_replay;
  logic                      room_new;
  logic                      waiter_room;
  logic                      replay_space;
  logic                      replay_go;
  logic                      new_admit;
  logic                      new_read;
  logic                      new_issue;
  logic                      read_any;

  // ==========================================================================
  // Candidates
  // ==========================================================================

  always_comb begin
    replay_lookup                = '0;
    replay_lookup.line           = replay_line;
    replay_lookup.op             = replay_word.op;
    replay_lookup.slice          = replay_word.slice;
    replay_lookup.txn            = replay_word.txn;
    replay_lookup.release_lookup = replay_word.release_lookup;
    replay_lookup.replayed       = 1'b1;
    replay_lookup.index          = replay_word.index;
  end

  assign candidate_line = ingress_lookup.line;

  // ==========================================================================
  // Same-set interlock
  // ==========================================================================

  // The directory is read before an earlier lookup's write lands, so a
  // lookup to the same set waits six cycles.
  always_comb begin
    replay_held = 1'b0;
    new_held    = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      replay_held = replay_held || (history_valid_q[k] && history_set_q[k] == replay_line[8:0]);
      new_held    = new_held || (history_valid_q[k] && history_set_q[k] == ingress_lookup.line[8:0]);
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // Free entries less the lookups that may still allocate, judged a cycle
  // ahead. The lookup issued last cycle and the allocation register are
  // taken off in this cycle, so the read command sees only flops.
  assign margin = 8'(free_entries) - 8'(p2_valid_q) - 8'(p3_valid_q) - 8'(p4_valid_q) - 8'(allocation_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin_at_least_q <= '0;
    end else begin
      for (int k = 1; k <= 4; k++) begin
        margin_at_least_q[k] <= !margin[7] && margin[6:0] >= 7'(k);
      end
    end
  end

  assign recent       = 2'(p2_valid_q) + 2'(allocation_new);
  assign room_replay  = margin_at_least_q[3'd1 + 3'(recent)];
  assign room_new     = margin_at_least_q[3'd2 + 3'(recent)];
  assign waiter_room  = 7'(waiter_entries) + 7'(park_last_q) < 7'(TRACKER_ENTRIES - 1);
  assign replay_space = replay_count < 7'd64;

  // Replay head first
  assign replay_go = init_done
                  && replay_valid
                  && replay_drain
                  && !replay_held
                  && !bank_blocked[replay_line[0]]
                  && credit_replay
                  && room_replay;

  assign new_admit = init_done
                  && ingress_valid
                  && !new_held
                  && credit_ingress
                  && room_new
                  && waiter_room
                  && replay_space;

  // A request to a line under recall parks at once, since parking takes no
  // tracker entry, response slot or directory access.
  assign park_enable = init_done && ingress_valid && waiter_room && replay_space;

  // The SRAM read does not wait for the same-line check. A candidate that
  // parks, or is held, leaves an unused read behind, and a write of that
  // bank waits an edge as it would behind a real read.
  assign new_read        = new_admit && !replay_go && !bank_blocked[ingress_lookup.line[0]];
  assign park_valid      = park_enable && candidate_match;
  assign new_issue       = new_read && !candidate_match && (!candidate_owed || credit_owed);
  assign ingress_pop     = park_valid || new_issue;
  assign candidate_issue = new_issue;
  assign replay_pop      = replay_go;

  always_comb begin
    park_word                = '0;
    park_word.release_lookup = ingress_lookup.release_lookup;
    park_word.txn            = ingress_lookup.txn;
    park_word.slice          = ingress_lookup.slice;
    park_word.op             = ingress_lookup.op;
    park_word.index          = candidate_index;
  end

  // ==========================================================================
  // Read command
  // ==========================================================================

  assign issue_valid  = replay_go || new_issue;
  assign issue_lookup = replay_go ? replay_lookup : ingress_lookup;
  assign read_any     = replay_go || new_read;
  assign read_bank    = {read_any && issue_lookup.line[0], read_any && !issue_lookup.line[0]};
  assign read_address = issue_lookup.line[8:1];

  // ==========================================================================
  // Pipeline and history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q            <= 1'b0;
      p3_valid_q            <= 1'b0;
      p4_valid_q            <= 1'b0;
      history_valid_q       <= '0;
      park_last_q           <= 1'b0;
    end else begin
      p2_valid_q            <= issue_valid;
      p3_valid_q            <= p2_valid_q;
      p4_valid_q            <= p3_valid_q;
      history_valid_q       <= {history_valid_q[HISTORY-2:0], issue_valid};
      park_last_q           <= park_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_q          <= issue_lookup;
    p3_q          <= p2_q;
    p4_q          <= p3_q;
    history_set_q <= {history_set_q[HISTORY-2:0], issue_lookup.line[8:0]};
  end

endmodule
