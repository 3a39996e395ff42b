.. ===========================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ===========================================================================

============================
Chenzhouli-BIS design review
============================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each fault is shown by its failing case and is
fixed in the plan, unless the table gives the reason for no change.

1. Faults and fixes
===================

The faults are listed below. R1 to R13 were found in the architecture, and S1
to S5 in the plan as first fixed.

====  ==========================================  ======  ========================================  ==========================
ID    Failing case                                Sev.    Fix, or reason for none                   Covered by
====  ==========================================  ======  ========================================  ==========================
R1    A replayed GPU read re-installs line X      high    The read-own opcode, which could clear    make model (bis_pipeline
      while the draining entry of X has a                 its own requester, is dropped. P5         and its variant without
      waiter. A miss in the full set then evicts          searches the tracker for the victim's     the victim search),
      X into a second entry, so a request to X            line, and a victim with an entry re-arms  +test=directed
      matches two entries.                                it.                                       (re-install, eviction with
                                                                                                    a waiter)
R2    With the write slot fixed at r + 5 and      high    The read takes the bank and the write     +test=workload after odd
      colliding reads refused, one odd idle gap           waits beside it (see S2). The same-set    gaps and a parked request,
      cuts alternating traffic to 4 lookups in 6          interlock is 6 cycles.                    make model (bis_pipeline)
      cycles (392 cycles for 300 lookups and 30
      idle cycles, not 328).
R3    With 64 requests parked, admission asked    high    The replay head needs no replay slot.     +test=replay_full
      the replay head for a free replay slot, so
      the head could never leave once its entry
      drained.
R4    Every entry is draining with waiters and    high    At most TRACKER_ENTRIES - 1 entries have  make model (bis_pipeline),
      the replay head needs a new entry for an            waiters. The ingress and walker need two  +test=tracker_full
      eviction, so no entry is ever freed.                free entries more than the lookups in
                                                          flight, which keeps one for the head.
R5    An entry was freed when its last waiter     medium  The waiter count falls at the replayed    make model (bis_pipeline
      left the queue but was still in P1 to P4,           lookup's P4 decision, and the free test   and its variants without
      so an eviction could take it first. A park          uses next-state values, with a park in    each rule), +test=directed
      in the cycle of the last acknowledgement            the same cycle counted.                   (both orders)
      left a waiter on a freed entry.
R6    A 64-bit request and a 6-bit index do not   medium  The word holds the request without its    +test=replay_full,
      fit a 64-bit replay word.                           line (29 bits), and the line is read      +test=random at
                                                          from the entry, which keeps it while it   TRACKER_ENTRIES 24 and 40
                                                          has waiters.
R7    After a main reset the SRAMs hold           high    A 256-cycle clear runs before the ports   +test=reset_main,
      arbitrary words, so the first lookups               are ready, ready is gated by the reset    +test=reset_ring,
      recall random lines. A reset in mid-recall          at once, and acknowledgements with no     +test=reset_both, netlist
      leaves GPU copies, credits and late                 snoop since reset are dropped.            runs from random starts
      acknowledgements wrong, and a registered            Integration rules cover link credits and
      ready accepts at the reset edge.                    GPU copies.
R8    A CPU write misses a way with an            medium  An uncorrectable way is never a hit, a    +test=ecc
      uncorrectable word and completes without a          victim or overwritten, and its set is
      recall, or that way is evicted on                   answered UNCORRECTABLE and logged.
      corrupted sharers.                                  Corrected words are written back.
R9    Channels of 8 um with cells broke a rule    high    Channels of 6 to 8 um hold cells, with    first placement, the early
      of no cells in gaps under 14 um, and 14 um          taps placed in each row segment, and the  sign-off run (taps),
      channels make the band 410 um in a 378 um           pairs abut back to back.                  floorplan check in CI
      strip.
R10   The units count to 20,000 to 31,000 cells   high    The queue SRAMs leave the band (see S3),  first synthesis cell
      (3,600 to 5,400 um²), so the 54%, 4:1               the band is 326 to 342 um, and            count, floorplan run
      strip is 337 to 356 um, shorter than a              TRACKER_ENTRIES follows the first count.  record
      band that holds the queue SRAMs (362 um).           No logic is added to reach a size.
R11   A 40 ps SRAM clock lead built from buffers  medium  The lead is set at SS, and hold into the  skew and insertion script
      is 23 ps at FF, or 67 to 76 ps at SS if             SRAM inputs is budgeted at FF with the    at SS and FF, hold-buffer
      set at FF, past the 80 ps skew cap.                 smaller lead.                             area script
R12   The locked limits judged power and drop at  medium  Power is locked at SS in mode func. The   sign-off power and ir
      TT although the targets hold at SS. They            cell ceiling stays, since synthesis       checks at SS, skew and
      set 100,000 cells and no skew or insertion          settings alone move the count by half.    insertion script
      goal.                                               The project's script measures skew,
                                                          since the sign-off figures omit SRAM
                                                          clock pins.
R13   The Liberty gives 2.55 mW per 256x64 and    low     No macro power is added, the estimate is  sign-off power and ir
      4.97 mW per 64x64 macro (50.7 mW), more             86 mW, and the densest via arrays are at  checks, macro power in the
      than the plan took, and added macro power           the queue SRAMs.                          integration notes
      would count twice.
S1    Recall overtakes its grant. A response is   high    A snoop waits until every earlier         +test=directed (case c1),
      held by ha_rsp_ready low, a later CPU               response is accepted on ha_rsp.           make model (bis_messages,
      write recalls the line, and its snoop               Integration rule: a granted fill reaches  counterexample without the
      reaches the slice before the fill.                  the slice before any later snoop of its   rule)
                                                          line.
S2    Deferred write meets the next write. Bank   high    Two write command registers per bank, in  +test=directed (case c2),
      0 is read at edges 2, 3 and 7, so two               order. Reads are refused while a write    make model (bis_pipeline)
      writes want edge 8.                                 of the bank is past due, and writes land
                                                          by r + 6.
S3    Rotated queue SRAMs. R90 cannot be built    high    Only R0, MX, MY and R180 are used. Both   floorplan check in CI
      in a FinFET kit, and an upright queue SRAM          queue SRAMs stand upright in a north      (macro orientation)
      (28 um) does not fit the 12 um south band.          band of at least 30 um.
S4    Start-up credits lost. Credits sent while   high    The block leaves reset first              +test=credits,
      the other side is still in reset vanish             (integration rule), counts snoop credits  +test=reset_main
      when the two leave reset at different               at once, and returns its 8
      times.                                              acknowledgement credits after the first
                                                          snoop credit.
S5    Stale acknowledgement. One from before a    high    Integration rule: every snoop and         +test=reset_main (late
      main reset completes a new recall that              acknowledgement in flight is drained or   acknowledgement dropped),
      reuses its tracker index.                           discarded before ha_req_ready first       integration requirement
                                                          rises. The block itself drops only those
                                                          before an entry's first snoop.
====  ==========================================  ======  ========================================  ==========================

2. Findings of the protocol models
==================================

The findings of the two protocol models, and the decisions that their writer
had to make, are added here when the ``make model`` results land.

====  ==========================================  ======  ========================================  ==========================
ID    Failing case                                Sev.    Fix, or reason for none                   Covered by
====  ==========================================  ======  ========================================  ==========================
M1    To be added when the make model results                                                       make model
      land.
====  ==========================================  ======  ========================================  ==========================
