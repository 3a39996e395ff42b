// ===========================================================================
// bis_ref_pkg.sv    Reference model of the bis directory
// ===========================================================================

`timescale 1ns/1ps

package bis_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int WAYS    = 8;
  localparam int SETS    = 512;
  localparam int SLICES  = 16;
  localparam int ENTRIES = 40;

  localparam bit [3:0] OP_GPU_READ  = 4'd0;
  localparam bit [3:0] OP_GPU_WRITE = 4'd1;
  localparam bit [3:0] OP_GPU_EVICT = 4'd2;
  localparam bit [3:0] OP_CPU_READ  = 4'd3;
  localparam bit [3:0] OP_CPU_WRITE = 4'd4;

  localparam bit [3:0] ST_OK            = 4'd0;
  localparam bit [3:0] ST_RECALL_DONE   = 4'd1;
  localparam bit [3:0] ST_RELEASE_DONE  = 4'd2;
  localparam bit [3:0] ST_UNCORRECTABLE = 4'd3;
  localparam bit [3:0] ST_BAD_OPCODE    = 4'd4;

  localparam int RECALL_EVICT   = 0;
  localparam int RECALL_WRITE   = 1;
  localparam int RECALL_RELEASE = 2;

  localparam int REPLAY_NO  = 0;
  localparam int REPLAY_YES = 1;
  localparam int REPLAY_ANY = 2;

  localparam bit [7:0] REG_ID              = 8'h00;
  localparam bit [7:0] REG_SCRATCH         = 8'h01;
  localparam bit [7:0] REG_INJECT          = 8'h02;
  localparam bit [7:0] REG_UNCORR_LOG      = 8'h03;
  localparam bit [7:0] REG_CORRECTED       = 8'h04;
  localparam bit [7:0] REG_PROTOCOL_ERRORS = 8'h05;
  localparam bit [7:0] REG_STATE           = 8'h06;
  localparam bit [7:0] REG_REVISION        = 8'h07;
  localparam bit [15:0] ID_VALUE           = 16'h0B15;

  // REVISION of the strip at metal revision 4
  localparam bit [3:0] PART_VALUE          = 4'h0;
  localparam bit [7:0] METAL_VALUE         = 8'h04;

  function automatic bit [15:0] revision_value(bit configured);
    return {PART_VALUE, 3'b000, configured, METAL_VALUE};
  endfunction

  typedef bit [41:0] line_t;

  function automatic int set_of(line_t line);
    return int'(line[8:0]);
  endfunction

  function automatic bit [32:0] tag_of(line_t line);
    return line[41:9];
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Message packing
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] pack_request(line_t line, bit [3:0] op, bit [3:0] slice, bit [13:0] txn);
    return {txn, slice, op, line};
  endfunction

  function automatic bit [63:0] pack_release(line_t base, bit [21:0] length);
    return {length, base};
  endfunction

  function automatic bit [31:0] pack_ack(bit [5:0] index, bit [3:0] slice, bit [21:0] reserved);
    return {reserved, slice, index};
  endfunction

  // ---------------------------------------------------------------------------
  // Expected response and recall records
  // ---------------------------------------------------------------------------

  typedef class recall_c;
  typedef class ring_result_c;

  class expect_c;
    int          seq;
    bit [13:0]   txn;
    line_t       line;
    bit [3:0]    op;
    bit [3:0]    slice;
    longint      accept_cycle;
    longint      answer_cycle;
    bit          replayed_seen;
    bit          evaluated;
    bit          floating;
    bit          resolved;
    bit          done;
    bit [3:0]    status;
    bit [15:0]   sharers;
    bit          hit;
    bit          victim;
    bit          corrected;
    int          replay_rule;
    bit          latency_checked;
    bit          grant;
    int          busy_at_accept;
    int          parked_at_accept;
    longint      stalls_at_accept;
    recall_c     blocking;
    recall_c     recall;
  endclass

  class recall_c;
    int          id;
    line_t       line;
    bit [15:0]   mask;
    bit [15:0]   remaining;
    int          kind;
    int          release_id;
    expect_c     owner;
    expect_c     precede[$];
    bit          snooped;
    bit [5:0]    index;
    longint      snoop_cycle;
    longint      last_ack_cycle;
    bit          acks_sent;
  endclass

  // ---------------------------------------------------------------------------
  // Directory model
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        valid;
    bit [32:0] tag;
    bit [15:0] sharers;
    bit        flipped;
    bit        bad;
  } way_t;

  typedef struct {
    bit [3:0]  status;
    bit [15:0] sharers;
    bit        hit;
    bit        victim;
    bit        corrected;
    bit        grant;
    bit        recall;
    line_t     recall_line;
    bit [15:0] recall_mask;
    int        recall_kind;
  } result_t;

  class bis_model;
    way_t      dir [SETS][WAYS];
    bit [1:0]  inject_mode;
    int        corrected_count;
    bit [15:0] uncorr_log;
    int        lookups;

    function new();
      reset();
      inject_mode = 0;
    endfunction

    // Main reset: every word invalid, status sources cleared
    function void reset();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          dir[s][w] = '{valid: 0, tag: 0, sharers: 0, flipped: 0, bad: 0};
      corrected_count = 0;
      uncorr_log = 0;
      lookups = 0;
    endfunction

    function int find_way(int set, bit [32:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (!dir[set][w].bad && dir[set][w].valid && dir[set][w].tag == tag)
          return w;
      return -1;
    endfunction

    function bit present(line_t line);
      return find_way(set_of(line), tag_of(line)) >= 0;
    endfunction

    function bit [15:0] sharers_of(line_t line);
      int w = find_way(set_of(line), tag_of(line));
      return (w < 0) ? 16'h0 : dir[set_of(line)][w].sharers;
    endfunction

    function bit set_bad(int set);
      for (int w = 0; w < WAYS; w++)
        if (dir[set][w].bad)
          return 1;
      return 0;
    endfunction

    function int valid_ways(int set);
      int count = 0;
      for (int w = 0; w < WAYS; w++)
        count += int'(dir[set][w].valid && !dir[set][w].bad);
      return count;
    endfunction

    // A word written by a lookup takes the injected error
    function void write_word(int set, int way);
      dir[set][way].flipped = (inject_mode == 2'd1);
      dir[set][way].bad     = (inject_mode == 2'd2);
    endfunction

    // Victim rule: lowest invalid way, else fewest sharers, lowest way among equals
    function int choose_way(int set, output bit evict);
      int best = -1;
      int best_count = 99;
      evict = 0;
      for (int w = 0; w < WAYS; w++)
        if (!dir[set][w].valid && !dir[set][w].bad)
          return w;
      evict = 1;
      for (int w = 0; w < WAYS; w++)
        if (!dir[set][w].bad && popcount16(dir[set][w].sharers) < best_count) begin
          best = w;
          best_count = popcount16(dir[set][w].sharers);
        end
      return best;
    endfunction

    // One lookup in decision order
    function result_t lookup(line_t line, bit [3:0] op, bit [3:0] slice, bit from_release);
      result_t result;
      int set = set_of(line);
      bit [32:0] tag = tag_of(line);
      int way;
      bit evict;
      bit [3:0] effective_op;

      result = '{status: ST_OK, sharers: 0, hit: 0, victim: 0, corrected: 0, grant: 0, recall: 0,
                 recall_line: 0, recall_mask: 0, recall_kind: 0};
      lookups++;
      effective_op = from_release ? OP_CPU_WRITE : op;

      // errors are logged and corrected for every opcode and set
      if (set_bad(set) && !uncorr_log[15])
        for (int w = WAYS - 1; w >= 0; w--)
          if (dir[set][w].bad)
            uncorr_log = {1'b1, 3'(w), 3'b000, 9'(set)};
      for (int w = 0; w < WAYS; w++)
        if (dir[set][w].flipped) begin
          result.corrected = 1;
          corrected_count++;
          write_word(set, w);
        end

      way = find_way(set, tag);
      result.hit = (way >= 0);

      if (effective_op > OP_CPU_WRITE) begin
        result.status = ST_BAD_OPCODE;
        return result;
      end

      if (set_bad(set)) begin
        result.status = ST_UNCORRECTABLE;
        return result;
      end

      case (effective_op)
        OP_GPU_READ, OP_GPU_WRITE: begin
          result.grant = 1;
          if (way >= 0) begin
            dir[set][way].sharers |= 16'(1) << slice;
            write_word(set, way);
            result.sharers = dir[set][way].sharers;
          end else begin
            way = choose_way(set, evict);
            if (evict) begin
              result.victim      = 1;
              result.recall      = 1;
              result.recall_line = {dir[set][way].tag, 9'(set)};
              result.recall_mask = dir[set][way].sharers;
              result.recall_kind = RECALL_EVICT;
            end
            dir[set][way].valid   = 1;
            dir[set][way].tag     = tag;
            dir[set][way].sharers = 16'(1) << slice;
            write_word(set, way);
            result.sharers = dir[set][way].sharers;
          end
        end
        OP_GPU_EVICT: begin
          if (way >= 0) begin
            dir[set][way].sharers &= ~(16'(1) << slice);
            if (dir[set][way].sharers == 0)
              dir[set][way].valid = 0;
            write_word(set, way);
            result.sharers = dir[set][way].sharers;
          end
        end
        OP_CPU_READ: begin
          if (way >= 0)
            result.sharers = dir[set][way].sharers;
        end
        default: begin
          if (way >= 0) begin
            result.status      = ST_RECALL_DONE;
            result.sharers     = dir[set][way].sharers;
            result.recall      = 1;
            result.recall_line = line;
            result.recall_mask = dir[set][way].sharers;
            result.recall_kind = from_release ? RECALL_RELEASE : RECALL_WRITE;
            dir[set][way].valid   = 0;
            dir[set][way].sharers = 0;
            write_word(set, way);
          end
        end
      endcase
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Bench records
  // ---------------------------------------------------------------------------

  class request_c;
    line_t     line;
    bit [3:0]  op;
    bit [3:0]  slice;
    bit [13:0] txn;
    bit        fixed_txn;
    bit        defer;
    int        replay_rule = -1;
    longint    not_before;
    bit        gated;
    bit        accepted;
    expect_c   entry;
  endclass

  class release_c;
    int        id;
    int        seq;
    line_t     base;
    bit [21:0] length;
    longint    accept_cycle;
    bit        accepted;
    bit        done;
    recall_c   recalls[$];
    line_t     blocked_lines[$];
    int        blocked_sets[$];
  endclass

  class line_c;
    line_t     line;
    expect_c   fifo[$];
    recall_c   recalls[$];
    bit [15:0] holders;
    longint    last_ack_cycle = -1000;
    int        floating;
    int        blocked;
    bit        ack_hold;
    bit        indexed;
    bit [5:0]  last_index;
    int        index_changes;
    int        grants[SLICES];
  endclass

  class ack_c;
    longint    due;
    bit [5:0]  index;
    bit [3:0]  slice;
    recall_c   recall;
  endclass

  class ring_item_c;
    bit        valid;
    bit [15:0] data;
    int        role;
    bit [7:0]  address;
    bit        write;
    bit [3:0]  hops;
    bit        response;
    bit        dead;
    ring_result_c result;
  endclass

  class ring_result_c;
    bit        done;
    bit        lost;
    bit [15:0] value;
  endclass

endpackage
