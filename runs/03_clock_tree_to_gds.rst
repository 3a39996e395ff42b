.. ===========================================================================
.. 03_clock_tree_to_gds.rst    Clock tree, routing, GDS and first sign-off
.. ===========================================================================

=====================================
Run 03: clock tree to GDS
=====================================

1. Flow
=======

The placed block was taken through the clock tree, timing repair at SS and
FF together, global and detailed routing, antenna check, fill, an ECO pass
and the final database, and streamed to GDS with the cells' layouts. The
stages and their times on 8 threads are given below, for the run whose
results stand in section 6.

=================  ==========================  ===========
Stage              Target                      Time (s)
=================  ==========================  ===========
Clock tree         ``make cts``                45
Post-tree repair   ``make cts-repair``         9
Global route       ``make grt``                17
Detailed route     ``make route``              9
Antenna check      ``make antenna``            2
Fill               ``make fill``               2
ECO                ``make eco``                3
Final and GDS      ``make final gds``          9
=================  ==========================  ===========

The times were taken on an otherwise idle machine. Beside a sign-off run
the clock tree stage took up to 140 s.
Most of the clock tree stage is the trial of tree nets for the SRAM clock
buffers (section 3).

2. Clock trunk
==============

The first tree followed the plan: a root buffer under the ``clk`` pin,
three branch buffers on a trunk just above the SRAM band, and a tap at the
top of each way channel and at the spine, with the tree builder asked for
a tree under each tap net and under each of the 44 clock-gate outputs. The
builder builds each listed net alone and does not balance them against
each other. The four write-slot gates of ``u_dir_write`` each drive 529
flops spread over the whole strip, and their own trees took 205 to 248 ps
against 80 to 113 ps under a tap:

::

    114.7 ps ... 518.27 network latency u_dir_write.gen_bank[1].gen_slot[1].data_q[212]$_DFF_P_/CLK
                 411.98 skew
    RSZ-0508 Max buffer count reached: hold repair stopped after inserting 9707 buffers

With the hand-built trunk kept and the builder run on the whole clock, the
skew was still 92 ps by its own estimate, on 290 to 366 ps of latency. The
tree is therefore built whole from the ``clk`` port with a skew bound of
30 ps, which the builder meets within each gate's branch and across them.
The trunk survives only as the builder's own root levels.

3. SRAM clock pins
==================

The 20 SRAM clock pins are taken off the clock net before the tree is
built. Each way pair then gets one buffer at the top of its channel and
each queue SRAM one beside its pins. The first version chose the tree net
for each buffer by arrival and distance, and hung way 0 on the branch of a
write-slot clock gate, which stops the SRAM clock whenever that slot is
idle. Only nets that reach the port without a gate are candidates now.

The lead was first set with a chain of whole buffers, which came in steps
of 30 to 45 ps and left way 5 to 7 at 18 to 21 ps. The buffers are now
tried on every tree net within 30 um and every level above the nearest
one, and the lead is trimmed by sizing the last buffer (BUFx16f to BUFx6f)
and adding series buffers. Placement estimates price the long root nets
differently from their routes, and the lead of way 5 moved from 44 ps at
the tree to 79 ps after routing, which gave 102 ps of skew at SS. The trim
is therefore run again on the first global routes. The leads on the mean
flop arrival at SS are given below.

=====================  ==================  ==================
Figure                 Trim on placement   Trim on placement
                       only                and global routes
=====================  ==================  ==================
Lead at the tree       36.6 to 44.7 ps     36.6 to 44.7 ps
Lead after routing     35.7 to 78.7 ps     28.8 to 43.5 ps
Lead at FF, routed     n/a                 16.5 to 29.4 ps
Skew at SS, routed     101.6 ps            65.6 ps
=====================  ==================  ==================

The routed figures come from ``make clock-report`` on the extracted final
layout, both on the first power grid. Section 7 gives those of the final
grid.

4. Hold buffers
===============

After the first routed run, 7,729 hold buffers took 512.8 um², 6.7% of the
standard-cell area. Of the buffers at the end of a hold chain, 4,596 drove
a scan input. The chains were stitched by location before the tree, so
neighbouring flops often sat on different leaves, and a shift step has no
logic to absorb the skew between them. Each chain is now stitched again
after the tree, leaf by leaf and west to east, with its ends kept. The
last flop keeps its place because repair had merged the way to
``scan_out[8]`` with a functional inverter of that flop, and moving the
chain's end there changed ``ring_out_data[5]``, which both the equivalence
and the RTL checks of the first sign-off run showed.

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
Hold buffers           7,729           3,408
Hold-buffer area       512.8 um²       217.7 um²
Share of cell area     6.65%           2.92%
=====================  ==============  ==============

