// ===========================================================================
// bis_tb.sv    Self-checking top-level testbench of bis
// ===========================================================================

`timescale 1ns/1ps

module bis_tb;
  import bis_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string test_name    = "random";
  int    seed         = 1;
  real   period_ns    = 1.111;
  real   ring_period  = 10.0;
  bit    backpressure = 0;
  bit    trace        = 0;

  // Release windows of the reset synchronizers at the pins, in ns from a
  // rising edge of the reset's own clock (interface specification, section 1)
  localparam real MAIN_WINDOW_FROM = 0.0;
  localparam real MAIN_WINDOW_TO   = 0.350;
  localparam real RING_WINDOW_FROM = -0.150;
  localparam real RING_WINDOW_TO   = 0.050;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic        clk             = 1'b0;
  logic        ring_clk        = 1'b0;
  logic        rst_n           = 1'b1;
  logic        ring_rst_n      = 1'b1;
  logic        ha_req_valid    = 1'b0;
  wire         ha_req_ready;
  logic [63:0] ha_req_data     = '0;
  wire         ha_rsp_valid;
  logic        ha_rsp_ready    = 1'b0;
  wire  [39:0] ha_rsp_data;
  logic        ha_rel_valid    = 1'b0;
  wire         ha_rel_ready;
  logic [63:0] ha_rel_data     = '0;
  wire         link_snp_valid;
  wire  [63:0] link_snp_data;
  logic        link_snp_credit = 1'b0;
  logic        link_ack_valid  = 1'b0;
  logic [31:0] link_ack_data   = '0;
  wire         link_ack_credit;
  logic        ring_in_valid   = 1'b0;
  logic [15:0] ring_in_data    = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
  logic [8:0]  scan_in         = '0;
  wire  [8:0]  scan_out;

  bis dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ha_req_valid    (ha_req_valid),
    .ha_req_ready    (ha_req_ready),
    .ha_req_data     (ha_req_data),
    .ha_rsp_valid    (ha_rsp_valid),
    .ha_rsp_ready    (ha_rsp_ready),
    .ha_rsp_data     (ha_rsp_data),
    .ha_rel_valid    (ha_rel_valid),
    .ha_rel_ready    (ha_rel_ready),
    .ha_rel_data     (ha_rel_data),
    .link_snp_valid  (link_snp_valid),
    .link_snp_data   (link_snp_data),
    .link_snp_credit (link_snp_credit),
    .link_ack_valid  (link_ack_valid),
    .link_ack_data   (link_ack_data),
    .link_ack_credit (link_ack_credit),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  bis_model  model;
  longint    cycle          = 0;
  longint    ring_cycle     = 0;
  bit        failed         = 0;
  longint    last_progress  = 0;
  event      edge_done;
  event      ring_edge_done;
  realtime   clk_rise_time   = 0;
  realtime   clk_period_seen = 0;
  realtime   ring_rise_time  = 0;

  // main reset and initialization
  bit        reset_seen     = 0;
  longint    rst_fall_cycle = 0;
  longint    rst_rise_cycle = 0;
  bit        init_done      = 0;
  bit        rel_init_done  = 0;
  longint    init_cycle     = 0;

  // request port
  request_c  req_queue[$];
  request_c  req_cur;
  int        txn_counter    = 1;
  int        next_seq       = 1;
  expect_c   by_txn[int];
  line_c     lines[line_t];
  int        set_unresolved[SETS];
  int        set_floating[SETS];
  line_t     set_floating_line[SETS];
  int        set_blocked[SETS];
  longint    set_last_accept[SETS];
  int        unresolved_total = 0;
  int        floating_total   = 0;
  int        accepted_count   = 0;
  longint    ready_low_edges  = 0;
  int        owed_meetings    = 0;
  bit        latency_all      = 0;

  // recalls and link
  int        next_recall_id   = 1;
  int        recalls_live     = 0;
  recall_c   index_owner[64];
  int        snp_credits      = 0;
  int        link_depth       = 16;
  int        link_start_delay = 20;
  bit        link_started     = 0;
  int        credit_min       = 1;
  int        credit_max       = 8;
  longint    credit_due[$];
  longint    credit_hold_until = 0;
  bit [2:0]  startup_credits  = 0;
  bit        phase_credits_on = 0;
  longint    phase_credit_cycles[$];
  longint    first_snp_credit = -1;
  int        ack_credits      = 0;
  int        ack_pulses       = 0;
  longint    last_ack_pulse   = -10;
  int        ack_min          = 2;
  int        ack_max          = 20;
  bit        ack_pause        = 0;
  ack_c      ack_queue[$];
  ack_c      ack_cur;
  int        protocol_errors_expected = 0;
  int        snoops_since_reset = 0;

  // response port
  int        rsp_mode         = 0;
  int        rsp_ready_pct    = 70;
  int        rsp_force        = -1;
  int        rsp_stretch      = 0;
  longint    rsp_low_edges    = 0;
  longint    rsp_low_last     = 0;
  bit        rsp_stall_prev   = 0;
  bit [39:0] rsp_data_prev    = '0;
  longint    rsp_shown_cycle  = 0;
  int        responses        = 0;
  int        latency_checks   = 0;

  // completion responses, bound from the last acknowledgement with none ahead
  localparam int COMPLETION_BOUND = 13;
  longint    completion_acks[$];
  longint    completion_sends[$];
  longint    last_completion_cycle = -1;
  bit        stream_on        = 0;
  bit        stream_check     = 0;
  int        stream_stalls    = 0;
  longint    stream_due[$];

  // release port
  release_c  rel_queue[$];
  release_c  rel_cur;
  release_c  rel_active;
  release_c  rel_finishing[$];
  bit        rel_done_seen    = 0;
  bit        rel_early        = 0;
  int        next_release_id  = 1;

  // traffic generator
  localparam int GEN_OFF      = 0;
  localparam int GEN_RANDOM   = 1;
  localparam int GEN_WORKLOAD = 2;
  localparam int GEN_REUSE    = 3;
  int        gen_mode         = GEN_OFF;
  bit        gen_pause        = 0;
  int        gen_idle         = 0;
  int        gen_idle_pct     = 25;
  line_t     hot_lines[$];
  bit [32:0] hot_tags[$];
  int        hot_sets[$];
  bit [32:0] work_tags[$];
  int        work_k           = 0;
  bit        work_window      = 0;
  line_t     reuse_lines[$];
  int        reuse_k          = 0;
  int        reuse_burst_low  = 0;
  int        reuse_burst_high = 0;
  int        reuse_gap_low    = 0;
  int        reuse_gap_high   = 0;
  int        reuse_left       = 0;
  bit        measuring        = 0;
  int        offered_edges    = 0;
  int        taken_edges      = 0;

  // ring
  ring_item_c ring_tx[$];
  ring_item_c ring_forced[$];
  bit         ring_in_reset   = 0;
  bit         ring_manual     = 0;
  bit [16:0]  ring_script[$];
  int         ring_epoch      = 0;
  bit [15:0]  shadow_scratch  = 0;
  bit [15:0]  shadow_inject   = 0;
  bit         shadow_configured = 0;
  bit         ring_exp_valid[longint];
  bit [15:0]  ring_exp_data[longint];
  int         ring_exp_kind[longint];
  int         ring_exp_epoch[longint];
  ring_result_c ring_exp_result[longint];
  bit         ring_traffic    = 0;
  bit         ring_hold       = 0;

  // ---------------------------------------------------------------------------
  // Failure and small helpers
  // ---------------------------------------------------------------------------

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d, time %0t)", reason, cycle, $time);
      $finish;
    end
  endfunction

  function automatic int urange(int low, int high);
    return (high <= low) ? low : int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic line_c get_line(line_t line);
    line_c entry;
    if (!lines.exists(line)) begin
      entry = new();
      entry.line = line;
      lines[line] = entry;
    end
    return lines[line];
  endfunction

  function automatic line_t make_line(bit [32:0] tag, int set);
    return {tag, 9'(set)};
  endfunction

  // ---------------------------------------------------------------------------
  // Ordering state and gating
  // ---------------------------------------------------------------------------

  // The model decides each request when it is accepted, which matches the
  // design's order on a set only while no other line of that set can replay.
  // Generated traffic therefore offers nothing else to such a set, and directed
  // cases that need the other order defer the decision. Response fields, snoop
  // masks and register values are then exact. The replayed flag is exact where
  // the ports show whether the request met a recall, and free otherwise.

  // A request may park when its line has a recall that is not long acknowledged
  // or an earlier request that may still wait in the replay queue.
  function automatic bit line_floating(line_t line);
    line_c entry = get_line(line);
    return entry.recalls.size() != 0 || entry.floating != 0 || cycle - entry.last_ack_cycle < 40;
  endfunction

  // Order on a set is known only while no other line of it may replay
  function automatic bit can_offer(line_t line);
    int set = set_of(line);
    line_c entry = get_line(line);
    if (entry.blocked != 0 || set_blocked[set] != 0)
      return 0;
    if (set_floating[set] != 0 && set_floating_line[set] != line)
      return 0;
    return 1;
  endfunction

  function automatic void resolve(expect_c entry);
    int set = set_of(entry.line);
    line_c state = get_line(entry.line);
    if (entry.resolved)
      return;
    entry.resolved = 1;
    set_unresolved[set]--;
    unresolved_total--;
    if (entry.floating) begin
      state.floating--;
      set_floating[set]--;
      floating_total--;
    end
  endfunction

  // Slices may hold only what the directory or an unsent snoop covers
  function automatic void check_cover(line_c state);
    bit [15:0] allowed = model.sharers_of(state.line);
    if (model.set_bad(set_of(state.line)))
      return;
    foreach (state.recalls[i])
      if (!state.recalls[i].snooped)
        allowed |= state.recalls[i].mask;
    if ((state.holders & ~allowed) != 0)
      fail($sformatf("line %h held by slices %h outside the directory sharers %h", state.line,
                     state.holders, allowed));
  endfunction

  // ---------------------------------------------------------------------------
  // Completions and release walks seen from the ports
  // ---------------------------------------------------------------------------

  function automatic release_c find_release(int id);
    if (rel_active != null && rel_active.id == id)
      return rel_active;
    foreach (rel_finishing[i])
      if (rel_finishing[i].id == id)
        return rel_finishing[i];
    return null;
  endfunction

  // Edge at which the last recall of a release was acknowledged, or its
  // acceptance when it recalls nothing
  function automatic longint release_last_ack(release_c rel);
    longint last = rel.accept_cycle;
    foreach (rel.recalls[i])
      if (rel.recalls[i].last_ack_cycle > last)
        last = rel.recalls[i].last_ack_cycle;
    return last;
  endfunction

  function automatic bit release_acknowledged(release_c rel);
    foreach (rel.recalls[i])
      if (!rel.recalls[i].acks_sent)
        return 0;
    return 1;
  endfunction

  // The walk is known to have ended once the last line of the range has been
  // snooped. Without a recall on that line, neither the end of the walk nor
  // the moment its RELEASE_DONE falls due shows at the ports, so the release
  // is taken as in the way until its RELEASE_DONE.
  function automatic bit release_in_the_way(release_c rel);
    line_t last = line_t'(rel.base + line_t'(rel.length) - line_t'(1));
    recall_c final_recall = null;
    if (rel.done)
      return 0;
    foreach (rel.recalls[i])
      if (rel.recalls[i].line == last)
        final_recall = rel.recalls[i];
    if (rel.length == 0 || final_recall == null || !final_recall.snooped)
      return 1;
    return release_acknowledged(rel) && release_last_ack(rel) < cycle;
  endfunction

  // Lookups accepted while a completion waits or a release walk runs are
  // exempt from the 7-cycle latency. A completion waits from the edge after
  // its last acknowledgement is sampled up to the edge that transfers it.
  function automatic bit latency_exempt();
    if (last_completion_cycle == cycle)
      return 1;
    foreach (by_txn[t])
      if (by_txn[t].recall != null) begin
        if (by_txn[t].recall.acks_sent && by_txn[t].recall.last_ack_cycle < cycle)
          return 1;
      end
    if (rel_active != null && release_in_the_way(rel_active))
      return 1;
    foreach (rel_finishing[i])
      if (release_in_the_way(rel_finishing[i]))
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model calls
  // ---------------------------------------------------------------------------

  function automatic recall_c make_recall(line_t line, bit [15:0] mask, int kind, int seq);
    recall_c rc = new();
    line_c state = get_line(line);
    rc.id = next_recall_id++;
    rc.line = line;
    rc.mask = mask;
    rc.remaining = mask;
    rc.kind = kind;
    // only requests already decided can hold a grant that the snoop revokes
    foreach (state.fifo[i])
      if (state.fifo[i].seq < seq && state.fifo[i].evaluated && !state.fifo[i].done)
        rc.precede.push_back(state.fifo[i]);
    state.recalls.push_back(rc);
    recalls_live++;
    return rc;
  endfunction

  function automatic void evaluate(expect_c entry);
    result_t result = model.lookup(entry.line, entry.op, entry.slice, 0);
    entry.evaluated = 1;
    entry.status = result.status;
    entry.sharers = result.sharers;
    entry.hit = result.hit;
    entry.victim = result.victim;
    entry.corrected = result.corrected;
    entry.grant = result.grant;
    if (result.recall) begin
      recall_c rc = make_recall(result.recall_line, result.recall_mask, result.recall_kind, entry.seq);
      if (result.recall_kind == RECALL_WRITE) begin
        entry.recall = rc;
        rc.owner = entry;
      end
    end
  endfunction

  function automatic void accept_request(request_c request);
    expect_c entry = new();
    line_c state = get_line(request.line);
    int set = set_of(request.line);
    bit quiet;

    quiet = unresolved_total == 0 && cycle - rsp_low_last > 40 && cycle - set_last_accept[set] > 6 &&
            recalls_live <= 20;
    if (rel_active != null || rel_finishing.size() != 0)
      quiet = 0;
    if (rel_cur != null)
      quiet = 0;

    entry.seq = next_seq++;
    entry.txn = request.txn;
    entry.line = request.line;
    entry.op = request.op;
    entry.slice = request.slice;
    entry.accept_cycle = cycle;
    entry.floating = line_floating(request.line);
    entry.busy_at_accept = recalls_live;
    entry.parked_at_accept = floating_total;
    entry.stalls_at_accept = rsp_low_edges;
    if (state.recalls.size() != 0)
      entry.blocking = state.recalls[state.recalls.size() - 1];
    if (request.replay_rule >= 0)
      entry.replay_rule = request.replay_rule;
    else
      entry.replay_rule = entry.floating ? REPLAY_ANY : REPLAY_NO;
    entry.latency_checked = !entry.floating && (latency_all || quiet);
    if (entry.latency_checked && latency_exempt())
      entry.latency_checked = 0;

    foreach (state.fifo[i])
      if (state.fifo[i].recall != null && state.fifo[i].recall.acks_sent) begin
        owed_meetings++;
        break;
      end
    by_txn[int'(request.txn)] = entry;
    state.fifo.push_back(entry);
    set_unresolved[set]++;
    unresolved_total++;
    if (entry.floating) begin
      state.floating++;
      set_floating[set]++;
      set_floating_line[set] = request.line;
      floating_total++;
    end
    if (request.op <= OP_GPU_WRITE)
      state.grants[request.slice]++;
    set_last_accept[set] = cycle;
    request.accepted = 1;
    request.entry = entry;
    accepted_count++;
    last_progress = cycle;
    if (trace)
      $display("%0d req txn %h line %h op %0d slice %0d%s", cycle, request.txn, request.line, request.op,
               request.slice, entry.floating ? " floating" : "");
    if (!request.defer)
      evaluate(entry);
  endfunction

  // Deferred requests are decided where the scenario knows they replay
  function automatic void decide_deferred(request_c request);
    if (request.entry == null)
      fail("deferred request not accepted");
    else if (request.entry.evaluated)
      fail("deferred request already decided");
    else
      evaluate(request.entry);
  endfunction

  // ---------------------------------------------------------------------------
  // Release walks
  // ---------------------------------------------------------------------------

  function automatic bit release_ready(line_t base, int length);
    if (req_cur != null)
      return 0;
    for (int i = 0; i < length; i++) begin
      line_t line = line_t'(base + line_t'(i));
      if (set_unresolved[set_of(line)] != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic void block_release(release_c rel);
    for (int i = 0; i < int'(rel.length); i++) begin
      line_t line = line_t'(rel.base + line_t'(i));
      line_c state = get_line(line);
      state.blocked++;
      rel.blocked_lines.push_back(line);
      if (model.present(line)) begin
        set_blocked[set_of(line)]++;
        rel.blocked_sets.push_back(set_of(line));
      end
    end
  endfunction

  function automatic void unblock_release(release_c rel);
    foreach (rel.blocked_lines[i])
      get_line(rel.blocked_lines[i]).blocked--;
    foreach (rel.blocked_sets[i])
      set_blocked[rel.blocked_sets[i]]--;
    rel.blocked_lines.delete();
    rel.blocked_sets.delete();
  endfunction

  function automatic void accept_release(release_c rel);
    rel.accepted = 1;
    rel.accept_cycle = cycle;
    rel.seq = next_seq++;
    for (int i = 0; i < int'(rel.length); i++) begin
      line_t line = line_t'(rel.base + line_t'(i));
      result_t result = model.lookup(line, OP_CPU_WRITE, 0, 1);
      if (result.recall) begin
        recall_c rc = make_recall(result.recall_line, result.recall_mask, RECALL_RELEASE, rel.seq);
        rc.release_id = rel.id;
        rel.recalls.push_back(rc);
      end
    end
    // an early offer enters before the completion of the walk ahead of it
    if (rel_active != null)
      rel_finishing.push_back(rel_active);
    rel_active = rel;
    rel_done_seen = 0;
    if (trace)
      $display("%0d release base %h length %0d", cycle, rel.base, rel.length);
    last_progress = cycle;
  endfunction

  // Complete as far as the ports show: every line had its cycle, every recall acknowledged
  function automatic bit release_complete(release_c rel);
    if (cycle < rel.accept_cycle + longint'(rel.length))
      return 0;
    foreach (rel.recalls[i])
      if (!rel.recalls[i].acks_sent)
        return 0;
    return 1;
  endfunction

  function automatic void check_release_done(release_c rel, bit [39:0] data);
    if (rel == null) begin
      fail("RELEASE_DONE without an active release");
      return;
    end
    if (data[13:0] != 0 || data[33:18] != 0 || data[39:34] != 0)
      fail($sformatf("RELEASE_DONE fields not zero: %h", data));
    if (cycle < rel.accept_cycle + longint'(rel.length))
      fail($sformatf("release of %0d lines done after %0d cycles", rel.length, cycle - rel.accept_cycle));
    foreach (rel.recalls[i])
      if (!rel.recalls[i].acks_sent || rel.recalls[i].last_ack_cycle >= cycle)
        fail($sformatf("RELEASE_DONE before the recall of line %h was acknowledged", rel.recalls[i].line));
  endfunction

  // ---------------------------------------------------------------------------
  // Response checks
  // ---------------------------------------------------------------------------

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_OK:            return "OK";
      ST_RECALL_DONE:   return "RECALL_DONE";
      ST_RELEASE_DONE:  return "RELEASE_DONE";
      ST_UNCORRECTABLE: return "UNCORRECTABLE";
      ST_BAD_OPCODE:    return "BAD_OPCODE";
      default:          return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string response_text(bit [39:0] data);
    return $sformatf("%s of txn %h (%h)", status_name(data[17:14]), data[13:0], data);
  endfunction

  // Responses still owed, oldest first, for failure messages
  function automatic string owed_text();
    expect_c owed[$];
    string   text = "";
    foreach (by_txn[t])
      owed.push_back(by_txn[t]);
    owed.sort(entry) with (entry.seq);
    foreach (owed[i]) begin
      if (i == 4) begin
        text = {text, $sformatf(" and %0d more", owed.size() - 4)};
        break;
      end
      text = {text, $sformatf(", owed %s of txn %h (line %h, op %0d, accepted at edge %0d)",
                              owed[i].evaluated ? status_name(owed[i].status) : "a response", owed[i].txn,
                              owed[i].line, owed[i].op, owed[i].accept_cycle)};
    end
    if (rel_active != null || rel_finishing.size() != 0)
      text = {text, ", owed RELEASE_DONE"};
    return text;
  endfunction

  function automatic void check_response(bit [39:0] data);
    bit [13:0] txn      = data[13:0];
    bit [3:0]  status   = data[17:14];
    bit [15:0] sharers  = data[33:18];
    bit        hit      = data[34];
    bit        victim   = data[35];
    bit        corrected = data[36];
    bit        replayed = data[37];
    expect_c   entry;
    line_c     state;
    string     name;

    responses++;
    last_progress = cycle;
    if (trace)
      $display("%0d rsp txn %h status %0d sharers %h flags %b", cycle, data[13:0], data[17:14], data[33:18],
               data[39:34]);
    if (data[39:38] != 0)
      fail($sformatf("response flags 39:38 not zero: %h", data));

    // completions leave in acceptance order
    if (status == ST_RELEASE_DONE) begin
      release_c rel = (rel_finishing.size() != 0) ? rel_finishing.pop_front() : rel_active;
      check_release_done(rel, data);
      last_completion_cycle = cycle;
      if (rel != null) begin
        completion_acks.push_back(release_last_ack(rel));
        completion_sends.push_back(cycle);
        unblock_release(rel);
        rel.done = 1;
        if (rel == rel_active)
          rel_active = null;
      end
      return;
    end

    if (!by_txn.exists(int'(txn))) begin
      fail($sformatf("response for txn %h that is not outstanding: %h", txn, data));
      return;
    end
    entry = by_txn[int'(txn)];
    state = get_line(entry.line);
    name = $sformatf("txn %h line %h op %0d", txn, entry.line, entry.op);

    // A write's RECALL_DONE leaves ahead of every later request to its line,
    // also when every slice has already acknowledged the recall.
    foreach (state.fifo[i]) begin
      if (state.fifo[i] == entry)
        break;
      if (state.fifo[i].recall != null) begin
        fail($sformatf("%s answered before the RECALL_DONE of txn %h, a write to its line accepted first%s", name,
                       state.fifo[i].txn, state.fifo[i].recall.acks_sent ? " and acknowledged" : ""));
        break;
      end
    end
    if (state.fifo.size() == 0 || state.fifo[0] != entry)
      fail($sformatf("%s answered before an earlier request to its line", name));
    if (!entry.evaluated)
      fail($sformatf("%s answered before it can have been decided", name));
    if (status != entry.status)
      fail($sformatf("%s status %0d, expected %0d", name, status, entry.status));
    if (sharers != entry.sharers)
      fail($sformatf("%s sharers %h, expected %h", name, sharers, entry.sharers));
    // flags zero for BAD_OPCODE, by their definitions otherwise
    if (entry.status == ST_BAD_OPCODE) begin
      if (data[39:34] != 0)
        fail($sformatf("%s BAD_OPCODE flags %h, expected 0", name, data[39:34]));
    end else begin
      if (hit != entry.hit)
        fail($sformatf("%s hit %0d, expected %0d", name, hit, entry.hit));
      if (victim != entry.victim)
        fail($sformatf("%s victim %0d, expected %0d", name, victim, entry.victim));
      if (corrected != entry.corrected)
        fail($sformatf("%s corrected %0d, expected %0d", name, corrected, entry.corrected));
    end

    // replay flag and same-line recall order
    case (entry.status == ST_BAD_OPCODE ? REPLAY_NO : entry.replay_rule)
      REPLAY_NO:  if (replayed) fail($sformatf("%s replayed with no recall of its line", name));
      REPLAY_YES: if (!replayed) fail($sformatf("%s not replayed behind a recall", name));
      default: begin
        if (entry.blocking != null) begin
          if (!replayed && entry.blocking.acks_sent && entry.blocking.last_ack_cycle >= entry.accept_cycle + 40 &&
              entry.busy_at_accept <= 20 && entry.parked_at_accept <= 8 &&
              entry.stalls_at_accept == rsp_low_edges)
            fail($sformatf("%s not replayed though its recall lasted long after it", name));
        end
      end
    endcase
    if (entry.blocking != null) begin
      if (!entry.blocking.acks_sent || entry.blocking.last_ack_cycle >= cycle)
        fail($sformatf("%s answered while a recall of its line was outstanding", name));
    end
    if (entry.status == ST_RECALL_DONE) begin
      if (entry.recall == null)
        fail($sformatf("%s RECALL_DONE without a recall", name));
      else if (!entry.recall.acks_sent || entry.recall.last_ack_cycle >= cycle)
        fail($sformatf("%s RECALL_DONE before the last acknowledgement", name));
      else begin
        completion_acks.push_back(entry.recall.last_ack_cycle);
        completion_sends.push_back(cycle);
        last_completion_cycle = cycle;
      end
    end

    // latency without conflict
    // the bound holds only while the response port stays ready
    if (entry.latency_checked && entry.status != ST_RECALL_DONE && entry.stalls_at_accept == rsp_low_edges) begin
      latency_checks++;
      if (cycle - entry.accept_cycle > 7)
        fail($sformatf("%s answered %0d cycles after acceptance", name, cycle - entry.accept_cycle));
    end

    entry.done = 1;
    entry.answer_cycle = cycle;
    entry.replayed_seen = replayed;
    void'(state.fifo.pop_front());
    by_txn.delete(int'(txn));
    resolve(entry);

    // GPU copies
    if (entry.op <= OP_GPU_WRITE)
      state.grants[entry.slice]--;
    if (entry.grant && status == ST_OK)
      state.holders |= 16'(1) << entry.slice;
    if (entry.op == OP_CPU_READ && status == ST_OK && (state.holders & ~sharers) != 0)
      fail($sformatf("%s CPU_READ sharers %h miss holders %h", name, sharers, state.holders));
    if (entry.op == OP_CPU_WRITE && (status == ST_OK || status == ST_RECALL_DONE) && state.holders != 0)
      fail($sformatf("%s CPU_WRITE done while slices %h hold the line", name, state.holders));
    check_cover(state);
  endfunction

  // ---------------------------------------------------------------------------
  // Snoops and acknowledgements
  // ---------------------------------------------------------------------------

  function automatic void check_snoop(bit [63:0] data);
    bit [5:0]  index = data[5:0];
    bit [15:0] mask  = data[21:6];
    line_t     line  = data[63:22];
    line_c     state = get_line(line);
    recall_c   rc;
    string     name  = $sformatf("snoop index %0d mask %h line %h", index, mask, line);

    last_progress = cycle;
    if (trace)
      $display("%0d snoop index %0d mask %h line %h", cycle, index, mask, line);
    if (snp_credits <= 0) begin
      fail($sformatf("%s sent without a credit", name));
      return;
    end
    snp_credits--;
    snoops_since_reset++;
    if (state.recalls.size() == 0) begin
      fail($sformatf("%s not expected", name));
      return;
    end
    rc = state.recalls[0];
    if (rc.snooped) begin
      fail($sformatf("%s while an earlier recall of the line waits for acknowledgements", name));
      return;
    end
    if (mask != rc.mask)
      fail($sformatf("%s, expected mask %h", name, rc.mask));
    if (mask == 0)
      fail($sformatf("%s with an empty mask", name));
    if (index >= ENTRIES)
      fail($sformatf("%s index beyond the tracker", name));
    if (index_owner[index] != null)
      fail($sformatf("%s uses the index of line %h", name, index_owner[index].line));
    foreach (rc.precede[i])
      if (!rc.precede[i].done)
        fail($sformatf("%s before the response to txn %h was accepted", name, rc.precede[i].txn));

    // a write that replays ahead of other waiters re-arms the entry they wait on
    if (state.indexed && state.last_index != index && rc.owner != null)
      foreach (state.fifo[i])
        if (state.fifo[i].seq > rc.owner.seq && state.fifo[i].replay_rule == REPLAY_YES) begin
          state.index_changes++;
          break;
        end
    state.indexed = 1;
    state.last_index = index;
    rc.snooped = 1;
    rc.index = index;
    rc.snoop_cycle = cycle;
    index_owner[index] = rc;
    if (rc.owner != null)
      resolve(rc.owner);
    state.holders &= ~mask;
    check_cover(state);

    for (int s = 0; s < SLICES; s++)
      if (mask[s]) begin
        ack_c ack = new();
        ack.due = cycle + longint'(urange(ack_min, ack_max));
        ack.index = index;
        ack.slice = 4'(s);
        ack.recall = rc;
        ack_queue.push_back(ack);
      end
    credit_due.push_back(cycle + longint'(urange(credit_min, credit_max)));
  endfunction

  // An acknowledgement takes effect at the edge that samples it
  function automatic void apply_ack(ack_c ack);
    recall_c rc = ack.recall;
    line_c state;
    last_progress = cycle;
    if (trace)
      $display("%0d ack index %0d slice %0d", cycle, ack.index, ack.slice);
    if (rc == null)
      return;
    rc.remaining &= ~(16'(1) << ack.slice);
    if (rc.remaining == 0) begin
      rc.acks_sent = 1;
      rc.last_ack_cycle = cycle;
      state = get_line(rc.line);
      if (state.recalls.size() != 0 && state.recalls[0] == rc)
        void'(state.recalls.pop_front());
      state.last_ack_cycle = cycle;
      index_owner[rc.index] = null;
      recalls_live--;
      if (stream_on) begin
        release_c rel = find_release(rc.release_id);
        if (rc.owner != null)
          stream_due.push_back(cycle);
        else if (rc.kind == RECALL_RELEASE && rel != null && release_acknowledged(rel))
          stream_due.push_back(cycle);
      end
    end
  endfunction

  // Acknowledgement that the block must count as a protocol error
  function automatic void queue_bad_ack(bit [5:0] index, bit [3:0] slice);
    ack_c ack = new();
    ack.due = cycle;
    ack.index = index;
    ack.slice = slice;
    ack.recall = null;
    ack_queue.push_back(ack);
    protocol_errors_expected++;
  endfunction

  function automatic ack_c next_ack();
    foreach (ack_queue[i]) begin
      ack_c ack = ack_queue[i];
      if (ack.due <= cycle) begin
        if (ack.recall == null) begin
          ack_queue.delete(i);
          return ack;
        end
        if (!get_line(ack.recall.line).ack_hold) begin
          ack_queue.delete(i);
          return ack;
        end
      end
    end
    return null;
  endfunction

  // ---------------------------------------------------------------------------
  // Main reset bookkeeping
  // ---------------------------------------------------------------------------

  // The system resets with the block: GPU copies, link credits and messages in
  // flight. Draining snoops and acknowledgements before ha_req_ready rises is an
  // integration rule that no port of the block can show, so it is modelled here
  // and not tested.
  function automatic void main_reset_asserted();
    reset_seen = 1;
    rst_fall_cycle = cycle;
    init_done = 0;
    rel_init_done = 0;
    model.reset();
    foreach (by_txn[t])
      by_txn[t].done = 1;
    by_txn.delete();
    lines.delete();
    for (int s = 0; s < SETS; s++) begin
      set_unresolved[s] = 0;
      set_floating[s] = 0;
      set_blocked[s] = 0;
      set_last_accept[s] = -100;
    end
    unresolved_total = 0;
    floating_total = 0;
    recalls_live = 0;
    for (int i = 0; i < 64; i++)
      index_owner[i] = null;
    snp_credits = 0;
    link_started = 0;
    credit_due.delete();
    first_snp_credit = -1;
    ack_credits = 0;
    ack_pulses = 0;
    ack_queue.delete();
    ack_cur = null;
    protocol_errors_expected = 0;
    snoops_since_reset = 0;
    rsp_stall_prev = 0;
    rel_cur = null;
    rel_active = null;
    rel_finishing.delete();
    rel_queue.delete();
    if (req_cur != null) begin
      if (req_cur.op == OP_GPU_EVICT)
        req_cur = null;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic generators
  // ---------------------------------------------------------------------------

  function automatic bit [3:0] pick_op(int gpu_read, int gpu_write, int gpu_evict, int cpu_read,
                                       int cpu_write, int reserved);
    int total = gpu_read + gpu_write + gpu_evict + cpu_read + cpu_write + reserved;
    int roll = urange(0, total - 1);
    if (roll < gpu_read) return OP_GPU_READ;
    roll -= gpu_read;
    if (roll < gpu_write) return OP_GPU_WRITE;
    roll -= gpu_write;
    if (roll < gpu_evict) return OP_GPU_EVICT;
    roll -= gpu_evict;
    if (roll < cpu_read) return OP_CPU_READ;
    roll -= cpu_read;
    if (roll < cpu_write) return OP_CPU_WRITE;
    return 4'(urange(5, 15));
  endfunction

  function automatic bit [3:0] pick_slice(line_t line, bit [3:0] op);
    line_c state = get_line(line);
    if (op == OP_GPU_EVICT && state.holders != 0 && chance(75)) begin
      for (int tries = 0; tries < 32; tries++) begin
        int s = urange(0, 15);
        if (state.holders[s])
          return 4'(s);
      end
    end
    return 4'(urange(0, 15));
  endfunction

  function automatic bit slice_allowed(line_t line, bit [3:0] op, bit [3:0] slice);
    if (op == OP_GPU_EVICT && get_line(line).grants[slice] != 0)
      return 0;
    return 1;
  endfunction

  function automatic request_c gen_random();
    for (int tries = 0; tries < 8; tries++) begin
      request_c request = new();
      int roll = urange(0, 99);
      if (roll < 80 && hot_lines.size() != 0)
        request.line = hot_lines[urange(0, hot_lines.size() - 1)];
      else
        request.line = make_line(hot_tags[urange(0, hot_tags.size() - 1)], urange(0, SETS - 1));
      request.op = pick_op(28, 10, 16, 16, 22, 8);
      request.slice = pick_slice(request.line, request.op);
      if (!can_offer(request.line) || !slice_allowed(request.line, request.op, request.slice))
        continue;
      return request;
    end
    return null;
  endfunction

  // Bank-alternating stream over consecutive sets
  function automatic request_c gen_workload();
    request_c request = new();
    int set = work_k % SETS;
    for (int tries = 0; tries < 16; tries++) begin
      request.line = make_line(work_tags[urange(0, work_tags.size() - 1)], set);
      if (work_window)
        request.op = pick_op(30, 10, 15, 25, 12, 3);
      else
        request.op = pick_op(80, 20, 0, 0, 0, 0);
      request.slice = pick_slice(request.line, request.op);
      if (can_offer(request.line) && slice_allowed(request.line, request.op, request.slice))
        break;
      request.op = OP_CPU_READ;
      if (set_floating[set] != 0)
        request.line = set_floating_line[set];
    end
    work_k++;
    return request;
  endfunction

  // GPU and CPU reads of the listed lines in turn, in bursts with idle gaps
  // unless reuse_burst_high is zero
  function automatic request_c gen_reuse();
    request_c request = new();
    request.line = reuse_lines[reuse_k % reuse_lines.size()];
    request.op = pick_op(50, 0, 0, 50, 0, 0);
    request.slice = 4'(urange(0, 15));
    reuse_k++;
    if (reuse_burst_high != 0) begin
      reuse_left--;
      if (reuse_left <= 0) begin
        gen_idle = urange(reuse_gap_low, reuse_gap_high);
        reuse_left = urange(reuse_burst_low, reuse_burst_high);
      end
    end
    return request;
  endfunction

  function automatic bit [13:0] new_txn();
    for (int tries = 0; tries < 16384; tries++) begin
      bit [13:0] txn = 14'(txn_counter);
      txn_counter = (txn_counter + 1) % 16384;
      if (!by_txn.exists(int'(txn)))
        return txn;
    end
    fail("no free transaction ID");
    return 0;
  endfunction

  // Gated directed requests wait for the set order to be known
  function automatic bit offer_allowed(request_c request);
    if (!request.gated)
      return 1;
    return can_offer(request.line) && slice_allowed(request.line, request.op, request.slice);
  endfunction

  // Holders drop a copy when they send its eviction notice
  function automatic void offer(request_c request);
    req_cur = request;
    if (!request.fixed_txn)
      request.txn = new_txn();
    if (request.op == OP_GPU_EVICT)
      get_line(request.line).holders &= ~(16'(1) << request.slice);
  endfunction

  // ---------------------------------------------------------------------------
  // Main clock edge
  // ---------------------------------------------------------------------------

  bit          drive_req_valid;
  bit [63:0]   drive_req_data;
  bit          drive_rel_valid;
  bit [63:0]   drive_rel_data;
  bit          drive_rsp_ready;
  bit          drive_snp_credit;
  bit          drive_ack_valid;
  bit [31:0]   drive_ack_data;

  function automatic void main_edge();
    bit in_reset = (rst_n == 1'b0);

    cycle++;
    drive_req_valid  = ha_req_valid;
    drive_req_data   = ha_req_data;
    drive_rel_valid  = ha_rel_valid;
    drive_rel_data   = ha_rel_data;
    drive_rsp_ready  = ha_rsp_ready;
    drive_snp_credit = 0;
    drive_ack_valid  = 0;
    drive_ack_data   = link_ack_data;

    // reset and initialization
    if (reset_seen && in_reset) begin
      if (ha_req_ready || ha_rel_ready || ha_rsp_valid || link_snp_valid || link_ack_credit)
        fail("ready, valid or credit output high while rst_n is low");
    end

    // the block ignores credits and acknowledgements in reset
    if (!reset_seen || in_reset) begin
      drive_rsp_ready = (urange(0, 1) == 1);
      drive_rel_valid = 0;
      drive_req_valid = (req_cur != null);
      drive_snp_credit = chance(30);
      drive_ack_valid = chance(30);
      drive_ack_data = 32'($urandom);
      return;
    end
    if (!init_done) begin
      // writing 4,096 words takes 256 cycles, so no credit can be due before that
      if (ha_rsp_valid || link_snp_valid || (link_ack_credit && cycle - rst_rise_cycle < 256))
        fail($sformatf("output high during initialization (ha_rsp_valid %0d, link_snp_valid %0d, link_ack_credit %0d)",
                       ha_rsp_valid, link_snp_valid, link_ack_credit));
      if (ha_req_ready) begin
        init_done = 1;
        init_cycle = cycle;
      end else if (cycle - rst_rise_cycle > 300)
        fail("ha_req_ready still low 300 cycles after the reset");
    end
    if (!rel_init_done) begin
      if (ha_rel_ready)
        rel_init_done = 1;
      else if (cycle - rst_rise_cycle > 300)
        fail("ha_rel_ready still low 300 cycles after the reset");
    end

    // snoop link
    // Pulses sampled at the first two edges after rst_n rises are not counted,
    // and startup_credits places pulses at the first three.
    if (link_snp_valid)
      check_snoop(link_snp_data);
    if (link_snp_credit && cycle - rst_rise_cycle >= 3) begin
      snp_credits++;
      if (first_snp_credit < 0)
        first_snp_credit = cycle;
    end
    if (cycle - rst_rise_cycle <= 2)
      drive_snp_credit = startup_credits[cycle - rst_rise_cycle];
    if (!link_started && cycle - rst_rise_cycle >= longint'(link_start_delay)) begin
      link_started = 1;
      for (int i = 0; i < link_depth; i++)
        credit_due.push_back(cycle + longint'(i));
    end
    if (cycle >= credit_hold_until && !drive_snp_credit)
      foreach (credit_due[i])
        if (credit_due[i] <= cycle) begin
          credit_due.delete(i);
          drive_snp_credit = 1;
          break;
        end

    // acknowledgement link
    if (ack_cur != null) begin
      if (link_ack_valid)
        apply_ack(ack_cur);
    end
    ack_cur = null;
    if (link_ack_credit) begin
      ack_pulses++;
      ack_credits++;
      if (ack_credits > 8)
        fail("more than 8 acknowledgement credits returned");
      if (ack_pulses <= 8) begin
        if (first_snp_credit < 0 || cycle <= first_snp_credit)
          fail("acknowledgement credit before the first snoop credit");
        if (ack_pulses > 1 && cycle != last_ack_pulse + 1)
          fail("initial acknowledgement credits not in consecutive cycles");
      end
      last_ack_pulse = cycle;
    end
    if (!init_done && cycle - rst_rise_cycle < 200) begin
      drive_ack_valid = chance(30);
      drive_ack_data = 32'($urandom);
    end
    if (ack_pulses >= 8 && ack_credits > 0 && !ack_pause) begin
      ack_c ack = next_ack();
      if (ack != null) begin
        ack_credits--;
        ack_cur = ack;
        drive_ack_valid = 1;
        drive_ack_data = pack_ack(ack.index, ack.slice, 22'($urandom));
      end
    end

    // response port
    if (rsp_stall_prev && !ha_rsp_valid)
      fail($sformatf("ha_rsp_valid fell with the response %s, presented from edge %0d, not accepted",
                     response_text(rsp_data_prev), rsp_shown_cycle));
    else if (rsp_stall_prev && ha_rsp_data != rsp_data_prev)
      fail($sformatf("ha_rsp_data changed to %s with the response %s, presented from edge %0d, not accepted",
                     response_text(ha_rsp_data), response_text(rsp_data_prev), rsp_shown_cycle));
    if (ha_rsp_valid && !rsp_stall_prev)
      rsp_shown_cycle = cycle;
    if (ha_rsp_valid && ha_rsp_data[17:14] == ST_RELEASE_DONE && rel_finishing.size() == 0)
      rel_done_seen = 1;
    if (ha_rsp_valid && ha_rsp_ready)
      check_response(ha_rsp_data);
    rsp_stall_prev = ha_rsp_valid && !ha_rsp_ready;
    if (!ha_rsp_ready) begin
      rsp_low_edges++;
      rsp_low_last = cycle;
    end
    rsp_data_prev = ha_rsp_data;

    // request port
    if (!ha_req_ready)
      ready_low_edges++;
    if (measuring && ha_req_valid) begin
      offered_edges++;
      taken_edges += int'(ha_req_ready);
    end
    if (ha_req_valid && ha_req_ready) begin
      if (req_cur == null)
        fail("request accepted that the bench did not offer");
      else begin
        accept_request(req_cur);
        req_cur = null;
      end
    end

    // lookup stream, one stalled edge for each completion due before it
    if (stream_on && ha_req_valid && !ha_req_ready) begin
      int due = 0;
      stream_stalls++;
      foreach (stream_due[i])
        due += int'(stream_due[i] < cycle);
      if (stream_check && stream_stalls > due)
        fail($sformatf("request port stalled %0d times in a lookup stream with %0d completions due", stream_stalls,
                       due));
    end

    // release port
    if (rel_active != null) begin
      if (!rel_done_seen && ha_rel_ready && !release_complete(rel_active))
        fail("ha_rel_ready high while a release walk is active");
    end
    if (ha_rel_valid && ha_rel_ready) begin
      if (rel_cur == null)
        fail("release accepted that the bench did not offer");
      else begin
        accept_release(rel_cur);
        rel_cur = null;
      end
    end

    // next request
    if (req_cur == null) begin
      if (req_queue.size() != 0) begin
        if (cycle >= req_queue[0].not_before && offer_allowed(req_queue[0]))
          offer(req_queue.pop_front());
      end
      else if (gen_mode != GEN_OFF && !gen_pause) begin
        if (gen_idle > 0)
          gen_idle--;
        else if (gen_mode == GEN_WORKLOAD) begin
          offer(gen_workload());
        end else if (gen_mode == GEN_REUSE) begin
          offer(gen_reuse());
        end else begin
          request_c request = gen_random();
          if (request != null)
            offer(request);
          if (chance(gen_idle_pct))
            gen_idle = urange(1, 8);
        end
      end
    end
    drive_req_valid = (req_cur != null);
    if (req_cur != null)
      drive_req_data = pack_request(req_cur.line, req_cur.op, req_cur.slice, req_cur.txn);

    // next release, or with rel_early one held on the port behind the walk
    if (rel_cur == null) begin
      if (rel_active == null || (rel_early && rel_finishing.size() == 0)) begin
        if (rel_queue.size() != 0) begin
          rel_cur = rel_queue.pop_front();
          block_release(rel_cur);
        end
      end
    end
    drive_rel_valid = (rel_cur != null);
    if (rel_cur != null)
      drive_rel_data = pack_release(rel_cur.base, rel_cur.length);

    // response ready pattern
    if (rsp_force >= 0)
      drive_rsp_ready = rsp_force[0];
    else begin
      case (rsp_mode)
        0: drive_rsp_ready = 1;
        1: drive_rsp_ready = chance(rsp_ready_pct);
        default: begin
          if (rsp_stretch <= 0) begin
            drive_rsp_ready = !ha_rsp_ready;
            rsp_stretch = drive_rsp_ready ? urange(20, 300) : urange(20, 500);
          end
          rsp_stretch--;
        end
      endcase
    end
  endfunction

  function automatic bit phase_credit_due(longint at);
    foreach (phase_credit_cycles[i])
      if (phase_credit_cycles[i] == at)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (clk_rise_time > 0)
      clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    main_edge();
    ha_req_valid    <= drive_req_valid;
    ha_req_data     <= drive_req_data;
    ha_rel_valid    <= drive_rel_valid;
    ha_rel_data     <= drive_rel_data;
    ha_rsp_ready    <= drive_rsp_ready;
    link_snp_credit <= phase_credits_on ? phase_credit_due(cycle) : drive_snp_credit;
    link_ack_valid  <= drive_ack_valid;
    link_ack_data   <= drive_ack_data;
    -> edge_done;
  end

  // ---------------------------------------------------------------------------
  // Ring node checks
  // ---------------------------------------------------------------------------

  function automatic bit [15:0] register_value(bit [7:0] address, output bit known);
    known = 1;
    case (address)
      REG_ID:      return ID_VALUE;
      REG_SCRATCH: return shadow_scratch;
      REG_INJECT:  return shadow_inject;
      REG_REVISION: return revision_value(shadow_configured);
      REG_UNCORR_LOG, REG_CORRECTED, REG_PROTOCOL_ERRORS, REG_STATE: begin
        known = 0;
        return 0;
      end
      default:     return 0;
    endcase
  endfunction

  // Expected output of the flit driven now, seen two edges later
  function automatic void ring_expect(ring_item_c item);
    longint at = ring_cycle + 2;
    bit known;
    bit [15:0] value;
    ring_exp_valid[at] = item.valid;
    ring_exp_data[at] = item.data;
    ring_exp_kind[at] = 0;
    ring_exp_epoch[at] = ring_epoch;
    ring_exp_result[at] = item.result;
    if (item.dead) begin
      ring_exp_valid[at] = 0;
      ring_exp_kind[at] = 2;
      return;
    end
    if (!item.valid)
      return;
    if (item.role == 0) begin
      if (!item.response && item.hops != 0)
        ring_exp_data[at] = {item.data[15:14], item.hops - 4'd1, item.data[9:0]};
      else if (!item.response)
        ring_exp_data[at] = item.data | 16'h8000;
      ring_exp_result[at] = null;
      return;
    end
    if (item.response || item.hops != 0)
      return;
    if (item.write) begin
      if (item.address == REG_SCRATCH) begin
        shadow_scratch = item.data;
        shadow_configured = 1;
      end
      if (item.address == REG_INJECT)
        shadow_inject = item.data;
      return;
    end
    value = register_value(item.address, known);
    ring_exp_data[at] = value;
    ring_exp_kind[at] = known ? 0 : 1;
  endfunction

  function automatic void ring_edge();
    ring_item_c item;
    ring_cycle++;
    ring_rise_time = $realtime;
    if (trace && (ring_out_valid || ring_in_valid))
      $display("ring %0d in %0d %h out %0d %h rst %0d", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data, ring_rst_n);

    // the release phase run drives and checks the ring itself
    if (ring_manual) begin
      bit [16:0] flit = {1'b0, 16'($urandom)};
      if (!ring_rst_n && ring_out_valid)
        fail("ring_out_valid high while ring_rst_n is low");
      if (ring_script.size() != 0)
        flit = ring_script.pop_front();
      ring_in_valid <= flit[16];
      ring_in_data <= flit[15:0];
      return;
    end

    if (!ring_rst_n) begin
      if (ring_out_valid)
        fail("ring_out_valid high while ring_rst_n is low");
    end else if (ring_exp_valid.exists(ring_cycle) && reset_seen) begin
      if (ring_exp_kind[ring_cycle] == 2) begin
        if (ring_out_valid)
          fail("flit sampled in the first two ring edges after the ring reset was not ignored");
      end else if (ring_exp_epoch[ring_cycle] == ring_epoch) begin
        if (ring_out_valid != ring_exp_valid[ring_cycle])
          fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, ring_exp_valid[ring_cycle]));
        else if (ring_out_valid && ring_exp_kind[ring_cycle] == 0 &&
                 ring_out_data != ring_exp_data[ring_cycle])
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_exp_data[ring_cycle]));
        if (ring_exp_result[ring_cycle] != null) begin
          ring_exp_result[ring_cycle].value = ring_out_data;
          ring_exp_result[ring_cycle].done = 1;
        end
      end else if (ring_exp_result[ring_cycle] != null) begin
        ring_exp_result[ring_cycle].lost = 1;
        ring_exp_result[ring_cycle].done = 1;
      end
    end
    if (ring_exp_valid.exists(ring_cycle)) begin
      if (ring_exp_result[ring_cycle] != null) begin
        if (!ring_rst_n) begin
          ring_exp_result[ring_cycle].lost = 1;
          ring_exp_result[ring_cycle].done = 1;
        end
      end
      ring_exp_valid.delete(ring_cycle);
      ring_exp_data.delete(ring_cycle);
      ring_exp_kind.delete(ring_cycle);
      ring_exp_epoch.delete(ring_cycle);
      ring_exp_result.delete(ring_cycle);
    end

    if (ring_forced.size() != 0)
      item = ring_forced.pop_front();
    else if (!ring_in_reset && ring_tx.size() != 0)
      item = ring_tx.pop_front();
    else begin
      item = new();
      item.valid = 0;
      item.data = 16'($urandom);
    end
    ring_expect(item);
    ring_in_valid <= item.valid;
    ring_in_data <= item.data;
  endfunction

  always @(posedge ring_clk) begin
    ring_edge();
    -> ring_edge_done;
  end

  // ---------------------------------------------------------------------------
  // Scenario helpers
  // ---------------------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  task automatic wait_ring_edges(int count);
    repeat (count) @(ring_edge_done);
  endtask

  task automatic wait_crossing();
    #(32.0 * period_ns + 8.0 * ring_period + 3.0 * ring_period);
    @(edge_done);
  endtask

  function automatic request_c make_request(line_t line, bit [3:0] op, bit [3:0] slice);
    request_c request = new();
    request.line = line;
    request.op = op;
    request.slice = slice;
    return request;
  endfunction

  task automatic send(request_c request);
    req_queue.push_back(request);
  endtask

  task automatic send_wait(request_c request);
    int waited = 0;
    req_queue.push_back(request);
    while (!request.accepted) begin
      @(edge_done);
      if (++waited > 20000)
        fail("request not accepted");
    end
  endtask

  task automatic wait_done(request_c request, int limit = 20000);
    int waited = 0;
    while (!(request.accepted && request.entry.done)) begin
      @(edge_done);
      if (++waited > limit)
        fail($sformatf("no response for line %h op %0d", request.line, request.op));
    end
  endtask

  // One request at a time, checked against the model
  task automatic lookup(line_t line, bit [3:0] op, bit [3:0] slice);
    request_c request = make_request(line, op, slice);
    send(request);
    wait_done(request);
  endtask

  task automatic wait_snooped(line_t line, int limit = 20000);
    int waited = 0;
    line_c state = get_line(line);
    while (state.recalls.size() == 0 || !state.recalls[0].snooped) begin
      @(edge_done);
      if (++waited > limit)
        fail($sformatf("no snoop for line %h", line));
    end
  endtask

  function automatic bit busy();
    if (req_cur != null || rel_active != null || rel_cur != null || ack_cur != null)
      return 1;
    if (rel_finishing.size() != 0)
      return 1;
    return req_queue.size() != 0 || by_txn.size() != 0 || recalls_live != 0 || rel_queue.size() != 0 ||
           ack_queue.size() != 0;
  endfunction

  task automatic drain(int limit = 30000);
    int waited = 0;
    while (busy()) begin
      @(edge_done);
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d responses, %0d recalls, %0d acks outstanding%s",
                       by_txn.size(), recalls_live, ack_queue.size(), owed_text()));
        return;
      end
    end
  endtask

  // Waits until no more than count requests and recalls are outstanding
  task automatic settle(int count, int limit = 5000);
    int waited = 0;
    while (req_queue.size() != 0 || req_cur != null || by_txn.size() > count || recalls_live > count) begin
      @(edge_done);
      if (++waited > limit) begin
        fail("traffic did not settle");
        return;
      end
    end
  endtask

  task automatic wait_link_up(int limit = 1000);
    int waited = 0;
    while (!(init_done && ack_pulses >= 8)) begin
      @(edge_done);
      if (++waited > limit)
        fail("no initialization or acknowledgement credits after the reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------

  task automatic ring_packet(bit [7:0] address, bit write, bit [15:0] data, bit [3:0] hops,
                             bit response, output ring_result_c result);
    ring_item_c header = new();
    ring_item_c payload = new();
    bit [1:0] reserved = 2'($urandom);
    result = new();
    header.valid = 1;
    header.role = 0;
    header.data = {response, write, hops, reserved, address};
    header.address = address;
    header.write = write;
    header.hops = hops;
    header.response = response;
    payload.valid = 1;
    payload.role = 1;
    payload.data = data;
    payload.address = address;
    payload.write = write;
    payload.hops = hops;
    payload.response = response;
    payload.result = result;
    while (ring_in_reset)
      @(ring_edge_done);
    ring_tx.push_back(header);
    ring_tx.push_back(payload);
  endtask

  task automatic ring_wait(ring_result_c result);
    int waited = 0;
    while (!result.done) begin
      @(ring_edge_done);
      if (++waited > 200)
        fail("ring packet did not come back");
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    ring_result_c result;
    ring_packet(address, 0, 16'($urandom), 0, 0, result);
    ring_wait(result);
    if (result.lost)
      fail($sformatf("ring read of %h lost outside a ring reset", address));
    value = result.value;
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    ring_result_c result;
    ring_packet(address, 1, data, 0, 0, result);
    ring_wait(result);
  endtask

  task automatic check_register(bit [7:0] address, bit [15:0] expected, bit [15:0] mask = 16'hFFFF);
    bit [15:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // Injection changes only while no lookup is in flight
  task automatic set_inject(bit [1:0] mode, bit [5:0] bit_a, bit [5:0] bit_b);
    ring_write(REG_INJECT, {2'b00, bit_b, bit_a, mode});
    wait_crossing();
    model.inject_mode = (mode == 2'd1 || mode == 2'd2) ? mode : 2'd0;
  endtask

  // Quiescent status registers against the model
  task automatic check_status();
    bit [15:0] state_value;
    wait_crossing();
    ring_read(REG_STATE, state_value);
    if (!state_value[15])
      fail($sformatf("STATE %h without initialization done", state_value));
    if (state_value[13:8] != 6'((snp_credits > 63) ? 63 : snp_credits))
      fail($sformatf("STATE %h snoop credits, expected %0d", state_value, snp_credits));
    if (state_value[5:0] != 6'(recalls_live))
      fail($sformatf("STATE %h busy entries, expected %0d", state_value, recalls_live));
    if (state_value[14] || state_value[7:6] != 0)
      fail($sformatf("STATE %h unlisted bits not zero", state_value));
    check_register(REG_CORRECTED, 16'((model.corrected_count > 65535) ? 65535 : model.corrected_count));
    check_register(REG_UNCORR_LOG, model.uncorr_log);
    check_register(REG_PROTOCOL_ERRORS, 16'(protocol_errors_expected));
    check_register(REG_ID, ID_VALUE);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Resets of the random runs are asserted, and so released, clear of the
  // synchronizer's window, where the release edge is the first edge after the
  // release. A release inside the window may be taken one edge early or late,
  // which only the release phase run checks. A reset due inside the window
  // moves to a random clear phase. An edge in the current time step that the
  // bench has not handled yet counts as phase 0.
  task automatic clear_phase(realtime period, realtime phase, realtime from, realtime to);
    realtime target = from + (to - from) * real'(urange(0, 1000)) / 1000.0;
    if (phase >= period - 0.0005)
      phase = 0;
    if (phase < from)
      #(target - phase);
    else if (phase > to)
      #(period - phase + target);
  endtask

  task automatic main_clear_phase();
    realtime period = (clk_period_seen > 0) ? clk_period_seen : period_ns;
    clear_phase(period, $realtime - clk_rise_time, MAIN_WINDOW_TO + 0.05, period - 0.05);
  endtask

  task automatic ring_clear_phase();
    clear_phase(ring_period, $realtime - ring_rise_time, RING_WINDOW_TO + 0.05,
                ring_period + RING_WINDOW_FROM - 0.05);
  endtask

  // Asserted at a random phase clear of the window, low for exactly four
  // clock periods
  task automatic main_reset_pulse();
    realtime period = (clk_period_seen > 0) ? clk_period_seen : period_ns;
    realtime from = MAIN_WINDOW_TO + 0.05;
    @(posedge clk);
    #(from + (period - 0.05 - from) * real'(urange(0, 1000)) / 1000.0);
    main_reset_now();
  endtask

  task automatic ring_reset_asserted();
    ring_epoch++;
    ring_in_reset = 1;
    shadow_scratch = 0;
    shadow_inject = 0;
    shadow_configured = 0;
    foreach (ring_tx[i])
      if (ring_tx[i].result != null) begin
        ring_tx[i].result.lost = 1;
        ring_tx[i].result.done = 1;
      end
    ring_tx.delete();
  endtask

  // A flit that the node must ignore: idle, or half of a packet that the
  // release cuts
  function automatic ring_item_c dead_flit(bit valid, bit header);
    ring_item_c item = new();
    item.valid = valid;
    item.dead = 1;
    item.data = header ? {1'b0, 1'b1, 4'd0, 2'b00, REG_SCRATCH} : 16'($urandom);
    return item;
  endfunction

  // Asserted now, released exactly four ring periods later. The edges before
  // the release and the first two after it carry one of four dead patterns:
  // none, a packet at edges 1 and 2, the tail of a packet from the reset at
  // edge 1, or a packet at edges 2 and 3 that delays the first header to edge 4.
  task automatic ring_reset_now(bit first_access = 1);
    realtime start;
    ring_result_c result;
    int pattern = first_access ? urange(0, 3) : 0;
    ring_clear_phase();
    start = $realtime;
    ring_rst_n = 1'b0;
    ring_reset_asserted();
    #0.001;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid did not fall with ring_rst_n");

    // edge 4 after the assertion is the last one before the release
    wait_ring_edges(2);
    case (pattern)
      1: ring_forced = '{dead_flit(0, 0), dead_flit(1, 1), dead_flit(1, 0)};
      2: ring_forced = '{dead_flit(1, 1), dead_flit(1, 0), dead_flit(0, 0)};
      3: ring_forced = '{dead_flit(0, 0), dead_flit(0, 0), dead_flit(1, 1), dead_flit(1, 0)};
      default: ring_forced = '{dead_flit(0, 0), dead_flit(0, 0), dead_flit(0, 0)};
    endcase
    #(start + 4.0 * ring_period - $realtime);
    ring_rst_n = 1'b1;
    ring_epoch++;
    ring_in_reset = 0;

    if (first_access) begin
      ring_item_c header = new();
      ring_item_c payload = new();
      result = new();
      header.valid = 1;
      header.role = 0;
      header.data = {1'b0, 1'b0, 4'd0, 2'b00, REG_ID};
      header.address = REG_ID;
      payload.valid = 1;
      payload.role = 1;
      payload.data = 16'($urandom);
      payload.address = REG_ID;
      payload.result = result;
      ring_tx.push_front(payload);
      ring_tx.push_front(header);
      ring_wait(result);
      if (result.lost)
        fail("first ring packet after the ring reset lost");
    end
  endtask

  task automatic ring_reset_pulse(bit first_access = 1);
    realtime from = RING_WINDOW_TO + 0.05;
    realtime to = ring_period + RING_WINDOW_FROM - 0.05;
    @(posedge ring_clk);
    #(from + (to - from) * real'(urange(0, 1000)) / 1000.0);
    ring_reset_now(first_access);
  endtask

  // A request is kept offered through the reset, so it is taken in the first
  // cycle that ha_req_ready is high.
  task automatic main_reset_now();
    realtime phase;
    main_clear_phase();
    phase = $realtime - clk_rise_time;
    rst_n = 1'b0;
    main_reset_asserted();
    #0.001;
    if (ha_req_ready !== 1'b0 || ha_rel_ready !== 1'b0 || ha_rsp_valid !== 1'b0 || link_snp_valid !== 1'b0 ||
        link_ack_credit !== 1'b0)
      fail("ready, valid or credit output did not fall with rst_n");
    repeat (4) @(posedge clk);
    #(phase);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    link_snp_credit = startup_credits[0];
  endtask

  // ---------------------------------------------------------------------------
  // Start-up and end of run
  // ---------------------------------------------------------------------------

  task automatic start_run();
    fork
      main_reset_pulse();
      ring_reset_pulse(0);
    join
    wait_link_up();
  endtask

  task automatic finish_run();
    gen_mode = GEN_OFF;
    drain();
    for (int waited = 0; credit_due.size() != 0 || cycle < credit_hold_until; waited++) begin
      wait_edges(1);
      if (waited > 5000)
        fail("link credits not returned");
    end
    wait_edges(20);
    if (ack_credits != 8)
      fail($sformatf("%0d acknowledgement credits back, expected 8", ack_credits));
    check_status();
    if (!failed) begin
      $display("run %s: %0d requests, %0d responses, %0d latency checks, %0d behind an owed RECALL_DONE, %0d cycles",
               test_name, accepted_count, responses, latency_checks, owed_meetings, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic set-up
  // ---------------------------------------------------------------------------

  // Two groups of consecutive sets share eleven tags, so sets fill and evict
  task automatic setup_hot_lines(int groups = 2, int sets_per_group = 4, int tags = 11);
    hot_lines.delete();
    hot_tags.delete();
    hot_sets.delete();
    for (int t = 0; t < tags; t++)
      hot_tags.push_back(33'({$urandom, $urandom}));
    for (int g = 0; g < groups; g++) begin
      int base = urange(0, SETS - sets_per_group);
      for (int s = 0; s < sets_per_group; s++)
        hot_sets.push_back(base + s);
    end
    foreach (hot_sets[s])
      foreach (hot_tags[t])
        hot_lines.push_back(make_line(hot_tags[t], hot_sets[s]));
  endtask

  task automatic set_link(int depth, int credit_low, int credit_high, int ack_low, int ack_high);
    link_depth = depth;
    credit_min = credit_low;
    credit_max = credit_high;
    ack_min = ack_low;
    ack_max = ack_high;
  endtask

  task automatic run_random(int cycles, bit releases);
    int elapsed = 0;
    gen_mode = GEN_RANDOM;
    while (elapsed < cycles && !failed) begin
      wait_edges(1);
      elapsed++;
      if (releases && !release_pending() && chance(1) && chance(20)) begin
        line_t base = hot_lines[urange(0, hot_lines.size() - 1)];
        int length = urange(0, 12);
        base = line_t'(base - line_t'(urange(0, 3)));
        gen_pause = 1;
        for (int w = 0; w < 200 && !release_ready(base, length); w++) begin
          wait_edges(1);
          elapsed++;
        end
        if (release_ready(base, length))
          send_release(base, 22'(length));
        wait_edges(1);
        gen_pause = 0;
      end
    end
    gen_mode = GEN_OFF;
  endtask

  function automatic bit release_pending();
    if (rel_active != null || rel_finishing.size() != 0)
      return 1;
    if (rel_cur != null)
      return 1;
    return rel_queue.size() != 0;
  endfunction

  task automatic send_release(line_t base, bit [21:0] length);
    release_c rel = new();
    rel.id = next_release_id++;
    rel.base = base;
    rel.length = length;
    rel_queue.push_back(rel);
  endtask

  task automatic wait_release_done(int limit = 30000);
    int waited = 0;
    while (release_pending()) begin
      @(edge_done);
      if (++waited > limit)
        fail("release did not complete");
    end
  endtask

  // Installs a line with the given sharers, one GPU_READ per slice
  task automatic install(line_t line, bit [15:0] sharers);
    for (int s = 0; s < SLICES; s++)
      if (sharers[s])
        lookup(line, OP_GPU_READ, 4'(s));
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload
  // ---------------------------------------------------------------------------

  // Bank-alternating lookups to consecutive sets. The measured window starts
  // right after odd idle gaps and a request that parked and replayed, because
  // a write slot fixed to the read parity loses rate only after such events.
  // Two windows of bank-alternating reads that reuse two sets follow, and
  // lookup_rate_pct reports the lowest of the three rates.
  task automatic test_workload();
    int window = 2048;
    int accepted_before;
    int accepted;
    int completions;
    longint window_open;
    realtime window_start;
    realtime window_end;
    int gap;
    real rate;
    real two_sets_rate;
    real hot_lines_rate;
    real lowest;
    int pair;
    line_t parked_line;
    request_c recall_request;
    request_c parked_request;

    set_link(16, 2, 6, 3, 12);
    rsp_mode = 0;
    start_run();
    for (int t = 0; t < 8; t++)
      work_tags.push_back(33'({$urandom, $urandom}));

    // preload with odd gaps
    work_window = 0;
    gen_mode = GEN_WORKLOAD;
    while (work_k < 1100) begin
      wait_edges(1);
      if (gen_idle == 0 && chance(2))
        gen_idle = 2 * urange(0, 3) + 1;
    end

    // one request parks behind a recall and replays
    for (int t = 0; t < work_tags.size(); t++) begin
      parked_line = make_line(work_tags[t], (work_k + 200) % SETS);
      if (model.present(parked_line))
        break;
    end
    if (!model.present(parked_line))
      fail("workload preload left no line to recall");
    recall_request = make_request(parked_line, OP_CPU_WRITE, 0);
    parked_request = make_request(parked_line, OP_GPU_READ, 4'(urange(0, 15)));
    send(recall_request);
    send(parked_request);
    wait_done(parked_request);
    if (!parked_request.entry.floating)
      fail("workload request behind the recall was not exposed to it");

    // odd gaps, the last one right before the window
    for (int g = 0; g < 6; g++) begin
      wait_edges(urange(12, 40));
      gen_idle = 2 * urange(0, 3) + 1;
    end
    wait_edges(urange(12, 40));
    gap = 2 * urange(0, 3) + 1;
    gen_idle = gap;
    work_window = 1;
    latency_all = 1;
    wait_edges(gap + 1);
    accepted_before = accepted_count;
    window_open = cycle;
    window_start = $realtime;
    wait_edges(window);
    accepted = accepted_count - accepted_before;
    window_end = $realtime;
    gen_mode = GEN_OFF;
    latency_all = 0;
    drain();

    // Each completion may take one cycle of the request port. A completion
    // counts when it waited at some edge of the window, that is, its last
    // acknowledgement was sampled before the last edge and it was sent after
    // the first.
    completions = 0;
    foreach (completion_sends[i])
      if (completion_acks[i] < window_open + longint'(window) && completion_sends[i] > window_open)
        completions++;
    rate = 100.0 * real'((accepted + completions > window) ? window : accepted + completions) / real'(window);
    $display("window distinct_sets: %0d lookups accepted and %0d completions in %0d cycles", accepted, completions,
             window);
    $display("FIGURE lookup_rate_distinct_pct %0.1f", rate);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    if (accepted + completions < window)
      fail($sformatf("%0d lookups accepted and %0d completions in a window of %0d cycles", accepted, completions,
                     window));

    // The same-set interlock is expected to hold these windows below one
    // lookup a cycle. The rate goal judges them, so they do not fail the run.

    // two sets in turn, one per bank
    pair = 2 * urange(0, SETS / 2 - 3);
    reuse_setup(pair, 2);
    reuse_burst_high = 0;
    reuse_window("two_sets", 700, two_sets_rate);

    // eight hot lines in two sets, in bursts
    reuse_setup(pair + 2, 4);
    reuse_burst_low = 4;
    reuse_burst_high = 24;
    reuse_gap_low = 1;
    reuse_gap_high = 12;
    reuse_window("hot_lines", 1500, hot_lines_rate);

    lowest = rate;
    if (two_sets_rate < lowest)
      lowest = two_sets_rate;
    if (hot_lines_rate < lowest)
      lowest = hot_lines_rate;
    $display("FIGURE lookup_rate_pct %0.1f", lowest);
    finish_run();
  endtask

  // Empties sets base and base + 1, then installs lines_per_set new lines in
  // each, listed with the banks alternating
  task automatic reuse_setup(int base, int lines_per_set);
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WAYS; w++)
        if (model.dir[base + b][w].valid && !model.dir[base + b][w].bad)
          send(make_request(make_line(model.dir[base + b][w].tag, base + b), OP_CPU_WRITE, 0));
      drain();
    end
    reuse_lines.delete();
    for (int i = 0; i < lines_per_set; i++)
      for (int b = 0; b < 2; b++)
        reuse_lines.push_back(make_line(33'({$urandom, $urandom}), base + b));
    foreach (reuse_lines[i])
      lookup(reuse_lines[i], OP_GPU_READ, 4'(urange(0, 15)));
    drain();
    wait_edges(50);
  endtask

  // The rate is the lookups accepted per offered cycle, in percent. An
  // offered cycle is a clk edge with ha_req_valid high, so idle gaps between
  // bursts are left out. A request taken into the two-entry queue of the
  // ingress counts as accepted.
  task automatic reuse_window(string name, int cycles, output real rate);
    gen_idle = 0;
    reuse_k = 0;
    reuse_left = urange(reuse_burst_low, reuse_burst_high);
    offered_edges = 0;
    taken_edges = 0;
    measuring = 1;
    gen_mode = GEN_REUSE;
    wait_edges(cycles);
    gen_mode = GEN_OFF;
    measuring = 0;
    rate = 100.0 * real'(taken_edges) / real'(offered_edges);
    $display("window %s: %0d lookups accepted in %0d offered cycles", name, taken_edges, offered_edges);
    $display("FIGURE lookup_rate_%s_pct %0.1f", name, rate);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run: mixed random traffic
  // ---------------------------------------------------------------------------

  task automatic test_random();
    set_link(16, 1, 30, 1, 60);
    rsp_mode = backpressure ? 2 : 0;
    start_run();
    setup_hot_lines();
    run_random(9000, 1);
    if (!backpressure) begin
      rsp_mode = 1;
      run_random(3000, 1);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: release walks
  // ---------------------------------------------------------------------------

  task automatic test_release();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     base = make_line(tag, 0);
    line_t     line;
    line_t     wrap_base = line_t'(42'h3FF_FFFF_FFFD);
    request_c  request;
    int        waited;

    set_link(16, 1, 10, 2, 30);
    start_run();
    releases_back_to_back(make_line(tag + 33'd5, 200), make_line(tag + 33'd6, 300));

    // request stalls of a walk
    walk_request_stalls(tag + 33'd8);

    // region of 600 lines, about half present, some shared
    for (int i = 0; i < 600; i++)
      if (chance(50)) begin
        line = line_t'(base + line_t'(i));
        send(make_request(line, OP_GPU_READ, 4'(urange(0, 15))));
        if (chance(30))
          send(make_request(line, OP_GPU_WRITE, 4'(urange(0, 15))));
      end
    for (int i = 0; i < 6; i++)
      send(make_request(line_t'(wrap_base + line_t'(i)), OP_GPU_READ, 4'(urange(0, 15))));
    drain();

    // length 0, then one present line, then one absent line
    send_release(base, 0);
    wait_release_done();
    for (int i = 0; i < 600; i++)
      if (model.present(line_t'(base + line_t'(i)))) begin
        line = line_t'(base + line_t'(i));
        break;
      end
    send_release(line, 1);
    wait_release_done();
    send_release(make_line(tag + 33'd1, 7), 1);
    wait_release_done();

    // across the top of the address space
    send_release(line_t'(wrap_base - line_t'(2)), 10);
    wait_release_done();
    drain();

    // The walker adds the carry into bits 41:21 from a register, so walks
    // cross a 2^21-line boundary after each number of steps from 0 to 5.
    for (int offset = 0; offset < 6; offset++) begin
      line_t boundary = line_t'({21'($urandom), 21'd0});
      install(boundary, 16'h0101 << offset);
      install(line_t'(boundary + line_t'(1)), 16'h0010);
      install(line_t'(boundary - line_t'(1)), 16'h2000);
      send_release(line_t'(boundary - line_t'(offset + 1)), 22'(offset + 3));
      wait_release_done();
      drain();
    end

    // a walker lookup that parks behind a recall of its line
    for (int i = 100; i < 600; i++)
      if (model.present(line_t'(base + line_t'(i)))) begin
        line = line_t'(base + line_t'(i));
        break;
      end
    get_line(line).ack_hold = 1;
    send(make_request(line, OP_CPU_WRITE, 0));
    wait_snooped(line);
    send_release(line_t'(line - line_t'(1)), 4);
    wait_edges(300);
    if (rel_active == null)
      fail("release completed while a lookup of its range waited behind a recall");
    get_line(line).ack_hold = 0;
    wait_release_done();
    drain();

    // long walk under random traffic, with a second release queued behind it
    setup_hot_lines();
    gen_mode = GEN_RANDOM;
    wait_edges(500);
    gen_pause = 1;
    waited = 0;
    while (!release_ready(base, 600) && waited < 3000) begin
      wait_edges(1);
      waited++;
    end
    if (!release_ready(base, 600))
      fail("traffic did not settle before the long release");
    send_release(base, 600);
    send_release(line_t'(base + line_t'(600)), 3);
    wait_edges(2);
    gen_pause = 0;
    wait_release_done(60000);
    gen_mode = GEN_OFF;
    drain();

    // the range is now clear, so a second walk recalls nothing
    send_release(base, 600);
    wait_release_done();
    finish_run();
  endtask

  // Each release is offered while the walk ahead of it is still active, so
  // it enters in the first cycle that the walker is idle. The completion
  // ahead of it is granted at once, after acknowledgements, behind a stalled
  // response port, or when a full response buffer has drained.
  task automatic releases_back_to_back(line_t base, line_t filler_base);
    request_c fillers[$];

    rel_early = 1;

    // idle walker, lengths 0 and 1
    send_release(base, 0);
    send_release(base, 0);
    send_release(base, 1);
    send_release(line_t'(base + line_t'(1)), 0);
    send_release(line_t'(base + line_t'(2)), 1);
    wait_release_done();
    drain();

    // completions after acknowledgements, over lines of the walk ahead
    install(base, 16'h0300);
    install(line_t'(base + line_t'(2)), 16'h0041);
    install(line_t'(base + line_t'(3)), 16'h8000);
    send_release(base, 3);
    send_release(line_t'(base + line_t'(1)), 3);
    send_release(line_t'(base + line_t'(3)), 0);
    wait_release_done();
    drain();

    // completion held in the response buffer
    install(line_t'(base + line_t'(4)), 16'h0002);
    rsp_force = 0;
    send_release(line_t'(base + line_t'(4)), 1);
    send_release(line_t'(base + line_t'(5)), 0);
    wait_edges(200);
    rsp_force = -1;
    wait_release_done();
    drain();

    // completion waiting for a slot while the buffer is full
    rsp_force = 0;
    for (int i = 0; i < 20; i++) begin
      fillers.push_back(make_request(line_t'(filler_base + line_t'(i)), OP_GPU_READ, 4'(i)));
      send(fillers[i]);
    end
    wait_edges(60);
    send_release(line_t'(base + line_t'(6)), 0);
    send_release(line_t'(base + line_t'(6)), 2);
    wait_edges(60);
    rsp_force = -1;
    foreach (fillers[i])
      wait_done(fillers[i]);
    wait_release_done();
    drain();

    rel_early = 0;
  endtask

  // Walks of absent lines start on each bank, with no request offered and the
  // response port ready. The count runs over the edges after the release's
  // transfer up to the one that takes its RELEASE_DONE.
  task automatic walk_request_stalls(bit [32:0] tag);
    int       lengths[$] = '{1, 2, 3, 4, 7, 8, 40};
    int       set = 0;
    line_t    base;
    release_c rel;
    longint   low_from;
    int       low;

    drain();
    rsp_force = 1;
    foreach (lengths[i])
      for (int bank = 0; bank < 2; bank++) begin
        if (set % 2 != bank)
          set++;
        base = make_line(tag, set);
        set += lengths[i];

        send_release(base, 22'(lengths[i]));
        rel = rel_queue[$];
        while (!rel.accepted)
          wait_edges(1);
        low_from = ready_low_edges;
        wait_release_done();

        low = int'(ready_low_edges - low_from);
        if (low != lengths[i])
          fail($sformatf("release walk of length %0d from line %h held ha_req_ready low in %0d cycles, expected %0d",
                         lengths[i], base, low, lengths[i]));
      end
    rsp_force = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Run: SEC-DED through the INJECT register
  // ---------------------------------------------------------------------------

  task automatic test_ecc();
    int        single_bits[13] = '{0, 20, 32, 33, 34, 35, 36, 45, 51, 52, 56, 57, 63};
    int        double_a[4] = '{3, 33, 50, 0};
    int        double_b[4] = '{17, 40, 60, 63};
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     line;
    line_t     other;
    line_t     bad_lines[$];
    line_t     pair_lines[$];
    int        set;

    set_link(16, 1, 6, 2, 10);
    start_run();

    // single-bit errors in every field
    foreach (single_bits[i]) begin
      set = 20 + 3 * i;
      line = make_line(tag, set);
      other = make_line(tag + 33'd1, set);
      case (i % 3)
        0: begin
          set_inject(2'd1, 6'(single_bits[i]), 6'(urange(0, 63)));
          lookup(line, OP_GPU_READ, 4'(urange(0, 15)));
        end
        1: begin
          install(line, 16'h0204);
          set_inject(2'd1, 6'(single_bits[i]), 6'(urange(0, 63)));
          lookup(line, OP_GPU_EVICT, 4'd2);
        end
        default: begin
          install(line, 16'h0010);
          install(other, 16'h0001);
          set_inject(2'd1, 6'(single_bits[i]), 6'(urange(0, 63)));
          lookup(other, OP_CPU_WRITE, 0);
        end
      endcase
      set_inject((i % 2) ? 2'd3 : 2'd0, 6'(urange(0, 63)), 6'(urange(0, 63)));
      if (i % 4 == 3)
        lookup(make_line(tag + 33'd2, set), OP_GPU_READ, 4'd7);
      else
        lookup(line, OP_CPU_READ, 0);
      lookup(line, OP_CPU_READ, 0);
      lookup(line, OP_GPU_READ, 4'd11);
      if (i % 4 == 0)
        check_register_after_crossing(REG_CORRECTED, 16'(model.corrected_count), 16'hFFFF);
    end

    // double-bit errors
    foreach (double_a[i]) begin
      set = 100 + 5 * i;
      line = make_line(tag, set);
      install(make_line(tag + 33'd3, set), 16'h0100);
      set_inject(2'd2, 6'(double_a[i]), 6'(double_b[i]));
      lookup(line, OP_GPU_READ, 4'd5);
      set_inject(2'd0, 0, 0);
      bad_lines.push_back(line);
      lookup(line, (i % 2) ? 4'(urange(5, 15)) : OP_CPU_READ, 0);
      lookup(make_line(tag + 33'd4, set), OP_GPU_READ, 4'd1);
      lookup(line, OP_CPU_WRITE, 0);
      lookup(make_line(tag + 33'd3, set), OP_CPU_WRITE, 0);
      lookup(line, OP_GPU_EVICT, 4'd5);
      lookup(line, OP_GPU_READ, 4'd6);
      check_register_after_crossing(REG_UNCORR_LOG, model.uncorr_log, 16'hFFFF);
    end

    // Bit A and bit B one field bit apart, in both orders, so that a stuck
    // field bit would leave a single error
    for (int k = 0; k < 6; k++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit [5:0] bit_b = 6'($urandom);
        bit_b[k] = 1'(polarity);
        line = make_line(tag, 140 + 2 * k + polarity);
        set_inject(2'd2, bit_b ^ (6'd1 << k), bit_b);
        lookup(line, OP_GPU_READ, 4'(k));
        pair_lines.push_back(line);
      end
    set_inject(2'd0, 0, 0);
    foreach (pair_lines[i])
      lookup(pair_lines[i], OP_CPU_READ, 0);

    // a reserved opcode corrects and writes back like any lookup
    line = make_line(tag + 33'd5, 160);
    install(line, 16'h0003);
    set_inject(2'd1, 6'(urange(0, 63)), 6'(urange(0, 63)));
    lookup(line, OP_GPU_READ, 4'd2);
    set_inject(2'd0, 0, 0);
    lookup(line, 4'(urange(5, 15)), 4'(urange(0, 15)));
    lookup(line, OP_CPU_READ, 0);
    lookup(bad_lines[1], 4'(urange(5, 15)), 4'(urange(0, 15)));
    check_register_after_crossing(REG_CORRECTED, 16'(model.corrected_count), 16'hFFFF);

    // a walk over a set that cannot be read recalls nothing there
    install(line_t'(bad_lines[0] + line_t'(1)), 16'h8001);
    send_release(line_t'(bad_lines[0] - line_t'(1)), 3);
    wait_release_done();
    drain();
    check_status();

    // the main reset clears the log and counters and rewrites every word
    main_reset_pulse();
    wait_link_up();
    check_status();
    foreach (bad_lines[i]) begin
      lookup(bad_lines[i], OP_CPU_READ, 0);
      lookup(bad_lines[i], OP_GPU_READ, 4'd9);
      lookup(bad_lines[i], OP_CPU_READ, 0);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Tracker entry placement
  // ---------------------------------------------------------------------------

  // Entries are taken lowest first, so recalls held on count filler lines put
  // the next recall into entry count. Filler lines sit in sets 100 to 139.
  line_t     filler_lines[$];
  request_c  filler_writes[$];

  task automatic hold_fillers(int count);
    request_c request;
    if (filler_lines.size() == 0)
      for (int i = 0; i < ENTRIES; i++)
        filler_lines.push_back(make_line(33'({$urandom, $urandom}), 100 + i));
    filler_writes.delete();
    for (int i = 0; i < count; i++) begin
      get_line(filler_lines[i]).ack_hold = 1;
      send(make_request(filler_lines[i], OP_GPU_READ, 4'(i)));
    end
    for (int i = 0; i < count; i++) begin
      request = make_request(filler_lines[i], OP_CPU_WRITE, 0);
      filler_writes.push_back(request);
      send(request);
    end
  endtask

  task automatic release_fillers();
    foreach (filler_writes[i])
      get_line(filler_writes[i].line).ack_hold = 0;
    foreach (filler_writes[i])
      wait_done(filler_writes[i]);
    filler_writes.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Run: a full replay queue on every tracker entry
  // ---------------------------------------------------------------------------

  // 64 waiters with every opcode, some with all-ones fields
  task automatic park_waiters(line_t line, ref request_c waiters[$]);
    request_c  request;
    bit [15:0] requested = 0;
    bit [3:0]  op;
    bit [3:0]  slice;
    int        waited = 0;

    waiters.delete();
    for (int i = 0; i < 64; i++) begin
      op = pick_op(30, 10, 12, 15, 20, 13);
      slice = 4'(urange(0, 15));
      if (i == 5 || i == 40) begin
        op = 4'hF;
        slice = 4'hF;
      end
      if (i == 6 || i == 41) begin
        op = OP_GPU_READ;
        slice = 4'hF;
      end
      if (op == OP_GPU_EVICT) begin
        for (int tries = 0; tries < 16 && requested[slice]; tries++)
          slice = 4'(urange(0, 15));
        if (requested[slice])
          op = OP_CPU_READ;
      end
      if (op <= OP_GPU_WRITE)
        requested[slice] = 1;
      request = make_request(line, op, slice);
      request.replay_rule = REPLAY_YES;
      if (i == 5 || i == 6) begin
        request.txn = 14'h3FFF - 14'(i - 5);
        request.fixed_txn = 1;
      end
      waiters.push_back(request);
      send(request);
    end
    while (!waiters[63].accepted && waited < 2000) begin
      wait_edges(1);
      waited++;
    end
    if (!waiters[63].accepted)
      fail("64 waiting requests not accepted");
  endtask

  // With the queue full, exactly two requests to other lines enter the ingress
  task automatic check_replay_full(ref request_c followers[$]);
    request_c request;
    int       taken = 0;
    wait_edges(4);
    for (int i = 0; i < 4; i++) begin
      request = make_request(make_line(33'(i + 5), 300 + i), OP_GPU_READ, 4'(i));
      followers.push_back(request);
      send(request);
    end
    wait_edges(200);
    if (ha_req_ready)
      fail("ha_req_ready high with the replay queue full");
    foreach (followers[i]) begin
      if (followers[i].accepted)
        taken++;
      if (followers[i].accepted && followers[i].entry.done)
        fail("request answered while the replay queue was full");
    end
    if (taken != 2)
      fail($sformatf("%0d requests entered the ingress behind a full replay queue, expected 2", taken));
  endtask

  task automatic finish_waiters(line_t line, ref request_c waiters[$], ref request_c followers[$]);
    get_line(line).ack_hold = 0;
    foreach (waiters[i])
      wait_done(waiters[i]);
    foreach (followers[i])
      wait_done(followers[i]);
    drain();
    if (get_line(line).index_changes != 0)
      fail("recalls of one line with waiters used more than one tracker entry");
  endtask

  task automatic start_waiter_line(line_t line);
    line_c state = get_line(line);
    state.indexed = 0;
    state.index_changes = 0;
    state.ack_hold = 1;
  endtask

  task automatic test_replay_full();
    line_t     line = line_t'(42'h3FF_FFFF_FFFF);
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        set = 460;
    line_t     victim = make_line(tag, set);
    line_t     fresh = make_line(tag + 33'd8, set);
    request_c  waiters[$];
    request_c  followers[$];
    request_c  request;
    request_c  second;

    set_link(16, 1, 4, 2, 6);
    start_run();
    replay_turnover();

    // a write recall placed in each entry but the last
    for (int entry = 0; entry < ENTRIES - 1; entry++) begin
      install(line, 16'h8082);
      hold_fillers(entry);
      start_waiter_line(line);
      send(make_request(line, OP_CPU_WRITE, 0));
      wait_snooped(line);
      release_fillers();
      park_waiters(line, waiters);
      followers.delete();
      if (entry == 0 || entry == ENTRIES - 2)
        check_replay_full(followers);
      finish_waiters(line, waiters, followers);
    end

    // The last entry is taken only by a replayed lookup. With all but two
    // entries held, a miss evicts the victim and two reads of it park. The
    // first replays, evicts the fresh line and puts that recall into the last
    // entry, while the second keeps the victim's entry busy.
    install(victim, 16'h0001);
    for (int w = 1; w < WAYS; w++)
      install(make_line(tag + 33'(w), set), 16'h0006);
    hold_fillers(ENTRIES - 2);
    get_line(victim).ack_hold = 1;
    start_waiter_line(fresh);
    send(make_request(fresh, OP_GPU_READ, 4'd2));
    request = make_request(victim, OP_GPU_READ, 4'd3);
    request.replay_rule = REPLAY_YES;
    send(request);
    second = make_request(victim, OP_GPU_READ, 4'd4);
    second.replay_rule = REPLAY_YES;
    send(second);
    wait_snooped(victim);
    wait_edges(20);
    get_line(victim).ack_hold = 0;
    wait_done(request);
    wait_snooped(fresh);
    check_register_after_crossing(REG_STATE, 16'(ENTRIES), 16'h003F);
    park_waiters(fresh, waiters);
    release_fillers();
    wait_done(second);
    followers.delete();
    finish_waiters(fresh, waiters, followers);
    finish_run();
  endtask

  // The queue is filled behind recalls of eight lines in consecutive sets and
  // of a ninth line, whose further requests wait in the ingress. Once the eight
  // are acknowledged their waiters replay about once a cycle, and each slot
  // that a replay frees takes a held request, so parks and replays meet in one
  // cycle with the queue at its limit.
  task automatic replay_turnover();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     heads[8];
    line_t     tail = make_line(tag, 340);
    request_c  waiters[$];
    request_c  held[$];
    request_c  request;
    int        waited = 0;
    int        taken = 0;

    for (int k = 0; k < 8; k++) begin
      heads[k] = make_line(tag, 320 + k);
      install(heads[k], 16'h0001 << k);
    end
    install(tail, 16'h0100);
    for (int k = 0; k < 8; k++) begin
      get_line(heads[k]).ack_hold = 1;
      send(make_request(heads[k], OP_CPU_WRITE, 0));
    end
    get_line(tail).ack_hold = 1;
    send(make_request(tail, OP_CPU_WRITE, 0));
    foreach (heads[k])
      wait_snooped(heads[k]);
    wait_snooped(tail);

    // 48 waiters on the eight lines in turn, then 16 on the ninth
    for (int i = 0; i < 64; i++) begin
      request = make_request((i < 48) ? heads[i % 8] : tail, pick_op(35, 15, 0, 35, 0, 15), 4'(urange(0, 15)));
      request.replay_rule = REPLAY_YES;
      waiters.push_back(request);
      send(request);
    end
    for (int i = 0; i < 8; i++) begin
      request = make_request(tail, pick_op(35, 15, 0, 35, 0, 15), 4'(urange(0, 15)));
      request.replay_rule = REPLAY_YES;
      held.push_back(request);
      send(request);
    end
    while (!waiters[63].accepted && waited < 2000) begin
      wait_edges(1);
      waited++;
    end
    if (!waiters[63].accepted)
      fail("64 waiting requests not accepted");
    wait_edges(100);
    if (ha_req_ready)
      fail("ha_req_ready high with the replay queue full");
    foreach (held[i])
      if (held[i].accepted)
        taken++;
    if (taken != 2)
      fail($sformatf("%0d requests entered the ingress behind a full replay queue, expected 2", taken));

    foreach (heads[k])
      get_line(heads[k]).ack_hold = 0;
    for (int i = 0; i < 48; i++)
      wait_done(waiters[i]);
    foreach (held[i])
      if (!held[i].accepted)
        fail("request held behind a full replay queue not accepted after replays freed it");
    get_line(tail).ack_hold = 0;
    foreach (waiters[i])
      wait_done(waiters[i]);
    foreach (held[i])
      wait_done(held[i]);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run: every tracker entry with waiters
  // ---------------------------------------------------------------------------

  // Each of ENTRIES - 1 sets is filled so that way 0 holds the only line with one
  // sharer. An eviction recalls that line and a GPU_READ of it then waits, so
  // the ingress fills the tracker as far as its admission rule lets it. The
  // queue head then needs a new entry for an eviction of its own.
  task automatic test_tracker_full();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     victims[$];
    line_t     fresh[$];
    request_c  waiters[$];
    request_c  second_waiter;
    request_c  held;
    request_c  followers[$];
    request_c  request;
    int        set;

    set_link(1, 1, 4, 2, 6);
    start_run();
    unsnooped_entries();
    for (int i = 0; i < ENTRIES - 1; i++) begin
      set = 64 + 2 * i;
      victims.push_back(make_line(tag, set));
      fresh.push_back(make_line(tag + 33'd8, set));
      send(make_request(victims[i], OP_GPU_READ, 4'd0));
      for (int w = 1; w < WAYS; w++) begin
        send(make_request(make_line(tag + 33'(w), set), OP_GPU_READ, 4'd0));
        send(make_request(make_line(tag + 33'(w), set), OP_GPU_READ, 4'd1));
      end
    end
    drain();

    // ENTRIES - 2 eviction recalls held at the link, each with a waiter
    for (int i = 0; i < ENTRIES - 2; i++) begin
      get_line(victims[i]).ack_hold = 1;
      send(make_request(fresh[i], OP_GPU_READ, 4'd2));
      request = make_request(victims[i], OP_GPU_READ, 4'd3);
      request.replay_rule = REPLAY_YES;
      waiters.push_back(request);
      send(request);
    end
    second_waiter = make_request(victims[0], OP_GPU_READ, 4'd4);
    second_waiter.replay_rule = REPLAY_YES;
    send(second_waiter);
    get_line(victims[ENTRIES - 2]).ack_hold = 1;
    send(make_request(fresh[ENTRIES - 2], OP_GPU_READ, 4'd2));
    for (int i = 0; i < ENTRIES - 1; i++)
      wait_snooped(victims[i]);
    wait_edges(50);
    check_register_after_crossing(REG_STATE, 16'(ENTRIES - 1), 16'h003F);

    // with one entry to spare, a new waiter stays in the ingress
    held = make_request(victims[ENTRIES - 2], OP_GPU_READ, 4'd5);
    held.replay_rule = REPLAY_YES;
    send(held);
    for (int i = 0; i < 4; i++) begin
      request = make_request(make_line(tag + 33'd20, 200 + 2 * i), OP_CPU_READ, 0);
      followers.push_back(request);
      send(request);
    end
    wait_edges(300);
    if (ha_req_ready)
      fail("ha_req_ready high with one tracker entry to spare");
    foreach (followers[i])
      if (followers[i].accepted && followers[i].entry.done)
        fail("request passed a request held for a tracker entry");

    // the queue head replays, evicts and takes the last entry
    get_line(fresh[0]).ack_hold = 1;
    get_line(victims[0]).ack_hold = 0;
    wait_done(waiters[0]);
    wait_snooped(fresh[0]);
    check_register_after_crossing(REG_STATE, 16'(ENTRIES), 16'h003F);
    if (ha_req_ready)
      fail("ha_req_ready high with every tracker entry busy");

    // acknowledgements free the entries one at a time
    get_line(fresh[0]).ack_hold = 0;
    for (int i = 1; i < ENTRIES - 1; i++) begin
      wait_edges(urange(1, 40));
      get_line(victims[i]).ack_hold = 0;
    end
    wait_done(second_waiter);
    wait_done(held);
    foreach (followers[i])
      wait_done(followers[i]);
    drain();
    urgent_completions();
    finish_run();
  endtask

  // With one snoop credit after the reset, recalls fill all but one entry and
  // only the first of them is snooped. Acknowledgements to every other index
  // and slice are protocol errors, the busy entries included. Two more writes
  // then find no entry to spare.
  task automatic unsnooped_entries();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     lines[$];
    request_c  writes[$];
    request_c  request;
    bit [5:0]  first_index;
    bit [15:0] first_mask;
    int        waited = 0;

    for (int i = 0; i < ENTRIES + 1; i++) begin
      lines.push_back(make_line(tag, 300 + i));
      send(make_request(lines[i], OP_GPU_READ, 4'(i)));
      send(make_request(lines[i], OP_GPU_READ, 4'(i + 5)));
    end
    drain();
    // no credit comes back until the sweep ends
    foreach (lines[i])
      get_line(lines[i]).ack_hold = 1;
    credit_hold_until = cycle + 1000000;
    for (int i = 0; i < ENTRIES - 1; i++) begin
      request = make_request(lines[i], OP_CPU_WRITE, 0);
      writes.push_back(request);
      send(request);
      if (i == 0)
        wait_snooped(lines[0]);
    end
    first_index = get_line(lines[0]).last_index;
    first_mask = get_line(lines[0]).recalls[0].mask;
    while (!writes[ENTRIES - 2].accepted && waited < 2000) begin
      wait_edges(1);
      waited++;
    end
    wait_edges(50);
    check_register_after_crossing(REG_STATE, 16'h8000 | 16'(ENTRIES - 1), 16'hBF3F);

    // every index and slice that no snoop asked for
    for (int index = 0; index < 64; index++)
      for (int slice = 0; slice < SLICES; slice++)
        if (!(index == first_index && first_mask[slice]))
          queue_bad_ack(6'(index), 4'(slice));
    waited = 0;
    while (ack_queue.size() > popcount16(first_mask) && waited < 5000) begin
      wait_edges(1);
      waited++;
    end
    wait_edges(20);
    check_register_after_crossing(REG_PROTOCOL_ERRORS, 16'(protocol_errors_expected), 16'hFFFF);

    // no entry to spare
    for (int i = ENTRIES - 1; i < ENTRIES + 1; i++) begin
      request = make_request(lines[i], OP_CPU_WRITE, 0);
      writes.push_back(request);
      send(request);
    end
    wait_edges(200);

    // the link grows to one credit for each entry
    credit_hold_until = cycle;
    for (int i = 1; i < ENTRIES; i++)
      credit_due.push_back(cycle + longint'(i));
    foreach (lines[i])
      get_line(lines[i]).ack_hold = 0;
    foreach (writes[i])
      wait_done(writes[i]);
    drain();
  endtask

  // A read of a line whose recall is acknowledged but whose RECALL_DONE is
  // still held back by a stream of lookups goes ahead without parking, and the
  // RECALL_DONE must leave before its response. The last acknowledgement
  // arrives once the stream's responses fill every cycle. The recall is placed
  // in each entry that a new write can take.
  task automatic urgent_completions();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     line = make_line(tag, 228);
    request_c  write;
    request_c  stream[$];
    request_c  request;
    longint    start;

    for (int entry = 0; entry < ENTRIES - 1; entry++) begin
      install(line, 16'h0010 << (entry % 4));
      hold_fillers(entry);
      get_line(line).ack_hold = 1;
      write = make_request(line, OP_CPU_WRITE, 0);
      send(write);
      wait_snooped(line);
      release_fillers();
      settle(1);

      // lookups to other sets, one a cycle
      start = cycle + 10;
      stream.delete();
      for (int i = 0; i < 40; i++) begin
        if (i == 28) begin
          request = make_request(line, OP_CPU_READ, 0);
          request.replay_rule = REPLAY_NO;
        end else
          request = make_request(make_line(33'({$urandom, $urandom}), 200 + i), OP_CPU_READ, 0);
        request.not_before = start + longint'(i);
        stream.push_back(request);
        send(request);
      end
      foreach (ack_queue[i])
        if (ack_queue[i].recall != null) begin
          if (ack_queue[i].recall.line == line)
            ack_queue[i].due = start + 12;
        end
      get_line(line).ack_hold = 0;
      wait_done(write);
      foreach (stream[i])
        wait_done(stream[i]);
      drain();
    end
  endtask

  task automatic check_register_after_crossing(bit [7:0] address, bit [15:0] expected, bit [15:0] mask);
    wait_crossing();
    check_register(address, expected, mask);
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  task automatic reset_in_traffic(bit main, bit ring, int order);
    bit [5:0] old_index = 6'(urange(0, ENTRIES - 1));
    bit [3:0] old_slice = 4'(urange(0, 15));
    request_c first;

    gen_mode = GEN_RANDOM;
    wait_edges(urange(400, 1200));
    foreach (index_owner[i])
      if (index_owner[i] != null) begin
        old_index = 6'(i);
        for (int s = 0; s < SLICES; s++)
          if (index_owner[i].remaining[s])
            old_slice = 4'(s);
      end
    if (main)
      gen_mode = GEN_OFF;
    link_start_delay = (urange(0, 3) == 0) ? 3 : urange(4, 350);
    startup_credits = 3'($urandom);
    ring_hold = ring;
    case (order)
      0: fork
           if (main) main_reset_now();
           if (ring) ring_reset_now(1);
         join
      1: fork
           main_reset_now();
           begin
             #(real'(urange(1, 30)));
             ring_reset_now(1);
           end
         join
      default: fork
           ring_reset_now(1);
           begin
             #(real'(urange(1, 30)));
             main_reset_now();
           end
         join
    endcase

    // a late acknowledgement for an entry with no snoop since the reset is dropped
    if (main) begin
      if (req_cur == null)
        offer(make_request(hot_lines[urange(0, hot_lines.size() - 1)], OP_CPU_READ, 0));
      first = req_cur;
      wait_link_up(2000);
      if (first != null) begin
        if (!first.accepted)
          fail("request offered through the reset not taken");
        else if (first.entry.accept_cycle != init_cycle)
          fail("request offered through the reset not taken in the first ready cycle");
      end
      if (snoops_since_reset != 0)
        fail("snoop with no request since the reset");
      queue_bad_ack(old_index, old_slice);
      wait_edges(10);
      gen_mode = GEN_RANDOM;
    end
    if (ring) begin
      wait_ring_edges(8);
      check_register(REG_SCRATCH, 0);
      check_register(REG_INJECT, 0);
      check_register(REG_REVISION, revision_value(0));
      ring_hold = 0;
    end
    wait_edges(urange(200, 600));
    gen_mode = GEN_OFF;
    drain();
  endtask

  task automatic ring_traffic_process();
    ring_result_c result;
    while (ring_traffic && !failed) begin
      while (ring_hold)
        wait_ring_edges(1);
      case (urange(0, 5))
        0: ring_packet(REG_SCRATCH, 1, 16'($urandom), 0, 0, result);
        1: ring_packet(REG_SCRATCH, 0, 16'($urandom), 0, 0, result);
        2: ring_packet(8'(urange(0, 255)), 0, 16'($urandom), 0, 0, result);
        3: ring_packet(8'(urange(0, 255)), 1'(urange(0, 1)), 16'($urandom), 4'(urange(1, 15)), 0, result);
        4: ring_packet(8'(urange(0, 255)), 1'(urange(0, 1)), 16'($urandom), 4'(urange(0, 15)), 1, result);
        default: ring_packet(REG_ID, 0, 16'($urandom), 0, 0, result);
      endcase
      ring_wait(result);
      wait_ring_edges(urange(0, 3));
    end
  endtask

  // Writes INJECT and resets one domain at a given delay after the ring samples the data flit
  task automatic reset_during_transfer(bit main, real delay_ns);
    ring_result_c result;
    line_t line = make_line(33'({$urandom, $urandom}), urange(0, SETS - 1));
    bit [5:0] bit_a = 6'(urange(0, 63));

    // delay counted from the edge that drives the header; the data flit is
    // sampled two ring periods later
    ring_packet(REG_INJECT, 1, {2'b00, 6'd0, bit_a, 2'd1}, 0, 0, result);
    while (ring_tx.size() == 2)
      @(ring_edge_done);
    #(delay_ns + 0.013);
    if (main)
      main_reset_now();
    else
      ring_reset_now(0);
    if (main) begin
      wait_link_up(2000);
      ring_wait(result);
      wait_crossing();
      model.inject_mode = 2'd1;
      lookup(line, OP_GPU_READ, 4'd3);
      set_inject(2'd0, 0, 0);
      lookup(line, OP_CPU_READ, 0);
      if (model.corrected_count == 0)
        fail("INJECT written during a main reset had no effect after it");
    end else begin
      wait_crossing();
      check_register(REG_INJECT, 0);
      model.inject_mode = 2'd0;
      lookup(line, OP_GPU_READ, 4'd3);
      lookup(line, OP_CPU_READ, 0);
    end
  endtask

  task automatic test_reset_main();
    set_link(16, 1, 20, 1, 40);
    start_run();
    setup_hot_lines();

    // CONFIGURED kept through main resets
    ring_write(REG_SCRATCH, 16'($urandom));
    for (int i = 0; i < 3; i++) begin
      reset_in_traffic(1, 0, 0);
      check_register(REG_REVISION, revision_value(1));
    end
    // from before the data flit is sampled (20 ns) to after the crossing ends
    for (int i = 0; i < 22; i++)
      reset_during_transfer(1, 12.0 + 2.0 * period_ns * real'(i));
    main_phase_sweep();
    check_register(REG_REVISION, revision_value(1));
    run_random(1500, 0);
    finish_run();
  endtask

  task automatic test_reset_ring();
    set_link(16, 1, 20, 1, 40);
    start_run();
    setup_hot_lines();
    ring_traffic = 1;
    fork
      ring_traffic_process();
    join_none
    for (int i = 0; i < 4; i++)
      reset_in_traffic(0, 1, 0);
    ring_traffic = 0;
    wait_ring_edges(10);
    // one step per clock cycle across the ring-to-main transfer of INJECT
    for (int i = 0; i < 44; i++)
      reset_during_transfer(0, 12.0 + period_ns * real'(i));
    ring_phase_sweep();
    finish_run();
  endtask

  task automatic test_reset_both();
    set_link(16, 1, 20, 1, 40);
    start_run();
    setup_hot_lines();
    ring_traffic = 1;
    fork
      ring_traffic_process();
    join_none
    for (int i = 0; i < 5; i++)
      reset_in_traffic(1, 1, i % 3);
    ring_traffic = 0;
    wait_ring_edges(10);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset release phase
  // ---------------------------------------------------------------------------

  // Release edge at R for a release before the window of R, at R + 1 for one
  // after it, and either inside it. Returns the earliest and the latest.
  function automatic void release_edges(real offset_ns, real window_from, real window_to,
                                        output int earliest, output int latest);
    earliest = (offset_ns > window_to) ? 1 : 0;
    latest = (offset_ns < window_from) ? 0 : 1;
  endfunction

  // A ring reset of four periods released offset_ns from the rising edge R of
  // ring_clk, then a read of ID whose header is sampled header_edge edges
  // after R. The read is handled when its header comes two edges or more
  // after the release edge, and lost otherwise.
  task automatic ring_phase_case(real offset_ns, int header_edge, ref int taken_count);
    localparam int LAST = 12;
    bit        seen_valid[LAST + 1];
    bit [15:0] seen_data[LAST + 1];
    bit [15:0] header = {1'b0, 1'b0, 4'd0, 2'b00, REG_ID};
    int        earliest;
    int        latest;
    bit        taken;
    bit        lost = 1;

    // Once edge A is handled, script entry j is sampled at A + 2 + j and R is
    // A + 5. The idle edges before let every pending check finish.
    wait_ring_edges(3);
    ring_manual = 1;
    ring_script.delete();
    for (int j = 0; j < LAST; j++)
      ring_script.push_back({1'b0, 16'($urandom)});
    ring_script[3 + header_edge] = {1'b1, header};
    ring_script[4 + header_edge] = {1'b1, 16'($urandom)};

    fork
      begin
        #(ring_period + offset_ns);
        ring_rst_n = 1'b0;
        ring_reset_asserted();
        #(4.0 * ring_period);
        ring_rst_n = 1'b1;
        ring_epoch++;
        ring_in_reset = 0;
      end
      // outputs after edge A + n, for the flit sampled at A + n
      for (int n = 1; n <= LAST; n++) begin
        @(ring_edge_done);
        #1.0;
        seen_valid[n] = ring_out_valid;
        seen_data[n] = ring_out_data;
      end
    join
    ring_manual = 0;

    for (int n = 1; n <= LAST; n++)
      if (seen_valid[n] && n != 5 + header_edge && n != 6 + header_edge)
        fail($sformatf("ring release %.3f ns: ring_out_valid at edge %0d from R with no flit to forward",
                       offset_ns, n - 5));
    taken = seen_valid[5 + header_edge] && seen_valid[6 + header_edge];
    lost = !seen_valid[5 + header_edge] && !seen_valid[6 + header_edge];
    if (!taken && !lost)
      fail($sformatf("ring release %.3f ns: half of the packet at R+%0d handled", offset_ns, header_edge));
    if (taken && (seen_data[5 + header_edge] != (header | 16'h8000) || seen_data[6 + header_edge] != ID_VALUE))
      fail($sformatf("ring release %.3f ns: response %h %h to the read of ID at R+%0d", offset_ns,
                     seen_data[5 + header_edge], seen_data[6 + header_edge], header_edge));

    release_edges(offset_ns, RING_WINDOW_FROM, RING_WINDOW_TO, earliest, latest);
    if (taken && header_edge < earliest + 2)
      fail($sformatf("ring release %.3f ns: header at R+%0d handled, release edge R+%0d to R+%0d",
                     offset_ns, header_edge, earliest, latest));
    if (lost && header_edge >= latest + 2)
      fail($sformatf("ring release %.3f ns: header at R+%0d lost, release edge R+%0d to R+%0d",
                     offset_ns, header_edge, earliest, latest));
    if (taken)
      taken_count++;
    $display("PHASE ring release %.3f ns, header at R+%0d: %s", offset_ns, header_edge,
             taken ? "handled" : "lost");
  endtask

  // A main reset of four periods released offset_ns from the rising edge R of
  // clk, with link_snp_credit pulses sampled at R + 1, R + 2 and R + 3. The
  // pulses from the second edge after the release edge on are counted, so
  // STATE shows two credits for a release edge at R and one for R + 1.
  task automatic main_phase_case(real offset_ns, ref int early_count);
    realtime  period;
    longint   edge_a;
    bit [15:0] state_value;
    int        earliest;
    int        latest;
    int        credits;

    release_edges(offset_ns, MAIN_WINDOW_FROM, MAIN_WINDOW_TO, earliest, latest);
    link_start_delay = 1000000;
    startup_credits = 0;
    @(edge_done);
    edge_a = cycle;
    period = clk_period_seen;
    #(period + offset_ns);
    rst_n = 1'b0;
    main_reset_asserted();
    phase_credit_cycles = '{edge_a + 5, edge_a + 6, edge_a + 7};
    phase_credits_on = 1;
    #(4.0 * period);
    rst_n = 1'b1;
    // The model counts from the earliest release edge, so that no
    // acknowledgement credit is taken as early.
    rst_rise_cycle = edge_a + 4 + longint'(earliest);

    while (!init_done)
      wait_edges(1);
    wait_crossing();
    ring_read(REG_STATE, state_value);
    phase_credits_on = 0;
    phase_credit_cycles.delete();
    credits = int'(state_value[13:8]);
    if (credits != 2 - latest && credits != 2 - earliest)
      fail($sformatf("main release %.3f ns: %0d snoop credits counted, release edge R+%0d to R+%0d",
                     offset_ns, credits, earliest, latest));
    if (credits == 2)
      early_count++;
    snp_credits = credits;
    $display("PHASE main release %.3f ns: %0d snoop credits, release edge R+%0d", offset_ns, credits,
             2 - credits);
  endtask

  // Releases across one period of each clock, nine of them within 50 ps of
  // the edge and one in the time step of the edge
  task automatic ring_phase_sweep();
    real ring_offsets[20] = '{-5.0, -3.0, -1.0, -0.3, -0.15, -0.1, -0.05, -0.03, -0.01, -0.001, 0.0,
                              0.001, 0.01, 0.03, 0.05, 0.1, 0.3, 1.0, 3.0, 4.999};
    int  taken = 0;
    foreach (ring_offsets[i])
      for (int header_edge = 0; header_edge < 4; header_edge++)
        ring_phase_case(ring_offsets[i], header_edge, taken);
    $display("PHASE ring: %0d of 80 reads handled", taken);
  endtask

  task automatic main_phase_sweep();
    real main_offsets[18] = '{-0.5, -0.3, -0.1, -0.05, -0.03, -0.01, -0.001, 0.0, 0.001, 0.01, 0.03,
                              0.05, 0.1, 0.2, 0.35, 0.36, 0.45, 0.55};
    int  early = 0;
    foreach (main_offsets[i])
      main_phase_case(main_offsets[i], early);
    $display("PHASE main: %0d of 18 releases taken at R", early);
    link_start_delay = 3;
    wait_link_up();
  endtask

  // ---------------------------------------------------------------------------
  // Run: directed cases
  // ---------------------------------------------------------------------------

  task automatic directed_ring();
    bit [15:0] value = 16'($urandom) | 16'h0001;
    ring_result_c result;
    check_register(REG_ID, ID_VALUE);
    ring_write(REG_ID, ~ID_VALUE);
    check_register(REG_ID, ID_VALUE);
    ring_write(REG_CORRECTED, 16'hFFFF);
    check_register(REG_CORRECTED, 0);
    ring_write(REG_REVISION, 16'hFFFF);
    check_register(REG_REVISION, revision_value(0));
    check_register(8'h80, 0);
    check_register(8'hFF, 0);
    ring_write(REG_INJECT, 16'h3FFF & 16'($urandom) & 16'hFFFC);
    check_register(REG_INJECT, shadow_inject);
    ring_write(REG_INJECT, 0);

    // CONFIGURED set by SCRATCH writes alone, zero included
    check_register(REG_REVISION, revision_value(0));
    ring_write(REG_SCRATCH, value);
    check_register(REG_SCRATCH, value);
    check_register(REG_REVISION, revision_value(1));
    ring_write(REG_REVISION, 16'hFFFF);
    check_register(REG_REVISION, revision_value(1));
    ring_reset_pulse();
    check_register(REG_SCRATCH, 0);
    check_register(REG_REVISION, revision_value(0));
    ring_write(REG_SCRATCH, 0);
    check_register(REG_REVISION, revision_value(1));
    ring_write(REG_SCRATCH, value);

    // forwarding, responses and back-to-back packets
    for (int hops = 1; hops < 16; hops++)
      ring_packet(8'(urange(0, 255)), 1'(hops % 2), 16'($urandom), 4'(hops), 0, result);
    ring_packet(REG_SCRATCH, 1, ~value, 4'd3, 0, result);
    ring_packet(REG_SCRATCH, 1, ~value, 4'd0, 1, result);
    ring_packet(REG_ID, 0, 16'($urandom), 4'd0, 1, result);
    ring_wait(result);
    check_register(REG_SCRATCH, value);
    check_register(REG_STATE, 16'h8000, 16'h8000);
  endtask

  task automatic directed_opcodes();
    line_t line = make_line(33'({$urandom, $urandom}), 3);
    lookup(line, OP_CPU_READ, 4'd6);
    lookup(line, OP_GPU_EVICT, 4'd3);
    lookup(line, OP_CPU_WRITE, 4'd9);
    lookup(line, OP_GPU_READ, 4'd5);
    lookup(line, OP_GPU_WRITE, 4'd9);
    lookup(line, OP_GPU_READ, 4'd5);
    lookup(line, OP_CPU_READ, 4'd1);
    lookup(line, OP_GPU_EVICT, 4'd2);
    lookup(line, OP_GPU_EVICT, 4'd5);
    lookup(line, OP_CPU_WRITE, 4'd7);
    lookup(line, OP_CPU_READ, 0);
    lookup(line, OP_GPU_WRITE, 4'd15);
    lookup(line, OP_GPU_EVICT, 4'd15);
    lookup(line, OP_CPU_READ, 0);
    lookup(line, OP_GPU_READ, 4'd0);
    for (int op = 5; op < 16; op++)
      lookup(line, 4'(op), 4'(urange(0, 15)));
    lookup(line, OP_CPU_READ, 0);
    lookup(line, OP_CPU_WRITE, 0);
  endtask

  // Victim choice: lowest invalid way, else fewest sharers, lowest way among equals
  task automatic directed_victims();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        counts[8] = '{3, 2, 2, 1, 1, 2, 3, 4};
    int        set = 201;
    for (int w = 0; w < WAYS; w++)
      for (int s = 0; s < counts[w]; s++)
        send(make_request(make_line(tag + 33'(w), set), OP_GPU_READ, 4'(s + w)));
    drain();
    lookup(make_line(tag + 33'd8, set), OP_GPU_READ, 4'd9);
    lookup(make_line(tag + 33'd9, set), OP_GPU_READ, 4'd9);
    lookup(make_line(tag + 33'd1, set), OP_GPU_EVICT, 4'd1);
    lookup(make_line(tag + 33'd1, set), OP_GPU_EVICT, 4'd2);
    lookup(make_line(tag + 33'd10, set), OP_GPU_READ, 4'd3);
    lookup(make_line(tag + 33'd2, set), OP_CPU_WRITE, 0);
    lookup(make_line(tag + 33'd11, set), OP_GPU_WRITE, 4'd4);
    lookup(make_line(tag + 33'd12, set), OP_GPU_READ, 4'd4);
    lookup(make_line(tag + 33'd13, set), OP_GPU_READ, 4'd4);
    for (int i = 14; i < 24; i++)
      send(make_request(make_line(tag + 33'(i), set), (i % 3 == 0) ? OP_CPU_READ : OP_GPU_READ, 4'(i)));
    drain();
  endtask

  // The victim way's sharers in the snoop mask: each way in turn is the only
  // way with eight sharers against nine, once with each half of the slices
  task automatic directed_victim_masks();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        set = 450;
    bit [15:0] halves[8] = '{16'h00FF, 16'hFF00, 16'h0F0F, 16'hF0F0, 16'h3333, 16'hCCCC, 16'h5555, 16'hAAAA};
    line_t     lines[WAYS];
    int        extra[WAYS];
    line_t     incoming;
    bit [15:0] mask;
    int        first;

    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(tag + 33'(w), set);
      for (int s = 0; s < SLICES; s++)
        if (!halves[w][s])
          extra[w] = s;
      for (int s = 0; s < SLICES; s++)
        if (halves[w][s] || s == extra[w])
          send(make_request(lines[w], OP_GPU_READ, 4'(s)));
    end

    for (int t = 0; t < WAYS; t++) begin
      send(make_request(lines[t], OP_GPU_EVICT, 4'(extra[t])));
      for (int round = 0; round < 2; round++) begin
        mask = round ? halves[t] : ~halves[t];
        incoming = make_line(tag + 33'(8 + 2 * t + round), set);
        for (int s = 0; s < SLICES; s++)
          if (mask[s])
            send(make_request(incoming, OP_GPU_READ, 4'(s)));
      end
      lines[t] = incoming;
      for (int s = 0; s < SLICES; s++)
        if (!halves[t][s])
          extra[t] = s;
      send(make_request(lines[t], OP_GPU_READ, 4'(extra[t])));
    end
    drain();
  endtask

  // A way with all 16 sharers is never the victim while another has fewer
  task automatic directed_full_counts();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        set = 451;
    line_t     lines[WAYS];
    line_t     incoming;

    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(tag + 33'(w), set);
      send(make_request(lines[w], OP_GPU_READ, 4'd0));
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 1; s < SLICES; s++)
        send(make_request(lines[w], OP_GPU_READ, 4'(s)));
      incoming = make_line(tag + 33'(8 + w), set);
      send(make_request(incoming, OP_GPU_READ, 4'd0));
      lines[(w + 1) % WAYS] = incoming;
    end
    drain();
  endtask

  // Same set back to back from the ingress, same and different lines
  task automatic directed_same_set();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        set = 330;
    request_c  request;
    for (int i = 0; i < 48; i++) begin
      request = make_request(make_line(tag + 33'(urange(0, 10)), set), pick_op(40, 10, 15, 15, 12, 8),
                             4'(urange(0, 7)));
      request.gated = 1;
      send(request);
    end
    drain();
  endtask

  // R1: re-install, then eviction, of a line whose draining entry keeps a waiter
  task automatic directed_r1();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        set = 410;
    line_t     line = make_line(tag, set);
    line_t     other = make_line(tag, 411);
    line_t     incoming = make_line(tag + 33'd8, set);
    request_c  first;
    request_c  blocker;
    request_c  second;
    request_c  evicting;
    bit [5:0]  index;

    install(line, 16'h0002);
    for (int w = 1; w < WAYS; w++)
      install(make_line(tag + 33'(w), set), 16'h0005);
    install(other, 16'h0004);

    get_line(other).ack_hold = 1;
    send(make_request(other, OP_CPU_WRITE, 0));
    wait_snooped(other);
    get_line(line).ack_hold = 1;
    send(make_request(line, OP_CPU_WRITE, 0));
    wait_snooped(line);
    index = get_line(line).last_index;

    first = make_request(line, OP_GPU_READ, 4'd3);
    first.replay_rule = REPLAY_YES;
    blocker = make_request(other, OP_GPU_READ, 4'd4);
    blocker.replay_rule = REPLAY_YES;
    second = make_request(line, OP_GPU_READ, 4'd5);
    second.replay_rule = REPLAY_YES;
    second.defer = 1;
    send(first);
    send(blocker);
    send_wait(second);
    wait_edges(30);

    get_line(line).ack_hold = 0;
    wait_done(first);
    wait_edges(20);
    get_line(line).ack_hold = 1;
    evicting = make_request(incoming, OP_GPU_READ, 4'd6);
    send(evicting);
    wait_done(evicting);
    wait_snooped(line);
    if (get_line(line).last_index != index)
      fail("eviction of a line with a draining entry took a second tracker entry");
    get_line(line).ack_hold = 0;
    wait_edges(60);
    if (second.entry.done)
      fail("waiter replayed ahead of the queue head");
    decide_deferred(second);
    get_line(other).ack_hold = 0;
    wait_done(blocker);
    wait_done(second);
    drain();
  endtask

  // R5: last acknowledgement and a new waiter in the same cycle, in both orders
  task automatic directed_r5();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     line;
    request_c  request;
    longint    start;

    for (int offset = -4; offset <= 6; offset++) begin
      line = make_line(tag, 40 + 2 * (offset + 4));
      install(line, 16'h0012);
      get_line(line).ack_hold = 1;
      send(make_request(line, OP_CPU_WRITE, 0));
      wait_snooped(line);
      wait_edges(4);
      start = cycle;
      foreach (ack_queue[i])
        if (ack_queue[i].recall != null) begin
          if (ack_queue[i].recall.line == line)
            ack_queue[i].due = (ack_queue[i].slice == 4'd1) ? start : start + 10 + longint'(offset);
        end
      get_line(line).ack_hold = 0;
      request = make_request(line, OP_GPU_READ, 4'(offset + 4));
      request.not_before = start + 9;
      send(request);
      wait_done(request);
      drain();
    end

    // a replayed recall and an eviction elsewhere compete for entries
    line = make_line(tag + 33'd1, 120);
    install(line, 16'h0100);
    for (int w = 0; w < WAYS; w++)
      install(make_line(tag + 33'(w + 2), 122), 16'h0001 << w);
    get_line(line).ack_hold = 1;
    send(make_request(line, OP_CPU_WRITE, 0));
    wait_snooped(line);
    send(make_request(line, OP_GPU_READ, 4'd1));
    send(make_request(line, OP_CPU_WRITE, 0));
    send(make_request(line, OP_GPU_READ, 4'd2));
    wait_edges(20);
    get_line(line).ack_hold = 0;
    for (int i = 0; i < 3; i++)
      send(make_request(make_line(tag + 33'(i + 20), 122), OP_GPU_READ, 4'(i)));
    drain();
  endtask

  // S1: a snoop never overtakes a held response that granted the line
  task automatic directed_c1();
    line_t    line = make_line(33'({$urandom, $urandom}), 77);
    request_c grant;
    request_c write;
    install(line, 16'h0004);
    rsp_force = 0;
    grant = make_request(line, OP_GPU_READ, 4'd6);
    send(grant);
    wait_edges(20);
    write = make_request(line, OP_CPU_WRITE, 0);
    send(write);
    wait_edges(300);
    if (get_line(line).recalls.size() == 0 || get_line(line).recalls[0].snooped)
      fail("snoop sent before the response that granted the line was accepted");
    rsp_force = -1;
    wait_done(grant);
    wait_done(write);
    drain();
  endtask

  // S2: reads of one bank at edges 0, 1 and 5 put two writes on consecutive edges
  task automatic directed_c2();
    int        patterns[6][5] = '{'{0, 1, 5, -1, -1}, '{0, 1, 4, -1, -1}, '{0, 1, 2, 3, 7},
                                  '{0, 2, 3, 7, 8}, '{0, 1, 5, 6, 10}, '{0, 3, 4, 8, 9}};
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     written[$];
    longint    start;
    int        set = 0;
    request_c  request;

    foreach (patterns[p]) begin
      drain();
      wait_edges(10);
      start = cycle + 2;
      for (int i = 0; i < 5; i++)
        if (patterns[p][i] >= 0) begin
          request = make_request(make_line(tag, set), OP_GPU_READ, 4'(i));
          request.not_before = start + longint'(patterns[p][i]);
          written.push_back(request.line);
          send(request);
          set += 2;
        end
      drain();
    end

    // random same-bank traffic with gaps
    for (int i = 0; i < 120; i++) begin
      request = make_request(make_line(tag + 33'd1, 2 * urange(0, 255)), pick_op(50, 10, 10, 20, 5, 5),
                             4'(urange(0, 15)));
      request.gated = 1;
      send_wait(request);
      wait_edges(urange(0, 3));
    end
    drain();
    foreach (written[i])
      send(make_request(written[i], OP_CPU_READ, 0));
    drain();
  endtask

  // Leaves the line in the directory with one sharer
  task automatic keep_only_sharer(line_t line, bit [3:0] slice);
    bit [15:0] others = model.sharers_of(line);
    if (!others[slice])
      lookup(line, OP_GPU_READ, slice);
    others = model.sharers_of(line) & ~(16'(1) << slice);
    for (int s = 0; s < SLICES; s++)
      if (others[s])
        lookup(line, OP_GPU_EVICT, 4'(s));
  endtask

  // Place of a tracker index in the RECALL_DONE turn that starts after last
  function automatic int turn_place(bit [5:0] index, bit [5:0] last);
    return (index > last) ? int'(index) - int'(last) : int'(index) - int'(last) + ENTRIES;
  endfunction

  // Writes to two lines and to a third line are snooped, and the third line's
  // RECALL_DONE, taken alone, sets the turn. X is the line of the two whose
  // RECALL_DONE comes second in that turn and Y the other. 15 reads fill the
  // response buffer behind a low ha_rsp_ready, and the acknowledgements of X
  // and then Y leave both RECALL_DONEs owed. A request to X is taken at the one
  // edge that frees a slot, which Y's RECALL_DONE takes in turn, after which
  // the port stays low for gap more edges. The request must not park, and X's
  // RECALL_DONE must leave ahead of its response.
  task automatic owed_recall_done_case(bit [3:0] op, int gap, int first);
    line_t     pair[2] = '{line_t'(42'h04b6a70bcae), line_t'(42'h0e0625982ad)};
    bit [3:0]  pair_slices[2] = '{4'd1, 4'd5};
    line_t     turn_line = line_t'(42'h1c3d5e7f0ac);
    request_c  writes[2];
    request_c  write_turn;
    bit [5:0]  indexes[2];
    bit [5:0]  index_turn;
    int        later;
    line_t     x;
    line_t     y;
    request_c  write_x;
    request_c  write_y;
    request_c  second;
    request_c  fillers[$];
    request_c  request;
    longint    take_cycle;
    int        responses_before;
    int        waited;

    drain();
    foreach (pair[i])
      keep_only_sharer(pair[i], pair_slices[i]);
    keep_only_sharer(turn_line, 4'd3);

    // recalls of the pair, in the given order, and of the third line
    foreach (pair[i]) begin
      get_line(pair[i]).ack_hold = 1;
      writes[i] = make_request(pair[i], OP_CPU_WRITE, 0);
    end
    get_line(turn_line).ack_hold = 1;
    write_turn = make_request(turn_line, OP_CPU_WRITE, 0);
    send(writes[first]);
    send(writes[1 - first]);
    send(write_turn);
    foreach (pair[i]) begin
      wait_snooped(pair[i]);
      indexes[i] = get_line(pair[i]).recalls[0].index;
    end
    wait_snooped(turn_line);
    index_turn = get_line(turn_line).recalls[0].index;

    // turn set by a lone RECALL_DONE
    get_line(turn_line).ack_hold = 0;
    wait_done(write_turn);
    later = (turn_place(indexes[0], index_turn) < turn_place(indexes[1], index_turn)) ? 1 : 0;
    x = pair[later];
    write_x = writes[later];
    y = pair[1 - later];
    write_y = writes[1 - later];

    // response buffer filled
    rsp_force = 0;
    for (int i = 0; i < 15; i++) begin
      request = make_request(make_line(33'({$urandom, $urandom}), 175 + i), OP_CPU_READ, 0);
      fillers.push_back(request);
      send(request);
    end
    waited = 0;
    while (!fillers[14].accepted && waited < 200) begin
      wait_edges(1);
      waited++;
    end
    wait_edges(20);
    if (!fillers[14].accepted)
      fail("owed RECALL_DONE case: reads not accepted behind a low ha_rsp_ready");

    // X acknowledged, then Y
    get_line(x).ack_hold = 0;
    wait_acknowledged(x);
    get_line(y).ack_hold = 0;
    wait_acknowledged(y);

    // One transfer and the request at the same edge, two edges after Y's
    // acknowledgement. A RECALL_DONE that waits longer can take the slot that
    // the reads leave free, and only one would then be owed when a slot frees.
    second = make_request(x, op, 4'(urange(0, 15)));
    second.replay_rule = REPLAY_NO;
    take_cycle = cycle + 2;
    second.not_before = take_cycle - 1;
    send(second);
    rsp_force = 1;
    wait_edges(1);
    responses_before = responses;
    rsp_force = (gap == 0) ? -1 : 0;
    wait_edges(1);
    if (!second.accepted || second.entry.accept_cycle != take_cycle || responses - responses_before != 1)
      fail("owed RECALL_DONE case: request and single transfer not at one edge");
    if (gap > 1)
      wait_edges(gap - 1);
    rsp_force = -1;

    wait_done(second);
    wait_done(write_x);
    wait_done(write_y);
    foreach (fillers[i])
      wait_done(fillers[i]);

    // both owed when the slot freed, so Y's goes first
    if (write_x.entry.answer_cycle < write_y.entry.answer_cycle)
      fail($sformatf(
        "owed RECALL_DONE case: RECALL_DONE of line %h (index %0d) ahead of line %h (index %0d), turn after %0d",
        x, indexes[later], y, indexes[1 - later], index_turn));
  endtask

  // every opcode and gap, with the two writes sent in both orders
  task automatic directed_owed_recall_done();
    bit [3:0] ops[3] = '{OP_CPU_READ, OP_GPU_READ, OP_CPU_WRITE};
    int       gaps[4] = '{0, 1, 2, 5};
    foreach (ops[o])
      foreach (gaps[g])
        for (int first = 0; first < 2; first++)
          owed_recall_done_case(ops[o], gaps[g], first);
    drain();
  endtask

  // Lookups to rising sets, one offered at every edge, carry a CPU_WRITE of a
  // line with several sharers, or run beside a release of that line alone. The
  // acknowledgements return well inside the stream, and the completion must
  // leave within the bound while lookups are still offered. With a release
  // the walker's own lookup takes a cycle of the request port and breaks the
  // bank alternation, so stalls are checked only from its snoop on.
  task automatic directed_completion_in_stream(bit by_release);
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        first_set = urange(0, SETS - 1);
    int        count = 480;
    int        write_at = 40;
    int        ack_at = urange(150, 165);
    line_t     shared = make_line(tag + 33'd1, (first_set + (by_release ? 496 : write_at)) % SETS);
    request_c  stream[$];
    request_c  request;
    release_c  rel;
    recall_c   recall;
    longint    last_ack;
    int        checks_before;
    int        walk_stalls = 0;
    int        waited = 0;
    string     name;

    drain();
    install(shared, 16'($urandom) | 16'h0081);
    drain();
    wait_edges(20);

    // the stream, with the write in its place when there is no release
    get_line(shared).ack_hold = 1;
    latency_all = 1;
    checks_before = latency_checks;
    stream_stalls = 0;
    stream_due.delete();
    stream_on = 1;
    stream_check = !by_release;
    for (int i = 0; i < count; i++) begin
      if (!by_release && i == write_at)
        request = make_request(shared, OP_CPU_WRITE, 0);
      else
        request = make_request(make_line(tag, (first_set + i) % SETS), OP_CPU_READ, 0);
      stream.push_back(request);
      send(request);
    end
    if (by_release) begin
      while (!stream[write_at].accepted)
        wait_edges(1);
      send_release(shared, 1);
      rel = rel_queue[rel_queue.size() - 1];
    end
    wait_snooped(shared);
    recall = get_line(shared).recalls[0];
    if (by_release) begin
      walk_stalls = stream_stalls;
      stream_stalls = 0;
      stream_check = 1;
    end

    // acknowledgements in the middle of the stream
    while (!stream[ack_at].accepted)
      wait_edges(1);
    get_line(shared).ack_hold = 0;
    while (!recall.acks_sent) begin
      wait_edges(1);
      if (++waited > 200)
        fail($sformatf("recall of line %h not acknowledged in the lookup stream", shared));
    end
    last_ack = recall.last_ack_cycle;
    name = by_release ? "RELEASE_DONE" : $sformatf("RECALL_DONE of txn %h", stream[write_at].txn);
    while (by_release ? !rel.done : !stream[write_at].entry.done) begin
      if (cycle >= last_ack + longint'(COMPLETION_BOUND))
        fail($sformatf(
          "%s for line %h late by 1 cycle or more, unsent %0d cycles after the last acknowledgement at cycle %0d",
          name, shared, COMPLETION_BOUND, last_ack));
      wait_edges(1);
    end
    if (stream[count - 1].accepted)
      fail($sformatf("%s for line %h sent after the lookup stream ended", name, shared));
    $display("%s in a lookup stream: sent %0d cycles after the last acknowledgement", name,
             (by_release ? last_completion_cycle : stream[write_at].entry.answer_cycle) - last_ack);

    wait_done(stream[count - 1]);
    stream_on = 0;
    stream_check = 0;
    latency_all = 0;
    foreach (stream[i])
      wait_done(stream[i]);
    $display("lookup stream: %0d stalls with the walk, %0d after, %0d latency checks", walk_stalls, stream_stalls,
             latency_checks - checks_before);
    if (latency_checks - checks_before < count / 2)
      fail($sformatf("only %0d lookups of the stream checked for latency", latency_checks - checks_before));
    drain();
  endtask

  // Two CPU_WRITEs and a release of one line each recall a single sharer,
  // and the acknowledgements are held until a stream of lookups to rising sets
  // runs, one offered at every edge. Each write is then acknowledged at its
  // offset in cycles from the release. While RECALL_DONEs wait with it, the
  // RELEASE_DONE must follow the first RECALL_DONE sent after it became due.
  //
  // A completion counts as sent at its transfer on ha_rsp. It was chosen at
  // least one edge and at most TURN_SLACK + 1 edges before, and it is due up to
  // one edge after its last acknowledgement. A RECALL_DONE that leaves between
  // one and TURN_SLACK + 2 edges after the release's last acknowledgement may
  // therefore have been chosen before or after the release fell due, and it
  // counts either way.
  localparam int TURN_SLACK = 2;

  task automatic release_turn_case(int offsets[2], ref int decisive);
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        first_set = urange(0, SETS - 1);
    int        count = 160;
    int        ack_at = 30;
    line_t     released = make_line(tag, (first_set + count + 20) % SETS);
    line_t     written[2];
    request_c  writes[2];
    request_c  stream[$];
    release_c  rel;
    longint    start;
    longint    release_ack;
    longint    release_sent = -1;
    int        after = 0;
    int        unsure = 0;
    bit        together = 0;
    string     times = "";

    drain();
    foreach (written[i])
      written[i] = make_line(tag, (first_set + count + 22 + 2 * i) % SETS);
    keep_only_sharer(released, 4'(urange(0, 15)));
    foreach (written[i])
      keep_only_sharer(written[i], 4'(urange(0, 15)));
    drain();

    // recalls held at the link
    get_line(released).ack_hold = 1;
    foreach (written[i]) begin
      get_line(written[i]).ack_hold = 1;
      writes[i] = make_request(written[i], OP_CPU_WRITE, 0);
      send(writes[i]);
    end
    send_release(released, 1);
    rel = rel_queue[rel_queue.size() - 1];
    wait_snooped(released);
    foreach (written[i])
      wait_snooped(written[i]);
    wait_edges(20);

    // lookup stream
    latency_all = 1;
    stream_stalls = 0;
    stream_due.delete();
    stream_on = 1;
    stream_check = 1;
    for (int i = 0; i < count; i++) begin
      request_c request = make_request(make_line(tag + 33'd1, (first_set + i) % SETS), OP_CPU_READ, 0);
      stream.push_back(request);
      send(request);
    end
    while (!stream[ack_at].accepted)
      wait_edges(1);

    // acknowledgements at their offsets, then the three completions
    start = cycle + longint'(urange(15, 18));
    while (!(rel.done && writes[0].entry.done && writes[1].entry.done)) begin
      if (cycle >= start)
        get_line(released).ack_hold = 0;
      foreach (written[i])
        if (cycle >= start + longint'(offsets[i]))
          get_line(written[i]).ack_hold = 0;
      wait_edges(1);
      if (rel.done && release_sent < 0)
        release_sent = cycle;
      if (cycle > start + 400) begin
        fail("release turn case: completions not sent");
        return;
      end
    end
    if (stream[count - 1].accepted)
      fail("release turn case: completions sent after the lookup stream ended");

    // RECALL_DONEs sent after the release fell due and ahead of it
    release_ack = release_last_ack(rel);
    foreach (writes[i]) begin
      longint write_ack = writes[i].entry.recall.last_ack_cycle;
      longint write_sent = writes[i].entry.answer_cycle;
      longint both_due = ((write_ack > release_ack) ? write_ack : release_ack) + 1;
      if (both_due + TURN_SLACK + 1 < ((write_sent < release_sent) ? write_sent : release_sent))
        together = 1;
      if (write_sent < release_sent) begin
        if (write_sent > release_ack + TURN_SLACK + 2)
          after++;
        else if (write_sent > release_ack + 1)
          unsure++;
      end
      times = {times, $sformatf(", txn %h acknowledged at %0d and sent at %0d", writes[i].txn, write_ack,
                                write_sent)};
    end
    if (!together)
      fail($sformatf("release turn case: no RECALL_DONE waited with the RELEASE_DONE%s", times));
    else if (after > 1 || after + unsure == 0)
      fail($sformatf(
        "RELEASE_DONE sent after %0d RECALL_DONEs that fell due with it, expected 1 (acknowledged at %0d, sent at %0d%s)",
        after + unsure, release_ack, release_sent, times));
    if (unsure == 0)
      decisive++;
    $display("release turn, offsets %0d and %0d: RELEASE_DONE acknowledged at %0d and sent at %0d%s", offsets[0],
             offsets[1], release_ack, release_sent, times);

    wait_done(stream[count - 1]);
    stream_on = 0;
    stream_check = 0;
    latency_all = 0;
    foreach (stream[i])
      wait_done(stream[i]);
    drain();
  endtask

  // Writes acknowledged before, with and after the release, and one write
  // whose RECALL_DONE leaves before the release falls due
  task automatic directed_release_turn();
    int offsets[6][2] = '{'{-3, -2}, '{-1, 1}, '{0, 0}, '{1, 2}, '{2, 3}, '{-14, 0}};
    int decisive = 0;
    foreach (offsets[k])
      release_turn_case(offsets[k], decisive);
    if (decisive == 0)
      fail("release turn case: every RECALL_DONE ahead of the RELEASE_DONE left too close to its due point");
  endtask

  // A RECALL_DONE that has waited 4 cycles claims a response slot. Behind a
  // few responses held by a low ha_rsp_ready, a stream of lookups takes the
  // free slots one a cycle. The first write's RECALL_DONE claims beside a
  // stream response with about 3 slots free, which stops the issue for that
  // cycle. The second, due with it, claims in the gap 4 cycles later with one
  // slot left, as the read parked on the victim becomes the replay head. The
  // ports place the claim and the head's issue only to a cycle or two, so the
  // acknowledgement offsets are swept.
  localparam int CLAIM_SET = 470;
  line_t     claim_victim;

  task automatic claim_in_gap_case(int fillers, int first_ack, int head_ack);
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     written[2];
    line_t     victim = claim_victim;
    line_t     incoming = make_line(tag, CLAIM_SET);
    request_c  writes[2];
    request_c  waiter;
    request_c  others[$];
    request_c  request;
    longint    start;

    // two write recalls and an eviction, all held at the link
    foreach (written[i]) begin
      written[i] = make_line(tag, 300 + i);
      lookup(written[i], OP_GPU_READ, 4'(i + 1));
      get_line(written[i]).ack_hold = 1;
      writes[i] = make_request(written[i], OP_CPU_WRITE, 0);
      send(writes[i]);
    end
    get_line(victim).ack_hold = 1;
    send(make_request(incoming, OP_GPU_READ, 4'd3));
    foreach (written[i])
      wait_snooped(written[i]);
    wait_snooped(victim);
    claim_victim = incoming;

    // replay head
    waiter = make_request(victim, OP_CPU_READ, 0);
    waiter.replay_rule = REPLAY_YES;
    send_wait(waiter);
    wait_edges(10);

    // held responses, then the stream
    rsp_force = 0;
    for (int i = 0; i < fillers; i++) begin
      request = make_request(make_line(tag + 33'd1, 200 + i), OP_CPU_READ, 0);
      others.push_back(request);
      send(request);
    end
    wait_edges(fillers + 12);
    start = cycle + 4;
    for (int i = 0; i < 20; i++) begin
      request = make_request(make_line(tag + 33'd2, 220 + i), OP_CPU_READ, 0);
      request.not_before = start + longint'(i);
      others.push_back(request);
      send(request);
    end

    // acknowledgements at their offsets from the stream's start
    foreach (ack_queue[i])
      if (ack_queue[i].recall != null) begin
        if (ack_queue[i].recall.line == written[0])
          ack_queue[i].due = start + longint'(first_ack);
        else if (ack_queue[i].recall.line == written[1])
          ack_queue[i].due = start + longint'(first_ack + 1);
        else if (ack_queue[i].recall.line == victim)
          ack_queue[i].due = start + longint'(head_ack);
      end
    foreach (written[i])
      get_line(written[i]).ack_hold = 0;
    get_line(victim).ack_hold = 0;
    wait_edges(80);
    rsp_force = -1;

    foreach (writes[i])
      wait_done(writes[i]);
    wait_done(waiter);
    foreach (others[i])
      wait_done(others[i]);
    drain();
  endtask

  task automatic empty_set(int set);
    for (int w = 0; w < WAYS; w++)
      if (model.dir[set][w].valid && !model.dir[set][w].bad)
        send(make_request(make_line(model.dir[set][w].tag, set), OP_CPU_WRITE, 0));
    drain();
  endtask

  // The victim set holds seven lines with two sharers and the victim with
  // one, and each case's incoming line becomes the next victim
  task automatic directed_claim_in_gap();
    bit [32:0] tag = 33'({$urandom, $urandom});
    drain();
    empty_set(CLAIM_SET);
    empty_set(300);
    empty_set(301);
    claim_victim = make_line(tag, CLAIM_SET);
    lookup(claim_victim, OP_GPU_READ, 4'd0);
    for (int w = 1; w < WAYS; w++)
      install(make_line(tag + 33'(w), CLAIM_SET), 16'h0006);
    for (int fillers = 0; fillers <= 6; fillers += 2)
      for (int first_ack = 8 - fillers; first_ack <= 10 - fillers; first_ack++)
        for (int head_ack = first_ack + 7; head_ack <= first_ack + 11; head_ack++)
          claim_in_gap_case(fillers, first_ack, head_ack);
  endtask

  // The acknowledgements of the listed lines, one a cycle from the next edge,
  // in a random order of lines
  task automatic return_acks(line_t held[$]);
    ack_c acks[$];
    for (int i = ack_queue.size() - 1; i >= 0; i--)
      if (ack_queue[i].recall != null) begin
        if (get_line(ack_queue[i].recall.line).ack_hold) begin
          acks.push_back(ack_queue[i]);
          ack_queue.delete(i);
        end
      end
    acks.shuffle();
    foreach (acks[i]) begin
      acks[i].due = cycle;
      ack_queue.push_back(acks[i]);
    end
    foreach (held[i])
      get_line(held[i]).ack_hold = 0;
  endtask

  // Lines in consecutive sets, each with one GPU sharer, are recalled by
  // CPU_WRITEs whose acknowledgements are held, and a second CPU_WRITE to each
  // line parks behind its recall. With ha_rsp_ready high in a third of the
  // cycles, the acknowledgements return one a cycle, so the RECALL_DONEs and
  // the replayed writes' responses fill the response buffer together.
  task automatic stalled_port_round(int count);
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        first_set = urange(0, SETS - 1);
    line_t     held[$];
    request_c  first_writes[$];
    request_c  second_writes[$];
    request_c  request;
    int        waited = 0;

    // one sharer on each line, then idle
    for (int i = 0; i < count; i++) begin
      held.push_back(make_line(tag, (first_set + i) % SETS));
      send(make_request(held[i], OP_GPU_READ, 4'(urange(0, 15))));
    end
    drain();
    wait_edges(urange(10, 30));

    // recalls held at the link
    foreach (held[i]) begin
      get_line(held[i]).ack_hold = 1;
      request = make_request(held[i], OP_CPU_WRITE, 0);
      first_writes.push_back(request);
      send(request);
    end
    foreach (held[i])
      wait_snooped(held[i]);

    // second writes park behind the recalls
    rsp_mode = 1;
    rsp_ready_pct = 33;
    foreach (held[i]) begin
      request = make_request(held[i], OP_CPU_WRITE, 0);
      request.replay_rule = REPLAY_YES;
      second_writes.push_back(request);
      send(request);
    end
    while (!second_writes[count - 1].accepted && waited < 2000) begin
      wait_edges(1);
      waited++;
    end
    if (!second_writes[count - 1].accepted)
      fail("second writes not accepted behind the recalls");
    wait_edges(urange(20, 40));

    return_acks(held);
    foreach (first_writes[i])
      wait_done(first_writes[i]);
    foreach (second_writes[i])
      wait_done(second_writes[i]);
    rsp_mode = 0;
    rsp_ready_pct = 70;
    drain();
  endtask

  task automatic directed_stalled_port();
    for (int round = 0; round < 64; round++)
      stalled_port_round(ENTRIES - 2);
  endtask

  task automatic directed_protocol_errors();
    line_t    line = make_line(33'({$urandom, $urandom}), 99);
    bit [5:0] index;

    queue_bad_ack(6'(urange(0, 31)), 4'(urange(0, 15)));
    wait_edges(20);
    install(line, 16'h0018);
    get_line(line).ack_hold = 1;
    send(make_request(line, OP_CPU_WRITE, 0));
    wait_snooped(line);
    index = get_line(line).last_index;
    queue_bad_ack(index, 4'd9);
    wait_edges(20);
    foreach (ack_queue[i])
      if (ack_queue[i].recall != null) begin
        if (ack_queue[i].recall.line == line)
          ack_queue[i].due = (ack_queue[i].slice == 4'd3) ? cycle : cycle + 60;
      end
    get_line(line).ack_hold = 0;
    wait_edges(20);
    queue_bad_ack(index, 4'd3);
    drain();
    queue_bad_ack(index, 4'd4);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Counterexamples of the protocol models
  // ---------------------------------------------------------------------------

  // Each case keeps the set and bank of its description in its own tags,
  // except where a set is moved so that the cases stay apart.
  line_t     case_lines[9];

  task automatic set_ack_delay(int low, int high);
    ack_min = low;
    ack_max = high;
  endtask

  task automatic wait_acknowledged(line_t line, int limit = 5000);
    line_c   state = get_line(line);
    recall_c rc;
    int      waited = 0;
    if (state.recalls.size() == 0) begin
      fail($sformatf("no recall of line %h to wait for", line));
      return;
    end
    rc = state.recalls[0];
    while (!rc.acks_sent) begin
      @(edge_done);
      if (++waited > limit) begin
        fail($sformatf("recall of line %h not acknowledged", line));
        return;
      end
    end
  endtask

  // model_park_with_last_ack.txt: the last acknowledgement of A0 swept
  // across the cycle in which a read of A0 parks on its entry
  task automatic model_park_with_last_ack();
    bit [32:0] tag = 33'({$urandom, $urandom});
    request_c  request;
    longint    start;
    bit [1:0]  seen = 0;

    set_ack_delay(20, 20);
    for (int k = 0; k < 9; k++)
      case_lines[k] = make_line(tag + 33'(k), 4);
    for (int k = 0; k < 8; k++)
      send(make_request(case_lines[k], OP_GPU_READ, 4'd0));
    drain();
    for (int offset = -6; offset <= 4; offset++) begin
      get_line(case_lines[0]).ack_hold = 1;
      send(make_request(case_lines[8], OP_GPU_READ, 4'd0));
      wait_snooped(case_lines[0]);
      wait_edges(4);
      start = cycle;
      request = make_request(case_lines[0], OP_GPU_READ, 4'd0);
      request.not_before = start + 9;
      foreach (ack_queue[i])
        if (ack_queue[i].recall != null) begin
          if (ack_queue[i].recall.line == case_lines[0])
            ack_queue[i].due = start + 9 + longint'(offset);
        end
      get_line(case_lines[0]).ack_hold = 0;
      send(request);
      wait_done(request);
      seen[request.entry.replayed_seen] = 1;
      drain();
    end
    if (seen != 2'b11)
      fail("the last acknowledgement never met the park in the same cycle");
    set_ack_delay(2, 10);
  endtask

  // model_replay_head_full_queue.txt: 64 requests parked behind a release
  // recall drain from the head, with lookups held in the ingress
  task automatic model_replay_head_full_queue();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     line = make_line(tag, 12);
    request_c  waiters[$];
    request_c  held[$];
    request_c  request;
    int        waited = 0;

    lookup(line, OP_GPU_READ, 4'd1);
    get_line(line).ack_hold = 1;
    send_release(line, 1);
    wait_snooped(line);
    for (int i = 0; i < 64; i++) begin
      request = make_request(line, chance(60) ? OP_GPU_READ : OP_CPU_READ, 4'(urange(0, 3)));
      request.replay_rule = REPLAY_YES;
      waiters.push_back(request);
      send(request);
    end
    while (!waiters[63].accepted && waited < 2000) begin
      wait_edges(1);
      waited++;
    end
    wait_edges(4);
    held.push_back(make_request(make_line(tag, 14), OP_GPU_READ, 4'd0));
    held.push_back(make_request(make_line(tag, 16), OP_GPU_READ, 4'd0));
    foreach (held[i])
      send(held[i]);
    wait_edges(100);
    if (ha_req_ready)
      fail("ha_req_ready high with 64 requests parked");
    get_line(line).ack_hold = 0;
    foreach (waiters[i])
      wait_done(waiters[i]);
    wait_release_done();
    foreach (held[i])
      wait_done(held[i]);
    drain();
    check_register_after_crossing(REG_STATE, 16'h8000, 16'h803F);
  endtask

  // model_same_set_interlock.txt: a second lookup to the set at each distance
  // from the first sees its install
  task automatic model_same_set_interlock();
    bit [32:0] tag = 33'({$urandom, $urandom});
    request_c  first;
    request_c  second;
    request_c  third;
    longint    start;
    line_t     line;

    for (int round = 0; round < 2; round++)
      for (int distance = 1; distance <= 9; distance++) begin
        line = make_line(tag + 33'(10 * round + distance), 20);
        drain();
        wait_edges(10);
        start = cycle + 2;
        first = make_request(line, OP_GPU_READ, 4'd0);
        first.not_before = start;
        second = make_request(line, OP_GPU_READ, 4'd1);
        second.not_before = start + longint'(distance);
        third = make_request(line, OP_CPU_READ, 0);
        third.not_before = start + longint'(distance + 12);
        send(first);
        if (round == 1) begin
          request_c other = make_request(make_line(tag + 33'(30 + distance), 24), OP_GPU_READ, 4'd2);
          other.not_before = start + 5;
          send(other);
        end
        send(second);
        send(third);
        wait_done(third);
        if (second.entry.answer_cycle - first.entry.answer_cycle < 7)
          fail($sformatf("same-set lookups %0d cycles apart answered %0d cycles apart", distance,
                         second.entry.answer_cycle - first.entry.answer_cycle));
      end
    drain();
  endtask

  // model_snoop_after_response.txt: the snoop of a write waits for the held
  // response that granted the line
  task automatic model_snoop_after_response();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        holds[5] = '{0, 1, 2, 8, 60};
    request_c  grant;
    request_c  write;
    line_t     line;

    set_ack_delay(3, 3);
    foreach (holds[i]) begin
      line = make_line(tag + 33'(i), 28);
      drain();
      rsp_force = 0;
      grant = make_request(line, OP_GPU_READ, 4'd1);
      write = make_request(line, OP_CPU_WRITE, 0);
      send(grant);
      send(write);
      send_wait(write);
      wait_edges(holds[i]);
      rsp_force = -1;
      wait_done(grant);
      wait_done(write);
    end
    drain();
    set_ack_delay(2, 10);
  endtask

  // model_victim_rearm.txt: a re-installed line is evicted while a waiter
  // remains on its draining entry, which the new recall must re-arm
  task automatic model_victim_rearm();
    bit [32:0] tag = 33'({$urandom, $urandom});
    int        set = 60;
    line_t     x0 = make_line(tag, set);
    line_t     x1 = make_line(tag + 33'd1, set);
    request_c  requests[$];
    bit [5:0]  first_index;
    bit [15:0] state_value;

    for (int k = 1; k < WAYS; k++) begin
      send(make_request(make_line(tag + 33'(k + 1), set), OP_GPU_READ, 4'd2));
      send(make_request(make_line(tag + 33'(k + 1), set), OP_GPU_READ, 4'd3));
    end
    drain();
    lookup(x0, OP_GPU_READ, 4'd1);
    get_line(x0).ack_hold = 1;
    get_line(x1).ack_hold = 1;
    lookup(x1, OP_GPU_READ, 4'd0);
    wait_snooped(x0);
    first_index = get_line(x0).last_index;

    requests.push_back(make_request(x0, OP_GPU_READ, 4'd0));
    requests.push_back(make_request(x1, OP_CPU_WRITE, 0));
    requests.push_back(make_request(x1, OP_GPU_READ, 4'd0));
    requests.push_back(make_request(x0, OP_GPU_READ, 4'd0));
    foreach (requests[i])
      if (i != 1) begin
        requests[i].defer = 1;
        requests[i].replay_rule = REPLAY_YES;
      end
    send(requests[0]);
    send(requests[1]);
    wait_snooped(x1);
    send(requests[2]);
    send_wait(requests[3]);
    wait_edges(30);

    // step 7, then step 8 with the recall of x0 held again
    get_line(x0).ack_hold = 0;
    wait_acknowledged(x0);
    decide_deferred(requests[0]);
    wait_done(requests[0]);
    get_line(x0).ack_hold = 1;
    get_line(x1).ack_hold = 0;
    wait_acknowledged(x1);
    decide_deferred(requests[2]);
    wait_done(requests[1]);
    wait_snooped(x0);
    if (get_line(x0).last_index != first_index)
      fail("recall of a re-installed line with a waiter did not re-arm its entry");
    wait_crossing();
    ring_read(REG_STATE, state_value);
    if (state_value[5:0] > 2)
      fail($sformatf("STATE shows %0d busy entries with two recalls", state_value[5:0]));

    // step 10
    wait_edges(20);
    get_line(x0).ack_hold = 0;
    wait_acknowledged(x0);
    decide_deferred(requests[3]);
    foreach (requests[i])
      wait_done(requests[i]);
    drain();
  endtask

  // model_waiter_in_flight.txt: a write allocates a recall in the cycle after
  // the last waiter of an entry starts to replay
  task automatic model_waiter_in_flight();
    bit [32:0] tag = 33'({$urandom, $urandom});
    line_t     other = make_line(tag, 10);
    request_c  waiter;
    request_c  write;
    longint    start;

    set_ack_delay(20, 20);
    lookup(other, OP_GPU_READ, 4'd2);
    get_line(case_lines[0]).ack_hold = 1;
    send(make_request(case_lines[8], OP_GPU_READ, 4'd0));
    wait_snooped(case_lines[0]);
    waiter = make_request(case_lines[0], OP_GPU_READ, 4'd1);
    waiter.replay_rule = REPLAY_YES;
    send_wait(waiter);
    wait_edges(10);
    start = cycle;
    foreach (ack_queue[i])
      if (ack_queue[i].recall != null) begin
        if (ack_queue[i].recall.line == case_lines[0])
          ack_queue[i].due = start;
      end
    get_line(case_lines[0]).ack_hold = 0;
    write = make_request(other, OP_CPU_WRITE, 0);
    write.not_before = start + 1;
    send(write);
    wait_done(waiter);
    wait_done(write);
    drain();
    set_ack_delay(2, 10);
  endtask

  task automatic test_directed();
    set_link(16, 1, 6, 2, 10);
    start_run();
    directed_ring();
    model_park_with_last_ack();
    model_waiter_in_flight();
    model_replay_head_full_queue();
    model_same_set_interlock();
    model_snoop_after_response();
    model_victim_rearm();
    directed_opcodes();
    directed_victims();
    directed_victim_masks();
    directed_full_counts();
    directed_same_set();
    directed_r1();
    directed_r5();
    directed_c1();
    directed_c2();
    directed_owed_recall_done();
    directed_completion_in_stream(0);
    directed_completion_in_stream(1);
    directed_protocol_errors();
    directed_release_turn();
    directed_claim_in_gap();
    directed_stalled_port();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: credits and back-pressure
  // ---------------------------------------------------------------------------

  task automatic test_credits();
    bit [32:0] tag = 33'({$urandom, $urandom});
    request_c  writes[$];
    request_c  request;

    // the link layer starts long after the block
    // pulses at the first two edges after rst_n rises are not counted
    set_link(16, 1, 10, 1, 30);
    link_start_delay = 700;
    startup_credits = 3'b011;
    fork
      main_reset_pulse();
      ring_reset_pulse(0);
    join
    while (!init_done)
      wait_edges(1);
    startup_credits = 0;
    check_register_after_crossing(REG_STATE, 16'h8000, 16'hBF3F);
    for (int i = 0; i < 6; i++)
      install(make_line(tag, 10 + i), 16'h0003 << i);
    for (int i = 0; i < 3; i++) begin
      request = make_request(make_line(tag, 10 + i), OP_CPU_WRITE, 0);
      writes.push_back(request);
      send(request);
    end
    wait_edges(100);
    if (ack_pulses != 0)
      fail("acknowledgement credits before any snoop credit");
    wait_link_up(2000);
    foreach (writes[i])
      wait_done(writes[i]);

    // starvation: no credit back for a long time, the tracker fills
    setup_hot_lines();
    credit_hold_until = cycle + 3000;
    gen_mode = GEN_RANDOM;
    wait_edges(4000);
    gen_mode = GEN_OFF;
    drain();

    // back-pressure on the response port for long stretches
    rsp_force = 0;
    gen_mode = GEN_RANDOM;
    wait_edges(1500);
    rsp_force = -1;
    wait_edges(200);
    rsp_mode = 2;
    wait_edges(3000);
    rsp_mode = 0;
    gen_mode = GEN_OFF;
    drain();

    // a pulse at the third edge is counted and releases the acknowledgement credits
    startup_credits = 3'b111;
    link_start_delay = 600;
    main_reset_pulse();
    while (!init_done)
      wait_edges(1);
    startup_credits = 0;
    check_register_after_crossing(REG_STATE, 16'h8100, 16'hBF3F);
    if (ack_pulses != 8)
      fail($sformatf("%0d acknowledgement credits after the first snoop credit, expected 8", ack_pulses));
    install(make_line(tag + 33'd1, 10), 16'h0007);
    lookup(make_line(tag + 33'd1, 10), OP_CPU_WRITE, 0);
    wait_link_up(2000);

    // the credit count in STATE saturates at 63
    for (int i = 0; i < 100; i++)
      credit_due.push_back(cycle + longint'(i));
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "release":      test_release();
      "ecc":          test_ecc();
      "replay_full":  test_replay_full();
      "tracker_full": test_tracker_full();
      "reset_main":   test_reset_main();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "directed":     test_directed();
      "credits":      test_credits();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    real ring_phase;
    model = new();
    for (int s = 0; s < SETS; s++)
      set_last_accept[s] = -100;

    // Both resets fall together just after power-up, ahead of either clock,
    // and stay low until the run releases them.
    #0.01;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    main_reset_asserted();
    ring_reset_asserted();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    backpressure = $test$plusargs("backpressure");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    ring_phase = 0.1 + 4.0 * real'(urange(0, 100)) / 100.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(400000.0);
        fail("watchdog: run time exceeded");
      end
      begin
        forever begin
          wait_edges(1000);
          if (busy() && cycle - last_progress > 6000 && !failed)
            fail({"watchdog: no progress for 6000 cycles", owed_text()});
        end
      end
      run_test();
    join_none
  end

endmodule
