.. ===========================================================================
.. interface.rst    Ports, messages, registers and ordering of bis
.. ===========================================================================

==========================================
Chenzhouli-BIS interface specification
==========================================

The block ``bis`` is the GPU-coherence directory and back-invalidation
sequencer of one home-agent slice. It records, for every CPU-memory line that
the GPU may cache, which of the 16 GPU L2 slices may hold it, and it recalls
lines from those slices when the directory must forget them. This document
gives everything that is visible at the ports and registers, in enough detail
to verify the block from it. The internal design is in the plan.

1. Clocks and resets
====================

The block has two clocks and one reset for each. The table below lists them.

============  =========  ================================================================
Port          Dir        Description
============  =========  ================================================================
clk           in         Main clock, 900 MHz (period 1.111 ns)
rst_n         in         Main reset, active low, asserted asynchronously
ring_clk      in         Configuration ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n    in         Ring reset, active low, asserted asynchronously
============  =========  ================================================================

Every port except the ring ports and ``ring_rst_n`` belongs to the ``clk``
domain and is sampled or launched on its rising edge. The ring ports belong to
``ring_clk``.

Each reset is released through a two-stage synchronizer on its own clock.
The release is taken at one rising edge of that clock, called the release
edge here, and the logic behind the reset leaves reset after the next edge.
Each rising edge has a release window at the pins, given in the table below
relative to that edge at the clock pin. A release that falls between the
windows of two consecutive edges is taken at the later edge, so the release
edge is the first rising edge after the release. A release inside the window
of an edge E is taken at E or at the edge after E, and which one is not
specified. This holds in silicon and in simulation, where a release in the
time step of an edge is inside the window.

============  =========  =====================================
Reset         Clock      Release window around a rising edge
============  =========  =====================================
rst_n         clk        0 to 350 ps after the edge
ring_rst_n    ring_clk   150 ps before to 50 ps after the edge
============  =========  =====================================

The windows hold the recovery and removal times of the synchronizer flops at
the SS and FF corners, with the clock and reset paths of the layout, and at
least 30 ps of margin on each side. The ``clk`` window lies after the edge
because the clock reaches the synchronizer about 270 ps after the pin at SS.

1.1 Main reset
--------------

``rst_n`` must stay low for at least 4 ``clk`` cycles. While it is low, and
until initialization ends, ``ha_req_ready`` and ``ha_rel_ready`` are low,
``ha_rsp_valid``, ``link_snp_valid`` and ``link_ack_credit`` are low, and
``link_ack_valid`` is ignored. An acknowledgement sampled at the ``clk`` edge
at which ``ha_req_ready`` rises is taken, and an earlier one is ignored.
``link_snp_credit`` is ignored only while the reset synchronizer holds the
block in reset (section 1.3). These five outputs fall in the same cycle as
``rst_n``, without waiting for a clock edge.

At power-up both resets must be asserted together. After that either can be
asserted alone.

The main reset clears the tracker, the replay and snoop queues, the
acknowledgement buffer, both credit counters, the release walker, the error
counters and the uncorrectable-error log. After ``rst_n`` rises the block
writes an invalid entry into each of the 4,096 directory words. This takes
256 cycles, and ``ha_req_ready`` and ``ha_rel_ready`` rise no later than 300
cycles after ``rst_n`` rises. A request offered in the first cycle that
``ha_req_ready`` is high is accepted.

The configuration registers are in the ring domain and keep their values
through a main reset. Their values reach the main domain again within 32
``clk`` cycles plus 8 ``ring_clk`` cycles after ``rst_n`` rises, so before
initialization ends.

The main reset clears the whole coherence path, so the system must reset with
it:

* the credit state of the GPU link layer on both links,
* every GPU L2 copy of a CPU-memory line, and
* every snoop and acknowledgement in flight anywhere on the GPU path. These
  must be drained or discarded so that none is sampled at or after the ``clk``
  edge at which ``ha_req_ready`` first rises, because an acknowledgement
  carries only a tracker index and a slice and would otherwise complete a new
  recall that reuses the index.

1.2 Ring reset
--------------

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles. It returns
every configuration register to its reset value and empties the ring node.
While it is low ``ring_out_valid`` is low and ``ring_in_valid`` is ignored,
from the same cycle as ``ring_rst_n`` falls.

