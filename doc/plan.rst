.. ===========================================================================
.. plan.rst    Block specification, floorplan and clocking of bis
.. ===========================================================================

=================================
Chenzhouli-BIS design plan
=================================

This plan specifies the inside of ``bis``, the GPU-coherence directory and
back-invalidation sequencer of one home-agent slice, together with its
floorplan and clock tree. What is seen at the ports and registers is in the
interface specification, which this plan follows and does not repeat. Figures
that rest on the typical-only views of the fakeram SRAMs are marked (est.) and
are estimates until slow and fast views exist.

1. Overview
===========

1.1 Function
------------

The directory records which of the 16 GPU L2 slices may hold each CPU-memory
line. A lookup reads one set, decides the line's next state and is answered
with its sharers. When the directory must forget a line that the GPU may hold
(set eviction, CPU write, buffer release), a snoop-invalidate goes to every
sharer, and a tracker entry holds the line until every slice has acknowledged.
Requests to a line under recall wait in a replay queue until then.

1.2 Sizes
---------

The main sizes are listed below.

===========================  ====================================================
Item                         Size
===========================  ====================================================
Directory                    4,096 entries, 512 sets of 8 ways
Banks                        2, set-interleaved on line bit 0
Directory SRAMs              16 x fakeram_256x64, one per way per bank
Entry                        64 bits (tag 33, state 3, sharers 16, spare 5,
                             check 7)
Tracker                      ``TRACKER_ENTRIES`` flop entries, 24 to 40,
                             default 40
Replay and snoop queues      64 words each, one fakeregfile_64x64 each. The
                             macro's ``rdata_out`` changes only at a read (an
                             ``rclk`` edge with ``ren_in`` high), which both
                             queues rely on.
Acknowledgement buffer       8 entries
Response buffer              16 entries
Snoop credit counter         7 bits, 0 to 127
===========================  ====================================================

The entry fields sit at the bit positions that the interface specification,
section 6.2, gives for the stored word. Line bits 8:1 address the 256 words
of a bank, bit 0 selects the bank, and bits 41:9 are the tag. Bank ``b``, way
``w`` is the macro ``u_dir_b<b>_w<w>``.

2. Units and data flow
======================

2.1 Units
---------

Each unit is one module in its own file. The SRAMs, clock gates and
synchronizers sit behind the wrappers ``bis_sram_dir``, ``bis_sram_queue``,
``bis_clock_gate``, ``bis_sync`` and ``bis_reset_sync``. The units are listed
below with the band of the floorplan (section 8) that holds them.

====================  ======  ==================================================================
Unit                  Band    Function
====================  ======  ==================================================================
bis_ingress           north   Two-entry skid buffers for ``ha_req`` and ``ha_rel``
bis_release_walker    north   Release lookups from base and length, open lookups and recalls
bis_issue             north   P1: arbitration, checks, interlock, admission, read command
bis_tracker           north   Tracker entries, two CAM ports, allocation register
bis_way_slice (x 8)   SRAM    Bank multiplexer, capture, SEC-DED, tag compare of one way
bis_decide            north   P4: hit or victim, next entry, ECC encode, recall, response
bis_dir_write         SRAM    Two write command registers per bank in each channel
bis_replay_queue      north   Replay queue SRAM, head word in flops
bis_snoop_queue       north   Snoop queue SRAM, ordering, credits, output register (south)
bis_ack_ingress       south   Acknowledgement buffer and credit return
bis_response          north   Response buffer and merge
bis_ring_node         west    Ring node in the ``ring_clk`` domain
bis_config            north   Configuration and status registers, crossings
====================  ======  ==================================================================

2.2 Data flow
-------------

A request enters ``bis_ingress`` from the north edge. ``bis_issue`` picks one
candidate a cycle from the replay head and the ingress, which also takes the
walker's lookups, checks it, and drives the read command to the eight SRAMs of
its bank. Each way slice captures its word, corrects it and compares the tag,
and the eight results travel to ``bis_decide`` at the center of the north
band. The decision goes three ways: a new word back to the bank through
``bis_dir_write``, a response into ``bis_response``, and, for a recall, the
line to ``bis_tracker``, which writes a snoop into ``bis_snoop_queue``. Snoops
cross the SRAM band to the link register in the south band. Acknowledgements
come in from the south edge through ``bis_ack_ingress`` and update the
tracker, which releases waiting requests through ``bis_replay_queue`` and
sends the completion responses.

3. Pipeline
===========

3.1 Stages
----------

A lookup takes five stages. The table follows one whose request is accepted on
``ha_req`` at edge 1 and read from bank ``b`` at edge r = 2.

=====  =====  ===========================================================  ===========================
Stage  Cycle  Work                                                         Registered at the end
=====  =====  ===========================================================  ===========================
P1     1      Arbitration, same-line check, same-set interlock, bank       SRAM read at edge 2,
              slot and admission, read command to the 8 SRAMs of bank b    request fields
P2     2      SRAM access, bank multiplexer in the way channel             raw words, edge 3
P3     3      SEC-DED decode and correction, tag compare, results to the   8 way results, edge 4
              center
P4     4      Hit or victim way, next entry, ECC encode, error injection,  write command, recall,
              recall decision, response fields                             response, edge 5
P5     5      Victim search in the tracker, allocation or re-arm, write    allocation register, write
              command to the channels, response to the buffer              registers, response, edge 6
=====  =====  ===========================================================  ===========================

``ha_rsp_valid`` is high in cycle 6, and with ``ha_rsp_ready`` high the
response transfers at edge 7. The directory write of the lookup lands at edge
7 (r + 5), or at edge 8 (r + 6) when the bank is busy (section 3.3).

3.2 Latency and throughput
--------------------------

Lookup to response is 6 cycles without conflict, one under the specification's
limit of 7. One lookup issues every cycle on bank-alternating traffic in which
no lookup shares its set with any of the 6 before it, less one cycle for
each completion response that enters meanwhile (section 3.5). A bank is then
read every other cycle, with its writes on the edges between, and section 3.3 keeps
that rate after idle gaps of odd length. Where sets recur sooner, the same-set
interlock of section 3.4 holds the port, and traffic that rotates over k sets
issues in k/7 of the cycles for k below 7 (29% for two sets). The requirement
of one lookup a cycle on all bank-alternating traffic is therefore not met.

3.3 Bank write slot
-------------------

Every way of a bank is its own macro, so a lookup writes its new word and the
corrected words of its set in one edge of its bank. A read issued for edge r
writes at edge r + 5. Its command waits beside the bank in a two-deep,
in-order write queue, built from the two write command registers that each
channel holds for each bank. The bank is arbitrated at every edge by these
rules:

* a read always takes the bank at its edge,
* otherwise the oldest write that is due or past due takes it,
* a read to a bank is refused while a write of that bank is past its due edge.

At most one write of a bank falls due at each edge, because at most one read
of it happens at each edge. A write deferred by the read at edge e lands at
e + 1, because the read at e + 1 is refused. So every write lands by r + 6 and
the queue never holds more than two commands, one past due and one due.

For example, with bank 0 read at edges 2, 3 and 7, the write of the read at 2
is deferred from 7 to 8, the write of the read at 3 moves from 8 to 9, and a
bank 0 read offered for edge 9 is refused. On bank-alternating traffic no read
is refused, because the edge after a deferred write belongs to the other bank.

3.4 Same-set interlock and same-line check
------------------------------------------

A candidate whose bank and set equal those of a lookup issued in any of the
previous six cycles is held in P1. The earlier lookup read at edge r and lands
its write by r + 6, and the candidate reads at r + 7 or later, so every lookup
sees the directory that every earlier lookup to its set left, with no bypass.

In P1 the candidate's 42-bit line address is compared with every busy tracker
entry and with the allocation register, in one cycle, as the specification
requires. The allocation register holds the entry that P5 decided in the
previous cycle while it is written into the array. A match parks the request
(section 4.3), except for the replay head, which matches its own draining
entry and proceeds. Because every line belongs to one set, the interlock also
keeps a recall from being decided while an earlier lookup to its line is in P2
to P4.

3.5 Arbitration and responses
-----------------------------

The replay head has priority over the ingress. The walker puts its lookups
into the ingress's request queue, so a release lookup never passes an
earlier request. It takes the queue in turns with ``ha_req``. After a
release lookup enters, the next cycle goes to the port if a request was
offered, and the walker's turn ends with its last line. ``ha_req_ready`` is
therefore low only in a cycle in which a release lookup enters or while both
queue entries are full.

The response buffer holds 16 responses in the order in which they enter, so
responses to one line leave in the order in which they were decided. A lookup
reserves a slot at issue and frees it at its transfer on ``ha_rsp``, or at its
decision when it sends no response. That loop is 6 cycles long, so 6 slots
carry one lookup a cycle, and the others hold responses while ``ha_rsp_ready``
is low. The ingress needs two free slots to issue and the replay head one.

