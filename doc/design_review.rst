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

The faults are listed below. R1 to R13 were found in the architecture, S1 to
S5 in the plan as first fixed, T1 in the testbench after release 1.0, and
U1 to U4 in the plan of release 1.3 (spare cells and metal revision),
V1 to V3 in the plan of release 1.4 (synthesis borders), W1 to W8 in
the plan of the 2:1 derivative (floorplan, clock and budgets), X1 and X2
in the response order and the throughput after release 1.7, X3 in the
completion responses after release 1.8, and X4 in the response slots after
release 1.9.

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
R6    A 64-bit request and a 6-bit index do not   medium  The word holds the request without its    +test=replay_full (all-ones
      fit a 64-bit replay word.                           line (29 bits), and the line is read      fields), elaboration at 24,
                                                          from the entry, which keeps it while it   32 and 40 entries in CI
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
      0 is read at edges 2, 3 and 7, so two               order. Reads are refused while a write    (the models never reach the
      writes want edge 8.                                 of the bank is past due, and writes land  second slot)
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
T1    The bench released a reset in the time      medium  Random resets are asserted and released   +test=reset_ring and
      step of a clock edge and checked as if the          clear of the release window. The          +test=reset_main (release
      release came after the edge. A ring reset           interface specification gives each        phases across one period,
      asserted at a clk edge met a ring_clk edge          reset's window and release edge, and      9 of each within 50 ps of
      once in 1,250, and a header at the second           either outcome inside the window.         the edge),
      ring edge after the release was taken                                                         make bench-four-state
      (+test=reset_ring, seed 1, four-state
      simulator).
U1    The scan stitch removed every tie cell      high    The stitch leaves dont_touch cells, and   spare_cells.tcl stops the
      without a load. The revision's tie-high             the revision ties are dont_touch from     place stage when a tie pair
      cells have open outputs by design, so               the floorplan on.                         is missing (FLW 40),
      they went at placement and no bit could                                                       ECO trial revision
      be set to 1 in metal.
U2    The core was sized from the netlist's       high    The core size is set to the frozen        sign-off goal
      cell area, so the 16 revision ties                  outline in the flow settings.             die_area_um2, floorplan
      (0.7 um2) could move the snapped outline,                                                     check core_um
      which is frozen.
U3    Synthesis folds a tie-low constant into     high    The ties and their nets into the read     ECO trial revision (equiv
      the read multiplexer, which leaves no               multiplexer are dont_touch in             against the RTL at 0x01)
      wire for a metal change to move.                    synthesis.
U4    Spare flops on the clock tree add sinks     medium  Spare flops have their clock tied low.    make clock-report, ECO
      at grid points that hold few registers,             A fix that uses one connects it to the    trial with a spare flop
      and a dont_touch flop stops the tree                nearest leaf and times it.
      builder.
V1    Flat synthesis rebuilds about 4,000         high    Each unit is synthesized within its own   make unit-compare (CI and
      register cones after any RTL change, so             ports, and a patched RTL's synthesis      make signoff), ECO trials
      a metal fix is proved against logic of              takes the base's border timing.           configured and
      another form, and the tracker's waiter                                                        snoop_spacing (equiv)
      count stays undecided (run record 15).
V2    The top's own logic is rebuilt with every   medium  The STATE source register moves into      make unit-compare (module
      patch: a patch of bis_config changed one            bis_config, and the reset synchronizers   bis with no difference)
      top cell to SLVT and the pin order of               get a border, so the top holds only the
      two others.                                         output gating.
V3    A fix anywhere in the tracker rebuilds its  medium  The three counts are a unit of their own  tests/cases/
      40-input free, waiter and busy sums                 (bis_entry_count).                        tracker_probe.patch,
      (1,507 cones differ after a probe patch).                                                     run record 17
W1    The derivative's metal revision read 0x00.  high    Bits 7:0 read 0x01 on the derivative's    bench on the derivative
      Firmware of the strip's revision 1 takes            first masks (part field 1), so that       (REVISION 0x1002 and
      that for revision 0, ignores bit 8 and              firmware trusts bit 8. Its metal          0x1102), fault
      misses a reset of the ring domain alone,            revisions count up from 0x01.             part_field_of_the_strip
      the case that CONFIGURED was added for.
W2    Port timing at 1,000 MHz rested on the      high    The ports are judged by the routed sign-  signoff bis_2to1_1000
      strip's, though half the north pins stand           off at both grades, whose figures the     (slack, port classes),
      over the blocks and the arrangement run             plan gives.                               make part-checks
      read -20.2 ps at a port.
W3    A queue SRAM on the blocks needs 29.08 um   medium  The band is 29.52 um. The queue SRAMs     route with no violation,
      with both halos, more than the north band           abut the blocks' top edge, which the      signoff drc
      that the plan gave (28.4 um).                       router and DRC accept, with 1.52 um
                                                          above.
W4    P1 and P3 were not worked again: the        medium  Both terms are worked again in the plan.  signoff slack at both
      farthest bank pin is about 190 um from the          P1 keeps at least 210 ps of margin, and   grades, make part-checks
      issue logic against the 150 um term.                P3 stays inside its 120 ps of wire.       paths by class
W5    The way-result totals count a net only up   low     The plan says so. The arrangement         make part-arrangements
      to its first buffer, so they do not give            comparison rests on them only beside the
      the whole wire to the decision logic.               timing and congestion.
W6    The 30 um leaf cluster bound keeps          low     None in the flow. The routed skew and     make clock-report on the
      channels apart, but a channel's registers           the latest leaves are judged instead.     derivative (68.1 ps at SS)
      can still share a leaf with logic of the
      column 17.8 um away across an SRAM.
