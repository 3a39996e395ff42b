.. ===========================================================================
.. 11_ring_reset.rst    Ring reset release under the four-state simulator
.. ===========================================================================

==========================================
Run 11: ring reset release in four states
==========================================

1. Failure
==========

``make bench-four-state`` runs every bench run on the RTL in the four-state
simulator. On the bench of release 1.0 eleven runs passed and one failed::

    PASS +test=reset_main (0 s)
    FAIL +test=reset_ring: BENCH FAIL flit sampled in the first two ring edges
         after the ring reset was not ignored (cycle 1795, time 1997000)
    11 passed, 1 failed

The same run passed in Verilator at seed 1, which is the seed of the sign-off
bench.

2. Trace at the failing step
============================

``tests/cases/ring_reset_trace.sv`` is bound into the bench and prints
``ring_rst_n``, both synchronizer stages, ``ring_domain_rst_n``, the flit at
each ``ring_clk`` edge and the node's output 1 ps after it. The
four-state simulator at seed 1 gave the lines below (times in ns).

.. code-block:: text

   TRACE 1926.550 ring_clk rises: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_in_valid=0 ring_in_data=9890
   TRACE 1926.550 ring_rst_n=0
   TRACE 1926.551 after edge: first_stage=0 second_stage=0 ring_domain_rst_n=0 ring_out_valid=0 bench ring_cycle=193
   TRACE 1956.550 ring_clk rises: first_stage=0 second_stage=0 ring_domain_rst_n=0 ring_in_valid=0 ring_in_data=5078
   TRACE 1966.550 ring_rst_n=1
   TRACE 1966.550 ring_clk rises: first_stage=0 second_stage=0 ring_domain_rst_n=0 ring_in_valid=0 ring_in_data=8324
   TRACE 1966.551 after edge: first_stage=1 second_stage=0 ring_domain_rst_n=0 ring_out_valid=0 bench ring_cycle=197
   TRACE 1976.550 ring_clk rises: first_stage=1 second_stage=0 ring_domain_rst_n=0 ring_in_valid=0 ring_in_data=e0ad
   TRACE 1976.551 after edge: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_out_valid=0 bench ring_cycle=198
   TRACE 1986.550 ring_clk rises: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_in_valid=1 ring_in_data=4001
   TRACE 1986.551 after edge: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_out_valid=1 bench ring_cycle=199

The two simulators draw different random numbers for one seed, so the same
step needs another seed in Verilator. Seeds 1 to 7000 of ``reset_ring`` in
Verilator met a release in the time step of a ``ring_clk`` edge 27 times,
and failed 3 times with the same message (seeds 3905, 5125 and 5720).
Seed 3905 gave the same sequence:

.. code-block:: text

   TRACE 3477.790 ring_clk rises: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_in_valid=1 ring_in_data=0348
   TRACE 3477.790 ring_rst_n=0
   TRACE 3517.790 ring_clk rises: first_stage=0 second_stage=0 ring_domain_rst_n=0 ring_in_valid=0 ring_in_data=d6d3
   TRACE 3517.790 ring_rst_n=1
   TRACE 3517.791 after edge: first_stage=1 second_stage=0 ring_domain_rst_n=0 ring_out_valid=0 bench ring_cycle=352
   TRACE 3527.791 after edge: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_out_valid=0 bench ring_cycle=353
   TRACE 3537.790 ring_clk rises: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_in_valid=1 ring_in_data=4001
   TRACE 3537.791 after edge: first_stage=1 second_stage=1 ring_domain_rst_n=1 ring_out_valid=1 bench ring_cycle=354

3. Diagnosis
============

The fault is in the bench. ``reset_in_traffic`` asserted the ring reset at a
rising edge of ``clk`` and released it exactly 40 ns later. Both simulators
round the half period of 0.5555 ns to 0.556 ns, so the ``clk`` edges lie on
odd multiples of 556 ps, and every ring phase that the bench draws puts the
``ring_clk`` edges on the same 8 ps grid. One ``clk`` edge in 1,250 is then
also a ``ring_clk`` edge, and the assertion and the release, four ring
periods apart, both fall in the time step of a ring edge.

The bench placed its dead flits as if the release came after that edge:
edge 1966.550 was counted as the last edge in reset, and the header 0x4001
at 1986.550 as the second edge after the release. The synchronizer took the
release at 1966.550 itself in both simulators, so the ring domain left reset
after 1976.550 and handled that header. The design behaved as specified for
a release at the edge, and so did both simulators. The failure needs the
dead pattern with a header at the third edge, one draw in four, which is why
it showed at seed 1 in one simulator and only at 3 of 7,000 seeds in the
other. The smallest case, ``tests/cases/edge_release_tb.sv``, shows that
both simulators take a release in the time step of an edge at that edge.