Flits sampled at the release edge and at the edge after it are also ignored,
and a header sampled at the second edge after the release edge is handled.
For a release clear of every window, flits at the first two ``ring_clk``
edges after ``ring_rst_n`` rises are ignored and a header at the third is
handled. For a release inside the window of an edge E, flits at E and at the
edge after E are ignored, a packet whose header is sampled at the second edge
after E is either handled or lost as a whole, and a header from the third
edge after E on is handled. A packet whose header is ignored loses its data
flit too, which is never taken as a header.

The main domain keeps working
through a ring reset. It takes the reset values of the configuration registers
within 32 ``clk`` cycles plus 8 ``ring_clk`` cycles after ``ring_rst_n``
rises, and the status registers read their live values again within the same
time. While ``ring_rst_n`` is low, the main domain may go on using the INJECT
value from before the reset.

The two resets can be asserted together, alone, or overlapping in any order.

1.3 Link start-up
-----------------

Both credit counters are zero after the main reset. ``link_snp_credit``
pulses sampled at the release edge of ``rst_n`` and at the edge after it are
ignored, and every pulse from the second edge after the release edge on is
counted (section 1). For a release clear of every window these are the first
two ``clk`` edges after ``rst_n`` rises. For a release inside the window of an
edge E, pulses at E and at the edge after E are ignored, a pulse at the second
edge after E may or may not be counted, and every pulse from the third edge
after E on is counted. It returns its
8 acknowledgement credits only after the first snoop credit has arrived, as 8
pulses on ``link_ack_credit`` in consecutive cycles. The link layer must leave
reset no earlier than the block, and must send its initial snoop credits only
after leaving reset. With this order no credit is lost on either link.

2. Ports
========

All valid/ready ports follow the usual rule: a transfer happens on a rising
edge of ``clk`` at which both valid and ready are high, the sender holds valid
and data until then, and ready may depend on nothing that the sender drives in
the same cycle. The credit ports carry one transfer for each cycle in which
valid is high. The table below lists every port.

====================  ====  =====  ==========  ===========================================
Port                  Dir   Width  Edge        Description
====================  ====  =====  ==========  ===========================================
clk                   in    1      north       Main clock
rst_n                 in    1      north       Main reset
ha_req_valid          in    1      north       Lookup request valid
ha_req_ready          out   1      north       Lookup request ready
ha_req_data           in    64     north       Lookup request (section 3.1)
ha_rsp_valid          out   1      north       Lookup response valid
ha_rsp_ready          in    1      north       Lookup response ready
ha_rsp_data           out   40     north       Lookup response (section 3.2)
ha_rel_valid          in    1      north       Buffer release valid
ha_rel_ready          out   1      north       Buffer release ready
ha_rel_data           in    64     north       Buffer release (section 3.3)
link_snp_valid        out   1      south       Snoop-invalidate valid
link_snp_data         out   64     south       Snoop-invalidate (section 3.4)
link_snp_credit       in    1      south       One snoop buffer freed at the link layer
link_ack_valid        in    1      south       Acknowledgement valid
link_ack_data         in    32     south       Acknowledgement (section 3.5)
link_ack_credit       out   1      south       One acknowledgement buffer freed
ring_clk              in    1      west        Ring clock
ring_rst_n            in    1      west        Ring reset
ring_in_valid         in    1      west        Ring flit valid from the previous slice
ring_in_data          in    16     west        Ring flit from the previous slice
ring_out_valid        out   1      east        Ring flit valid to the next slice
ring_out_data         out   16     east        Ring flit to the next slice
scan_en               in    1      west        Scan shift enable
test_mode             in    1      west        Test mode, bypasses the reset synchronizers
scan_in               in    9      west        Scan chain inputs
scan_out              out   9      east        Scan chain outputs
====================  ====  =====  ==========  ===========================================

In functional use ``scan_en`` and ``test_mode`` are held low, and
``scan_in`` is ignored. Every ``scan_out`` bit then reads 0 from the first
clock edge on, whatever state the chains hold, because each chain's last
stage reaches its pin through an AND gate with ``test_mode``. With
``test_mode`` high, ``scan_out[n]`` shows the last flop of chain n. Chains 0
to 7 are in the main domain and chain 8 in the ring domain.

