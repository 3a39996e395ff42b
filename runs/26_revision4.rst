.. ===========================================================================
.. 26_revision4.rst    Revision 4: response slots under a stalled port
.. ===========================================================================

====================================================
Run 26: revision 4, response slots on a stalled port
====================================================

1. A response overwritten before its transfer
=============================================

On release 1.9 a response shown on ``ha_rsp`` with ``ha_rsp_ready`` low
could change before it was accepted, and a RECALL_DONE could be lost. The
case below was seen on the strip's revision 3 at 40 tracker entries. The
derivative gave the same edges, and the 24-entry build failed the same way
on other runs of the traffic.

* 38 lines in 38 consecutive sets are each installed with one GPU sharer,
  and the block is left idle.
* A CPU_WRITE to each line recalls it, with the acknowledgements held. A
  second CPU_WRITE to each line then parks behind its line's recall.
* From then on ``ha_rsp_ready`` is high in about a third of the cycles.
  The acknowledgements come back one a cycle in a random order of lines,
  so RECALL_DONEs and the replayed writes' responses fill the response
  buffer together.

The RECALL_DONE of txn 2374 was shown from edge 2410 with ready low, and at
edge 2412 ``ha_rsp_data`` changed to the OK response of txn 7881. The
RECALL_DONE was never sent, so that CPU_WRITE never completed.

The cause is in ``bis_response.sv``. A claim raised while an earlier extra
push is still unpaid goes only in a cycle in which the pipeline pushes
nothing, and it does not hold the replay head. It asked for one free slot,
and the replay head issued in the same cycle on the same slot. The slot
count wrapped from 1 to 31, and the block went on issuing as if the buffer
had room.

Every push was checked against every issue in one cycle. The pipeline's
push uses the slot that its issue reserved. The RECALL_DONE of an issued
request holds the replay head and the ingress, and an owed request issues
beside it only with three slots free. A claim with no extra push unpaid
holds the replay head and the ingress. The idle push asks for two slots,
and the ingress, which issues beside it, for two as well. The claim that
does not hold the issue was the one case left, and it now asks for two
slots, as the idle push does. Plan section 3.5 states the rule. While
``ha_rsp_ready`` is high slots are plentiful, so the completion bound of
interface section 3.2 and the latency and throughput of sections 4.3 and 5
keep their figures.

2. Bench
========

The directed run gains two cases, written from the specification by
another author than the RTL's.

* 64 rounds of the traffic above, each on new lines. On the RTL of
  revision 3 a round fails in about 0.18 of runs, and every one of 20
  seeds failed within the 64 rounds.
* A claim in the gap after an extra push: two write recalls due a cycle
  apart, a read parked on an evicted line as the replay head, held
  responses and a stream of lookups, with the acknowledgement offsets
  swept over 60 cases.

The port monitor, on in every run, names the held response and the one
that replaced it. On the RTL of revision 3 the directed run fails first in
the claim case, on every seed tried:

.. code-block:: text

   BENCH FAIL ha_rsp_data changed to OK of txn 0e31 (2000000e31) with the response OK of txn 0e32
   (0000000e32), presented from edge 16511, not accepted (cycle 16530, time 18381000)

and the rounds, run alone, fail as:

.. code-block:: text

   BENCH FAIL ha_rsp_data changed to OK of txn 013c (200000013c) with the response RECALL_DONE of txn
   010e (044000410e), presented from edge 1345, not accepted (cycle 1346, time 1496000)

On revision 4 the directed run passes over 20 seeds, in under a second
each. It is now about 52,000 cycles long. The case is kept as the planted
fault ``claim_takes_the_last_slot``, the claim's old slot test.

The claim case reaches its cycle from the ports only. Its offsets came
from a sweep that fails at 4 of its 60 points on revision 3, and the bench
cannot show that revision 4 still reaches that cycle. The monitor sees only
the response on the port, so an overwrite of a deeper entry is found later,
as a lost, repeated or misordered response.

3. Record run of both layouts
=============================