W7    The spare distance was given for placed     low     The plan gives the placed figure and the  make layout-figures (spare
      cells (31.1 um). A point of the column              limit of 40 um, which both meet.          check)
      between two groups lies 31.6 um from both.
W8    The outline wording was loose: the core     low     The plan gives 472 rows and 4,790 sites   check-floorplan
      was said to use every row, while it takes           and the margins.
      472 of the slot's 488.
X1    A request to a line whose entry owes only   high    Such a request issues only with three     +test=directed (CPU_READ,
      its RECALL_DONE issued in a cycle in which          free slots, and otherwise waits in P1     GPU_READ and CPU_WRITE,
      another completion took an idle slot, and           under the claim, so its RECALL_DONE       gaps of 0 to 5 edges),
      took the last slot itself. The                      enters the buffer by the request's P2.    fault
      RECALL_DONE's claim found no slot in the                                                      request_ahead_of_recall_done
      next cycle and lapsed when the request
      left P1, so the request was answered first
      (two CPU_WRITE recalls, 15 reads behind a
      low ha_rsp_ready, one slot freed at the
      edge that takes the request).
X2    One lookup a cycle was measured only on     high    None in this release: a bypass of a       +test=workload (three
      bank-alternating traffic to distinct sets.          set's pending state would let a request   windows), signoff/pending
      Two sets in turn are accepted in 29% of             pass P1 before an earlier lookup decides
      the cycles, eight lines of two sets in              to recall its line, which the one-cycle
      32%.                                                check cannot see. Listed as a miss.
X3    A completion entered the response buffer    high    A completion that has waited 4 cycles     +test=directed (CPU_WRITE
      only in a cycle with no pipeline response,          claims a slot beside a pipeline           recall and release of one
      so lookups in every cycle withheld it for           response, and the issue holds for that    line in a stream of 480
      as long as they came (a CPU_WRITE recall            cycle. Waiting RECALL_DONEs are taken     reads), fault
      of a line with seven sharers, 1,500 reads           round robin and alternate with a          completion_waits_for_gap
      to rising sets: its RECALL_DONE left 1,451          RELEASE_DONE. The bound is 13 cycles
      cycles after the last acknowledgement, a            from the last acknowledgement, plus 11
      RELEASE_DONE 1,454).                                for each completion ahead.
X4    A claim raised while an earlier extra push  high    A claim that does not hold the issue      +test=directed (38
      was unpaid went with one free slot, and             needs two free slots, as the idle push    recalls acknowledged one a
      the replay head issued beside it on the             does. Every push was checked against      cycle behind a stalled
      same slot. The buffer overran, and a                every issue in one cycle.                 port, 64 rounds, and a
      RECALL_DONE shown on a stalled port was                                                       claim in the gap after an
      overwritten and never sent (38 CPU_WRITE                                                      extra push), fault
      recalls acknowledged one a cycle, a                                                           claim_takes_the_last_slot
      second write parked behind each,
      ha_rsp_ready high in a third of the
      cycles).
====  ==========================================  ======  ========================================  ==========================

2. Findings of the protocol models
==================================

Each variant below removes one rule of the plan from a model, and
``make -C model variants`` checks that the variant fails on the named
property. The rows give the failing case that the variant shows.

====  ============================================  ======  ========================================  ============================
ID    Failing case                                  Sev.    Fix, or reason for none                   Covered by
====  ============================================  ======  ========================================  ============================
M1    A snoop sent before an earlier grant is       high    Snoops wait for earlier responses (S1).   messages_early_snoop,
      accepted leaves a stale GPU copy                                                                model_snoop_after_response
      (8 steps).
M2    The replay head asks for a free replay        high    Head exempt from the replay-slot term     messages_head_needs_slot,
      slot and the queue never drains.                      (R3).                                     pipeline_head_needs_slot,
                                                                                                      model_replay_head_full_queue
M3    The free test on current values frees an      high    Free test on next-state values (R5).      pipeline_free_on_current,
      entry that a same-cycle park still needs.                                                       model_park_with_last_ack
M4    A same-set interlock of 4 cycles reads the    high    Interlock of 6 cycles (R2).               pipeline_short_interlock,
      directory before an earlier write lands.                                                        model_same_set_interlock
M5    Waiter count lowered at dequeue frees an      medium  Count falls at the P4 decision (R5).      pipeline_waiters_at_dequeue,
      entry under a lookup still in P2 to P4.                                                         model_waiter_in_flight
M6    Without the P5 victim search one line         high    Victim search re-arms the entry (R1).     pipeline_no_victim_search,
      holds two tracker entries.                                                                      model_victim_rearm
M7    With 2 tracker entries nothing can park,      low     Models use 3 entries (4 for the re-arm    make model
      since a new candidate needs 2 spare                   case), the smallest colliding size.
      entries.
====  ============================================  ======  ========================================  ============================

The models also showed that, with the admission rule for new candidates,
entries with waiters never exceed ``TRACKER_ENTRIES`` - 2, so the waiter cap
of ``TRACKER_ENTRIES`` - 1 never binds. Both models assert the tighter bound,
and the cap is kept as a second guard. With the 6-cycle interlock the
compare against the allocation register never decides a park on its own. It
is kept, because the one-cycle check must not depend on the interlock's
length. The models leave out SEC-DED, link credits and the second slot of the
bank write queue, which the testbench covers (+test=ecc, +test=credits,
+test=directed case c2).