3. Messages
===========

3.1 Lookup request
------------------

A lookup request names one 64-byte CPU-memory line by its 42-bit line address.
The fields are given below.

=======  =====  ============================================================
Bits     Name   Description
=======  =====  ============================================================
41:0     line   Line address. Bits 8:0 select the set, bit 0 the bank.
45:42    op     Opcode (table below)
49:46    slice  GPU L2 slice of a GPU opcode, ignored for CPU opcodes
63:50    txn    Transaction ID, returned in the response
=======  =====  ============================================================

The opcodes and their effect on the directory entry of the line are as
follows. Sharers are the entry's 16-bit sharer vector.

======  ==========  ========================================================================
Code    Name        Effect
======  ==========  ========================================================================
0       GPU_READ    Add ``slice`` to the sharers. On a miss the line is installed.
1       GPU_WRITE   Same as GPU_READ.
2       GPU_EVICT   Remove ``slice`` from the sharers. An entry left with no sharers is
                    invalidated. A miss changes nothing.
3       CPU_READ    No change. The response reports the sharers.
4       CPU_WRITE   A hit with sharers invalidates the entry and recalls every sharer;
                    the response is sent when the last one has acknowledged. A miss
                    changes nothing and is answered at once.
5-15    reserved    No change. Answered with status BAD_OPCODE.
======  ==========  ========================================================================

A GPU_READ or GPU_WRITE that misses in a set with no invalid way evicts a
victim: the valid way with the fewest sharers, the lowest way number among
equals. The new line takes the victim's way at once, and the victim's sharers
are recalled. A valid entry always has at least one sharer.

3.2 Lookup response
-------------------

Every lookup request gets exactly one response, and every release gets one
completion response. The fields are given below.

=======  =======  ============================================================
Bits     Name     Description
=======  =======  ============================================================
13:0     txn      Transaction ID of the request, 0 for a release completion
17:14    status   Status code (table below)
33:18    sharers  Sharer vector (table below)
39:34    flags    bit 34 hit, bit 35 victim recalled, bit 36 corrected,
                  bit 37 replayed, bits 39:38 zero
=======  =======  ============================================================

The status codes and the sharer vector that each one carries are listed below.

======  =============  ================================================================
Code    Name           Meaning and sharers field
======  =============  ================================================================
0       OK             Done. Sharers after the operation; for CPU_READ the current
                       sharers; for a CPU_WRITE miss zero.
1       RECALL_DONE    CPU_WRITE whose recall has been acknowledged by every slice.
                       Sharers are the slices that were recalled.
2       RELEASE_DONE   Buffer release complete (section 4.6). Sharers zero.
3       UNCORRECTABLE  The set holds a word with an uncorrectable error. Nothing was
                       changed and nothing recalled. Sharers zero.
4       BAD_OPCODE     Reserved opcode. Nothing was changed. Sharers zero.
======  =============  ================================================================

The flags mean the following. ``hit`` is set when the line was in the
directory when the lookup was decided. ``victim recalled`` is set when the
lookup evicted another line. ``corrected`` is set when a single-bit error was
corrected in any way of the set. ``replayed`` is set when the request waited
in the replay queue behind a recall of its line. The flags are zero for a
release completion and for BAD_OPCODE. An UNCORRECTABLE response carries ``hit``, ``corrected``
and ``replayed`` by their definitions and never ``victim recalled``.

BAD_OPCODE takes precedence over UNCORRECTABLE. A lookup with a reserved
opcode still reads its set, writes back corrected words, logs errors and
waits behind a recall of its line like any other request.

A request to a line whose recall has been acknowledged by every slice, but
whose RECALL_DONE has not yet been sent, does not wait in the replay queue and
carries no ``replayed`` flag, unless an earlier request to its line still
waits in the replay queue. It then waits behind that request and carries the
flag. Its response still leaves after the RECALL_DONE, which enters the
response buffer before the request is decided. Where the RECALL_DONE cannot
enter in the cycle after the request would issue, the request stays at the
head of the request queue until the RECALL_DONE has entered. Whether a
request accepted before the block has acted on the last acknowledgement waits
in the replay queue is free. Only its ``replayed`` flag differs.