Recall completions and the release completion enter through a second write
port, normally in a cycle in which the pipeline pushes no response and at
least two slots are free. Two kinds of push may go beside a pipeline
response. One is the RECALL_DONE of a line whose request issued in the cycle
before. The other is the claim of a completion that has waited 4 cycles. In
the cycle of either push the replay head and the ingress do not issue, and the
gap reaches the buffer 4 cycles later and takes the extra entry back. The
flags that hold the issue are flops, so the tracker state stays off the path
to the SRAM read command.

A push and an issue in one cycle take their slots from the same count, and
together they never take more slots than are free. A claim raised while an
earlier extra push is still unpaid goes only in a cycle in which the pipeline
pushes nothing and does not hold the replay head, so it needs two free slots,
as any push in such a cycle does.

Extra pushes beside a pipeline response are at least 6 cycles apart, and the
gap that repays one is taken by no other completion. A lookup therefore finds
at most one extra response ahead of it, or is held for one cycle, even from
the second entry of the ingress, and the 7-cycle latency of section 3.2 holds
for every lookup accepted while no completion waits. Each completion that
enters while lookups are offered in every cycle costs one cycle of the request
port.

A request whose line has a tracker entry that only owes its RECALL_DONE does
not park. It issues only when that RECALL_DONE can be the next extra push: at
least three slots free, because another completion can take one in the same
cycle, no claim pending, and no extra push in the 4 cycles before. The
RECALL_DONE then enters in the request's P2, ahead of any other push, three
cycles ahead of the request's response. Otherwise the request waits in P1
until the RECALL_DONE has entered in its turn and the entry is freed, and then
issues as any other request.

Completions due together are taken in turn. RECALL_DONEs go in order of
tracker index, starting after the entry taken last and wrapping round, and a
RELEASE_DONE that waits with them goes after exactly one. The RECALL_DONE of an
issued request goes out of turn and does not move the turn. The bound follows
from the counts below, with ``ha_rsp_ready`` high.

* The wait count restarts at each push in turn, so the claim is raised 4
  cycles after the last push in turn, or after the completion became due.
* A raised claim waits for an earlier extra push to be repaid, and for at most
  one RECALL_DONE of an issued request, since no request of an owed line
  issues while a claim is pending. That takes at most 6 more cycles, so a push
  in turn follows the previous one within 11 cycles.
* A completion becomes due in the cycle after its last acknowledgement is
  sampled, enters by 10 cycles later, and leaves 2 cycles after it enters,
  behind one response and never behind an extra one. That makes 13 cycles
  from the acknowledgement to the port.
* Ahead of a RECALL_DONE in turn stand at most ``TRACKER_ENTRIES`` - 1 other
  RECALL_DONEs and a RELEASE_DONE before each of them and before itself, 79
  completions with 40 entries, so it waits at most 13 + 11 x 79 = 882 cycles.
  A RELEASE_DONE has at most one completion ahead and waits at most 24
  cycles.

4. Tracker, recalls and replay
==============================

4.1 Tracker entry
-----------------

An entry holds one recalled line. Its fields are listed below.

=================  =====  ===================================================
Field              Bits   Description
=================  =====  ===================================================
busy               1      The entry holds a line
line               42     Recalled line, compared by both CAM ports
pending            16     Slices that have not acknowledged
recalled           16     Slices recalled, for the snoop and RECALL_DONE
waiters            7      Requests parked in the replay queue, 0 to 64
owner              1      A RECALL_DONE response is owed
transaction        14     Transaction ID of that response
flags              2      Its corrected and replayed flags
release            1      The recall was started by the release walker
snooped            1      A snoop of this entry has left since the main reset
=================  =====  ===================================================

A busy entry is recalling while its pending mask is not empty, and draining
when the mask is empty and it has waiters. Entries are allocated in P5, lowest
free index first, and the index is 6 bits for every ``TRACKER_ENTRIES`` in
range.

4.2 Recalls
-----------

P4 decides a recall in three cases:

* a GPU_READ or GPU_WRITE misses in a set with no invalid way, so the victim is
  evicted and its sharers are recalled,
* a CPU_WRITE hits an entry with sharers, which is invalidated,
* a release lookup hits an entry with sharers, which is invalidated.

The victim is the first invalid way, else the valid way with the fewest
sharers, the lowest way number among equals. A set with an uncorrectable word
is answered UNCORRECTABLE and chooses no victim. The directory write takes the
new state at once, so a recalled line is absent from the directory until a
replayed request installs it again.

In P5 the second CAM port searches the tracker for the victim's line. A victim
that has an entry re-arms it, and a replayed request that recalls its own line
re-arms its own entry. Re-arm sets the entry to recall, loads the new pending
and recalled masks, and queues one snoop. Both happen only to a draining
entry, whose earlier snoop has been acknowledged, so one line never holds two
entries and each entry has at most one snoop in the queue. With at most 40
entries the 64-word snoop queue therefore never fills.

4.3 Acknowledgements, drain and replay
--------------------------------------

``bis_ack_ingress`` acts on one acknowledgement a cycle and clears the slice
from the entry's pending mask, or drops it as the interface specification,
section 3.5, gives (the snooped bit tells whether a snoop has left). When the
last slice acknowledges, an owed RECALL_DONE is sent, and the entry turns to
drain if it has waiters or is freed if it has none. A draining entry
keeps its line in the CAM, so later requests to the line still park behind the
earlier ones.

A parked request is written to the replay queue with the index of the entry it
matched, and the entry's waiter count rises by one. The word holds tracker
index 6, opcode 4, slice 4, transaction ID 14 and a release bit (29 bits),
and the line is read from the entry, which keeps it while it has waiters. The head
word is held in flops so that P1 sees it without an SRAM read. The head
replays only when its entry is draining, and the entry's waiter count falls at
the replayed lookup's P4 decision, not when it leaves the queue.

An entry is freed when its pending mask is empty and its waiter count is
zero, judged on next-state values. A park and a P4 decision in the same cycle
are both counted, so neither a late waiter nor a waiter still in P1 to P4 can
be left on a freed entry.

4.4 Admission
-------------

Admission keeps every wait finite. The conditions are given below, where F
is the number of free entries (the one in the allocation register counts as
busy) and N the number of lookups in P2 to P5.

=====================  ======================================================
Candidate              Issues or parks when
=====================  ======================================================
Ingress or walker      a replay slot and a response slot are free, F >= N + 2,
                       and fewer than ``TRACKER_ENTRIES - 1`` entries have
                       waiters (a park in the previous cycle counted)
Replay head            its entry is draining, a response slot is free, and
                       F >= N + 1
=====================  ======================================================

A lookup that sends no response returns its slot when it is decided. A held
request stays in the ingress with ``ha_req_ready`` low. These rules end
every wait, as long as the link returns credits and acknowledgements and
``ha_rsp_ready`` rises again:

* At most ``TRACKER_ENTRIES - 1`` entries have waiters, so some entry without
  waiters frees when it is acknowledged.
* The walker and the ingress leave one entry that only the replay head can
  take, so a head that needs a new entry for an eviction gets one.
* The replay head needs no replay slot, since it leaves its own, so a full
  queue still drains.
* A parked request waits only for its own entry's acknowledgements, and the
  head waits only for its own entry to drain.

4.5 Release walker
------------------

The walker holds the next line, the lines left, and the count of its lookups
that are issued but not yet decided (parked ones included). The tracker
reports whether any entry with the release bit still waits for a slice. The
release completes, and RELEASE_DONE enters the response buffer, when no line
is left, no lookup is undecided and no such entry waits.

5. Snoop ordering
=================

A snoop leaves the queue head only when every response that existed when its
recall was decided has been accepted on ``ha_rsp``. This is the conservative
form of the rule in the interface specification, section 4.1, and it covers
every earlier request to the line that has been decided. Requests to the line
that still wait in the replay queue have granted nothing, and are decided after
the recall.

The rule is kept with 8-bit sequence counts of the responses pushed into the
response buffer and popped from it. A snoop word holds the push count at the
cycle its recall enters the queue, with the tracker index and the line, and
the slice mask is read from the entry when the snoop leaves. The head snoop
waits while its stored count lies inside the window of responses still queued
(after the pop count, at most the push count, modulo 256), and leaves when
that window has passed it and a link credit is held. After the counts wrap, a
snoop can at worst wait for responses that are queued anyway, and those always
drain, so the check never deadlocks.

The block cannot see the fill that a response grants, so the home agent and
the GPU link must deliver it to its slice before any later snoop of that line
(interface specification, section 4.1). Otherwise the slice can acknowledge a
snoop for a line that it does not yet hold, and the late fill installs a copy
that the directory has forgotten.

6. SEC-DED
==========

Each entry carries a (64,57) extended Hamming code. Data bit j (0 to 56) takes
the j-th of the Hamming positions 1 to 63 that is not a power of two. Word bits
62:57 hold the six position checks, check i being the XOR of the data bits
whose position has bit i set, and bit 63 holds the parity of bits 62:0. On a
read the six-bit syndrome s and the overall parity p are decoded as follows:

* s and p zero mean no error,
* p set means one error, at position s (bit 63 when s is zero),
* s not zero with p clear means an uncorrectable word.

The all-zero word is a codeword and an invalid entry, so the directory clear
writes zeros.

Every way read is checked in P3 of its way slice. A single error is corrected
before the tag compare, counted in CORRECTED, flagged in the response, and the
corrected word is written back in the lookup's write slot. A set that holds an
uncorrectable word is answered UNCORRECTABLE, takes no new entry and no recall,
and its first such word since the main reset is logged in UNCORR_LOG. The
uncorrectable word is never written, so it stays as it is and its way is never
a hit, a victim or overwritten until the next main reset. Single errors in the
other ways of that set are still corrected and written back, which changes no
entry.

Error injection applies the main domain's copy of INJECT to the encoded word
in P4, so the directory clear is never corrupted.

7. Clocks, resets and configuration
===================================

7.1 Domains and crossings
-------------------------

Everything but ``bis_ring_node`` and the ring side of ``bis_config`` runs on
``clk``. The ring node and the configuration registers run on ``ring_clk``.
Two toggle handshakes cross between them. The ring side sends the INJECT value
to the main domain, and the main side sends the status sources (UNCORR_LOG,
CORRECTED, PROTOCOL_ERRORS and STATE) to the ring domain. Each sender holds its
data stable, flips a request bit, and starts the next round as soon as the
acknowledge bit has followed, so each handshake runs continuously. The
receiver sees the request through a ``bis_sync`` and loads the data one cycle
later. Only the ring reset clears handshake state. A main reset is short
against a ``ring_clk`` period and would break a round in flight, so the
main-side handshake flops have no reset, and a main reset only clears the main
copy of INJECT and blocks its loading while it lasts.

The bound of the interface specification (32 ``clk`` cycles plus 8
``ring_clk`` cycles) follows from two facts. A receiver sees a flipped bit
within 3 cycles of its own clock (two flops, plus one for a first stage that
resolves late) and loads or answers in the next. The worst case is a value
that changes just after a round has started with the old one, so two rounds
pass, which is at most 8 cycles of each clock. After a main reset the
synchronizer release adds 3 ``clk`` cycles, and the rounds that kept running
bring the values in, well before the directory clear ends. A ring reset
returns the ring-side bits to zero and lasts far longer than three ``clk``
cycles, so the main side has settled before the ring side moves again, and the
main side takes any mismatch as a new round.

7.2 Reset implementation and directory clear
--------------------------------------------

Each domain has a ``bis_reset_sync``, whose two flops are the only ones with
an asynchronous reset (the ASAP7 scan flops have none). Its output falls with
the pin and rises on the second or third edge after the pin rises, and the
flops that need a reset take it synchronously from there. Every ready, valid
and credit output is ANDed with its domain's reset pin, so the ports stop in
the same cycle as the pin falls, before any clock edge. In test mode the
synchronizer is bypassed and the pin drives the internal reset. The bypass
is built of three cells in the RTL (AND2, NOR2, OR2), which synthesis
keeps, so that in functional mode no gate joins the pin to the internal
reset; a freely built multiplexer once took a consensus term that did.

After the main reset releases, a counter writes the zero word to addresses 0
to 255 of all 16 SRAMs in parallel. The release takes at most 3 cycles and
the clear 256, so ``ha_req_ready`` and ``ha_rel_ready`` rise about 261 cycles
after ``rst_n`` rises, within the 300 of the interface specification.

7.3 Minimum reset lengths
-------------------------

Each reset must stay low for 4 cycles of its own clock. The pin alone must
cover the work, without the stretch that the synchronizer adds on release,
because test mode bypasses the synchronizer. The parts are listed below.

=========================================================  ======
What the pin must cover                                    Cycles
=========================================================  ======
First edge, which the untimed assertion may miss           1
One edge at which every synchronous-reset flop is reset    1
The two stages of the reset synchronizer                   2
Total                                                      4
=========================================================  ======

The handshakes need no part of the pulse. A valid/ready port stops through its
output gate at once, and a crossing recovers from the levels alone (section
7.1). In functional use the internal reset lasts at least 5 edges at the
minimum length.

7.4 Link start-up and integration rules
---------------------------------------

The block leaves reset first and counts snoop credits at once. It returns its
8 acknowledgement credits only after the first snoop credit, which shows that
the link layer is out of reset and will count them (interface specification,
section 1.3).

A main reset clears the tracker, the queues, the credit counters and the
directory, so the link credit state, the GPU L2 copies and every snoop and
acknowledgement in flight must be reset, dropped or drained with it, as the
interface specification, section 1.1, requires. The block cannot do the last
of these itself, because the snooped bit drops only acknowledgements that
arrive before an entry's first snoop.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 4:1 strip in the home-agent column. The macros take 11,704
um² (16 x 16.72 x 42.0 um² and 2 x 8.36 x 28.0 um²). At 54% utilization the
core is (11,704 + A) / 0.54 for a standard-cell area A, and its length is
twice the square root of that area. The units of section 2 count to about
20,000 to 31,000 cells, or 3,600 to 5,400 um², which gives a core of about
337 x 84 um to 356 x 89 um. ``TRACKER_ENTRIES`` is set within 24 to 40 from
the first synthesis, nearest to the planned 50,000 cells, and no logic is added
to reach a size. The first synthesis fixes the outline, which is frozen with
the RTL. The figures are given below.

=============================  ======================  ================================
Figure                         Plan                    Synthesis at 40 entries
=============================  ======================  ================================
Standard cells                 20,000 to 31,000        38,774 (10,336 registers)
                               counted, 50,000
                               targeted
Standard-cell area (um²)       3,600 to 5,400          5,765
``TRACKER_ENTRIES``            32                      40
Core, width x height (um)      337 x 84 to 356 x 89    362.02 x 90.72
=============================  ======================  ================================

The three trial syntheses gave about 460 cells for each tracker entry, so no
setting in the range reaches 50,000 cells. ``TRACKER_ENTRIES`` is 40, the
nearest, and the planned size of the block is corrected to about 39,000
cells. The run record of the trial synthesis gives the counts, and the
figures above are those of the synthesis that was signed off.

8.2 Bands
---------

The strip is cut into three horizontal bands, drawn below for the core.

::

     north edge: ha_* pins over the center, clk at mid-north
    +------------------------------------------------------------------+
    | north band, at least 30 um: ingress, issue, tracker, decide,     |
    | response, config, replay and snoop queue SRAMs upright, trunk    |
    +------------------------------------------------------------------+
    | SRAM band, 42 um:  4 way pairs  |  spine  |  4 way pairs         |
    +------------------------------------------------------------------+
    | south band, about 12 um: snoop output, acknowledgement buffer    |
    +------------------------------------------------------------------+
     south edge: link_* pins over the center

The SRAM band is one macro tall (42.0 um). The south band holds only the link
registers and the acknowledgement buffer, about 12 um. The north band takes
the rest, and it must be at least 30 um, because both queue SRAMs stand
upright in it (28.0 um tall, with a 1 um halo above and below). No macro is
rotated R90 or R270, since the FinFET kit allows only R0, MX, MY and R180. The
core is therefore at least 42 + 12 + 30 = 84 um tall. The replay queue sits
west of the center by ``bis_issue`` and the snoop queue east of it, with the
clock entry between them.

8.3 Way pairs and spine
-----------------------

Each way is a pair: the bank 0 SRAM mirrored (MY) with its pins facing east,
a channel of 6 to 8 um with that way's ``bis_way_slice`` and write registers,
and the bank 1 SRAM (R0) with its pins facing west. Both clock pins of a pair
lie at the top of the channel. Pairs abut back to back, ways 0 to 3 west of a
central spine of about 10 um and ways 4 to 7 east of it. A pair is 2 x 16.72
+ 6 to 8 = 39.4 to 41.4 um, so the band is 8 x 39.4 + 10 = 326 um to
8 x 41.4 + 10 = 342 um long, and the channel width is chosen to fit the
outline. The farthest pair is about 150 um from the spine. The spine carries
the vertical wiring between the bands and the clock tap to the south band.

8.4 Pins and routing
--------------------

The pins are placed by edge as listed below.

=======  =====  =============================================================
Edge     Pins   Ports
=======  =====  =============================================================
North    176    ``ha_req``, ``ha_rsp``, ``ha_rel``, ``rst_n``, and ``clk``
                at the middle, over the central 100 um
South    100    ``link_snp``, ``link_ack``, over the center
West     30     ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``scan_en``,
                ``test_mode``, ``scan_in``
East     26     ``ring_out``, ``scan_out``
=======  =====  =============================================================

North and south pins are on M5 and M7, west and east pins on M4 and M6. The
176 north pins need under 40 um of edge at every fourth M5 track, so they are
spread to ease the turn into the north band.