In silicon the same release falls inside the synchronizer's recovery and
removal window, where the edge is not defined, so the bench must not depend
on it. The main reset had the same construction. ``reset_in_traffic``
asserted ``rst_n`` at a ``clk`` edge and released it after 4 x 1.111 ns,
4 ps before an edge of the 1.112 ns clock that the simulators run, and
``reset_during_transfer`` released it up to 0.233 ns after an edge. These
runs passed, since the bench counts from the cycle at which it sees the
release, but the releases lay inside the window of section 4.

4. Release windows
==================

``make reset-window`` times the recovery and removal checks from each reset
pin to its synchronizer on the release layout, with the clocks propagated
from their pins, the reset launched at 0 ps from its clock's edge and 5% OCV.

.. code-block:: text

   WINDOW SS  rst_n       recovery slack   1347.3 ps  removal slack  -288.4 ps  window   236.3 to  288.4 ps
   WINDOW SS  ring_rst_n  recovery slack   9880.2 ps  removal slack    58.4 ps  window  -119.8 to  -58.4 ps
   WINDOW FF  rst_n       recovery slack   1249.3 ps  removal slack  -168.7 ps  window   138.3 to  168.7 ps
   WINDOW FF  ring_rst_n  recovery slack   9951.6 ps  removal slack    14.3 ps  window   -48.4 to  -14.3 ps

The ``clk`` window lies after the edge because the clock reaches the
synchronizer 274 ps after the pin at SS, while ``rst_n`` takes 20 ps. The
``ring_rst_n`` path is 232 ps of buffers against 138 ps of ring clock, so its
window lies before the edge. The interface specification, section 1, states
the windows with at least 30 ps of margin and widened to hold the edge
itself, as the zero-delay simulation needs: 0 to 350 ps after a ``clk``
edge, and 150 ps before to 50 ps after a ``ring_clk`` edge. It states the
release edge, and the edges ignored, as a function of where the release
falls.

5. Fix
======

Both resets of the random runs are now asserted at a random phase clear of
the window, moved there when a run calls for a reset inside it, and released
after exactly four periods of the clock as the simulators run it. A release
therefore never shares a time step with an edge, and the release edge is the
first edge after the release in both simulators and in silicon.

``reset_ring`` and ``reset_main`` end with release phase cases. A ring reset
is released at 20 offsets from the edge R over one period (-5 to +4.999 ns,
nine within 50 ps, one of them in the edge's time step), each with a read of ID
whose header is sampled at R, R+1, R+2 or R+3. A main reset is released at 18
offsets (-0.5 to +0.55 ns, nine within 50 ps, one of them at the edge) with
``link_snp_credit`` pulses at R+1 to R+3, and STATE shows how many were
counted. Each case checks the outcome that the interface specification
gives, and accepts either release edge inside the window. Both simulators
gave the same outcomes:

======================  ============================  ==========================
Release offset from R   Ring read at R+2              Main credits counted
======================  ============================  ==========================
-5 ns to 0 (ring)       handled (release edge R)
+0.001 to +4.999 ns     lost (release edge R+1)
-0.5 ns to 0 (main)                                   2 (release edge R)
+0.001 to +0.55 ns                                    1 (release edge R+1)
======================  ============================  ==========================

A read at R or R+1 was lost and one at R+3 handled in every case. The cases
fail on a wrong synchronizer: with a third stage the run stops at "ring
release -5.000 ns: header at R+2 lost, release edge R+0 to R+0", and with one
stage at "header at R+1 handled".

6. Figures
==========

The runs before and after the fix are compared below.

=============================================  =================  =================
Figure                                         Release 1.0        Now
=============================================  =================  =================
``make bench-four-state``                      11 of 12 passed    12 of 12 passed
Sign-off bench in Verilator, seed 1            12 of 12 passed    12 of 12 passed
``reset_ring`` in Verilator, seed sweep        3 of 7,000 failed  0 of 1,000 failed
``reset_main``, ``reset_both`` in Verilator    not run            0 of 2,000 failed
The three reset runs in four states            not run            0 of 600 failed
Mutants caught, all and control                29/30, 19/20       29/30, 19/20
``reset_ring`` and ``reset_main`` cycles       17,352, 18,009     27,388, 27,955
=============================================  =================  =================

The sweeps of the new bench ran seeds 1 to 1,000 in Verilator and 1 to 200
in four states.

The RTL is unchanged, so the layout of release 1.0 stands. The workload run
starts with the new reset phases, which moves its measurement window from
2,108.9 to 2,070.0 ns, so the sign-off figures were recorded again for
release 1.1 (run record 12).

7. Not checked
==============

* The RTL has no delays, so each release inside a window gave one outcome
  only (release edge R up to the edge's own time step, R+1 after it). The
  bench accepts the other outcome there but never sees it.
* The windows come from static timing of this layout at SS and FF. No
  gate-level simulation with delays was run across them.
