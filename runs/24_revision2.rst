.. ===========================================================================
.. 24_revision2.rst    Revision 2: RECALL_DONE order, throughput, new layouts
.. ===========================================================================

=====================================================
Run 24: revision 2, RECALL_DONE order and throughput
=====================================================

1. RECALL_DONE order
====================

A request to a line whose tracker entry owes only its RECALL_DONE does not
park. Up to commit ``f557e14`` it issued at once, and the RECALL_DONE's
claim on the response buffer was set from the request in P1 and held for
one cycle. The claim lapsed in the case below, at 40 tracker entries, and
the 24-entry build and the derivative behave alike.

* Lines X (set 173) and Y (set 174) are installed with one sharer each, and
  CPU_WRITEs to Y and then X recall them.
* With ``ha_rsp_ready`` low, 15 CPU_READs to other sets fill the 16-entry
  response buffer. Both recalls are then acknowledged, so two RECALL_DONEs
  are owed.
* ``ha_rsp_ready`` is high at one edge, which frees one slot, and at that
  edge a second request to X is accepted. It reaches P1 with two free
  slots.
* In that cycle the idle-slot rule grants Y's RECALL_DONE and the request
  issues, which takes both slots. X's claim finds none in the next cycle
  and lapses once the request has left P1, so the request's response
  enters the buffer in its P5 while X's RECALL_DONE still waits.

The bench did not see it, because no run held the port low again right
after the single transfer. The new directed case does, with the second
request as a CPU_READ, a GPU_READ and a CPU_WRITE, and ready low again for
0, 1, 2 or 5 edges. Before the mend it fails at gaps of 2 or more:

.. code-block:: text

   BENCH FAIL txn 03d5 line 0e0625982ad op 3 answered before the RECALL_DONE of
   txn 03c5, a write to its line accepted first and acknowledged (cycle 10113)

The scoreboard now checks this order for every response in every run. It
fails nothing on the mended RTL over 156 random runs (seeds 3 to 80, with
and without back-pressure) and seeds 2 to 9 of the other runs. Those random
runs pass on the old RTL as well, so only the directed case finds the
fault. It is kept as the planted fault ``request_ahead_of_recall_done`` of
``signoff/bis.toml``.

Two mends were run on the bench.

=======================================  ===================================================
Mend                                     Result
=======================================  ===================================================
Hold the request in P1 until the         The directed case passes. The workload run fails:
RECALL_DONE has entered the buffer       ``txn 0d7b ... answered 10 cycles after acceptance``.
                                         Under lookups in every cycle a completion waits for
                                         a cycle with no pipeline response, so the hold lasts
                                         until the claim is granted and the entry freed.
Issue only with three free slots,        Every run passes, the workload window at 100%.
otherwise wait in P1 under the claim
=======================================  ===================================================

With three free slots, a completion granted in the request's P1 cycle
still leaves one for the claim in the next, so X's RECALL_DONE enters the
buffer in the request's P2, three cycles ahead of its response, and the
request keeps its latency. With fewer, the claim holds while the request
waits, and the request issues after the entry is freed. Plan section 3.5
gives the rule.

2. Throughput on sets that recur
================================

The workload run measured its figure on lookups to consecutive sets, so a
set came back only after 512 lookups and the same-set interlock never acted.
It now measures three windows, with the response port ready, at 40
entries.

=====================================================  =====================
Window                                                 Lookups accepted
=====================================================  =====================
Distinct sets after odd gaps and a parked request      100% (2,048 cycles)
Two sets in turn, one a bank, GPU_READ and CPU_READ    28.9% (202 in 699)
Eight lines of two sets, bursts of 4 to 24, gaps 1     31.9% (31.7 to 32.9%
to 12                                                  over seeds 2 to 9)
=====================================================  =====================

The interlock holds a lookup until 7 cycles after the last lookup to its
set, so traffic over k sets gets k/7 of the cycles for k below 7. No RTL
change was made. A bypass of a set's pending state would let a request
pass P1 before an earlier lookup to its set decides to recall its line,
which the one-cycle check cannot see, so the miss stands in
``signoff/pending`` at 28.9%.

