// ============================================================================
// bis_tracker.sv    Outstanding recalls, waiter counts and allocation
// ============================================================================

module bis_tracker
  import bis_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Same-line check and park
  input  logic        candidate_issue,
  input  logic [41:0] candidate_line,
  output logic        candidate_match,
  output logic        candidate_owed,
  output logic [5:0]  candidate_index,
  input  logic        park_enable,

  // Replayed lookup decided
  input  logic        decided_valid,
  input  logic [5:0]  decided_index,

  // Replay head
  input  logic [5:0]  line_query_index,
  output logic [41:0] line_query,
  input  logic [5:0]  drain_query_index,
  output logic        drain_query,

  // Recall from the decision
  input  logic        recall_valid,
  input  logic [41:0] recall_line,
  input  logic [15:0] recall_mask,
  input  logic        recall_owner,
  input  logic [13:0] recall_txn,
  input  logic        recall_corrected,
  input  logic        recall_replayed,
  input  logic        recall_release,

  // Allocation register
  output logic        allocation_valid_q,
  output logic [5:0]  allocation_index_q,
  output logic [41:0] allocation_line_q,
  output logic        allocation_new,

  // Acknowledgements
  input  logic        ack_valid,
  input  logic [5:0]  ack_index,
  input  logic [3:0]  ack_slice,
  output logic        ack_error,

  // Snoop leaving on the link
  input  logic [5:0]  snoop_index,
  output logic [15:0] snoop_mask,
  input  logic        snoop_sent,

  // Recall completion response
  output logic        completion_valid,
  output logic [13:0] completion_txn,
  output logic [15:0] completion_mask,
  output logic        completion_corrected,
  output logic        completion_replayed,
  output logic        completion_urgent,
  output logic        completion_urgent_q,
  input  logic        completion_grant,

  // Status
  output logic [5:0]  free_entries,
  output logic [5:0]  waiter_entries_q,
  output logic [5:0]  busy_entries_q,
  output logic        release_busy
);

  localparam int N = TRACKER_ENTRIES;

  // Entry state
  logic [N-1:0]        entry_busy;
  logic [N-1:0]        entry_owner;
  logic [N-1:0]        entry_snooped;
  logic [N-1:0]        entry_recalling;
  logic [N-1:0]        entry_waiting;
  logic [N-1:0]        entry_drain;
  logic [N-1:0]        entry_release;
  logic [N-1:0]        entry_listed;
  logic [N-1:0]        entry_corrected;
  logic [N-1:0]        entry_replayed;
  logic [15:0]         entry_pending [N];
  logic [41:0]         entry_line [N];
  logic [15:0]         entry_mask [N];
  logic [13:0]         entry_txn [N];

  // Allocation register
  logic                allocation_rearm_q;
  logic [15:0]         allocation_mask_q;
  logic                allocation_owner_q;
  logic [13:0]         allocation_txn_q;
  logic                allocation_corrected_q;
  logic                allocation_replayed_q;
  logic                allocation_release_q;
  logic [N-1:0]        allocation_select;

  // Searches
  logic [N-1:0]        line_equal;
  logic [N-1:0]        array_match;
  logic [N-1:0]        urgent_vector;
  logic                urgent_q;
  logic [5:0]          urgent_index_q;
  logic [5:0]          urgent_index;
  logic                allocation_line_match;
  logic [N-1:0]        candidate_vector;
  logic [N-1:0]        victim_vector;
  logic                rearm;
  logic [5:0]          rearm_index;
  logic [N-1:0]        free_vector;
  logic                free_any;
  logic [5:0]          free_index;
  logic [N-1:0]        completion_request;
  logic [N-1:0]        completion_select;
  logic [N-1:0]        completion_later;
  logic [N-1:0]        completion_after_q;
  logic [N-1:0]        completion_above;
  logic [N-1:0]        completion_turn;
  logic [N-1:0]        completion_prefix;
  logic [N-1:0]        completion_prefix_all;
  logic                completion_wrap;
  logic [15:0]         ack_slice_bit;
  logic                ack_ok;
  logic [6:0]          free_count;
  logic [6:0]          waiter_count;
  logic [6:0]          busy_count;

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign ack_slice_bit = 16'd1 << ack_slice;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      allocation_select[i] = allocation_valid_q && allocation_index_q == 6'(i);
    end
  end

  for (genvar i = 0; i < N; i++) begin : gen_entry
    logic        busy_q;
    logic        owner_q;
    logic        snooped_q;
    logic [15:0] pending_q;
    logic [6:0]  waiters_q;
    logic [41:0] line_q;
    logic [15:0] mask_q;
    logic [13:0] txn_q;
    logic        corrected_q;
    logic        replayed_q;
    logic        release_q;
    logic        write;
    logic        ack_hit;
    logic        park_hit;
    logic        decided_hit;
    logic [15:0] pending_next;
    logic        owner_next;
    logic [6:0]  waiters_next;
    logic [6:0]  waiters_up;
    logic [6:0]  waiters_down;
    logic        waiters_keep;
    logic        busy_next;
    logic        drain_q;
    logic        payload_clock;

    assign write        = allocation_select[i];
    assign ack_hit      = ack_valid && ack_index == 6'(i) && snooped_q;
    assign park_hit     = park_enable && candidate_vector[i];
    assign decided_hit  = decided_valid && decided_index == 6'(i);
    assign pending_next = write ? allocation_mask_q : (pending_q & ~(ack_hit ? ack_slice_bit : 16'd0));
    assign owner_next   = write ? allocation_owner_q : (owner_q && !(completion_grant && completion_select[i]));
    // The park arrives late from the same-line check, so both sums are ready
    assign waiters_up   = waiters_q + 7'd1;
    assign waiters_down = waiters_q - 7'd1;
    assign waiters_next = (park_hit == decided_hit) ? waiters_q : (park_hit ? waiters_up : waiters_down);
    assign waiters_keep = park_hit || (decided_hit ? waiters_q > 7'd1 : waiters_q != 7'd0);

    // Free test on next-state values, so a park in the same cycle holds it
    assign busy_next = write || (busy_q && (pending_next != 16'd0 || owner_next || waiters_keep));

    // The drain state is kept in a flop of its own, since the replay head
    // reads it on the way to the SRAM read command.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q    <= 1'b0;
        owner_q   <= 1'b0;
        snooped_q <= 1'b0;
        pending_q <= '0;
        waiters_q <= '0;
        drain_q   <= 1'b0;
      end else begin
        busy_q    <= busy_next;
        owner_q   <= owner_next;
        snooped_q <= snooped_q || (snoop_sent && snoop_index == 6'(i));
        pending_q <= pending_next;
        waiters_q <= waiters_next;
        drain_q   <= busy_next && pending_next == 16'd0 && !owner_next && waiters_keep;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!decided_hit || waiters_q != 7'd0 || park_hit);
      end
    end

    // Payload, written only at allocation or re-arm
    bis_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      line_q      <= allocation_line_q;
      mask_q      <= allocation_mask_q;
      txn_q       <= allocation_txn_q;
      corrected_q <= allocation_corrected_q;
      replayed_q  <= allocation_replayed_q;
      release_q   <= allocation_release_q;
    end

    assign entry_busy[i]      = busy_q;
    assign entry_owner[i]     = owner_q;
    assign entry_snooped[i]   = snooped_q;
    assign entry_pending[i]   = pending_q;
    assign entry_recalling[i] = pending_q != 16'd0;
    assign entry_waiting[i]   = waiters_q != 7'd0;
    assign entry_drain[i]     = drain_q;
    assign entry_listed[i]    = busy_q && (pending_q != 16'd0 || waiters_q != 7'd0);
    assign entry_line[i]      = line_q;
    assign entry_mask[i]      = mask_q;
    assign entry_txn[i]       = txn_q;
    assign entry_corrected[i] = corrected_q;
    assign entry_replayed[i]  = replayed_q;
    assign entry_release[i]   = release_q;
  end

  // ==========================================================================
  // Same-line check (P1)
  // ==========================================================================

  // The allocation register holds the entry decided last cycle while the
  // array takes it, so it is compared as well. An entry that only owes its
  // RECALL_DONE takes no waiters. A candidate of its line issues only when
  // that response can take a slot in the next cycle, and otherwise waits in
  // P1 until the response has entered.
  assign allocation_line_match = allocation_valid_q && allocation_line_q == candidate_line;

  always_comb begin
    candidate_index = '0;
    urgent_index    = '0;
    for (int i = 0; i < N; i++) begin
      line_equal[i]       = entry_line[i] == candidate_line;
      array_match[i]      = entry_listed[i] && line_equal[i];
      urgent_vector[i]    = entry_busy[i] && !entry_listed[i] && line_equal[i];
      candidate_vector[i] = array_match[i] || (allocation_line_match && allocation_select[i]);
      if (candidate_vector[i]) begin
        candidate_index = candidate_index | 6'(i);
      end
      if (urgent_vector[i]) begin
        urgent_index = urgent_index | 6'(i);
      end
    end
    candidate_match = |candidate_vector;
    candidate_owed  = |urgent_vector;
  end

  // The RECALL_DONE of a line whose candidate has issued enters the
  // response buffer in the candidate's P2, ahead of any other push.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= 1'b0;
    end else begin
      urgent_q <= candidate_issue && |urgent_vector;
    end
  end

  always_ff @(posedge clk) begin
    urgent_index_q <= urgent_index;
  end

  assign completion_urgent_q = urgent_q;

  // ==========================================================================
  // Victim search and allocation (P5)
  // ==========================================================================

  always_comb begin
    rearm_index = '0;
    free_index  = '0;
    for (int i = 0; i < N; i++) begin
      victim_vector[i] = entry_busy[i] && entry_line[i] == recall_line;
      free_vector[i]   = !entry_busy[i] && !allocation_select[i];
      if (victim_vector[i]) begin
        rearm_index = rearm_index | 6'(i);
      end
    end
    for (int i = N - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        free_index = 6'(i);
      end
    end
    rearm    = |victim_vector;
    free_any = |free_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_valid_q <= 1'b0;
    end else begin
      allocation_valid_q <= recall_valid && (rearm || free_any);
    end
  end

  always_ff @(posedge clk) begin
    allocation_index_q     <= rearm ? rearm_index : free_index;
    allocation_rearm_q     <= rearm;
    allocation_line_q      <= recall_line;
    allocation_mask_q      <= recall_mask;
    allocation_owner_q     <= recall_owner;
    allocation_txn_q       <= recall_txn;
    allocation_corrected_q <= recall_corrected;
    allocation_replayed_q  <= recall_replayed;
    allocation_release_q   <= recall_release;
  end

  assign allocation_new = allocation_valid_q && !allocation_rearm_q;

  // ==========================================================================
  // Replay head queries
  // ==========================================================================

  always_comb begin
    line_query  = '0;
    drain_query = 1'b0;
    snoop_mask  = '0;
    for (int i = 0; i < N; i++) begin
      if (line_query_index == 6'(i)) begin
        line_query = entry_line[i];
      end
      if (drain_query_index == 6'(i)) begin
        drain_query = entry_drain[i];
      end
      if (snoop_index == 6'(i)) begin
        snoop_mask = entry_mask[i];
      end
    end
  end

  // ==========================================================================
  // Acknowledgement check
  // ==========================================================================

  always_comb begin
    ack_ok = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (ack_index == 6'(i)) begin
        ack_ok = entry_busy[i] && entry_snooped[i] && (entry_pending[i] & ack_slice_bit) != 16'd0;
      end
    end
  end

  assign ack_error = ack_valid && !ack_ok;

  // ==========================================================================
  // Recall completion
  // ==========================================================================

  // Completions are taken in turn, from the entry after the last one taken
  // and round to the lowest, so every RECALL_DONE waits for at most one of
  // each other entry. A RECALL_DONE taken for an issued candidate leaves the
  // turn where it was.
  always_comb begin
    completion_request = entry_busy & entry_owner & ~entry_recalling;
    completion_later   = completion_request & completion_after_q;

    // Lowest entry in turn, from prefix ORs in log depth over the entries
    // after the last one taken and over all of them. The first also tells
    // whether the turn wraps round, and the chosen one gives the turn for
    // the next grant.
    completion_prefix     = completion_later;
    completion_prefix_all = completion_request;
    for (int step = 1; step < N; step = step * 2) begin
      for (int i = N - 1; i >= step; i--) begin
        completion_prefix[i]     = completion_prefix[i] || completion_prefix[i-step];
        completion_prefix_all[i] = completion_prefix_all[i] || completion_prefix_all[i-step];
      end
    end
    completion_wrap   = !completion_prefix[N-1];
    completion_turn   = completion_wrap ? completion_request : completion_later;
    completion_above  = completion_wrap ? {completion_prefix_all[N-2:0], 1'b0} : {completion_prefix[N-2:0], 1'b0};
    completion_select = completion_turn & ~completion_above;

    completion_urgent = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (urgent_q && urgent_index_q == 6'(i) && completion_request[i]) begin
        completion_urgent = 1'b1;
      end
    end
    if (completion_urgent) begin
      for (int i = 0; i < N; i++) begin
        completion_select[i] = urgent_index_q == 6'(i);
      end
    end
    completion_txn       = '0;
    completion_mask      = '0;
    completion_corrected = 1'b0;
    completion_replayed  = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (completion_select[i]) begin
        completion_txn       = entry_txn[i];
        completion_mask      = entry_mask[i];
        completion_corrected = entry_corrected[i];
        completion_replayed  = entry_replayed[i];
      end
    end
    completion_valid = |completion_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_after_q <= '0;
    end else if (completion_grant && !completion_urgent) begin
      completion_after_q <= completion_above;
    end
  end

  // ==========================================================================
  // Counts and release status
  // ==========================================================================

  // Each count is a unit of its own in synthesis, so that a change elsewhere
  // in the tracker does not rebuild these wide sums in another form.
  bis_entry_count #(.N(N)) u_free_count (
    .bits  (~entry_busy),
    .count (free_count)
  );

  bis_entry_count #(.N(N)) u_waiter_count (
    .bits  (entry_waiting),
    .count (waiter_count)
  );

  bis_entry_count #(.N(N)) u_busy_count (
    .bits  (entry_busy),
    .count (busy_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_entries_q <= '0;
      busy_entries_q   <= '0;
    end else begin
      waiter_entries_q <= waiter_count[5:0];
      busy_entries_q   <= busy_count[5:0];
    end
  end

  assign free_entries = free_count[5:0];

  assign release_busy = |(entry_busy & entry_recalling & entry_release)
                     || (allocation_valid_q && allocation_release_q);

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((array_match & (array_match - 1'b1)) == '0);
      assert (!recall_valid || rearm || free_any);
      assert (!recall_valid || !rearm || (victim_vector & entry_owner) == '0);
    end
  end

endmodule
