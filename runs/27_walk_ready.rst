.. ===========================================================================
.. 27_walk_ready.rst    Request stalls of a release walk
.. ===========================================================================

=========================================
Run 27: request stalls of a release walk
=========================================

1. A stall that no run saw
==========================

A fault that lets the walker keep the request queue for one cycle after its
last line passed every bench run. In that cycle ``ha_req_ready`` is low,
although no release lookup enters and the queue is not full, so a request
offered then is accepted a cycle late. Every response keeps its content and
order, and only the cycle of acceptance moves.

The interface specification gave the low cycle of each release lookup
(section 4.1) and the stall of a full queue (section 4.5), but not that
``ha_req_ready`` is low in no other cycle, so the bench had no rule to hold
the extra cycle to. Section 4.6 now gives the rule and its count for a walk
over an idle port, and plan section 3.5 describes the walker's turn as the
ingress implements it.

2. Bench
========

The release run gains a case written from the specification by another
author than the RTL's. With no request offered and the response port ready,
it sends walks of 1, 2, 3, 4, 7, 8 and 40 absent lines from an even and an
odd base, and counts the edges with ``ha_req_ready`` low from each
release's transfer to the transfer of its RELEASE_DONE. Each count must
equal the walk's length. On the present RTL every count did. The case adds
284 cycles, and the sign-off bench's release run now takes 5,644 cycles.

The fault is kept as the planted fault
``walker_keeps_turn_after_last_line`` (``tests/cases/walker_turn.patch``).
The bench before the case passes on it, and the release run now fails at
the first walk:

.. code-block:: text

   BENCH FAIL release walk of length 1 from line 1fb1b3afe00 held ha_req_ready low in 2 cycles,
   expected 1 (cycle 788, time 876000)

3. Runs
=======

The sign-off groups lock, design, bench and faults were run on the strip's
configuration with the case and the planted fault in place:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  faults       6 of 6 items passed, 175 s

CI passed on commit ``e50f091`` in 15.6 minutes, with mutant survivors 5,
9 and 106. The RTL and the layouts of release 1.10 are unchanged, so the
record run of run 26 stands and no layout was rebuilt.

4. Not checked
==============

The count is checked only for walks over an idle port, where the queue
never fills. During a walk that meets requests, the bench cannot tell an
extra stall from a full queue at the ports, so the rule is not checked
there, nor in the other runs. A check of the rule against the ingress's
own signals, bound into a scratch copy for the twelve bench runs, found no
cycle that breaks it and fired on the fault. It is not kept in the
project.
