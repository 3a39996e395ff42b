.. ===========================================================================
.. 25_revision3.rst    Revision 3: completion wait bound, new layouts
.. ===========================================================================

===============================================
Run 25: revision 3, a bound on completion waits
===============================================

1. Completions under a stream of lookups
========================================

Up to commit ``b2664d5`` a RECALL_DONE or RELEASE_DONE entered the response
buffer only in a cycle in which the pipeline pushed no response, or, for a
RECALL_DONE, when a request of its line waited in P1. The case below shows
the result on the strip's revision 2 at 40 tracker entries. The 24-entry
build and the derivative behave alike.

* Line 0x0d2ce5c7031 (set 49) is installed with seven sharers, and the
  block is left idle.
* From edge 396 a CPU_READ is offered in every cycle, each to a new line
  whose set is one above the last, with ``ha_rsp_ready`` high. Each is
  accepted in the cycle in which it is offered.
* At edge 435 the stream carries a CPU_WRITE to the shared line. Its snoop
  leaves at edge 445, and the seven acknowledgements are sampled at edges
  450 to 457.
* The stream goes on to 1,500 lookups, the last accepted at edge 1901.

The RECALL_DONE left at edge 1908, 1,451 cycles after the last
acknowledgement, and a release of the same line in place of the CPU_WRITE
gave a RELEASE_DONE 1,454 cycles late. The wait ends only with the stream.

The mend is in ``bis_response.sv`` and ``bis_tracker.sv``.

* A completion that has waited 4 cycles raises a claim. In the claim cycle
  it enters beside the pipeline's response, and the replay head and the
  ingress do not issue. The gap that this leaves reaches the buffer 4
  cycles later and takes the extra entry back.
* Extra entries are kept 6 cycles apart, and the gap that repays one is
  taken by no other completion. A lookup so finds at most one extra
  response ahead of it, or is held once.
* The RECALL_DONE of an owed request still goes beside a pipeline response
  in the request's P2. The request issues only when that push is free.
* Waiting RECALL_DONEs are taken round robin over tracker indexes instead
  of lowest index first, and a waiting RELEASE_DONE alternates with them,
  so no completion can be passed without end by others.

Plan section 3.5 derives the bound and interface section 3.2 states it: a
completion is sent at most 13 cycles after its last acknowledgement is
sampled when none is due ahead of it, and 11 cycles later for each one
ahead. Each completion that enters under a full stream costs one cycle of
the request port (interface section 4.3).

The first form of the claim pushed beside the pipeline but left the repaying
gap free to any completion, and the workload run failed with a lookup
answered 8 cycles after acceptance, when a second completion took the gap:

.. code-block:: text

   BENCH FAIL txn 062d line 351f883862a op 4 answered 8 cycles after acceptance (cycle 1999, time 2222000)

With the gap reserved, the same run failed on a request that waited in the
second entry of the ingress behind a held lookup and then met a claim 5
cycles after the first. Extra pushes 6 cycles apart cured that.

2. Bench
========

The directed run gains the stream case, written from the specification by
another author than the RTL's: 480 CPU_READs to rising sets, one offered at
every edge with the response port ready, carrying a CPU_WRITE to a
GPU-shared line, and again with a release of that line. It fails at the edge
13 cycles after the last acknowledgement if the completion is still unsent,
while the stream runs. On the RTL of revision 2 it fails:

.. code-block:: text

   BENCH FAIL RECALL_DONE of txn 04be for line 188dc4404e7 late by 1 cycle or more, unsent 13 cycles
   after the last acknowledgement at cycle 11249 (cycle 11262, time 12523000)

On revision 3 both completions leave 8 cycles after the last acknowledgement,
over 30 seeds, and the request port stalls once for each. The case is kept
as the planted fault ``completion_waits_for_gap``, a claim that is never
raised.

The workload run's distinct-set window now counts completions beside the
accepted lookups, and leaves out of its latency check the lookups accepted
while a completion waits, as interface section 5 allows.

=====================================  ===================  ===================
Workload window, 2,048 cycles          Revision 2           Revision 3
=====================================  ===================  ===================
Lookups accepted                       2,048                1,971
Completions entered in the window      0                    90
Lookup rate, completions counted       100%                 100%
Two sets in turn                       28.9%                28.9%
Eight lines of two sets                31.9%                33.1%
RECALL_DONE wait after the last ack    60 to 357 cycles     3 to 29 cycles
=====================================  ===================  ===================

The waits of the last row are those of the workload, random, directed and
release runs over seeds 1 to 3 on revision 2's bench. Waits above 13 cycles
came where other completions were due ahead of them. In a trace of the
workload run with the pushes printed, three completions due within a few
cycles entered within 5 cycles of each other, and the third left 24 cycles after
its last acknowledgement.

3. Timing of the turn
=====================