3. Record run of both layouts
=============================

A clean clone of commit ``aaaec23``, with an empty build folder and an
empty HOME, ran on 8 threads::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It built the strip's revision 2 and the derivative's revision 0x02 from
the RTL to GDS and views, signed each off at both grades one run at a
time, and ran the project's scripts. The run took 176.1 minutes, 78
of them in the four sign-off runs. Both layouts closed in the flow's first
pass at the 1,000 ps layout period, with no reroute or ECO beyond the
flow's own stages. The DEF and GDS equal those of the same flow run earlier
in the working tree (strip ``d2dddf0c`` and ``9dc89a05``, derivative
``012783bd`` and ``15e6bdb2``).

.. code-block:: text

   SIGNOFF OPEN bis (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bis_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bis_2to1 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bis_2to1_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run passed every check but the throughput goal, which
``signoff/pending`` lists:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_lookup_rate_pct: 28.9 (at least 100) [open: ...]
   PASS  faults       3 of 3 items passed, 90 s

The faults of ``bis`` are the two CONFIGURED faults, now planted on the
strip's RTL, and ``request_ahead_of_recall_done``. The project's scripts
passed on both layouts: the read-back of the views at both grades and
corners, the clock report, the reset windows, the layout figures and their
fault cases, the floorplan check, the paths by class, the bench and the
reset in four states on the RTL and both netlists, and the scan shift
through all 9 chains (10,328 flops, the CONFIGURED flag among them).

The figures against release 1.7 are given below.

===================================  ===============  ===============  ===============  ===============
Figure                               Strip, 1.7       Strip, rev. 2    2:1, 0x01        2:1, 0x02
===================================  ===============  ===============  ===============  ===============
Setup at SS, 900 / 1,000 MHz         +170.2 / +59.2   +167.3 / +56.3   +164.3 / +53.3   +171.0 / +60.0
                                     ps               ps               ps
Hold at FF                           +9.1 ps          +9.3 ps          +4.3 ps          +9.9 ps
Skew SS / FF (est.)                  62.4 / 48.4 ps   68.7 / 47.4 ps   68.1 / 47.8 ps   58.5 / 42.8 ps
Insertion delay SS                   277.4 ps         282.5 ps         292.7 ps         272.9 ps
Lowest SRAM lead at SS (est.)        30 ps            31.8 ps          3.2 ps           13.5 ps
Hold cells                           3,011, 2.84%     2,590, 2.59%     2,903, 2.73%     2,400, 2.28%
SLVT share                           2.50%            2.92%            5.64%            6.34%
Routed utilization                   59.6%            59.5%            59.4%            59.1%
Wire length                          506,822 um       497,839 um       522,110 um       510,848 um
Power, 900 / 1,000 MHz (est.)        63.5 / 70.3 mW   62.2 / 68.9 mW   63.5 / 70.2 mW   62.2 / 68.8 mW
IR VDD, 900 / 1,000 MHz (est.)       0.99 / 1.09%     0.99 / 1.09%     0.96 / 1.07%     1.70 / 1.89%
Synthesized cells                    40,212 (rev. 1)  40,291           40,214           40,293
===================================  ===============  ===============  ===============  ===============

The new layouts differ from release 1.7's in every cell, since synthesis
reads the changed units. The derivative's static drop on VDD rose from
0.96% to 1.70% at 900 MHz and to 1.89% at 1,000 MHz (est.), at five clock
buffers on a short row segment in way 5's channel (``clkbuf_leaf_157_clk``
at x = 236.8 um, y = 57.5 um). It passes the 2% limit, and its cause was
not worked on in this run. The sign-off's clock, constraint and SDC checks
took 1,109 to 1,339 s on both parts, where release 1.7 saw 669 s on the
strip. The derivative's way 0 lead rose from 3.2 to
13.5 ps, still under the 35 ps planned, with its hold +9.9 ps at FF.
The strip's skew at SS rose by 6.3 ps, to 68.7 ps against the 80 ps cap.
After the run, the design file's claimed throughput was set to the
measured 28.9%, which no check judges.