Signals route on M1 to M7, and M8 and M9 carry the power mesh (section 11).
The SRAMs block M1 to M4, so the link signals and the way results cross the
SRAM band on M5 to M7, over the macros and through the spine. Rows in the 6 to
8 um channels are too short for the stock tap insertion, so the floorplan
script places tap cells in every row segment.

9. Clock tree
=============

The clock enters at mid-north. The register tree is built whole from the
``clk`` pin with a skew bound of 30 ps and a 40 ps slew aim at the
registers, so its root levels form the trunk along the north edge of the
SRAM band. Without the slew aim, one placement gave a nine-level tree with
345 ps of latency before routing, against six to seven levels and 294 ps
with it. The SRAM clock pins are taken off the
clock net before the tree is built. Each way pair then gets one buffer at the
top of its channel, which drives both SRAM clock pins of the pair, and each
queue SRAM gets one beside its pins. These buffers hang on tree nets that
reach the pin through no clock gate. The SRAM clock pins carry no internal
latency in their model, so each pin is its own clock point.

A hand-built trunk with a tap at each channel and at the spine was tried
first. The tree builder does not balance the branches of the 44 clock gates
against the taps, and each of the four write-slot gates drives 529 flops
spread over the whole strip, so that tree had 412 ps of skew. The run record
of the clock tree gives the figures.

Each SRAM input needs 50 ps of hold (est.). The SRAM clock pins are therefore
driven ahead of the mean flop arrival at SS, which also gives the access path
the same time. The lead is made of buffer delay, so it shrinks at FF, and hold
into the SRAM inputs is budgeted there. The target is 35 ps at SS, inside a
window of 40 +/- 10 ps, because the latest flops stand up to 30 ps after the
mean once the tree is routed, and the sum of the two ends is the skew. The
budget and the figures of the final layout (clock report, ``make
clock-report``, release 1.5, estimates where an SRAM pin enters) are given
below.

==========================================  ==========  ==========  ==========  ==========
Term                                        Budget SS   Budget FF   Layout SS   Layout FF
==========================================  ==========  ==========  ==========  ==========
SRAM clock lead on the mean flop arrival    35 ps       20 ps       30 to 39    14 to 26
Latest flop after the mean                  30 ps       15 ps       23.7        22.5
Skew over flops and SRAM pins (cap 80 ps)   70 ps       70 ps       62.4        48.4
Insertion delay (cap 350 ps)                300 ps      180 ps      277.4       172.1
==========================================  ==========  ==========  ==========  ==========

The lead is set in three passes. It is trimmed by sizing the last SRAM clock
buffer and adding series buffers, once on the placement estimate and again on
the first global routes, because the long root nets are priced differently
before they are routed. Detailed routing then moves each group by up to 20 ps,
so the ECO stage trims the groups once more on the extracted layout, within
35 +/- 3 ps. In the same stage the latest leaves are sped up. A leaf behind a
clock gate moves the gate's clock pin one level up the tree, and any other
leaf has its driver sized up, until no leaf comes more than 26 ps after the
mean. The last reroute moves both ends by a few ps, so the skew at SS lies
near its budget: 69.1 ps on release 1.1 and 71.3 ps on release 1.2, 1.3 ps
over the plan's 70 ps and 8.7 ps inside the specification's 80 ps, and
70.0 ps on the first layout of release 1.4 with a 37 ps lead. With the
35 ps lead release 1.4 reads 63.1 ps and release 1.5 62.4 ps (estimates,
typical-only SRAM views). At FF release 1.5 reads 48.4 ps, 21.6 ps inside
the budget of that corner. Its latest flops (``u_decide.write_data_q``)
come 22.5 ps after the mean at FF, past the 15 ps of the table, against
16.3 ps on release 1.4. On release 1.2 the ECO's reroute left the latest
flops (``u_way7.raw_q``) 29.7 ps after the mean and one SRAM group 41.7 ps
ahead of it, each about 4 ps beyond its trim.

A hold check at an SRAM input at FF needs 50 x 1.10 - 23 + 8 = 40 ps (est.)
between the launching flop's clock and the data at the pin, with the 23 ps
lead that the budget assumed. A DFFHQNx1 gives about 38 ps of clock to Q at
FF by its Liberty, so most of the roughly 1,300 SRAM input pins need one small
delay cell (est.). At 0.058 um² for an HB1xp67 that is under 100 um², far
inside the cap of 10% of the standard-cell area. Hold from the SRAM outputs is
not at risk, since the access time is far above any flop's hold.

The built tree keeps less lead at FF than budgeted. The lead is trimmed at SS,
and its buffer delay shrinks by more than the flop tree's at FF, so the leads
at FF run from 10.2 to 27 ps, below the 20 ps of the budget on some pins. With
10 ps of lead the need rises to 50 x 1.10 - 10 + 8 = 53 ps. The hold repair
meets it with delay cells on the SRAM input paths: on release 1.2, 1,375
hold cells (108.2 um2) serve the SRAM inputs, and the worst hold slack at an
SRAM input at FF is +10.2 ps (estimate, typical-only SRAM views; release 1.1:
2,144 cells, +18.9 ps). Hold cells of the whole block take 3.06% of the
standard-cell area (section 10.4).

The skew budget at FF is set by hold, which the repair must close within the
cap on hold buffers. The two ends of the skew act on different checks. A
longer SRAM lead eases hold into the SRAMs and takes only from hold out of
them. An early or late flop takes from hold between flops, at the ports and
into the SRAMs. The worst hold endpoint of each class at FF on release 1.5
(``make timing-paths``, mode func) is listed below with the clock ends that
take from it.

============  =========  ===============  ===================================
Class         Endpoints  Hold at FF       Taken by
============  =========  ===============  ===================================
Flop to flop  9,610      +13.0 ps         early launch, late capture
Scan shift    10,327     +9.2 ps          early launch, late capture
Port          378        +14.0 ps         late capture
Into SRAM     1,297      +9.1 ps (est.)   early launch, short SRAM lead
Way capture   512        +57.1 ps (est.)  long SRAM lead, late capture
============  =========  ===============  ===================================

Hold out of the SRAMs sees the whole skew, from the earliest SRAM pin to the
latest flop. With +57.1 ps at its worst it lets the skew at FF rise to
48.4 + 57.1 - 12 = 93.5 ps (est.) before it falls under the 12 ps repair
margin (section 10.4). A rise at the SRAM end of the skew, which makes
4.2 ps of the 48.4 ps, costs the other four classes nothing. A rise in the
spread of the flops (44.2 ps) costs them hold, and the repair already holds
their worst endpoints within 3 ps of its margin. Their margins therefore
carry no further skew, and each added ps is paid for in hold cells.

The cap allows 10% of the 7,543.8 um2 of standard-cell area, which is
754.4 um2. The 3,011 hold cells of release 1.5 take 214.6 um2 (2.84%), so
539.8 um2 are left with the cell area held at its 1.5 figure. In the worst
case a rise of the skew is lost in full at every endpoint that the repair
holds, and each endpoint gets it back in HB1xp67 cells. An HB1xp67 adds at
least 10 ps at FF in the final stage's hold report of release 1.5 for
0.058 um2, the most area per ps of the hold cells. One endpoint is counted for
each hold cell. That is 3,011 endpoints against the 2,133 under the margin
that the repair after the tree of release 1.5 found, and the difference
stands for endpoints that a rise pulls under the margin. A ps of skew then
costs 3,011 x 0.058 / 10 = 17.5 um2, and the 539.8 um2 pay for 30.8 ps. The
cap therefore carries the skew at FF to 48.4 + 30.8 = 79 ps (est.).

The FF budget is 70 ps. It lies 9 ps inside the 79 ps that the cap carries,
which is more than the skew at FF has moved from one release to the next
(8.4 ps from 1.2 to 1.3, 7.2 ps from 1.4 to 1.5), and 10 ps inside the
specification's 80 ps. At 70 ps the same worst case adds
21.6 x 17.5 = 378 um2, and the hold cells take 7.9% of the standard-cell
area (est.). The remaining 2.1% covers the change of the repair between
releases, which has been at most 0.51% (2.58 to 3.09% on releases 1.2 to
1.5).

Port registers take the mean arrival. ``ring_clk`` has its own small tree
from the west edge.

10. Timing budgets
==================

10.1 Internal paths
-------------------

Setup is budgeted at SS, 0.63 V, 100 C. A cycle of 1,111 ps less 33 ps of
uncertainty and about 17 ps of clock derate (5% of the uncommon part of a
350 ps tree) leaves 1,061 ps. Data paths carry the 5% OCV derate, and the SRAM
terms carry 10% on the typical view instead (setup 55 ps from 50, access
240 ps from 218). Clock to Q is 80 ps, from the SS
Liberty of a DFFHQNx1 at a 20 ps input slew and 3 to 6 fF. The stages that
decide the clock are given below in ps. The logic and wire terms are summed and
multiplied by 1.05, and the SRAM terms are added as they stand.