The first round-robin choice took the lowest entry from a one-hot select
through a serial OR over 40 entries. Synthesis then estimated the
1,000 ps clock missed by 144 ps on a path from an entry's pending mask to
the turn register, against 91 ps on revision 2, and a layout of that RTL
in the working tree had +143.5 ps of setup at 900 MHz, against +167.3 ps.
Prefix ORs in log depth over the entries after the turn and over all of
them, which give the select and the next turn together, brought the
estimate to 69 ps and the working-tree layout to +164.9 ps at 900 MHz and
+53.9 ps at 1,000 MHz, with +8.4 ps of hold at FF.

4. Record run of both layouts
=============================

A clean clone of commit ``9024da6``, with an empty build folder and an
empty HOME, ran on 8 threads::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It built the strip's revision 3 and the derivative's revision 0x03 from the
RTL to GDS and views, signed each off at both grades one run at a time, and
ran the project's scripts. It reached the end of the last sign-off run in
174 minutes, 98 of them in the four sign-off runs. The derivative's paths
by class, four-state runs and scan shift (``make part-checks``), the run's
last step, were still running when this record was written. The same
checks ran in the working tree on the identical derivative layout with the
bench of commit ``7c045f0``, and passed: 12 bench runs and 3 reset runs in
four states, the scan shift through 10,378 flops, and the paths by class at
both grades. Both layouts closed in the flow's first pass at the
1,000 ps layout period. The DEF and GDS equal those of the same flow run
earlier in the working tree (strip ``f69ed02c`` and ``62399720``,
derivative ``64b85ef4`` and ``bb5771a4``).

.. code-block:: text

   SIGNOFF OPEN bis (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bis_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bis_2to1 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bis_2to1_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run passed every check but the throughput goal, which
``signoff/pending`` lists. The faults of ``bis`` are the two CONFIGURED
faults, ``request_ahead_of_recall_done`` and ``completion_waits_for_gap``:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 153 s

The project's scripts passed on both layouts: the read-back of the views at
both grades and corners, the clock report, the reset windows, the layout
figures and their fault cases and the floorplan check, and on the strip the
paths by class, the bench and the reset in four states on the RTL and both
netlists, and the scan shift through all 9 chains.

The commits after ``9024da6`` change only the bench and the documents. The
last of them adds the directed case on the order of a RELEASE_DONE among
RECALL_DONEs, which kills the mutant run's survivor 91. On commit
``7c045f0`` the sign-off groups lock, design, bench and faults passed (16
bench runs, faults 4 of 4), and CI passed in 12.9 minutes with mutant
survivors 5, 9 and 106.

The figures against release 1.8 are given below.

===================================  ===============  ===============  ===============  ===============
Figure                               Strip, rev. 2    Strip, rev. 3    2:1, 0x02        2:1, 0x03
===================================  ===============  ===============  ===============  ===============
Setup at SS, 900 / 1,000 MHz         +167.3 / +56.3   +164.9 / +53.9   +171.0 / +60.0   +138.0 / +27.0
                                     ps               ps               ps               ps
Hold at FF                           +9.3 ps          +8.4 ps          +9.9 ps          +9.6 ps
Skew SS / FF (est.)                  68.7 / 47.4 ps   78.7 / 46.1 ps   58.5 / 42.8 ps   77.4 / 48.4 ps
Insertion delay SS                   282.5 ps         284.9 ps         272.9 ps         287.2 ps
Lowest SRAM lead at SS (est.)        31.8 ps          27.9 ps          13.5 ps          28.5 ps
Hold cells                           2,590, 2.59%     3,043, 2.74%     2,400, 2.28%     2,509, 2.34%
SLVT share                           2.92%            2.45%            6.34%            3.67%
Routed utilization                   59.5%            59.6%            59.1%            59.4%
Wire length                          497,839 um       500,543 um       510,848 um       522,500 um
Power, 900 / 1,000 MHz (est.)        62.2 / 68.9 mW   62.0 / 68.7 mW   62.2 / 68.8 mW   62.1 / 68.8 mW
IR VDD, 900 / 1,000 MHz (est.)       0.99 / 1.09%     0.99 / 1.09%     1.70 / 1.89%     0.96 / 1.06%
Synthesized cells                    40,291           40,503           40,293           40,505
===================================  ===============  ===============  ===============  ===============

The new layouts differ from release 1.8's in every cell, since synthesis
reads the changed units. The response unit and the tracker's turn add 212
cells to the synthesized netlist. The skew over flops and SRAM clock pins
at SS rose on both parts, to 78.7 ps on the strip and 77.4 ps on the
derivative, 1.3 and 2.6 ps under the 80 ps cap. On the strip the tracker
entries' payload registers are clocked earliest (221.0 ps against a mean
of 244.6 ps), and the flop-only skew rose from 45.7 to 63.9 ps. Its cause
was not worked on in this run. The derivative's static drop on VDD fell from
1.70% to 0.96% at 900 MHz and from 1.89% to 1.06% at 1,000 MHz (est.),
since the cluster of clock buffers in way 5's channel that set the worst
point of revision 0x02 is not in the new layout. Its worst setup path at
900 MHz runs from the decision's recall line into the tracker's allocation
register (P5), at +138.0 ps against +171.0 ps on revision 0x02.
