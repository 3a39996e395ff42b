// ===========================================================================
// bis_invariants.sv    Assertions bound into the replay queue and release path
// ===========================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Replay queue
// ---------------------------------------------------------------------------

// Every request is in exactly one place: the SRAM, the read stage or the head
// register. With the design's own assertion that the count stays at 64 or
// below, the stored count never exceeds 64 either.
module bis_replay_queue_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic [6:0] count_q,
  input logic [6:0] stored_q,
  input logic       read_valid_q,
  input logic       head_valid_q
);

  // Checks start after the first reset, because rst_n is high at time 0
  // and the registers start random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (count_q == stored_q + 7'(read_valid_q) + 7'(head_valid_q))
        else $error("replay queue count %0d, but %0d stored, %0d in the read stage and %0d at the head",
                    count_q, stored_q, read_valid_q, head_valid_q);
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Release ingress
// ---------------------------------------------------------------------------

// The port accepts a release only while the walker is idle, so the walker
// takes it in the first cycle it is pending and the hold term of
// rel_pending_q is never used.
module bis_ingress_invariants (
  input logic clk,
  input logic rst_n,
  input logic rel_pending_q,
  input logic rel_take
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!rel_pending_q || rel_take)
        else $error("release pending in the ingress while the walker is busy");
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Release walker
// ---------------------------------------------------------------------------

// A release that the walker has taken blocks the next take at once, so a
// release is never walked twice.
module bis_release_walker_invariants (
  input logic clk,
  input logic rst_n,
  input logic rel_take,
  input logic active_q
);

  logic reset_seen = 1'b0;
  logic taken_q    = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      taken_q    <= 1'b0;
    end else begin
      if (reset_seen) begin
        assert (!taken_q || active_q)
          else $error("release walker not active in the cycle after taking a release");
      end
      taken_q <= rel_take;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------

// The sign-off bench keeps to the ports of the design, so this file is not
// one of its sources. scripts/invariant_faults.sh compiles it with the bench.
bind bis_replay_queue    bis_replay_queue_invariants    u_invariants (.*);
bind bis_ingress         bis_ingress_invariants         u_invariants (.*);
bind bis_release_walker  bis_release_walker_invariants  u_invariants (.*);