====================  ====================================================  ============  ========  ======
Path                  Logic and wire                                        SRAM          Total     Margin
====================  ====================================================  ============  ========  ======
P1 issue to SRAM      clock to Q 80, check and arbitration 250, fan-out     setup 55,     599 est.  462
                      to 150 um 150                                         lead 40
P2 SRAM to capture    bank multiplexer 30, channel wire 20, setup 30        access 240,   284 est.  777
                                                                            lead -40
P3 check and compare  clock to Q 80, syndrome and correction 260, tag                     620       441
                      compare 100, wire to the center 120, setup 30
P4 decision           clock to Q 80, way select 80, victim and next entry                 609       452
                      200, ECC encode 150, injection 40, setup 30
P5 victim search      clock to Q 80, compare over every entry 200, re-arm                 431       630
                      or free choice 100, setup 30
P5 write to channel   clock to Q 80, 150 um of wire 150, setup 30                         273       788
====================  ====================================================  ============  ========  ======

P3 has the least margin. The margins keep room for wire detours in a thin
strip and for slow SRAM views, which may lengthen P1 and P2 (est.).

At the 1,000 MHz grade the cycle is 1,000 ps, and the same terms leave
950 ps after uncertainty and clock derate. Each path's margin then shrinks
by 111 ps: P1 to 351 ps, P2 to 666 ps, P3 to 330 ps, P4 to 341 ps, P5 to
519 and 677 ps. Release 1.5, whose layout is built at 1,000 ps (run
records 19 and 20), reads the classes below at SS on its sign-off
parasitics, against 1.4 at 900 MHz, and the last column gives revision 4
of release 1.10 at 1,000 ps. The flop-to-flop class holds P3 to P5. Its
worst path on 1.4 ran from a way slice into the P4 write data, and on
revision 4 from a tracker entry's pending mask into the response buffer's
head.

=====================  ================  ==================  ==================  ==================
Class                  1.4 at 1,111 ps   1.5 at 1,000 ps     1.5 at 1,111 ps     rev. 4 at 1,000 ps
=====================  ================  ==================  ==================  ==================
flop to flop           +86.5 ps          +59.2 ps            +170.2 ps           +60.4 ps
into SRAM (P1)         +136.5 ps         +77.3 ps (est.)     +188.3 ps (est.)    +106.2 ps (est.)
from SRAM (P2)         +163.6 ps         +106.2 ps (est.)    +217.2 ps (est.)    +134.1 ps (est.)
port                   +154.9 ps         +60.4 ps            +171.4 ps           +58.3 ps
=====================  ================  ==================  ==================  ==================

10.2 Ports
----------

Port budgets count from the clock at a reference register of each clock,
the one nearest its mean register arrival, as the sign-off timing defines
them. Before the tree is built they count from the edge at the port. The
outside time is the neighbour's share of the cycle. An input keeps the
cycle less the budget, less the capture register's arrival against the
reference's; an output keeps the cycle less the budget, less the launching
register's arrival against the reference's and its clock to Q. The inside
times below are the cycle less the budget and the 33 ps of uncertainty,
with the registers at the mean.

================  ========  ========  ========================================
Ports             Outside   Inside    Use of the inside time
================  ========  ========  ========================================
``ha_*`` in       445 ps    633 ps    buffer and wire to the ingress flops,
                                      the skid and request select, setup
``ha_*`` out      445 ps    633 ps    80 clock to Q, the reset gate and the
                                      wire to the pin
``link_*`` in     555 ps    523 ps    buffer and wire to the south-band flops
``link_*`` out    555 ps    523 ps    80 clock to Q, gate and wire, so the
                                      output flops sit within about 20 um of
                                      their pins
Ring ports        5,000 ps  4,967 ps  wire across the strip at 100 MHz
================  ========  ========  ========================================

Every input has a minimum delay of 0 ps from the reference. The timer takes
the reference's arrival early in hold analysis and the capture register's
late, so a capture register at the mean sees the input about 23 ps early at
FF (5% of the tree each way) plus the 8 ps of uncertainty. The input's own
buffer and logic cover most of that, and the hold repair adds the rest on
the input's branch (section 10.4).

The flow reads the constraints again once the wires of a stage are priced:
after the tree (on the placement estimate), after the first global route and
on the extracted wires of the ECO and the final stage. Read before any wire
is priced, the choice of the reference register was off the mean by 2.0 ps
at global route and 6.7 ps in the ECO at FF, which took port inputs early by
that much.

10.3 Exceptions
---------------

The two clocks are asynchronous groups. The data bits of each handshake carry
a data-path-only maximum delay of one ``clk`` period, so that they settle
before the receiver sees the flipped request. The asynchronous assertion from
``rst_n`` and ``ring_rst_n`` through the reset synchronizer and the output
gates is not timed against the clock, because the pin is asynchronous. The
release is timed as an ordinary path from the synchronizer's second flop.

From release 1.5 the layout's constraints also hold each reset pin's
release window of the interface specification (0 to 350 ps after a ``clk``
edge for ``rst_n``, 150 ps before to 50 ps after a ``ring_clk`` edge for
``ring_rst_n``, each with 30 ps of margin) as recovery and removal at its
synchronizer (``constraints/bis_reset_window.sdc``). The input delays count
from the clock edge at the pin. The setup uncertainty of 33 ps gives the
margin at the window's start; at its end the hold uncertainty gives 8 ps,
and the removal check is set 22 ps inside the window for the rest. The
same file bounds the assertion from ``rst_n`` to the outputs from 300 ps
after the edge, past the mean clock arrival from which the sign-off
constraints count it. The sign-off constraints keep the bounds above, and
``make reset-window`` judges both windows on the routed layout at SS and FF.
Release 1.4 missed the ring window at SS, because its synchronizer sat
195 um from the pin behind eleven slew buffers (run record 19).

10.4 Hold repair
----------------

Hold is repaired to a margin of 12 ps at FF on the placement after the tree,
on the first global routes, and on the extracted wires in the ECO stage.
The margin covers the few ps by which a flat timing of the chip reads a
block's hold worse than the block alone.

* Only endpoints under the margin are repaired, each to the margin.
  Endpoints that already meet it get no padding out of their setup slack.
* Each repair runs first with a setup margin of 100 ps: a delay cell goes
  only where every path through it keeps 100 ps of setup, so the delay is
  placed on the branch of the short path, ahead of the point where a long
  path joins it. A second pass without that margin repairs what is left.
* Each repairing stage prints, under ``HOLD``, the reference register of the
  inputs and its arrival at each corner, the worst hold path at FF of each
  class before the repair, and the hold cells added by class (port input,
  flop to flop, into an SRAM, scan shift) and by place (the endpoint's own
  branch or a segment shared by several endpoints).