A completion is due once the block has acted on the last acknowledgement that
it waits for. A RECALL_DONE waits for the acknowledgements of its recall, and
a RELEASE_DONE for those of every recall that its release started, or, when
there are none, for the decision of the release's last lookup. Completions
leave within a fixed time, whatever lookups arrive. While ``ha_rsp_ready``
stays high, the times below hold.

=====================================================  ==========================
Interval                                               Cycles, at most
=====================================================  ==========================
Last acknowledgement sampled to completion due         1
Completion due to completion sent, none due ahead      12
Each completion due ahead of it, in turn               11 more
=====================================================  ==========================

Completions that are due together are sent one at a time. RECALL_DONEs are
taken in the order of their tracker index, starting after the entry taken last
and wrapping round. A RELEASE_DONE that waits with RECALL_DONEs goes next once
one RECALL_DONE has entered the response buffer after the RELEASE_DONE became
due, and not before. Responses leave the buffer in the order in which they
enter. A RECALL_DONE that enters in the cycle after a request of its line
leaves the request queue (the paragraph above) goes out of this order and does
not count as the entry taken last. A RECALL_DONE therefore has at most 2 x
(``TRACKER_ENTRIES`` - 1) + 1 completions ahead of it, and a RELEASE_DONE at
most one. A completion that a stream of lookups keeps waiting takes one cycle
of the request port (section 4.3). Back-pressure on ``ha_rsp`` delays
completions as it delays every response.

3.3 Buffer release
------------------

A buffer release asks the block to recall every line of a range from the GPU.
The fields are given below.

=======  ======  =============================================================
Bits     Name    Description
=======  ======  =============================================================
41:0     base    First line address
63:42    length  Number of lines, 0 to 4,194,303
=======  ======  =============================================================

The walker looks up lines ``base`` to ``base + length - 1``, modulo 2^42, in
that order, at most one a cycle. Each release lookup behaves as a CPU_WRITE
that sends no response: a hit with sharers invalidates the entry and recalls
them, and a miss changes nothing.

3.4 Snoop-invalidate
--------------------

A snoop asks every slice in its mask to invalidate one line and acknowledge.
The fields are given below.

=======  =======  ===========================================================
Bits     Name     Description
=======  =======  ===========================================================
5:0      index    Tracker entry that waits for the acknowledgements
21:6     mask     Slices that must invalidate the line, at least one
63:22    line     Line address
=======  =======  ===========================================================

A snoop is sent only while the snoop credit count is above zero, and each
snoop takes one credit.

3.5 Acknowledgement
-------------------

Each slice in a snoop's mask answers with one acknowledgement. The fields are
given below.

=======  =======  ===========================================================
Bits     Name     Description
=======  =======  ===========================================================
5:0      index    Tracker index from the snoop
9:6      slice    Acknowledging slice
31:10    zero     Reserved, ignored
=======  =======  ===========================================================

The link layer sends an acknowledgement only while it holds an
acknowledgement credit. The block frees each buffer entry in the cycle after
it acts on it, and then pulses ``link_ack_credit``.

An acknowledgement is a protocol error, counted in PROTOCOL_ERRORS and
otherwise dropped, when its index is not a busy tracker entry, its slice is
not one that the entry still waits for, or no snoop has been sent for that
entry since the main reset.

4. Ordering and conflicts
=========================

This section gives the outcome wherever two requests can meet on one address
or resource. Where the order is free, it says so.

4.1 Same line
-------------

Requests to one line take effect in the directory in the order in which they
were accepted, and their responses leave in that order. A release lookup takes
its place in that order at the cycle in which the walker puts it into the
request queue of the ingress. In that cycle ``ha_req_ready`` is low, so
during a walk the two sources alternate.

No request to a line proceeds while a recall of that line is outstanding. A
request that meets such a recall waits in the replay queue and is decided
after every slice of the recall has acknowledged. Its response carries the
``replayed`` flag.

No recall of a line is issued while an earlier lookup to that line is still
being decided, so a recall always acts on the sharers that every earlier
request left.

