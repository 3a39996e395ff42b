// ===========================================================================
// reset_four_state_tb.sv    Known outputs through every reset, four states
// ===========================================================================

`timescale 1ps/1ps

module reset_four_state_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam time CLK_HIGH    = 555ps;
  localparam time CLK_LOW     = 556ps;
  localparam time RING_HALF   = 5000ps;
  localparam time DRIVE_SKEW  = 20ps;
  localparam time CHECK_SKEW  = 50ps;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(CLK_LOW)  clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  // The ring clock starts off the main clock's edges and drifts across them.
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
  // Output checks
  // ==========================================================================

  // Each miss is reported once a phase and port, and counted.
  string phase  = "power-up";
  int    errors = 0;
  int    miss_count [string];
  time   miss_first [string];
  time   miss_last  [string];

  function automatic void fail(string port, string message);
    string key;
    key = {phase, " ", port};
    errors++;
    if (!miss_count.exists(key)) begin
      $error("%0t ps %s: %s", $time, phase, message);
      miss_count[key] = 0;
      miss_first[key] = $time;
    end
    miss_count[key]++;
    miss_last[key] = $time;
  endfunction

  task automatic check_outputs();
    if ($isunknown(ha_req_ready))    fail("ha_req_ready",    $sformatf("ha_req_ready is %b", ha_req_ready));
    if ($isunknown(ha_rsp_valid))    fail("ha_rsp_valid",    $sformatf("ha_rsp_valid is %b", ha_rsp_valid));
    if ($isunknown(ha_rel_ready))    fail("ha_rel_ready",    $sformatf("ha_rel_ready is %b", ha_rel_ready));
    if ($isunknown(link_snp_valid))  fail("link_snp_valid",  $sformatf("link_snp_valid is %b", link_snp_valid));
    if ($isunknown(link_ack_credit)) fail("link_ack_credit", $sformatf("link_ack_credit is %b", link_ack_credit));
    if ($isunknown(ring_out_valid))  fail("ring_out_valid",  $sformatf("ring_out_valid is %b", ring_out_valid));
    if ($isunknown(scan_out))        fail("scan_out",        $sformatf("scan_out is %b", scan_out));

    if (ha_rsp_valid === 1'b1 && $isunknown(ha_rsp_data))
      fail("ha_rsp_data", $sformatf("ha_rsp_data is %h while valid", ha_rsp_data));
    if (link_snp_valid === 1'b1 && $isunknown(link_snp_data))
      fail("link_snp_data", $sformatf("link_snp_data is %h while valid", link_snp_data));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail("ring_out_data", $sformatf("ring_out_data is %h while valid", ring_out_data));

    // Outputs held low by a reset pin
    if (rst_n === 1'b0 && {ha_req_ready, ha_rel_ready, ha_rsp_valid, link_snp_valid, link_ack_credit} !== 5'b0)
      fail("main reset", "a ready, valid or credit output is not low in the main reset");
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      fail("ring reset", "ring_out_valid is not low in the ring reset");
  endtask

  // Sampled off every clock edge, so zero-delay gates have settled, and just
  // after each reset pin moves.
  always @(clk)        #(CHECK_SKEW) check_outputs();
  always @(ring_clk)   #(CHECK_SKEW) check_outputs();
  always @(rst_n)      #(1ps)        check_outputs();
  always @(ring_rst_n) #(1ps)        check_outputs();

  // ==========================================================================
  // Traffic counts
  // ==========================================================================

  int requests;
  int releases;
  int responses;
  int snoops;
  int acks;
  int ring_packets;
  int ring_flits_out;

  task automatic clear_counts();
    requests       = 0;
    releases       = 0;
    responses      = 0;
    snoops         = 0;
    acks           = 0;
    ring_packets   = 0;
    ring_flits_out = 0;
  endtask

  // A phase counts only when traffic passed every port.
  task automatic close_phase();
    $display("PHASE %s: requests %0d, releases %0d, responses %0d, snoops %0d, acks %0d, ring packets in %0d, flits out %0d",
             phase, requests, releases, responses, snoops, acks, ring_packets, ring_flits_out);
    if (responses == 0 || snoops == 0 || acks == 0 || ring_flits_out == 0)
      fail("traffic", "no traffic on some port in this phase");
    clear_counts();
  endtask

  // ==========================================================================
  // Home agent
  // ==========================================================================

  // Lines of two sets, one a bank, with more tags than ways, so that
  // evictions, recalls and replays happen. A fifth of the lookups go
  // anywhere.
  function automatic logic [41:0] pick_line();
    logic [41:0] line;
    if ($urandom_range(4) == 0) begin
      line = {$urandom, $urandom} & 42'h3ff_ffff_ffff;
    end else begin
      line = '0;
      line[41:9] = 33'($urandom_range(12, 1));
      line[8:0]  = 9'($urandom_range(1) + 6);
    end
    return line;
  endfunction

  function automatic logic [3:0] pick_op();
    int roll;
    roll = $urandom_range(99);
    if (roll < 35) return 4'd0;
    if (roll < 45) return 4'd1;
    if (roll < 60) return 4'd2;
    if (roll < 75) return 4'd3;
    if (roll < 95) return 4'd4;
    return 4'(11);
  endfunction

  logic req_taken;
  logic rel_taken;
  logic rsp_taken;

  initial begin
    forever begin
      @(negedge clk);
      req_taken = ha_req_valid && ha_req_ready === 1'b1;
      rel_taken = ha_rel_valid && ha_rel_ready === 1'b1;
      rsp_taken = ha_rsp_ready && ha_rsp_valid === 1'b1;

      @(posedge clk);
      #(DRIVE_SKEW);
      if (req_taken) requests++;
      if (rel_taken) releases++;
      if (rsp_taken) responses++;

      if (!ha_req_valid || req_taken) begin
        ha_req_valid = $urandom_range(99) < 70;
        ha_req_data  = {14'($urandom), 4'($urandom), pick_op(), pick_line()};
      end

      if (!ha_rel_valid || rel_taken) begin
        ha_rel_valid = $urandom_range(199) == 0;
        ha_rel_data  = {22'($urandom_range(6, 1)), pick_line()};
      end

      ha_rsp_ready = $urandom_range(99) < 80;
    end
  end

  // ==========================================================================
  // GPU link
  // ==========================================================================

  // The link layer resets with the main reset, forgetting every snoop and
  // acknowledgement in flight, and sends its first snoop credits a few
  // cycles after the block leaves reset.
  localparam int SNOOP_BUFFERS = 12;
  localparam int CREDIT_DELAY  = 8;

  logic [9:0] ack_queue[$];
  int         snoop_credits_owed;
  int         ack_credits;
  int         cycles_out_of_reset;
  logic       snoop_seen;
  logic [63:0] snoop_word;
  logic       ack_credit_seen;

  initial begin
    forever begin
      @(negedge clk);
      snoop_seen      = link_snp_valid === 1'b1;
      snoop_word      = link_snp_data;
      ack_credit_seen = link_ack_credit === 1'b1;

      @(posedge clk);
      #(DRIVE_SKEW);

      if (rst_n !== 1'b1) begin
        ack_queue.delete();
        snoop_credits_owed  = 0;
        ack_credits         = 0;
        cycles_out_of_reset = 0;
        link_snp_credit     = 1'b0;
        link_ack_valid      = 1'b0;
        continue;
      end

      cycles_out_of_reset++;
      if (cycles_out_of_reset == CREDIT_DELAY)
        snoop_credits_owed = SNOOP_BUFFERS;

      if (link_ack_valid) acks++;
      if (ack_credit_seen) ack_credits++;

      if (snoop_seen && !$isunknown(snoop_word[21:0])) begin
        snoops++;
        snoop_credits_owed++;
        for (int slice = 0; slice < 16; slice++) begin
          if (snoop_word[6 + slice])
            ack_queue.push_back({4'(slice), snoop_word[5:0]});
        end
      end

      link_snp_credit = snoop_credits_owed > 0 && $urandom_range(99) < 60;
      if (link_snp_credit) snoop_credits_owed--;

      link_ack_valid = ack_queue.size() > 0 && ack_credits > 0 && $urandom_range(99) < 60;
      if (link_ack_valid) begin
        link_ack_data = {22'($urandom), ack_queue.pop_front()};
        ack_credits--;
      end
    end
  end

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  // Two-flit packets to local and farther slices, with a gap after each.
  // The first packet after every ring reset reads STATE, with its header on
  // the third edge after ring_rst_n rises, the first that the node handles.
  localparam logic [7:0] RING_ADDRESSES[5] = '{8'h00, 8'h01, 8'h04, 8'h05, 8'h06};
  localparam logic [7:0] ADDRESS_STATE     = 8'h06;

  logic ring_in_header = 1'b0;
  int   ring_gap       = 0;
  int   ring_edges     = 0;

  task automatic send_header(logic [7:0] address, logic write, logic [3:0] hops, logic response);
    ring_in_valid  = 1'b1;
    ring_in_data   = {response, write, hops, 2'b00, address};
    ring_in_header = 1'b1;
    ring_gap       = $urandom_range(4, 1);
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) ring_flits_out++;

      @(posedge ring_clk);
      #(DRIVE_SKEW);
      if (ring_rst_n !== 1'b1) begin
        ring_in_valid  = 1'b0;
        ring_in_header = 1'b0;
        ring_gap       = 0;
        ring_edges     = 0;
        continue;
      end
      ring_edges++;

      if (ring_in_header) begin
        ring_in_valid  = 1'b1;
        ring_in_data   = 16'($urandom);
        ring_in_header = 1'b0;
        ring_packets++;
      end else if (ring_edges == 2) begin
        send_header(ADDRESS_STATE, 1'b0, 4'd0, 1'b0);
      end else if (ring_gap > 0 || ring_edges < 2) begin
        ring_in_valid = 1'b0;
        if (ring_gap > 0) ring_gap--;
      end else begin
        logic [7:0] address;
        address = RING_ADDRESSES[$urandom_range(4)];
        send_header(address, address == 8'h01 && $urandom_range(1) == 1, 4'($urandom_range(2)),
                    $urandom_range(9) == 0);
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int MAIN_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES    = 2500;

  // Each reset falls between the drive point and the falling edge, so that
  // the models above never count a transfer that the reset took back. The
  // main reset also waits for a recall in flight, with acknowledgements
  // still owed by the link.
  task automatic assert_main_reset();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ack_queue.size() < 2 && waited < TRAFFIC_CYCLES);
    #(300ps);
    rst_n = 1'b0;
    $display("RESET rst_n falls at %0d ps: request valid %b, response valid %b, %0d acks queued",
             $time, ha_req_valid, ha_rsp_valid, ack_queue.size());
  endtask

  task automatic release_main_reset();
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    #(300ps);
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(2100ps);
    ring_rst_n = 1'b0;
    $display("RESET ring_rst_n falls at %0d ps: ring_in valid %b", $time, ring_in_valid);
  endtask

  task automatic release_ring_reset();
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(2100ps);
    ring_rst_n = 1'b1;
  endtask

  // The ring reset then falls between the header and the data flit of a
  // packet.
  task automatic wait_ring_packet();
    @(posedge ring_in_header);
  endtask

  initial begin
    clear_counts();

    // Power-up, both resets together
    repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
    #(2100ps);
    ring_rst_n = 1'b1;
    #(700ps);
    rst_n = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    close_phase();

    // Main reset alone, mid-traffic
    phase = "main reset";
    assert_main_reset();
    release_main_reset();
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    close_phase();

    // Ring reset alone, mid-packet
    phase = "ring reset";
    wait_ring_packet();
    assert_ring_reset();
    release_ring_reset();
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    close_phase();

    // Both, overlapping
    phase = "both resets";
    assert_main_reset();
    wait_ring_packet();
    assert_ring_reset();
    release_main_reset();
    release_ring_reset();
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    close_phase();

    foreach (miss_count[key]) begin
      $display("MISS %s: %0d samples from %0d ps to %0d ps", key, miss_count[key], miss_first[key], miss_last[key]);
    end
    if (errors == 0) begin
      $display("RESULT reset_four_state PASS");
    end else begin
      $display("RESULT reset_four_state FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