Run record 13 gives the cause, the attempts and the figures. On release
1.2 the hold cells are 3,106 cells and 3.06% of the standard-cell area
(5,823 and 5.05% on release 1.1), and the worst setup slack at SS is
+129.2 ps (+72.9 ps) (estimates, typical-only SRAM views). On release 1.5
they are 3,011 cells and 2.84% of the logic cells' area, with the worst
hold at FF +9.1 ps (into an SRAM, est.) and the worst setup at SS +59.2 ps
at 1,000 MHz and +170.2 ps at 900 MHz. On revision 4 they are 2,472 cells
and 2.25%, with the worst hold at FF +9.9 ps (from the ingress head into
the replay queue SRAM's write data, est.) and the worst setup at SS
+58.3 ps at 1,000 MHz (from ``link_snp_credit`` into the snoop credit
count) and +169.3 ps at 900 MHz.

11. Power and IR drop
=====================

By their Liberty the SRAMs draw 2.69 pJ a cycle on each clock pin plus
0.13 mW of leakage, which at 900 MHz is 2.55 mW per 256x64 macro and 4.97 mW
per 64x64 macro with its two clock pins, 50.7 mW in all (est.). That exceeds
the 2.5 mW and 1.5 mW that the specification takes for the IR-drop target, so
no further macro power is added. With about 35 mW for the standard cells and
the clock, the block is estimated at 86 mW (est.), about 3 W/mm² of core, or
137 mA at 0.63 V.

Power and static drop are judged at SS, where 2% of 0.63 V is 12.6 mV per
rail. In a hierarchy the IR-drop limit is shared between the levels, since
their drops add. This block is one flat level and takes the whole 2% for
itself, and the chip's integrator budgets the levels above it.

The grid is a mesh on M8 and M9, fed through the block's M9 pins. Half the
drop is planned for the mesh and half for the via stacks and the M1 and M2
rails below it. Over each SRAM, M5 straps reach the macro's M4 supply pins.
The densest via arrays sit at the queue SRAMs, which draw the most power per
area. The strap pitches are set in the power-grid script and checked by the
static IR run. The first grid, with M5 and M6 straps every 10.8 um, read 5.8%
in the router's own estimate, so M5 and M6 were widened and set at 5.4 um and
M7 at 10.8 um. Sign-off of the routed block then read 63.5 mW on the
workload and a static drop of 0.99% on VDD and 0.96% on VSS (est., since the
SRAM power comes from their typical views). At the 1,000 MHz grade each
SRAM draws 2.82 mW (256x64) and 5.51 mW (64x64) by its Liberty, above the
2.78 and 1.67 mW that the specification takes at full rate at that clock,
and sign-off of release 1.5 read 70.3 mW on the workload and 1.09% on VDD
and 1.07% on VSS (est.).

12. Scan and test
=================

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. The clock gates pass the clock, and the reset synchronizers are
bypassed so that the pins control the resets. The flops are swapped for scan
flops after the floorplan and stitched by location from the west edge to the
east edge after the first global placement, into eight main-domain
chains (0 to 7) of equal length and one ring-domain chain (8). The chain
length is the main-domain flop count over eight, from the first synthesis.
The four reset-synchronizer flops stay out of the chains, because no ASAP7
scan flop has an asynchronous reset. A scan shift simulation passes a pattern
through every chain. The SRAMs are reached only through functional paths, and
no memory BIST is planned.

13. Spare cells and metal-only ECOs
===================================

13.1 Spare groups
-----------------

Spare cells let a late fix be made in the metal layers alone. They stand in
identical groups over the standard-cell rows, and each group holds the cells
listed below. The mix follows what small fixes take: inverters and two-input
gates most often, complex gates to fold a term into an existing cone, an
exclusive OR for a parity or compare bit, a strong buffer to drive a wire of
up to about 150 um across the strip, and flip-flops of the type that the
synchronizers use. The gates are x1 and the inverters x2, the sizes of most
logic in the block, so that a spare can take the place of the gate that it
mends.

==============  ===============  =====  ===========  ====================================
Kind            Cell             Count  Area (um²)   Use
==============  ===============  =====  ===========  ====================================
Inverter        INVx2            4      0.233        polarity, small fan-out
Buffer          BUFx4f           1      0.117        local repeat
Strong buffer   BUFx12f          1      0.262        long ECO wire
NAND2, NOR2     NAND2x1, NOR2x1  2 + 2  0.350        most small fixes
NAND3, NOR3     NAND3x1, NOR3x1  1 + 1  0.321        three-input terms
AOI21, OAI21    x1               1 + 1  0.233        a term folded into a cone
AOI22, OAI22    x1               1 + 1  0.292        two-way selection
XOR2, XNOR2     XOR2x2, XNOR2x2  1 + 1  0.321        parity, compare
Flip-flop       DFFHQNx1         2      0.583        a new state bit
Tie-high        TIEHIx1          1      0.044        a constant 1 for the fix
Tie-low         TIELOx1          2      0.087        holds every spare input
Group                            23     2.843
==============  ===============  =====  ===========  ====================================

All cells are LVT. Every input of a spare is tied low through one of the
group's two tie-low cells, which share the inputs alike, and every output is
left open. The tie-high cell is left open too, ready to drive a 1.

The groups stand in two rows in the north band, at a quarter and three
quarters of its height, and in one row along the middle of the south band,
24 um apart along each row, with the second north row offset by half that
pitch. One more group stands in each gap of the SRAM band, the eight way
channels, the spine and both ends, at the band's middle height. A group that
would fall on a queue SRAM moves beside it. This gives 56 groups and 1,288
cells, 2.2% of the standard-cell area, inside the 1.5% to 3% that the grid
must keep. Every logic cell is within 40 um of a group's centre (Manhattan
distance), and the furthest is about 32 um away.

Spares go in after the global placement, once the logic has its place. Each
group fills three rows of about 4.3 um about its centre, on free sites,
clear of the tap cells. The spares are then fixed and marked dont_touch, and
the detailed placement legalizes the logic around them. No later stage
resizes, moves, buffers or removes a spare, and none is stitched into a scan
chain, since the spare flip-flops are no scan cells. ``scripts/spare_cells.tcl``
checks the groups, the ties, the open outputs, the area share, the distance
and the count against the record that the insertion writes.

13.2 Spare flip-flops
---------------------

The clock pin of each spare flip-flop is tied low with its data pin. Hung on
the tree, the 112 spare flops would have added sinks at every grid point,
including the corners of the bands and the ends of the SRAM band that hold
few registers, and with them tree branches, clock power and skew to the
base layers, for flops that may never be used. A metal fix that uses one
connects its clock pin to the nearest leaf net of its clock. That adds one
sink of 0.46 fF and its wire to that leaf, a few ps of delay to the leaf's
other sinks, and an arrival near theirs for the new flop. The fix's own run
times the new paths and the skew.

13.3 Metal revision
-------------------

``REVISION`` (ring address 0x07) reads eight bits from eight pairs of tie
cells, one tie-high and one tie-low side by side, placed as abutting pairs
next to the read multiplexer. The RTL connects each bit to one cell of its
pair (``VALUE`` in ``bis_revision``, 0x04 for the present RTL of both
parts), and a metal revision moves a bit's wire from one cell of its pair to
the other. Synthesis keeps the tie cells and their nets as written, so the
constant is not folded into the multiplexer, and the layout keeps them fixed
and dont_touch. The RTL instantiates the kit's RVT tie cells in
``bis_revision``, so the equivalence checks see the value through the same
cells in the RTL and in the netlist.

13.4 Metal-only ECO stage
-------------------------

A metal-only fix is a list of connection changes under ``eco/NAME``
(``changes.txt``), with its RTL change as a patch (``rtl.patch``). ``make
eco-metal ECO_TRIAL=NAME`` applies the patch to a copy of the RTL and
synthesizes it, for the equivalence check, and runs ``flow/eco_metal.tcl``
on the routed base, whose RTL, scripts and database stay as they are. The
stage works as follows.

* It reads the list, whose three kinds of line create a net, disconnect a
  pin and connect a pin to a net. The names are those of the base layout.
* It starts an incremental global route, makes the changes, destroys the
  wires of every net that they touch, ends the incremental route and runs
  the detailed route. Where the router stops on a pin that it cannot reach,
  on a net that was not touched, that net loses its wires too.
* It fails on a change that would need a new cell, a net with two drivers
  or without a load, and on any cell, fill included, that was added,
  removed, resized or moved, since the cells are the base layers.
* It extracts the wires and times every changed path, setup at SS and hold
  at FF, and gives the load, sink arrivals and skew of any clock leaf that
  it touched, before and after.

A metal revision of the part is priced by the masks it changes, and the
router moves neighbours and clock trunks of a touched net in its repair
passes. With a top layer set (``ECO_TOP_LAYER``, M4 for revision 1), the
stage therefore makes every other net a special net of its own shapes,
which both routers take as fixed, routes the touched nets alone on M2 up to
that layer, and refuses a list whose nets have base wires above it.
``flow/eco_splice.py`` puts their new wires into the edited DEF, and a
second session extracts and times the result. The masks above the top
layer are then those of the base (run record 21).

A fix that uses a spare flip-flop connects its clock pin to a leaf net of
its clock near the group. A trial's ECO'd layout is signed off by
``signoff/bis_eco.toml``, with the locked limits and a ``[frozen]`` table
that holds the base layers (every cell in its place), the pins, the outline
and the layers that carry only the power grid (V7, M8, V8 and M9).
Revision 1 (``eco/rev1``, which adds a bench patch, ``tb.patch``) was
signed off in full at commit ``332cc82`` by ``signoff/bis_rev1.toml`` and
``signoff/bis_rev1_1000.toml``, which hold every mask from V4 up. The
present RTL carries its change, and its change list names that release's
cells and nets, so it runs at that commit alone, as do the other trials
under ``eco/``.

A list names a net either by its name or by a pin on it (``@INST/PIN``).
Registers keep their RTL names through synthesis and layout, so a net that
a register drives is named by the register's output pin, and such a line
holds through a rebuild. Gates and nets that synthesis makes up inside a
unit are named after the unit (``u_config._0398_``) and keep their names
while the unit's RTL is unchanged (section 13.5). Names that repair or the
clock tree make up (``clknet_leaf_0_ring_clk``) change with every layout.
The stage prints how many of the list's base nets are of each kind.

13.5 Synthesis borders
----------------------

A metal-only fix keeps the base's cells, while its equivalence check
compares them with a fresh synthesis of the patched RTL. Synthesis of the
whole block as one flat design rebuilt about 4,000 register cones in other
forms after any change of the RTL text, and the proof of the tracker's
40-input waiter count against its rebuilt form stayed undecided (run record
15). The units are therefore synthesized within borders. Each unit below is
built once, inside its own ports, and the synthesis of a patched RTL takes
the base's timing at every border, so that an edit inside one unit leaves
every other unit's cells as they were. The netlist is then written flat,
with the names of a flat build, and the block is placed flat as before.

