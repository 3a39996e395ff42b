// ===========================================================================
// snoop_spacing_tb.sv    Snoop spacing with the ECO strap clear or set
// ===========================================================================

`timescale 1ps/1ps

module snoop_spacing_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam time CLK_HIGH   = 555ps;
  localparam time CLK_LOW    = 556ps;
  localparam time RING_HALF  = 5000ps;
  localparam time DRIVE_SKEW = 20ps;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle    = 0;

  always begin
    #(CLK_LOW)  clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always @(posedge clk) cycle++;

  initial begin
    #(1733ps);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n           = 1'b0;
  logic        ring_rst_n      = 1'b0;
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

  bis u_dut (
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

  // ==========================================================================
  // Strap
  // ==========================================================================

  int strap = -1;

  // SKIP_STRAP_FORCE leaves the strap as built, so that a run with +strap=1
  // shows the spacing check failing.
  initial begin
    void'($value$plusargs("strap=%d", strap));
`ifndef SKIP_STRAP_FORCE
    if (strap == 1) force `SPACING_STRAP = 1'b1;
`endif
  end

  // ==========================================================================
  // Failures and result
  // ==========================================================================

  int    errors       = 0;
  string first_reason = "";

  function automatic void fail(string reason);
    errors++;
    if (errors <= 10) $display("ERROR %0t ps, cycle %0d: %s", $time, cycle, reason);
    if (first_reason == "") first_reason = reason;
  endfunction

  int snoops             = 0;
  int snoop_last_cycle   = 0;
  int smallest_gap       = 0;
  int consecutive_pairs  = 0;
  int writes_accepted    = 0;
  int most_waiting       = 0;

  task automatic report();
    $display("SNOOPS strap=%0d: %0d snoops, smallest gap %0d cycles, %0d back to back, up to %0d recalls waiting",
             strap, snoops, smallest_gap, consecutive_pairs, most_waiting);
    if (errors == 0) begin
      $display("RESULT snoop_spacing strap=%0d PASS", strap);
    end else begin
      $display("RESULT snoop_spacing strap=%0d FAIL %s", strap, first_reason);
      $error("snoop_spacing strap=%0d: %0d errors", strap, errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Lines and expected responses
  // ==========================================================================

  // One line a set on consecutive sets, so the banks alternate and no set
  // ever evicts. Each line gets one to three sharers.
  localparam int          LINE_COUNT = 32;
  localparam int          FIRST_SET  = 16;
  localparam logic [32:0] FIRST_TAG  = 33'h0_1234_5600;

  localparam logic [3:0] OP_GPU_READ  = 4'd0;
  localparam logic [3:0] OP_CPU_WRITE = 4'd4;
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_RECALL_DONE = 4'd1;

  logic [41:0] line_address [LINE_COUNT];
  logic [3:0]  line_slice   [LINE_COUNT][3];
  int          slice_count  [LINE_COUNT];
  logic [15:0] line_sharers [LINE_COUNT];
  int          line_of      [logic [41:0]];

  initial begin
    for (int i = 0; i < LINE_COUNT; i++) begin
      line_address[i]  = {FIRST_TAG + 33'(i * 3), 9'(FIRST_SET + i)};
      line_slice[i][0] = 4'(i);
      line_slice[i][1] = 4'(i * 5 + 3);
      line_slice[i][2] = 4'(i * 7 + 11);
      slice_count[i]   = 1 + i % 3;
      line_sharers[i]  = '0;
      for (int k = 0; k < slice_count[i]; k++) line_sharers[i][line_slice[i][k]] = 1'b1;
      line_of[line_address[i]] = i;
    end
  end

  typedef struct {
    int          line;
    logic [3:0]  op;
    logic [3:0]  status;
    logic [15:0] sharers;
    logic [5:0]  flags;
  } expect_t;

  expect_t     pending [int];
  logic [13:0] next_txn = 14'd1;

  // ==========================================================================
  // Home agent
  // ==========================================================================

  bit write_sent [LINE_COUNT];

  task automatic send_lookup(int line, logic [3:0] op, logic [3:0] slice, logic [3:0] status,
                             logic [15:0] sharers, logic hit);
    logic [13:0] txn;
    txn = next_txn;
    next_txn++;
    pending[txn] = '{line: line, op: op, status: status, sharers: sharers, flags: {5'd0, hit}};

    ha_req_valid = 1'b1;
    ha_req_data  = {txn, slice, op, line_address[line]};
    do @(negedge clk); while (ha_req_ready !== 1'b1);
    @(posedge clk);
    #(DRIVE_SKEW);
    ha_req_valid = 1'b0;

    if (op == OP_CPU_WRITE) begin
      write_sent[line] = 1'b1;
      writes_accepted++;
    end
  endtask

  int acks_taken [LINE_COUNT];

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n !== 1'b1 || ha_rsp_ready !== 1'b1) continue;
      if ($isunknown(ha_rsp_valid)) begin
        fail($sformatf("ha_rsp_valid is %b", ha_rsp_valid));
        continue;
      end
      if (!ha_rsp_valid) continue;

      begin
        logic [13:0] txn;
        logic [3:0]  status;
        logic [15:0] sharers;
        logic [5:0]  flags;
        expect_t     entry;
        {flags, sharers, status, txn} = ha_rsp_data;

        if ($isunknown(ha_rsp_data)) begin
          fail($sformatf("response data is %h", ha_rsp_data));
        end else if (!pending.exists(int'(txn))) begin
          fail($sformatf("response for txn %0d, which has none outstanding", txn));
        end else begin
          entry = pending[int'(txn)];
          pending.delete(int'(txn));
          if (status !== entry.status || sharers !== entry.sharers || flags !== entry.flags)
            fail($sformatf("txn %0d op %0d line %h: status %0d sharers %h flags %b, expected %0d %h %b",
                           txn, entry.op, line_address[entry.line], status, sharers, flags,
                           entry.status, entry.sharers, entry.flags));
          if (status === ST_RECALL_DONE && acks_taken[entry.line] != $countones(line_sharers[entry.line]))
            fail($sformatf("RECALL_DONE for line %h after %0d of %0d acknowledgements",
                           line_address[entry.line], acks_taken[entry.line],
                           $countones(line_sharers[entry.line])));
        end
      end
    end
  end

  // ==========================================================================
  // GPU link
  // ==========================================================================

  // The link starts with no acknowledgement credit and gains one for each
  // link_ack_credit pulse, so it never holds more than eight.
  localparam int SNOOP_BUFFERS = 8;
  localparam int ACK_BUFFERS   = 8;
  localparam int CREDIT_DELAY  = 4;
  localparam int ACK_DELAY     = 6;

  typedef struct {
    int         due;
    int         line;
    logic [9:0] word;
  } ack_t;

  bit   link_up        = 1'b0;
  int   credits_owed   = 0;
  int   credit_due[$];
  int   snoop_credits  = 0;
  int   ack_credits    = 0;
  int   ack_line       = 0;
  ack_t ack_queue[$];
  bit   snoop_seen     [LINE_COUNT];

  task automatic take_snoop(logic [63:0] word);
    logic [5:0]  index;
    logic [15:0] mask;
    logic [41:0] line;
    int          number;
    {line, mask, index} = word;

    if ($isunknown(word)) begin
      fail($sformatf("snoop data is %h", word));
      return;
    end

    if (snoops > 0) begin
      if (smallest_gap == 0 || cycle - snoop_last_cycle < smallest_gap)
        smallest_gap = cycle - snoop_last_cycle;
      if (cycle - snoop_last_cycle == 1)
        consecutive_pairs++;
    end
    snoop_last_cycle = cycle;
    snoops++;
    if (writes_accepted - snoops + 1 > most_waiting)
      most_waiting = writes_accepted - snoops + 1;

    if (snoop_credits == 0)
      fail($sformatf("snoop for line %h sent without a credit", line));
    else
      snoop_credits--;
    credit_due.push_back(cycle + CREDIT_DELAY);

    if (!line_of.exists(line)) begin
      fail($sformatf("snoop for line %h, which is not recalled", line));
      return;
    end
    number = line_of[line];
    if (!write_sent[number])
      fail($sformatf("snoop for line %h before its CPU_WRITE", line));
    if (snoop_seen[number])
      fail($sformatf("second snoop for line %h", line));
    if (mask !== line_sharers[number])
      fail($sformatf("snoop for line %h has mask %h, expected %h", line, mask, line_sharers[number]));
    snoop_seen[number] = 1'b1;

    for (int slice = 0; slice < 16; slice++) begin
      if (mask[slice])
        ack_queue.push_back('{due: cycle + ACK_DELAY, line: number, word: {4'(slice), index}});
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (link_up) begin
        if ($isunknown({link_snp_valid, link_ack_credit}))
          fail($sformatf("link_snp_valid %b, link_ack_credit %b", link_snp_valid, link_ack_credit));
        if (link_ack_credit === 1'b1) begin
          ack_credits++;
          if (ack_credits > ACK_BUFFERS)
            fail($sformatf("%0d acknowledgement credits held, more than %0d", ack_credits, ACK_BUFFERS));
        end
        if (link_snp_valid === 1'b1)
          take_snoop(link_snp_data);
      end

      @(posedge clk);
      #(DRIVE_SKEW);
      if (link_ack_valid) acks_taken[ack_line]++;

      // Snoop credits
      link_snp_credit = 1'b0;
      if (credits_owed > 0) begin
        link_snp_credit = 1'b1;
        credits_owed--;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        link_snp_credit = 1'b1;
        void'(credit_due.pop_front());
      end
      if (link_snp_credit) snoop_credits++;

      // Acknowledgements
      link_ack_valid = 1'b0;
      if (ack_queue.size() > 0 && ack_queue[0].due <= cycle && ack_credits > 0) begin
        ack_t ack;
        ack            = ack_queue.pop_front();
        link_ack_valid = 1'b1;
        link_ack_data  = {22'd0, ack.word};
        ack_line       = ack.line;
        ack_credits--;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int RESET_RING_CYCLES = 5;
  localparam int SETTLE_CYCLES     = 100;
  localparam int RUN_LIMIT         = 5000;

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("time-out after %0d cycles with %0d of %0d snoops seen and %0d responses outstanding",
                   RUN_LIMIT, snoops, LINE_COUNT, pending.num()));
    report();
  end

  initial begin
    // Both resets
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(2100ps);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(600ps);
    rst_n = 1'b1;

    // Directory clear
    do @(negedge clk); while (ha_req_ready !== 1'b1);
    @(posedge clk);
    #(DRIVE_SKEW);
    ha_rsp_ready = 1'b1;
    link_up      = 1'b1;
    credits_owed = SNOOP_BUFFERS;

    // Install lines
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < LINE_COUNT; i++) begin
        logic [15:0] sharers;
        if (round >= slice_count[i]) continue;
        sharers = '0;
        for (int k = 0; k <= round; k++) sharers[line_slice[i][k]] = 1'b1;
        send_lookup(i, OP_GPU_READ, line_slice[i][round], ST_OK, sharers, round > 0);
      end
    end
    while (pending.num() > 0) @(posedge clk);
    #(DRIVE_SKEW);

    // Recall every line
    for (int i = 0; i < LINE_COUNT; i++) begin
      send_lookup(i, OP_CPU_WRITE, 4'd0, ST_RECALL_DONE, line_sharers[i], 1'b1);
    end

    // Drain
    while (pending.num() > 0 || snoops < LINE_COUNT || ack_queue.size() > 0 || link_ack_valid ||
           ack_credits < ACK_BUFFERS || credit_due.size() > 0)
      @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Final checks
    if (strap != 0 && strap != 1)
      fail("no +strap=0 or +strap=1");
    if (snoops != LINE_COUNT)
      fail($sformatf("%0d snoops, expected %0d", snoops, LINE_COUNT));
    if (pending.num() > 0)
      fail($sformatf("%0d lookups without a response", pending.num()));
    if (ack_credits != ACK_BUFFERS)
      fail($sformatf("%0d acknowledgement credits back of %0d", ack_credits, ACK_BUFFERS));
    if (strap == 0 && consecutive_pairs == 0)
      fail("no two snoops in consecutive cycles");
    if (strap == 1 && smallest_gap < 3)
      fail($sformatf("two snoops %0d cycles apart", smallest_gap));
    report();
  end

endmodule