5. Ports
========

The first timing sign-off failed ``electrical`` on 129 ports with no
buffer. Placement now buffers every port, and the router is told to keep
port buffers, since its repair had removed the one on
``link_snp_credit`` again.

6. Power grid
=============

The workload test failed on the RTL during the first two sign-off runs, so
sign-off could not judge the static drop there. The router's own static
analysis, with an input activity of 0.2 and the clock toggling every cycle,
read 91 mW and a worst drop of 5.8% on VDD, in the dense middle of the south
and north bands. The rails
reach the mesh through single-cut via stacks at each M5 strap, 10.8 um
apart. Each change below was tried on the same netlist.

====================================================  ============  ==========
Grid                                                  Worst drop    Setup WNS
====================================================  ============  ==========
M5 and M6 at 10.8 um, M7 at 21.6 um (first)           5.77% (est.)  +120.2 ps
M5 and M6 twice as wide, M7 at 10.8 um                5.01% (est.)  +86.2 ps
M5 at 5.4 um                                          4.14% (est.)  +115.6 ps
M5 and M6 twice as wide at 5.4 um, M7 at 10.8 um      1.85% (est.)  +88.1 ps
====================================================  ============  ==========

The last grid is kept. VSS reads 1.72% (est.) with it, and sign-off later
read 0.99% on VDD and 0.96% on VSS at the workload's 63.6 mW. The denser straps
cost 32 ps of setup and left global routing with 2 tracks over the
adjusted capacity, on edges that still had free tracks.

7. Results
==========

The final layout has no routing violation and no antenna violation (the
kit's LEF has no antenna rules). The ECO stage found no failing endpoint
and left the layout unchanged. The flow's own figures at each stage are
given below, as the worst of SS and FF.

=================  ===========  ===========  ==========  ====================
Stage              Setup WNS    Setup TNS    Hold WNS    Route
=================  ===========  ===========  ==========  ====================
Post-tree repair   +100.1 ps    0            +6.4 ps     n/a
Global route       +82.4 ps     0            +6.0 ps     no overflow
Detailed route     n/a          n/a          n/a         0 violations
Final, extracted   +88.1 ps     0            +4.5 ps     0 violations
=================  ===========  ===========  ==========  ====================

The project's own figures of the final layout are given below.

===============================  ==========  ==========  ===============
Figure                           SS          FF          Limit
===============================  ==========  ==========  ===============
Insertion delay                  287.8 ps    167.2 ps    350 ps
Skew, flops and SRAM pins        74.0 ps     39.8 ps     80 ps
Mean flop arrival                262.5 ps    153.4 ps
SRAM lead on the mean            24.2 to     18.3 to
                                 48.8 ps     26.0 ps
Hold buffers, share of area      3.58%                   under 10%
SLVT share of cells              1.04%                   25%
Utilization, cells and macros    59.0%
===============================  ==========  ==========  ===============

The SRAM leads moved again in detailed routing, and the widest of them
sets the skew at SS, 6 ps inside the limit.

8. Sign-off
===========

The first full sign-off run on the first grid failed ``equiv`` and ``rtl``
on ``ring_out_data[5]`` (section 4) and ``electrical`` on
``link_snp_credit`` (section 5). The second, after both fixes, failed only
where the workload test failed on the RTL (``power``, ``ir``, ``goals``
and the bench groups). The third ran on the final grid, after the
testbench had been mended, and passed:

::

    PASS  slack        42 of 42    PASS  clocks       16 of 16
    PASS  electrical   13 of 13    PASS  routing      6 of 6
    PASS  drc          3 of 3      PASS  lvs          7 of 7
    PASS  power        4 of 4      PASS  ir           2 of 2
    SIGNOFF PASS bis: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Its figures are given below.

=====================================  =============================
Figure                                 Sign-off
=====================================  =============================
Setup slack, func at SS                +116.3 ps
Hold slack, worst (FF)                 +3.7 ps
Clock latency (mean)                   262.2 ps
Clock skew                             43.9 ps
Port skew                              23.7 ps
Clock slew at registers                32.4 ps
Power                                  63.6 mW
Static drop                            0.99% (6.2 mV)
Router violations, DRC markers         0, 0 (78,052 stock markers)
=====================================  =============================

9. Not checked
==============

The SRAM arcs come from typical-only views, so every path through an SRAM
is an estimate, and so is the power of the SRAMs. The antenna repair has
had no work to do, since the kit states no antenna rules. The drc deck ran
on 74 of the die's 370 windows.