A clean clone of commit ``ecbac32``, with an empty build folder and an
empty HOME, ran on 8 threads::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It built the strip's revision 4 and the derivative's revision 0x04 from the
RTL to GDS and views, signed each off at both grades one run at a time, and
ran the project's scripts. It reached the end of the last sign-off run in
201 minutes, 107 of them in the four sign-off runs, and ended with
the derivative's paths by class, four-state runs and scan shift (``make
part-checks``) after 227 minutes. CI and bench runs of the later commits
ran beside it, which lengthened it against release 1.9's 174 minutes. Both layouts closed in the flow's
first pass at the 1,000 ps layout period (strip DEF ``f9c9e238`` and GDS
``d899fb37``, derivative DEF ``3ae1023f`` and GDS ``e2504a46``).

.. code-block:: text

   SIGNOFF OPEN bis (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bis_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bis_2to1 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bis_2to1_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run passed every check but the throughput goal, which
``signoff/pending`` lists. The project's scripts passed on both layouts:
the read-back of the views at both grades and corners, the clock report,
the reset windows, the layout figures and their fault cases and the
floorplan check, the paths by class, the bench and the reset in four
states on the RTL and both netlists, and the scan shift through all
chains.

Commit ``ecbac32`` holds the bench of release 1.9 with the new revision.
The cases of section 2 and the planted fault follow it in ``342ea0f`` and
``ce96ca2``. On ``ce96ca2`` the sign-off groups lock, design, bench and
faults passed (12 bench runs, faults 5 of 5), and CI passed in 13.1
minutes with mutant survivors 5, 9 and 106.

The figures against release 1.9 are given below.

===================================  ===============  ===============  ===============  ===============
Figure                               Strip, rev. 3    Strip, rev. 4    2:1, 0x03        2:1, 0x04
===================================  ===============  ===============  ===============  ===============
Setup at SS, 900 / 1,000 MHz         +164.9 / +53.9   +169.3 / +58.3   +138.0 / +27.0   +133.5 / +22.5
                                     ps               ps               ps               ps
Hold at FF                           +8.4 ps          +9.9 ps          +9.6 ps          +8.8 ps
Skew SS / FF (est.)                  78.7 / 46.1 ps   64.1 / 47.3 ps   77.4 / 48.4 ps   71.3 / 48.9 ps
Insertion delay SS                   284.9 ps         280.5 ps         287.2 ps         295.7 ps
Lowest SRAM lead at SS (est.)        27.9 ps          28.9 ps          28.5 ps          32.9 ps
Hold cells                           3,043, 2.74%     2,472, 2.25%     2,509, 2.34%     3,122, 3.03%
SLVT share                           2.45%            2.63%            3.67%            4.62%
Routed utilization                   59.6%            59.4%            59.4%            59.5%
Wire length                          500,543 um       496,737 um       522,500 um       528,246 um
Power, 900 / 1,000 MHz (est.)        62.0 / 68.7 mW   62.1 / 68.8 mW   62.1 / 68.8 mW   62.1 / 68.9 mW
IR VDD, 900 / 1,000 MHz (est.)       0.99 / 1.09%     0.99 / 1.09%     0.96 / 1.06%     1.00 / 1.11%
Synthesized cells                    40,503           40,743           40,505           40,745
===================================  ===============  ===============  ===============  ===============

The new layouts differ from release 1.9's in every cell, since synthesis
reads the changed response unit. The synthesized netlist has 240 more
cells than release 1.9's, of which the added term accounts for a few, and
the rest was not traced. Setup at SS moved by under 5 ps on both parts. The strip's
worst setup path is now a port path (``link_snp_credit`` into the snoop
credit count), and its flop-to-flop worst at 1,000 MHz is +60.4 ps, from a
tracker entry's pending mask into the response buffer's head. The
derivative's worst setup at 1,000 MHz, +22.5 ps, runs from a tracker
entry's pending mask into the response buffer, where revision 0x03's ran
from the decision's recall line into the tracker's allocation register
(P5). Its margin was not worked on. The skew over
flops and SRAM clock pins at SS fell to 64.1 ps on the strip and 71.3 ps on
the derivative, but its cause of release 1.9 was not worked on, so a later
layout may read it higher again. The derivative's hold cells rose from
2.34% to 3.03% of the cell area, within the 10% limit.

4. Not checked
==============

* The protocol models keep their own response-slot scheme, and were not
  run against the new slot rule.
* No bound is stated for a response's wait while ``ha_rsp_ready`` is low.
* The bench's claim case may stop reaching its cycle if a later RTL moves
  the claim's timing.