=====================  =====================================================
Border                 Reason
=====================  =====================================================
Each unit of 2.1       ``bis_ingress``, ``bis_release_walker``, ``bis_issue``,
                       ``bis_tracker``, ``bis_replay_queue``, ``bis_dir_write``,
                       ``bis_way_slice`` (one build for the eight ways),
                       ``bis_decide``, ``bis_response``, ``bis_snoop_queue``,
                       ``bis_ack_ingress``, ``bis_ring_node``, ``bis_config``
``bis_reset_sync``     The two synchronizers, which stood in the top's logic
``bis_entry_count``    The tracker's free, waiter and busy counts, each a
                       sum over every entry
=====================  =====================================================

The top holds only the reset gating of the handshake outputs. Its other
logic, the register that samples the STATE fields, moved into
``bis_config``: with the register in the top, the top was rebuilt with
every patch, and a patch of ``bis_config`` changed one of its cells to
SLVT. The counts have their own unit because a patch elsewhere in the
tracker rebuilds the whole tracker. A probe patch of the tracker's release
status (``tests/cases/tracker_probe.patch``) rebuilt 1,507 of the
tracker's 4,394 cones with the sums inside it, all 20 count registers and
outputs among them; with the sums in ``bis_entry_count``, the unit's 118
cells came out unchanged, and of the count registers only their reset
gates in the tracker differ. Building each unit in place, with the timing
of the whole design, was tried too: for the two functional trials of
release 1.4 it rebuilt 21 and 23 modules besides the patched one.

``scripts/unit_compare.py`` compares two synthesized netlists unit by unit.
It hashes each cell and each register's input cone by structure within its
unit, with ports, registers and the outputs of other units as leaves by
name, and fails on any difference outside the units that a patch names.
``make unit-compare`` synthesizes each trial's patched RTL and compares it
with the base.

The borders cost 5.4% more cells and 2.4% more standard-cell area than the
flat synthesis of release 1.3, because no logic is shared or sized across
a border. The table below gives the cost.
Setup is at SS at placement, with the sign-off constraints, estimated wires
and ideal clocks (``scripts/timing_paths.tcl``), so it reads higher than
the routed figures. The SRAM classes rest on the typical-only SRAM views and
are estimates.

================================  ============  ============
Figure                            1.3, flat     1.4, borders
================================  ============  ============
Cells synthesized                 38,633        40,737
Standard-cell area synthesized    5,990.1 um2   6,132.7 um2
Setup at placement, flop to flop  +209.7 ps     +206.0 ps
Setup at placement, port          +144.5 ps     +210.1 ps
Setup at placement, into SRAM     +388.0 ps     +366.3 ps
Setup at placement, from SRAM     +351.8 ps     +385.2 ps
Setup at placement, scan shift    +475.6 ps     +475.6 ps
Setup at placement, way capture   +706.7 ps     +753.1 ps
================================  ============  ============

The one-cycle same-line check and the seven-cycle lookup path lie in the
flop-to-flop and SRAM classes, which keep at least 206 ps at placement and
close after routing (run record 17), so no border was moved.

14. Verification
================

14.1 Reference model and testbench
----------------------------------

A SystemVerilog reference model of the directory, tracker and queues is
written from this plan and the interface specification before the RTL. The
self-checking top-level testbench is written from the specifications by an
author other than the RTL's, and compares every response, snoop, credit and
register read with the model. Its runs are listed below and are chosen with
``+test=NAME``.

=============  ========================================================================
Run            What it covers
=============  ========================================================================
workload       Bank-alternating lookups to distinct sets after random odd gaps and a
               parked request, which must be accepted in every cycle, then two sets in
               turn and eight lines of two sets in bursts. Prints each window's rate
               and ``FIGURE lookup_rate_pct``, the lowest of them
random         Every opcode over few lines, releases, back-pressure, acknowledgements
               in random order, random credit rates, at ``TRACKER_ENTRIES`` 24, 32, 40
release        Lengths 0, 1 and long, wrap at 2^42, requests to walked lines
ecc            Single and double errors through INJECT in every field, write-back,
               UNCORRECTABLE sets, the log and counters
replay_full    64 requests parked behind one line and drained, all-ones replay fields
tracker_full   Every entry busy, every entry but one with waiters, eviction by the head
reset_main     Main reset alone at 4 cycles in mid-traffic and from a random state, a
               request in the first ready cycle, a late acknowledgement dropped,
               releases at 18 phases of a ``clk`` period with credits counted
reset_ring     Ring reset alone at 4 ``ring_clk`` cycles in mid-packet, releases at
               20 phases of a ``ring_clk`` period with a read at each edge after
reset_both     Both resets at their minimum, overlapping in either order, in each
               cycle of a handshake round
directed       Case c1 (snoop behind a held response), case c2 (bank 0 read at edges
               2, 3 and 7), re-install then eviction with a waiter, free test orders,
               a request to a line that owes its RECALL_DONE with the response buffer
               full and one slot freed at its acceptance edge
credits        Start-up order, acknowledgement credits after the first snoop credit,
               127 snoop credits, no snoop without a credit
=============  ========================================================================

Every run releases its resets clear of the synchronizer's window
(interface specification, section 1), except the release phase cases, which
accept either release edge inside it. The same testbench runs on the
synthesized and final netlists from random start states, and on the RTL in
the four-state simulator. A short four-state simulation shows that no control
output is unknown after reset.

14.2 Protocol models
--------------------

Two Murphi models run under ``make model`` at the smallest size at which
requests collide. ``bis_messages`` models the requests, responses, snoops,
acknowledgements and fills between the block, the home agent and the GPU
slices, treats any
message that a state does not expect as an error, and checks ownership, order
and deadlock. A variant without the snoop ordering rule of section 5 must
show the fill overtaken by a snoop. ``bis_pipeline`` models the pipeline cycle
by cycle with a few lines, three tracker entries, short queues, the bank write
queues and only the stalls and bypasses of this plan, and checks the
directory, the write slot and freedom from deadlock. Its variants without the
next-state free test, the waiter decrement at the decision or the victim
search must fail. What each model leaves out is stated beside
it, and each counterexample becomes a directed case.

14.3 Sign-off
-------------

Sign-off is a whole run of the sign-off command with the specification's
limits, together with the project's scripts for what it does not measure:
skew and insertion over flops and SRAM clock pins at SS and FF, hold-buffer
area, scan shift through every chain and the four-state reset check.
The SLVT share and the utilization are measured by the project's scripts as
well. The block is one flat level with no hardened partition, so no flat
timing across a hierarchy is needed, and the sign-off command's own timing of
the flat layout is the block's timing. From release 1.5 one layout is
signed off twice, each run with its own configuration: ``signoff/bis.toml``
at 900 MHz and ``signoff/bis_1000.toml`` at 1,000 MHz, whose locked limits
differ only in the main period. ``make reset-window`` judges both reset
release windows at SS and FF on the routed layout.

15. The 2:1 derivative
======================

15.1 Part
---------

The derivative places the slice in a wider home-agent column with a shorter
slice pitch. Its slot is 264.00 x 132.00 um, a 2:1 outline whose area is the
strip's within 0.1%. It is a full-mask part with the strip's function. The
RTL of the derivative is ``rtl/`` with one patch, ``parts/2to1/rtl.patch``,
which make applies to a copy. The patch sets the part field of REVISION
(bits 15:12) to 1, and the bench patch ``parts/2to1/tb.patch`` expects it.
The revision in bits 7:0 is the strip's, 0x04, on the same eight tie pairs.
It must never be zero on the derivative, since firmware would then take the
part for the strip's revision 0, which has no CONFIGURED flag, and miss a
reset of the ring domain alone (interface specification, section 6.3). Its
layout is built in ``build/2to1`` by the strip's scripts, which take the
part's outline as an input (``FLOW_OUTLINE``), and signed off by
``signoff/bis_2to1.toml`` and ``signoff/bis_2to1_1000.toml``.

15.2 Outline and bands
----------------------

The die is the slot, and the core is centred in it on the site and row grid.
It is 472 rows (127.44 um) tall and 4,790 sites (258.66 um) wide, and the
width gives the starting utilization of the specification: 17,826 um² of cells and macros
over 32,964 um² of core is 54.1%. The margins are 2.16 um at the south and
2.40 um at the north edge, and 2.65 and 2.69 um at the west and east edges.

The strip's single band of 16 directory SRAMs does not fit: 16 x 16.72 um is
267.5 um before halos. Two rows of four way pairs are needed, and the
arrangement is set by where each bank's 512 bits of read data meet their
compare point. The bank multiplexer and the capture register of a way sit in
its channel, between the pair's two SRAMs, as on the strip, so the read data
of both banks cross only the channel, and the SEC-DED decode and tag compare
of each way (``bis_way_slice``) follow beside it. What travels is the eight
way results, 108 to 118 bits a way, to ``bis_decide``, which takes the
decision of P4 and feeds the tracker and the write registers. The compare
point of the block is therefore the decision logic, and the arrangement
should keep it equally near all eight channels and near the ingress under
the north pins. The bank interleave needs nothing of the floorplan: a
lookup reads all eight SRAMs of one bank, and consecutive lookups alternate
between the two SRAMs of every pair, so the read data and the SRAM clock
pins of both banks stay at the same channel.