A snoop for a line is sent only after every response that the block had
produced when the recall was decided, including the response of the lookup
that evicted the line, has been accepted on ``ha_rsp``. Every
earlier request to the line that does not itself wait behind the recall is
decided before it, so its response is among them. The home agent and the GPU link must
deliver a fill that a response grants to the GPU slice before any later snoop
of that line reaches the slice. Together these rules keep a grant from
arriving after the recall that revokes it.

4.2 Different lines
-------------------

Responses to different lines can leave in any order. A request that waits
behind a recall of its line does not hold up requests to other lines, except
through the shared resources of sections 4.4 and 4.5.

4.3 Same set and same bank
--------------------------

Lookups to one set take effect in issue order, and each sees the directory
that every earlier lookup left. A lookup waits until 7 cycles after the issue
of the last earlier lookup to its set. Lookups to different sets and banks are
independent. The block accepts one lookup every cycle when consecutive lookups
alternate between the two banks (line bit 0), each lookup's set differs from
the sets of the 6 lookups before it, and the response port is ready, after
any idle gap. The exception is a completion response (section 3.2) that
enters while lookups are offered in every cycle. It takes one cycle in which
no request is accepted, so lookups and completions together use every
cycle. Traffic that rotates over k sets, one lookup offered a cycle, is
accepted in k/7 of the cycles for k below 7.

4.4 Tracker
-----------

The tracker holds up to 40 outstanding recalls (``TRACKER_ENTRIES``), one
entry per line. A second
recall of a line whose entry still exists reuses that entry. Requests and
release lookups fill at most ``TRACKER_ENTRIES`` - 1 entries. The last one is
kept for a replayed request that evicts a line. When the tracker has no entry
to spare the block stops accepting requests and releases until an entry is
freed. It never deadlocks while the link returns acknowledgements.

4.5 Replay queue and response port
----------------------------------

The replay queue holds 64 waiting requests. When it is full, or when every
tracker entry but one has waiting requests, new lookups are held in the
two-entry request queue of the ingress, and ``ha_req_ready`` falls once that
queue is full, until a waiting request is decided. A full response buffer
also stops acceptance in the same way.
``ha_rsp_ready`` may stay low for any number of cycles, and no response is
lost.

Waiting requests are decided in arrival order over all lines, so a request
whose recall is done also waits for every earlier waiting request.

4.6 Buffer releases
-------------------

Only one release is active at a time, and ``ha_rel_ready`` is low while one
is. The release completes, with one RELEASE_DONE response, when every line of
the range has been looked up and every recall that the release started has
been acknowledged. A release of length 0 completes with no lookup. Lookups
from the walker and from ``ha_req`` share the pipeline; the order between them
is free except as section 4.1 gives.

After initialization, ``ha_req_ready`` is low only in a cycle in which a
release lookup enters the request queue, or while both entries of that queue
hold a lookup. A walk whose lookups meet the conditions of section 4.3, with
no request offered, no recall outstanding and no response waiting, therefore
holds ``ha_req_ready`` low, between the release's transfer and its
RELEASE_DONE response, in exactly as many cycles as the walk has lines.

4.7 Credits
-----------

The snoop credit count goes up by one in each cycle with ``link_snp_credit``
high and down by one for each snoop sent. It never exceeds 127, and the link
layer must not return more credits than it has buffers. The block never has
more than 8 acknowledgements in its buffer.

4.8 Ring access during a reset
------------------------------

A ring packet whose header is sampled while ``ring_rst_n`` is low, or at the
release edge or the edge after it (section 1.2), is lost. A write to
INJECT that is under way when the main reset is asserted takes effect in the
main domain after the reset. A read of a status register during a main reset,
or within 32 ``clk`` cycles plus 8 ``ring_clk`` cycles after it ends, returns
an unspecified value.

5. Latency and throughput
=========================

A lookup accepted at a rising edge of ``clk`` is answered at most 7 cycles
later when it meets no conflict: no recall of its line, no earlier lookup to
its set within 6 cycles, no other request queued ahead of it, no release walk
active, no completion response waiting, and the response port ready. The
figures are given below.

