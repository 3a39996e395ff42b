// ============================================================================
// bis.sv    GPU-coherence directory and back-invalidation sequencer
// ============================================================================

module bis
  import bis_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ha_req_valid,
  output logic        ha_req_ready,
  input  logic [63:0] ha_req_data,
  output logic        ha_rsp_valid,
  input  logic        ha_rsp_ready,
  output logic [39:0] ha_rsp_data,
  input  logic        ha_rel_valid,
  output logic        ha_rel_ready,
  input  logic [63:0] ha_rel_data,

  output logic        link_snp_valid,
  output logic [63:0] link_snp_data,
  input  logic        link_snp_credit,
  input  logic        link_ack_valid,
  input  logic [31:0] link_ack_data,
  output logic        link_ack_credit,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // The tracker index is 6 bits and the snoop queue holds one snoop per
  // entry, so sizes outside the specified range stop elaboration.
  if (TRACKER_ENTRIES < 24 || TRACKER_ENTRIES > 40) begin : gen_entries_range
    $fatal(1, "TRACKER_ENTRIES is %0d, outside the range 24 to 40", TRACKER_ENTRIES);
  end

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets and initialization
  logic                  main_rst_n;
  logic                  ring_domain_rst_n;
  logic                  init_done;

  // Ingress
  logic                  req_ready_q;
  logic                  ingress_valid;
  lookup_t               ingress_lookup;
  logic                  ingress_pop;
  logic                  rel_ready_q;
  logic                  rel_pending;
  logic [63:0]           rel_data;
  logic                  rel_take;
  logic                  rel_done;

  // Walker
  logic                  walker_valid;
  logic                  walker_more;
  logic [41:0]           walker_line;
  logic                  walker_take;
  logic                  release_done_request;
  logic                  release_done_grant;

  // Replay queue
  logic                  replay_valid;
  replay_word_t          replay_word;
  logic [41:0]           replay_line;
  logic                  replay_drain;
  logic [6:0]            replay_count;
  logic                  replay_pop;
  logic [5:0]            replay_line_index;
  logic [41:0]           replay_line_query;

  // Issue
  logic [41:0]           candidate_line;
  logic                  candidate_match;
  logic                  candidate_owed;
  logic [5:0]            candidate_index;
  logic                  park_enable;
  logic                  park_valid;
  replay_word_t          park_word;
  logic                  issue_valid;
  logic [1:0]            read_bank;
  logic [7:0]            read_address;
  lookup_t               p2_lookup;
  logic                  p4_valid;
  lookup_t               p4_lookup;

  // Tracker
  logic [5:0]            free_entries;
  logic [5:0]            waiter_entries;
  logic [5:0]            busy_entries;
  logic                  allocation_valid;
  logic [5:0]            allocation_index;
  logic [41:0]           allocation_line;
  logic                  allocation_new;
  logic                  release_busy;
  logic                  completion_valid;
  logic [13:0]           completion_txn;
  logic [15:0]           completion_mask;
  logic                  completion_corrected;
  logic                  completion_replayed;
  logic                  completion_urgent;
  logic                  completion_urgent_q;
  logic                  completion_grant;

  // Way slices
  logic [1:0][7:0]       sram_ce;
  logic [1:0][7:0]       sram_we;
  logic [1:0][7:0]       sram_address;
  logic [1:0][7:0][63:0] sram_wdata;
  logic [1:0][7:0][63:0] sram_rdata;
  logic [7:0][63:0]      way_word;
  logic [7:0][4:0]       way_count;
  logic [7:0]            way_valid;
  logic [7:0]            way_match;
  logic [7:0]            way_uncorrectable;
  logic [7:0]            way_corrected;

  // Decision
  logic                  response_valid;
  logic [39:0]           response_data;
  logic                  credit_return;
  logic                  recall_valid;
  logic [41:0]           recall_line;
  logic [15:0]           recall_mask;
  logic                  recall_owner;
  logic [13:0]           recall_txn;
  logic                  recall_corrected;
  logic                  recall_replayed;
  logic                  recall_release;
  logic                  release_decided;
  logic                  write_valid;
  logic                  write_bank;
  logic [7:0]            write_address;
  logic [7:0]            write_enable;
  logic [7:0][63:0]      write_data;
  logic [15:0]           corrected_count;
  logic [15:0]           uncorrectable_log;
  logic [1:0]            bank_blocked;

  // Response and links
  logic                  credit_replay;
  logic                  credit_ingress;
  logic                  credit_owed;
  logic                  candidate_issue;
  logic                  rsp_valid_q;
  logic [7:0]            response_push_seq;
  logic [7:0]            response_pop_seq;
  logic [5:0]            snoop_index;
  logic [15:0]           snoop_mask;
  logic                  snoop_sent;
  logic                  snp_valid_q;
  logic [6:0]            snoop_credit;
  logic                  ack_valid;
  logic [5:0]            ack_index;
  logic [3:0]            ack_slice;
  logic                  ack_error;
  logic                  ack_credit_q;
  logic [15:0]           protocol_errors;

  // Configuration
  logic                  ring_node_out_valid;
  logic                  reg_write;
  logic [7:0]            reg_address;
  logic [15:0]           reg_write_data;
  logic [15:0]           reg_read_data;
  logic [15:0]           cfg_inject;

  // ==========================================================================
  // Resets
  // ==========================================================================

  bis_reset_sync u_reset_sync_main (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  bis_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // ==========================================================================
  // Port handshakes
  // ==========================================================================

  // Ready, valid and credit outputs fall with the reset pin itself, ahead of
  // the synchronized reset.
  assign ha_req_ready    = req_ready_q && rst_n;
  assign ha_rel_ready    = rel_ready_q && rst_n;
  assign ha_rsp_valid    = rsp_valid_q && rst_n;
  assign link_snp_valid  = snp_valid_q && rst_n;
  assign link_ack_credit = ack_credit_q && rst_n;
  assign ring_out_valid  = ring_node_out_valid && ring_rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Ingress and walker
  // ==========================================================================

  bis_ingress u_ingress (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .init_done     (init_done),
    .req_valid     (ha_req_valid),
    .req_ready_q   (req_ready_q),
    .req_data      (ha_req_data),
    .walker_valid  (walker_valid),
    .walker_more   (walker_more),
    .walker_line   (walker_line),
    .walker_take   (walker_take),
    .head_valid_q  (ingress_valid),
    .head_q        (ingress_lookup),
    .head_pop      (ingress_pop),
    .rel_valid     (ha_rel_valid),
    .rel_ready_q   (rel_ready_q),
    .rel_data      (ha_rel_data),
    .rel_pending_q (rel_pending),
    .rel_q         (rel_data),
    .rel_take      (rel_take),
    .rel_done      (rel_done)
  );

  bis_release_walker u_release_walker (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .rel_pending     (rel_pending),
    .rel_data        (rel_data),
    .rel_take        (rel_take),
    .rel_done        (rel_done),
    .candidate_valid (walker_valid),
    .candidate_more  (walker_more),
    .candidate_line  (walker_line),
    .advance         (walker_take),
    .lookup_decided  (release_decided),
    .recall_busy     (release_busy || (recall_valid && recall_release)),
    .done_request    (release_done_request),
    .done_grant      (release_done_grant)
  );

  // ==========================================================================
  // Issue (P1)
  // ==========================================================================

  bis_issue #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_issue (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .init_done       (init_done),
    .ingress_valid   (ingress_valid),
    .ingress_lookup  (ingress_lookup),
    .ingress_pop     (ingress_pop),
    .replay_valid    (replay_valid),
    .replay_word     (replay_word),
    .replay_line     (replay_line),
    .replay_drain    (replay_drain),
    .replay_count    (replay_count),
    .replay_pop      (replay_pop),
    .candidate_line  (candidate_line),
    .candidate_match (candidate_match),
    .candidate_owed  (candidate_owed),
    .candidate_index (candidate_index),
    .candidate_issue (candidate_issue),
    .free_entries    (free_entries),
    .allocation_new  (allocation_new),
    .waiter_entries  (waiter_entries),
    .credit_replay   (credit_replay),
    .credit_ingress  (credit_ingress),
    .credit_owed     (credit_owed),
    .bank_blocked    (bank_blocked),
    .park_enable     (park_enable),
    .park_valid      (park_valid),
    .park_word       (park_word),
    .issue_valid     (issue_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .p2_q            (p2_lookup),
    .p4_valid_q      (p4_valid),
    .p4_q            (p4_lookup)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  bis_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .candidate_issue      (candidate_issue),
    .candidate_line       (candidate_line),
    .candidate_match      (candidate_match),
    .candidate_owed       (candidate_owed),
    .candidate_index      (candidate_index),
    .park_enable          (park_enable),
    .decided_valid        (p4_valid && p4_lookup.replayed),
    .decided_index        (p4_lookup.index),
    .line_query_index     (replay_line_index),
    .line_query           (replay_line_query),
    .drain_query_index    (replay_word.index),
    .drain_query          (replay_drain),
    .recall_valid         (recall_valid),
    .recall_line          (recall_line),
    .recall_mask          (recall_mask),
    .recall_owner         (recall_owner),
    .recall_txn           (recall_txn),
    .recall_corrected     (recall_corrected),
    .recall_replayed      (recall_replayed),
    .recall_release       (recall_release),
    .allocation_valid_q   (allocation_valid),
    .allocation_index_q   (allocation_index),
    .allocation_line_q    (allocation_line),
    .allocation_new       (allocation_new),
    .ack_valid            (ack_valid),
    .ack_index            (ack_index),
    .ack_slice            (ack_slice),
    .ack_error            (ack_error),
    .snoop_index          (snoop_index),
    .snoop_mask           (snoop_mask),
    .snoop_sent           (snoop_sent),
    .completion_valid     (completion_valid),
    .completion_txn       (completion_txn),
    .completion_mask      (completion_mask),
    .completion_corrected (completion_corrected),
    .completion_replayed  (completion_replayed),
    .completion_urgent    (completion_urgent),
    .completion_urgent_q  (completion_urgent_q),
    .completion_grant     (completion_grant),
    .free_entries         (free_entries),
    .waiter_entries_q     (waiter_entries),
    .busy_entries_q       (busy_entries),
    .release_busy         (release_busy)
  );

  bis_replay_queue u_replay_queue (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .park_valid       (park_valid),
    .park_word        (park_word),
    .line_query_index (replay_line_index),
    .line_query       (replay_line_query),
    .head_valid_q     (replay_valid),
    .head_word_q      (replay_word),
    .head_line_q      (replay_line),
    .head_pop         (replay_pop),
    .count_q          (replay_count)
  );

  // ==========================================================================
  // Directory SRAMs, bank b and way w
  // ==========================================================================

  bis_sram_dir u_dir_b0_w0 (.clk(clk), .ce(sram_ce[0][0]), .we(sram_we[0][0]), .addr(sram_address[0]), .wdata(sram_wdata[0][0]), .rdata(sram_rdata[0][0]));
  bis_sram_dir u_dir_b0_w1 (.clk(clk), .ce(sram_ce[0][1]), .we(sram_we[0][1]), .addr(sram_address[0]), .wdata(sram_wdata[0][1]), .rdata(sram_rdata[0][1]));
  bis_sram_dir u_dir_b0_w2 (.clk(clk), .ce(sram_ce[0][2]), .we(sram_we[0][2]), .addr(sram_address[0]), .wdata(sram_wdata[0][2]), .rdata(sram_rdata[0][2]));
  bis_sram_dir u_dir_b0_w3 (.clk(clk), .ce(sram_ce[0][3]), .we(sram_we[0][3]), .addr(sram_address[0]), .wdata(sram_wdata[0][3]), .rdata(sram_rdata[0][3]));
  bis_sram_dir u_dir_b0_w4 (.clk(clk), .ce(sram_ce[0][4]), .we(sram_we[0][4]), .addr(sram_address[0]), .wdata(sram_wdata[0][4]), .rdata(sram_rdata[0][4]));
  bis_sram_dir u_dir_b0_w5 (.clk(clk), .ce(sram_ce[0][5]), .we(sram_we[0][5]), .addr(sram_address[0]), .wdata(sram_wdata[0][5]), .rdata(sram_rdata[0][5]));
  bis_sram_dir u_dir_b0_w6 (.clk(clk), .ce(sram_ce[0][6]), .we(sram_we[0][6]), .addr(sram_address[0]), .wdata(sram_wdata[0][6]), .rdata(sram_rdata[0][6]));
  bis_sram_dir u_dir_b0_w7 (.clk(clk), .ce(sram_ce[0][7]), .we(sram_we[0][7]), .addr(sram_address[0]), .wdata(sram_wdata[0][7]), .rdata(sram_rdata[0][7]));
  bis_sram_dir u_dir_b1_w0 (.clk(clk), .ce(sram_ce[1][0]), .we(sram_we[1][0]), .addr(sram_address[1]), .wdata(sram_wdata[1][0]), .rdata(sram_rdata[1][0]));
  bis_sram_dir u_dir_b1_w1 (.clk(clk), .ce(sram_ce[1][1]), .we(sram_we[1][1]), .addr(sram_address[1]), .wdata(sram_wdata[1][1]), .rdata(sram_rdata[1][1]));
  bis_sram_dir u_dir_b1_w2 (.clk(clk), .ce(sram_ce[1][2]), .we(sram_we[1][2]), .addr(sram_address[1]), .wdata(sram_wdata[1][2]), .rdata(sram_rdata[1][2]));
  bis_sram_dir u_dir_b1_w3 (.clk(clk), .ce(sram_ce[1][3]), .we(sram_we[1][3]), .addr(sram_address[1]), .wdata(sram_wdata[1][3]), .rdata(sram_rdata[1][3]));
  bis_sram_dir u_dir_b1_w4 (.clk(clk), .ce(sram_ce[1][4]), .we(sram_we[1][4]), .addr(sram_address[1]), .wdata(sram_wdata[1][4]), .rdata(sram_rdata[1][4]));
  bis_sram_dir u_dir_b1_w5 (.clk(clk), .ce(sram_ce[1][5]), .we(sram_we[1][5]), .addr(sram_address[1]), .wdata(sram_wdata[1][5]), .rdata(sram_rdata[1][5]));
  bis_sram_dir u_dir_b1_w6 (.clk(clk), .ce(sram_ce[1][6]), .we(sram_we[1][6]), .addr(sram_address[1]), .wdata(sram_wdata[1][6]), .rdata(sram_rdata[1][6]));
  bis_sram_dir u_dir_b1_w7 (.clk(clk), .ce(sram_ce[1][7]), .we(sram_we[1][7]), .addr(sram_address[1]), .wdata(sram_wdata[1][7]), .rdata(sram_rdata[1][7]));

  bis_dir_write u_dir_write (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .bank_blocked  (bank_blocked),
    .init_done_q   (init_done),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_address  (sram_address),
    .sram_wdata    (sram_wdata)
  );

  // ==========================================================================
  // Way slices (P2, P3)
  // ==========================================================================

  bis_way_slice u_way0 (.clk(clk), .bank0_rdata(sram_rdata[0][0]), .bank1_rdata(sram_rdata[1][0]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[0]), .sharer_count_q(way_count[0]), .valid_q(way_valid[0]), .match_q(way_match[0]), .uncorrectable_q(way_uncorrectable[0]), .corrected_q(way_corrected[0]));
  bis_way_slice u_way1 (.clk(clk), .bank0_rdata(sram_rdata[0][1]), .bank1_rdata(sram_rdata[1][1]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[1]), .sharer_count_q(way_count[1]), .valid_q(way_valid[1]), .match_q(way_match[1]), .uncorrectable_q(way_uncorrectable[1]), .corrected_q(way_corrected[1]));
  bis_way_slice u_way2 (.clk(clk), .bank0_rdata(sram_rdata[0][2]), .bank1_rdata(sram_rdata[1][2]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[2]), .sharer_count_q(way_count[2]), .valid_q(way_valid[2]), .match_q(way_match[2]), .uncorrectable_q(way_uncorrectable[2]), .corrected_q(way_corrected[2]));
  bis_way_slice u_way3 (.clk(clk), .bank0_rdata(sram_rdata[0][3]), .bank1_rdata(sram_rdata[1][3]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[3]), .sharer_count_q(way_count[3]), .valid_q(way_valid[3]), .match_q(way_match[3]), .uncorrectable_q(way_uncorrectable[3]), .corrected_q(way_corrected[3]));
  bis_way_slice u_way4 (.clk(clk), .bank0_rdata(sram_rdata[0][4]), .bank1_rdata(sram_rdata[1][4]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[4]), .sharer_count_q(way_count[4]), .valid_q(way_valid[4]), .match_q(way_match[4]), .uncorrectable_q(way_uncorrectable[4]), .corrected_q(way_corrected[4]));
  bis_way_slice u_way5 (.clk(clk), .bank0_rdata(sram_rdata[0][5]), .bank1_rdata(sram_rdata[1][5]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[5]), .sharer_count_q(way_count[5]), .valid_q(way_valid[5]), .match_q(way_match[5]), .uncorrectable_q(way_uncorrectable[5]), .corrected_q(way_corrected[5]));
  bis_way_slice u_way6 (.clk(clk), .bank0_rdata(sram_rdata[0][6]), .bank1_rdata(sram_rdata[1][6]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[6]), .sharer_count_q(way_count[6]), .valid_q(way_valid[6]), .match_q(way_match[6]), .uncorrectable_q(way_uncorrectable[6]), .corrected_q(way_corrected[6]));
  bis_way_slice u_way7 (.clk(clk), .bank0_rdata(sram_rdata[0][7]), .bank1_rdata(sram_rdata[1][7]), .read_bank1(read_bank[1]), .lookup_tag(p2_lookup.line[41:9]), .word_q(way_word[7]), .sharer_count_q(way_count[7]), .valid_q(way_valid[7]), .match_q(way_match[7]), .uncorrectable_q(way_uncorrectable[7]), .corrected_q(way_corrected[7]));

  // ==========================================================================
  // Decision (P4)
  // ==========================================================================

  bis_decide u_decide (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .lookup_valid        (p4_valid),
    .lookup              (p4_lookup),
    .way_word            (way_word),
    .way_count           (way_count),
    .way_valid           (way_valid),
    .way_match           (way_match),
    .way_uncorrectable   (way_uncorrectable),
    .way_corrected       (way_corrected),
    .inject              (cfg_inject),
    .response_valid_q    (response_valid),
    .response_data_q     (response_data),
    .credit_return_q     (credit_return),
    .recall_valid_q      (recall_valid),
    .recall_line_q       (recall_line),
    .recall_mask_q       (recall_mask),
    .recall_owner_q      (recall_owner),
    .recall_txn_q        (recall_txn),
    .recall_corrected_q  (recall_corrected),
    .recall_replayed_q   (recall_replayed),
    .recall_release_q    (recall_release),
    .release_decided_q   (release_decided),
    .write_valid_q       (write_valid),
    .write_bank_q        (write_bank),
    .write_address_q     (write_address),
    .write_enable_q      (write_enable),
    .write_data_q        (write_data),
    .corrected_count_q   (corrected_count),
    .uncorrectable_log_q (uncorrectable_log)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================

  bis_response u_response (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .pipe_valid           (response_valid),
    .pipe_data            (response_data),
    .issue                (issue_valid),
    .credit_return        (credit_return),
    .credit_replay        (credit_replay),
    .credit_ingress       (credit_ingress),
    .credit_owed          (credit_owed),
    .completion_valid     (completion_valid),
    .completion_txn       (completion_txn),
    .completion_mask      (completion_mask),
    .completion_corrected (completion_corrected),
    .completion_replayed  (completion_replayed),
    .completion_urgent    (completion_urgent),
    .completion_urgent_q  (completion_urgent_q),
    .completion_grant     (completion_grant),
    .release_valid        (release_done_request),
    .release_grant        (release_done_grant),
    .rsp_valid            (rsp_valid_q),
    .rsp_data             (ha_rsp_data),
    .rsp_ready            (ha_rsp_ready),
    .push_seq_q           (response_push_seq),
    .pop_seq_q            (response_pop_seq)
  );

  // ==========================================================================
  // GPU link
  // ==========================================================================

  bis_snoop_queue u_snoop_queue (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .enqueue_valid     (allocation_valid),
    .enqueue_index     (allocation_index),
    .enqueue_line      (allocation_line),
    .response_push_seq (response_push_seq),
    .response_pop_seq  (response_pop_seq),
    .head_index        (snoop_index),
    .head_mask         (snoop_mask),
    .sent              (snoop_sent),
    .link_snp_credit   (link_snp_credit),
    .link_snp_valid_q  (snp_valid_q),
    .link_snp_data_q   (link_snp_data),
    .credit_q          (snoop_credit)
  );

  bis_ack_ingress u_ack_ingress (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .init_done         (init_done),
    .link_ack_valid    (link_ack_valid),
    .link_ack_data     (link_ack_data),
    .link_snp_credit   (link_snp_credit),
    .link_ack_credit_q (ack_credit_q),
    .ack_valid         (ack_valid),
    .ack_index         (ack_index),
    .ack_slice         (ack_slice),
    .ack_error         (ack_error),
    .protocol_errors_q (protocol_errors)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  bis_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_node_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  bis_config u_config (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_domain_rst_n),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .cfg_inject           (cfg_inject),
    .stat_uncorr_log      (uncorrectable_log),
    .stat_corrected       (corrected_count),
    .stat_protocol_errors (protocol_errors),
    .stat_init_done       (init_done),
    .stat_snoop_credit    (snoop_credit),
    .stat_busy_entries    (busy_entries)
  );

endmodule