Two arrangements were judged at global route at the 1,000 ps period (run
record 22). The blocks arrangement puts ways 0 to 3 in a west block and 4 to
7 in an east block, two rows of two pairs each, with a 68 um column between
the blocks for the pipeline, under the north and south pins. The rows
arrangement puts the four pairs of each row side by side with the strip's
10 um spine, and the pipeline in a 17 um band between the two rows, with the
queue SRAMs beside the rows' ends. The figures of both are given below
(``make part-arrangements``, estimated wires, the tree before its routed
trim).

=====================================  ================  ================
Figure (1,000 ps, SS)                  Blocks (chosen)   Rows
=====================================  ================  ================
Setup, flop to flop (ps)               +7.3              +18.1
Setup, into SRAM (ps)                  +103.6            +13.4
Setup, from SRAM (ps)                  +104.3            +65.5
Setup, ports (ps)                      -20.2             -35.2
Setup, way capture (ps)                +465.7            +502.4
Way results to decision, total (um)    12,491            13,921
Way results, longest net (um)          122.2             108.8
Farthest channel to decision (um)      124.6             133.0
SRAM read data to multiplexer (um)     6,017             5,810
Global-route overflow (tracks)         56                148
Skew at SS and FF, estimated (ps)      75.3 and 42.2     60.4 and 37.1
Hold cells after global route          2,665             2,856
=====================================  ================  ================

Setup is timed on the global-route netlist with estimated wires and the
built tree, and the wire lengths are half perimeters of the placed nets, so
they count a net up to its first buffer. Both arrangements have the 10.8 um
channels of the final layout. The strip's way results take 16,049 um, and
its farthest channel lies 159.4 um from the decision logic. The worst port
path of both, ``rst_n`` to ``link_ack_credit`` through the reset gating of
the ready outputs, is met on the routed layouts.

The blocks arrangement is chosen. The rows arrangement squeezes the
decision logic, the tracker and the write registers into the band between
the rows, which holds 148 tracks of overflow after global routing, and the
read commands into the SRAMs come 90 ps closer to failing. In the blocks
arrangement that logic has the 68 um column, which lies under the
home-agent and link pins, so the pipeline meets its pins without crossing
the SRAMs. The rows arrangement is 10.8 ps better from flop to flop and
14.9 ps better in estimated skew, both of which the routed trim and the
repairs of the blocks arrangement make up (section 15.4). With the strip's
7.56 um channels the first judgement gave the same order, with 19 against
977 tracks of overflow (run record 22).

The core is cut into bands as drawn below.

::

     north edge: ha_* pins over the centre, clk at mid-north
    +----------------------------------------------------------------+
    | north band, 29.5 um: ingress, issue, response, config, replay  |
    | and snoop queue SRAMs upright over the inner pairs             |
    +-----------------------+----------------+-----------------------+
    | west block            |  pipeline      |  east block           |
    | ways 2, 3   (42 um)   |  column,       |  ways 6, 7            |
    | ways 0, 1   (42 um)   |  68 um, decide |  ways 4, 5            |
    |                       |  and tracker   |                       |
    +-----------------------+----------------+-----------------------+
    | south band, 12.96 um: snoop output, acknowledgement buffer     |
    +----------------------------------------------------------------+
     south edge: link_* pins over the centre

The two rows of a block stand 0.96 um (20 M4 tracks) apart, because two
abutting SRAMs bring their M4 supply and pin shapes within the spacing
rule. The first layout, with abutting rows, kept 8 router violations of that
kind. Each pair is built as on the strip, the bank 0 SRAM mirrored with its
pins facing east across a channel to the bank 1 SRAM. A channel runs the
height of both rows and holds the capture registers and bank multiplexers
of two ways, and it must also hold their clock buffers. At the strip's
7.56 um the tree builder placed those buffers outside the blocks, so the
derivative's channels are 10.8 um wide. Both clock pins of a pair lie at
the top of its channel. The queue SRAMs stand upright in the north band,
42 um either side of the centre, on the top edge of the inner pairs. The north band is 29.52 um tall above the
blocks, which leaves 1.52 um above each queue SRAM for its halo, and none
between it and the SRAM below. The router and the sign-off DRC found no
fault at that join, since the queue SRAM keeps its M4 shapes clear of its
lower edge.

15.3 Pins
---------

The pins stand on the strip's edges: home-agent ports and ``rst_n`` on the
north edge within 75 um of the centre, ``clk`` at mid-north, link ports on
the south edge within 50 um of the centre, ring input and test ports on the
west edge and ring output and scan outputs on the east edge, both beside the
north band. ``scripts/pins_plan.tcl`` placed them on those sides against the
placed logic of the chosen arrangement, and ``scripts/pins_frozen.tcl``
froze them into ``flow/pins_2to1.txt``, which the floorplan reads from then
on. The edges hold 176, 100, 30 and 26 pins.

15.4 Clock tree
---------------

The tree is built as on the strip, with three changes that the derivative
needed (run record 22).

* **Leaf clusters.** The tree builder first put capture registers of two
  channels, with an SRAM between them, on one leaf, and placed the leaf
  buffer outside the block. The capture registers of ways 6 and 7 then stood
  49.8 ps after the mean flop arrival at SS, and the skew was 90.9 ps
  against the cap of 80 ps. The derivative's tree bounds the diameter of a
  leaf's cluster at 30 um, less than the 44 um between two channels
  (``clock_cluster_args``). The bound does not keep a channel's registers
  from sharing a leaf with logic of the pipeline column, 17.8 um away across
  an inner SRAM, which the routed figures must show.
* **Channel width.** With 7.56 um channels a change of one gate in the
  netlist moved the buffers above the channel registers out of the blocks,
  and the skew rose to 104.3 ps. The 10.8 um channels of section 15.2 keep
  them in place.
* **Trim and hold.** The routed trim of section 9 tries, for a late leaf
  that hangs on no gate, a larger leaf buffer, a larger driver and a level
  up, keeps the first that makes the latest leaf earlier, and ends when none
  does. The reroute after the ECO moves the SRAM clock pins by a few ps,
  which left hold into an SRAM input at -2.8 ps at FF, so the ECO repairs
  hold once more when its reroute leaves a violation.

The routed layout of revision 0x04 reads 71.3 ps of skew at SS and 48.9 ps
at FF over flops and SRAM clock pins, and 295.7 and 176.5 ps of insertion
delay (est.), inside the 80 ps and 350 ps of the specification and the
plan's FF budget of 70 ps.

15.5 Power grid, spares and budgets
-----------------------------------

The power grid is the strip's, with the same straps and pitches from the
derivative's core edges and M9 pins over the whole die. The static drop
read 0.91% on VDD and 1.07% on VSS at 900 MHz (est.), so the grid needs
no change for the squarer outline.

The spare groups follow the strip's rules on the derivative's own grid. Two
rows stand along the north band and one along the south band, 24 um apart,
and each gap of the SRAM blocks (the eight channels and both block ends)
holds one group at a quarter and one at three quarters of the blocks'
height. The 68 um pipeline column gets three columns of groups, spread
evenly, at both heights. This gives 50 groups and 1,150 cells, 1.87% of the
standard-cell area on revision 0x04, and every logic cell lies within
32.4 um of a group (40 um allowed). The REVISION tie pairs stand beside the read
multiplexer of ``bis_config``, as on the strip.

The budgets of sections 9 and 10 were worked again for the derivative's
distances. In P1 the read command runs from ``bis_issue`` under the north
pins to the eight SRAMs of one bank, and the farthest pin, of an outer pair
in the south row, lies about 105 um across and 85 um down, 190 um against
the 150 um of the strip's term. At about 1 ps/um that costs up to 40 ps of
P1's margin of 250 to 450 ps. In P3 the farthest channel lies 124.6 um from
the decision logic, against 159 um on the strip, inside the plan's 120 ps
of wire. The home-agent pins span 150 um about the centre and the pipeline
column 68 um, so about half of them stand over the blocks, and their
registers sit in the north band. The port budgets are therefore judged
only by the routed sign-off at both grades, which section 15.6 gives.

15.6 Sign-off
-------------

Revision 0x04 of the derivative passes every sign-off check at both
grades but the throughput goal, which is open on both parts (run record
26). Setup at SS reads +133.5 ps at 900 MHz and +22.5 ps at 1,000 MHz,
from a tracker entry's pending mask into the response buffer, and hold at
FF +8.8 ps, into way 5's SRAM of bank 0 (est.). The worst setup endpoint of
each class at 1,000 MHz is +22.5 ps from flop to flop, +120.3 ps from an
SRAM, +63.7 ps into an SRAM (est.) and +37.5 ps at a port (``make
part-checks``).
The integration notes, section 12, set the figures against the strip's.