=========================================  ==========  ==============================
Figure                                     Value       Condition
=========================================  ==========  ==============================
Lookup to response                         7 cycles    at most, without conflict
Throughput                                 1 lookup    per cycle, bank-alternating,
                                                       no set among the 6 before,
                                                       less 1 cycle per completion
Completion response                        13 cycles   after the last acknowledgement,
                                                       none due ahead
Release walk                               1 line      per cycle at most
Snoop rate                                 1 snoop     per cycle, with credit
Acknowledgement rate                       1 ack       per cycle
=========================================  ==========  ==============================

6. Configuration ring
=====================

6.1 Flits and packets
---------------------

The slices of the chip form a ring of 16-bit flits in the ``ring_clk``
domain. A packet is two flits on consecutive cycles: a header and a data
flit. The header is given below.

=======  ========  ===========================================================
Bits     Name      Description
=======  ========  ===========================================================
7:0      address   Register address
9:8      zero      Reserved, forwarded unchanged
13:10    hops      Slices still to pass before the target
14       write     1 write, 0 read
15       response  0 request, 1 response
=======  ========  ===========================================================

Every flit leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives on
``ring_in``. A request whose ``hops`` is not zero leaves with ``hops`` one
lower. A request whose ``hops`` is zero is acted on: it leaves as a response
(``response`` set, other header bits unchanged). For a read the data flit is
replaced by the register's value, and for a write the register takes the data
flit, which is forwarded unchanged. A response is forwarded unchanged. A read
of an unused address returns zero and a write to it or to a read-only
register is ignored.

6.2 Registers
-------------

The registers are 16 bits wide. The table below lists them.

=======  ===============  ====  =======  =====================================================
Address  Name             Type  Reset    Description
=======  ===============  ====  =======  =====================================================
0x00     ID               RO    0x0B15   Block identification
0x01     SCRATCH          RW    0x0000   No function
0x02     INJECT           RW    0x0000   Error injection into directory writes (below)
0x03     UNCORR_LOG       RO    0x0000   First uncorrectable word since the main reset:
                                         bit 15 valid, bits 14:12 way, bits 8:0 set
0x04     CORRECTED        RO    0x0000   Single-bit errors corrected, saturating
0x05     PROTOCOL_ERRORS  RO    0x0000   Acknowledgements dropped as errors, saturating
0x06     STATE            RO    0x0000   bit 15 initialization done, bits 13:8 snoop
                                         credits (saturating at 63), bits 5:0 busy
                                         tracker entries
0x07     REVISION         RO    below    bits 7:0 metal revision, bit 8 CONFIGURED, bits 11:9
                                         zero, bits 15:12 part (section 6.3)
=======  ===============  ====  =======  =====================================================

The main reset clears the sources of UNCORR_LOG, CORRECTED, PROTOCOL_ERRORS
and STATE. A status register follows its source within 32 ``clk`` cycles
plus 8 ``ring_clk`` cycles.

INJECT corrupts the words written into the directory by lookups, including
the write-back of corrected words, but not by initialization, after the check
bits are computed. A lookup writes its target way when it is a GPU_READ or
GPU_WRITE, or a GPU_EVICT, CPU_WRITE or release lookup that hits. The fields
are given below.

=======  ======  ============================================================
Bits     Name    Description
=======  ======  ============================================================
1:0      mode    0 off, 1 invert bit A, 2 invert bits A and B, 3 off
7:2      bit_a   Bit A of the 64-bit word
13:8     bit_b   Bit B of the 64-bit word, different from A
15:14    zero    Reserved
=======  ======  ============================================================

The stored word is laid out as follows: bits 32:0 tag (line bits 41:9),
bits 35:33 state (1 valid, 0 invalid, others invalid), bits 51:36 sharers,
bits 56:52 spare (zero), bits 63:57 SEC-DED check bits over bits 56:0. A
single inverted bit is corrected on read and counted in CORRECTED (one count
for each corrected word, so one lookup can add up to 8), and the corrected
word is written back. Two inverted bits in one word make it
uncorrectable: the way is then never a hit, a victim or overwritten until the
next main reset, and every lookup to its set is answered UNCORRECTABLE.

6.3 Revision register
---------------------

REVISION tells firmware which part and which revision it runs on, and
whether the flag CONFIGURED is implemented. Two parts carry the block. The
strip (part 0) is the 4:1 outline. Its revision 0 is release 1.5, its
revision 1 changes only the metal layers, its revision 2 is a new layout with
the RECALL_DONE order of section 3.2, its revision 3 is a new layout that
bounds the wait of completion responses, and its revision 4 is a new layout of
the present RTL, which keeps a stalled response on the port until it is
accepted. The 2:1 derivative (part 1) is a full-mask part in a 264.00 x
132.00 um outline. Its revision 0x01 has the function of the strip's revision
1, and each later revision that of the strip's revision with the same number.
The fields are given below for each part and revision.

=======  ==========  =======  =======  =======  =======  =======  =========  =========  =========  =========
Bits     Name        Strip 0  Strip 1  Strip 2  Strip 3  Strip 4  2:1, 0x01  2:1, 0x02  2:1, 0x03  2:1, 0x04
=======  ==========  =======  =======  =======  =======  =======  =========  =========  =========  =========
7:0      metal       0x00     0x01     0x02     0x03     0x04     0x01       0x02       0x03       0x04
8        CONFIGURED  0        flag     flag     flag     flag     flag       flag       flag       flag
11:9     zero        0        0        0        0        0        0          0          0          0
15:12    part        0x0      0x0      0x0      0x0      0x0      0x1        0x1        0x1        0x1
=======  ==========  =======  =======  =======  =======  =======  =========  =========  =========  =========

Here "flag" reads 1 after a write to SCRATCH and 0 after the ring reset. The
part field is fixed in each part's RTL. Bit 8 is implemented exactly when
the revision in bits 7:0 is not zero. The derivative's revisions therefore
count up from 0x01, so firmware that takes bits 7:0 for the strip's revision
never takes the derivative for the strip's revision 0.

Each bit of the metal revision is wired to one of a tie-low and tie-high pair
that stand side by side, so that a revision of the metal layers alone can
change it. A write to REVISION is ignored and changes neither field.

CONFIGURED is set by every write to SCRATCH that SCRATCH takes, whatever the
data, zero included. It is set at the same ``ring_clk`` edge as SCRATCH
takes the data, the second edge after the write's header is sampled, so a
read that follows the write on the ring, even back to back, returns 1. A
write to any other address leaves it unchanged. The ring reset clears it
together with SCRATCH and INJECT. The main reset has no effect on it, as on
the other configuration registers (section 1.1), and REVISION can be read
during a main reset.

When a write to SCRATCH and the ring reset meet in one ``ring_clk`` cycle,
the reset wins. If ``ring_rst_n`` falls before the edge at which the write
would take effect, that edge finds the ring domain in reset and the write is
lost, for SCRATCH and CONFIGURED alike. If it falls after that edge, the
reset clears both. CONFIGURED and SCRATCH read 0 after the reset in either
case. A write whose header is sampled while ``ring_rst_n`` is low, or at the
release edge or the edge after it, is lost (section 4.8) and leaves
CONFIGURED at 0. A write that a release inside a window may handle or lose
(section 1.2) sets CONFIGURED exactly when SCRATCH takes its data. A main
reset changes none of this when it meets a write, a ring reset or both. The
write sets CONFIGURED as it would without the main reset, and after a ring
reset CONFIGURED is 0.

Firmware writes SCRATCH last when it sets a slice up, and reads REVISION
later. A 0 in bit 8 means that the ring domain has been reset since, which
also cleared SCRATCH and INJECT, so the slice must be set up again. A main
reset alone keeps CONFIGURED, SCRATCH and INJECT. Firmware must read the
part and the metal revision first, because the strip's revision 0 reads 0 in
bit 8 at all times, which would look like a ring reset.

REVISION reads 0x0004 on the strip's revision 4 after the ring reset and
0x0104 after a write to SCRATCH, and 0x1004 and 0x1104 on the derivative's
revision 0x04. Firmware that compares bits 7:0 with a revision takes any
value of 0x01 or more as one with bit 8 implemented, and firmware that must
tell the parts apart reads bits 15:12. Nothing else on the ring or in the
other registers differs between the parts and revisions that implement bit
8.
