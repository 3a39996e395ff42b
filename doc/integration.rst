.. ===========================================================================
.. integration.rst    Hand-off of bis to the home-agent integrator
.. ===========================================================================

==================================
Chenzhouli-BIS integration notes
==================================

The block ``bis`` is handed to the home-agent integrator as a hard macro:
its GDS, abstract, timing views, netlist, parasitics and constraints, and a
clock report with the arrival at every SRAM clock pin. This note gives what
the integrator needs beyond the interface specification. Sections 1 to 9
give the strip at revision 4, a new layout of the present RTL, with figures
from the record run of release 1.10 (the release history names the commit),
which judges one layout at 900 MHz and at 1,000 MHz. Section 10 gives
revision 1 of release 1.6, section 11 the 2:1 derivative, and section 12
what changes for a chip built with an earlier revision. Figures that rest on
the typical-only SRAM views are marked (est.).

1. Views
========

``make views`` writes the hand-off views of the final layout into
``build/flow/views``. Each corner is written in a session of its own, with only
that corner's libraries loaded, from the constraints as the timer reads them
after the clock tree and without the ports' driving cells. The views are
listed below.

=======================  ====================================================  ==================
File                     Content                                               Corner and mode
=======================  ====================================================  ==================
``bis.gds``              layout; the SRAM cells are empty, since their views   every
                         ship no layout
``bis.lef``              abstract with outline, signal pins, ``VDD`` and       every
                         ``VSS`` on M9, and every layer blocked over the die
``bis.v``                final netlist, with scan                              every
``bis_SS.lib``           timing model, library ``bis_SS``                      SS, functional
``bis_FF.lib``           timing model, library ``bis_FF``                      FF, functional
``bis_SS.spef``          extracted parasitics, maximum RC                      SS
``bis_FF.spef``          extracted parasitics, minimum RC                      FF
``bis_func_1000.sdc``    constraints with propagated clocks, ``clk`` at        SS, functional,
                         1000 ps                                               1,000 MHz
``bis_func_900.sdc``     constraints with propagated clocks, ``clk`` at        SS, functional,
                         1111 ps                                               900 MHz
``bis_shift.sdc``        constraints with propagated clocks                    SS, scan shift
``bis_SS_arrival.txt``   clock arrival at the port reference registers         SS, functional
``bis_FF_arrival.txt``   clock arrival at the port reference registers         FF, functional
``bis_clock.txt``        insertion, skew, and arrival and lead at every SRAM   SS and FF
                         clock pin
=======================  ====================================================  ==================

The port budgets of the constraints count from the clock at a reference
register of each clock, the one nearest its mean register arrival. The timer
takes that arrival late in setup and early in hold analysis. A top therefore
places the neighbours' clock edges there. Each input delay is the budget plus
the late arrival (maximum) or the early arrival (minimum), and each output
delay is the budget less the late arrival (maximum) or the negative early
arrival (minimum). The arrivals below are measured with the sign-off drivers
on the ports (``BUFx4_ASAP7_75t_R`` on the clocks and ``BUFx2_ASAP7_75t_R`` on
the inputs), which the top must put on its own ports too.

==============  ==============  ==============  ==============  ==============
Clock           SS early        SS late         FF early        FF late
==============  ==============  ==============  ==============  ==============
``clk``         234.8 ps        274.4 ps        136.2 ps        158.2 ps
``ring_clk``    110.3 ps        129.6 ps        73.7 ps         85.9 ps
==============  ==============  ==============  ==============  ==============

The timing models hold the 5% on-chip variation of the block in their setup
and hold checks, but not in their delay arcs (clock to output and the clock
tree paths). The top must therefore derate the models' delays by
``set_timing_derate -early 0.95`` and ``-late 1.05``, which leaves the checks
alone, and not with ``-cell_check``. With that derate the views give the port
slacks of the flat layout within 1.6 ps at both corners and both grades
(``make views-readback`` in the record run of revision 4), except setup into
the ``ha_*`` inputs, which the model reads 2.5 ps worse at SS, on the safe
side. The models read output hold at most 0.7 ps better than the flat
layout at either corner,
and a top keeps 1 ps of margin on output hold, because the top's clock
driver sees the model's clock pin as one lumped load, while the wire behind
it is already in the model's arcs. Every path through an SRAM rests on its
typical-only view with a 10% derate, so the views are estimates there.

The functional SDC comes in one file per speed grade
(``bis_func_1000.sdc`` at 1000 ps and ``bis_func_900.sdc`` at 1111 ps)
beside ``bis_shift.sdc``. One timing model per corner serves both grades,
since the period changes none of its arcs. The reference arrivals are
measured at the register that sign-off picks. Release 1.4 wrote them with
the router's stand-in for that choice, which picked another register, and
its models read output hold up to 3.7 ps better than the flat layout at SS;
1.5 removes that cause (run record 19).

The kit has a single set of extraction rules, so the maximum and the minimum
RC are one model. The two SPEF files give every net the same capacitance
and differ in the resistance of 9 of 47,807 nets, by at most 3.547 ohm, on
the layout of revision 4. Each corner repeats its own file
exactly, so the difference follows the libraries loaded with the extractor,
not the rules. The clock report reads the SS file at both corners.

The source constraints are ``constraints/bis_func.sdc`` and
``constraints/bis_shift.sdc``. ``make views-readback`` reads the views into a
small top as described above and checks them against the flat layout.

2. Outline and pins
===================

The outline is frozen, and from release 1.5 every signal pin stands where
release 1.4 placed it (``flow/pins_frozen.txt``). Signal pins are placed on
the edges and layers below,
at a pitch of 0.096 um or more, and every layer from M1 to M9 is blocked over
the die. The block's own supply mesh takes M8 and M9 over the whole outline,
so no top-level wire or strap can cross the block. The top joins ``VDD`` and
``VSS`` on the M9 pin shapes.

=========================  ===========================================================
Item                       Value
=========================  ===========================================================
Die                        366.34 x 95.04 um (34,817 um²)
Core                       362.02 x 90.72 um, 2.16 um inside the die
North edge, M5             176 pins from x = 127.4 to 258.1 um: ``ha_*``, ``rst_n``, and
                           ``clk`` within 0.01 um of mid-north
South edge, M5             100 pins from x = 133.2 to 233.1 um: ``link_*``
West edge, M4              30 pins from y = 57.2 to 92.8 um: ``ring_in_*``, ``ring_clk``,
                           ``ring_rst_n``, ``scan_in``, ``scan_en``, ``test_mode``
East edge, M4              26 pins from y = 57.2 to 70.6 um: ``ring_out_*``, ``scan_out``
Supply pins                ``VDD`` and ``VSS``, 34 shapes each on M9
Routing inside the block   signals on M2 to M7, rails on M1, supply mesh on M5 to M9
=========================  ===========================================================

3. Ports
========

The neighbours must meet the port budgets below, which the constraints give
from the reference register of each clock (section 1). The block was closed
with the drivers and loads of the table. Every input has a minimum delay of
0 ps, so hold into the block is met inside it.

==============  ===========  ==========================  ===========================
Ports           Budget       Driver at the port          Load on the output
==============  ===========  ==========================  ===========================
``ha_*``        445 ps       ``BUFx2_ASAP7_75t_R``       5 fF
``link_*``      555 ps       ``BUFx2_ASAP7_75t_R``       10 fF on ``link_snp_*`` and
                                                         ``link_ack_credit``
Ring            5,000 ps     ``BUFx2_ASAP7_75t_R``       5 fF
Main scan       half the     ``BUFx2_ASAP7_75t_R``       5 fF
                period: 500
                or 555.5 ps
``clk``         1,000 or     ``BUFx4_ASAP7_75t_R``       n/a
                1,111 ps
``ring_clk``    10,000 ps    ``BUFx4_ASAP7_75t_R``       n/a
==============  ===========  ==========================  ===========================

The port budgets keep the same absolute times at both grades, since the
neighbours' budgets do not change with this block's grade. The worst port
slacks of the flat layout are given below for each grade, from the
read-back of the views (``make views-readback`` in the record run of
revision 4). Hold does not depend on the period.

==============  ==============  ==============  ==============  ==============  ==============  ==============
Ports           Setup SS,       Setup FF,       Setup SS,       Setup FF,       Hold, SS        Hold, FF
                1,000 MHz       1,000 MHz       900 MHz         900 MHz
==============  ==============  ==============  ==============  ==============  ==============  ==============
``ha_*`` in     +72.0 ps        +263.8 ps       +183.0 ps       +374.8 ps       +31.1 ps        +12.4 ps
``ha_*`` out    +195.7 ps       +359.8 ps       +306.7 ps       +470.8 ps       +105.0 ps       +48.1 ps
``link_*`` in   +63.4 ps        +221.1 ps       +174.4 ps       +332.1 ps       +33.0 ps        +17.4 ps
``link_*`` out  +171.8 ps       +293.8 ps       +282.8 ps       +404.8 ps       +123.9 ps       +59.1 ps
Ring in         +4,515.5 ps     +4,728.0 ps     +4,515.5 ps     +4,728.0 ps     +78.9 ps        +37.7 ps
Ring out        +4,536.6 ps     +4,742.9 ps     +4,536.6 ps     +4,742.9 ps     +252.0 ps       +132.2 ps
==============  ==============  ==============  ==============  ==============  ==============  ==============

4. Clock
========

The main clock tree is built from the ``clk`` pin. The integrator balances
the block against its neighbours by the insertion delay below, and the SRAM
clock pins lead the mean flop arrival on purpose, to give the SRAM inputs
their hold time. ``make views`` writes the arrival and lead at every SRAM
clock pin into ``bis_clock.txt`` at SS and FF. The figures are given below.

=====================================  ===============  ===============
Figure                                 SS               FF
=====================================  ===============  ===============
Mean flop arrival                      254.6 ps         147.2 ps
Insertion delay (latest arrival)       280.5 ps         170.9 ps
Earliest SRAM clock arrival            216.4 ps (est.)  123.6 ps (est.)
Skew over flops and SRAM clock pins    64.1 ps          47.3 ps
SRAM clock lead on the mean            29 to 38 ps      15 to 24 ps
=====================================  ===============  ===============

The tree is the same at both grades. ``ring_clk`` has its own small tree
from the west edge, with a mean flop arrival of 120.1 ps at SS and 79.8 ps
at FF.

Hold inside the block is met with at least 9.9 ps at FF in both modes, so a
flat timing of the chip, which reads a block's hold a few ps worse than the
block alone (4 to 6 ps seen on this kit), keeps a margin. Release 1.1 had
13.7 ps; releases 1.2 to 1.5 no longer pad endpoints past the repair's
margin.

5. Power
========

Sign-off read 62.1 mW (est.) at SS on the sustained workload at 900 MHz,
50.8 mW of it in the 18 SRAMs, and 68.8 mW (est.) at 1,000 MHz, 56.2 mW of
it in the SRAMs (record run of release 1.10). The static drop inside the
block is 0.99% on ``VDD`` and 0.96% on ``VSS`` at 900 MHz (6.2 mV and
6.1 mV), and 1.09% and 1.07% at 1,000 MHz (6.9 mV and 6.7 mV), worst at the
snoop queue SRAM, fed over the block's M9 pins. The chip's own grid adds its
drop to the block's, so the chip's share of the 2% limit is what remains
above the block's figure at the grade in use. The macros' power stands
against the figures that the requirements take below.

=======================  ========  ============================  ===============================
Macro                    Count     Power each (est.),            Required figure at full rate,
                                   900 / 1,000 MHz               900 / 1,000 MHz
=======================  ========  ============================  ===============================
fakeram_256x64           16        2.55 / 2.82 mW                2.5 / 2.78 mW
fakeregfile_64x64        2         4.97 / 5.51 mW                1.5 / 1.67 mW
=======================  ========  ============================  ===============================

The Liberty power of every macro, 2.69 pJ a cycle on each clock pin and
0.13 mW of leakage, is above the figure that the requirements take at
both grades, so no power was added to them.

6. Resets and bring-up
======================

The reset rules that the integrator must keep are given below. Each is stated
in the interface specification, in the section named.

=================================  ===================================================
Rule                               Value
=================================  ===================================================
``rst_n`` low                      at least 4 ``clk`` cycles (section 1.1)
``ring_rst_n`` low                 at least 4 ``ring_clk`` cycles (section 1.2)
Power-up                           both resets asserted together (section 1.1)
Ready after the main reset         ``ha_req_ready`` and ``ha_rel_ready`` high no later
                                   than 300 ``clk`` cycles after ``rst_n`` rises
Release windows                    0 to 350 ps after a ``clk`` edge (``rst_n``) and
                                   150 ps before to 50 ps after a ``ring_clk`` edge
                                   (``ring_rst_n``). A release inside one is taken
                                   at that edge or the next (section 1).
Snoop credits                      pulses at the release edge and the edge after it
                                   are ignored, and every later one is counted. Clear
                                   of the window these are the first two ``clk``
                                   edges after ``rst_n`` rises (section 1.3).
Acknowledgement credits            8 pulses, returned after the first snoop credit
Ring flits after the ring reset    flits at the release edge and the edge after it
                                   are ignored, and a header at the next edge is
                                   taken. Clear of the window that is the third edge
                                   after ``ring_rst_n`` rises (section 1.2).
=================================  ===================================================

The link layer must leave reset no earlier than the block and send its
snoop credits only after leaving reset (section 1.3).

Release 1.5 meets both release windows of the interface specification at
SS and FF with the 30 ps margin. ``make reset-window`` on the release
layout reads the windows below, in ps from the clock edge at the pin (a
negative figure lies before the edge).

==============  ======  ==================  ==================
Reset           Corner  Window              Stated
==============  ======  ==================  ==================
``rst_n``       SS      +174.8 to +235.6    0 to +350
``rst_n``       FF      +106.2 to +139.3    0 to +350
``ring_rst_n``  SS      -91.2 to -27.2      -150 to +50
``ring_rst_n``  FF      -33.5 to +3.3       -150 to +50
==============  ======  ==================  ==================

Releases 1.3 and 1.4 did not meet the ring window: their layouts read 183.7
to 114.6 ps and 184.6 to 115.7 ps before the edge at SS, because the ring
reset synchronizer sat far from the pin behind a chain of slew buffers. An
integrator of 1.4 or earlier keeps a release of ``ring_rst_n`` clear of
215 ps before to 50 ps after each ``ring_clk`` edge on those releases. On
1.5 the stated window holds as written, so no wider window is needed.

7. System rules
===============

The block depends on the system for the rules below, which it cannot see at
its ports.

* The main reset also resets the link layer's credit state and every GPU L2
  copy of a CPU line, and every snoop and acknowledgement in flight on the
  GPU path is drained or discarded so that none is sampled at or after the
  ``clk`` edge at which ``ha_req_ready`` first rises (section 1.1). The block cannot tell a stale acknowledgement from a new one
  once the tracker index has been reused.
* The home agent and the GPU link deliver a granted fill to the GPU slice
  before any later snoop of that line reaches it (section 4.1).
* ``scan_en`` and ``test_mode`` are held low in functional use, and every
  ``scan_out`` then reads 0 (section 2).

8. Metal revision and spare cells
=================================

The register ``REVISION`` (ring address 0x07) gives the part in bits 15:12
and the revision in bits 7:0, 0x0004 on revision 4 (interface
specification, section 6.3). Each bit of the revision comes from a tie-low
and tie-high pair, so that a metal-only revision can set it.

Spare cells for metal-only fixes stand in 56 groups over the standard-cell
rows, none under a macro or in a halo. Their figures are given below.

==============================  =======================================================
Figure                          Value
==============================  =======================================================
Groups                          56, each of 23 cells (plan, section 13.1)
Spare cells                     1,288, of which 112 flip-flops (DFFHQNx1)
Spare area                      159.2 um², 2.12% of the 7,496.9 um² of logic cells
Furthest logic cell             22.5 um from the nearest group's centre (Manhattan)
Spare flip-flop clock           tied low, off the clock tree
==============================  =======================================================

The spares draw only leakage. They are inside the block's LVS and DRC, and
the timing views, netlist and parasitics hold them like any cell. The
netlist gives every spare input tied to its group's tie-low cells and every
spare output open.

9. Estimates
============

The SRAM views are characterized at the typical corner only and carry a 10%
derate at SS and FF. Every figure below rests on them and is an estimate:
the timing of every path into or out of an SRAM, the SRAM clock arrivals and
leads, the skew over flops and SRAM pins, the macro power and with it the
total power and the static drop. The views' timing at those pins is an
estimate too.

10. Revision 1
==============

Revision 1 changes only the metal layers of release 1.5, which is revision 0.
It adds the flag CONFIGURED in bit 8 of REVISION, built from spare cells in
the ``ring_clk`` domain, and raises the metal revision in bits 7:0 to 0x01 by
moving one tie (interface specification, section 6.3). The hand-off views of
the two revisions were compared by ``make views-compare`` on the views of
the build of commit ``97cf600``, and every figure in this section comes from that
run. The abstract, the constraints and the clock figures were compared
rather than assumed equal. The result for each view is given below.

=====================  =============================================================
View                   Revision 1 against revision 0
=====================  =============================================================
Outline                equal, die 366.336 x 95.04 um at the origin
Pins                   all 334 equal in name, direction, use, layer and each of
                       their 400 shapes
Blockages              equal on every layer
Timing models          the same 612 arcs and 332 pins at SS and FF, with equal pin
                       capacitances and area (the models give no leakage)
SDC files              equal except for the register named by ``-reference_pin``,
                       which changes in 658 lines of each file. Every delay, clock
                       and exception is unchanged.
Clock report           equal at SS and FF (``clk`` insertion, skew and every SRAM
                       clock arrival)
Arrivals at FF         equal
Arrivals at SS         ``clk`` early 233.4 ps and late 274.0 ps (232.0 and 275.4 ps
                       on revision 0), ``ring_clk`` late 153.8 ps (153.7 ps)
=====================  =============================================================

The mean arrivals are 253.7 ps for ``clk`` and 142.6 ps for ``ring_clk`` in
both revisions. At SS, sign-off picks another register nearest the mean as
the reference of each clock, so the arrivals that the port budgets count
from move by up to 1.4 ps.

Of the 612 arcs, 340 moved at SS and 311 at FF, most of them by 0.01 ps,
the step in which the tables are written. The 46 arcs at each corner that
moved by 0.1 ps or more all belong to the ``ring_clk`` domain, which holds
the new flag and contains no SRAM. The changes are given below by group of arcs. Each figure is the
largest change of any table value of an arc, revision 1 less revision 0, so
a positive figure is a later output or a larger check.

==========================================  =========================  =========================
Arcs                                        SS                         FF
==========================================  =========================  =========================
``ring_clk`` minimum period                 +44.79 ps, to 633.50 ps    +23.35 ps, to 387.03 ps
``ring_clk`` to ``ring_out_*``              -1.02 to +1.07 ps          -1.47 to +0.87 ps
``ring_in_*`` setup                         -0.40 to +0.79 ps          -0.39 to +1.25 ps
``ring_in_*`` hold                          -0.58 to +0.04 ps          -0.33 to +0.09 ps
``ring_clk`` insertion delay                -0.08 to +0.01 ps          -0.26 to +0.01 ps
``ring_clk`` minimum pulse width            -0.07 ps                   -0.26 ps
Other ``ring_clk`` and ``ring_rst_n`` arcs  -0.01 to +0.01 ps          -0.01 to +0.01 ps
``clk`` and ``rst_n`` arcs (est.)           -0.08 to +0.06 ps          -0.06 to +0.06 ps
==========================================  =========================  =========================

The ``clk`` row is an estimate, because ``rst_n`` reaches the SRAM enables
through logic and the minimum period of ``clk`` covers the paths into and out
of the SRAMs (section 9). No ``ring_clk`` arc passes through an SRAM. The
minimum period of ``ring_clk`` stays far below its period of 10,000 ps.

Revision 1 therefore drops into a top built for revision 0. The floorplan,
the pin connections and the top's routing stay as they are, and no port
budget changes. The integrator re-times the top with the timing models,
SPEF and netlist of revision 1, replaces the block's SDC files with those of
revision 1, and derives the port delays at SS as in section 1 from the
arrivals of revision 1. The ring ports had at least 73 ps of slack on
revision 0 (section 3), far more than the changes above. The GDS of
revision 1 replaces that of revision 0 in the chip's DRC and LVS.

11. The 2:1 derivative
======================

The derivative is a part of its own for the 264 x 132 um slot, with the
strip's function and REVISION bits 15:12 at 1 (interface specification,
section 6.3). ``make part`` writes its views into ``build/2to1/views`` under
the strip's file names, and reads them back at both grades. The figures of
this section come from the views and the recording runs of commit
``f97ad2c`` (run record 22), the layout of its revision 0x01. Section 12
gives those of revision 0x04, which replaces it, and whose layout is drawn
below.

.. image:: images/bis_2to1_routed.png
   :width: 640
   :alt: routed 2:1 derivative, two SRAM blocks with the pipeline column between them

11.1 Outline and pins
---------------------

The derivative keeps the strip's edges for every port group. Its pins were
planned against its own placed logic and are frozen in
``flow/pins_2to1.txt``. They are given below.

=========================  ===========================================================
Item                       Value
=========================  ===========================================================
Die                        264.00 x 132.00 um (34,848 um²)
Core                       258.66 x 127.44 um, at x = 2.646 and y = 2.16 um
North edge, M5             176 pins from x = 93.5 to 168.6 um: ``ha_*``, ``rst_n``, and
                           ``clk`` within 0.01 um of mid-north
South edge, M5             100 pins from x = 82.0 to 182.0 um: ``link_*``
West edge, M4              30 pins from y = 100.7 um up: ``ring_in_*``, ``ring_clk``,
                           ``ring_rst_n``, ``scan_in``, ``scan_en``, ``test_mode``
East edge, M4              26 pins from y = 100.7 um up: ``ring_out_*``, ``scan_out``
Supply pins                ``VDD`` and ``VSS``, 24 shapes each on M9
=========================  ===========================================================

The cell name stays ``bis`` in every view, since the chip's RTL and netlist
instantiate that module and both parts share one RTL top and bench. A chip
holds one of the two parts, and a top that reads the wrong one fails at
once, because the abstract's outline, 264 x 132 um against the strip's
366.34 x 95.04 um, fits no slot of the other. The read-back refuses views
whose outline is not the part's frozen die, and firmware tells the parts
apart by REVISION.

11.2 Clock
----------

The clock report (``bis_clock.txt``) gives the arrival and lead at every
SRAM clock pin. Its summary is given below.

=====================================  ===============  ===============
Figure                                 SS               FF
=====================================  ===============  ===============
Mean flop arrival                      263.7 ps         153.4 ps
Insertion delay (latest arrival)       292.7 ps         173.5 ps
Earliest SRAM clock arrival            224.6 ps (est.)  125.7 ps (est.)
Skew over flops and SRAM clock pins    68.1 ps          47.8 ps
SRAM clock lead on the mean            3.2 to 39.1 ps   -17.1 to 27.7 ps
=====================================  ===============  ===============

The insertion delay is 15.3 ps later at SS than the strip's, still inside
the 350 ps that matches the neighbouring slices. The tree's root buffer is
placed at the centre of its sinks, which on the 132 um die lies 62 um below
the clock pin at mid-north, against 12 um on the strip. Its output switches
at 60.3 ps at SS, against 41.2 ps, and every branch starts that much later.

The SRAMs of way 0 lead by only 3.2 ps at SS, against 35 ps planned. The
ECO's last lead trim added the stage buffer ``clk_sram_way0_stage18859`` at
the lead buffer's place, and legalization moved it 20 um out of the full
channel to the west side of the bank 0 SRAM. Its wire to the two clock pins
adds 24 ps at SS, which the trim did not see, since it judged the step
before routing. Hold into those SRAMs is met with +4.3 ps at FF.

11.3 Port timing against the strip
----------------------------------

The worst port slacks of the flat derivative, from its read-back, are given
below against the strip's model (the read-back of run record 8). A positive
change means more slack on the derivative. An integrator who planned the top
with the strip re-times the ports with the derivative's views. The 18.7 ps
loss on ``ha_*`` inputs at SS is the one to check against the neighbour's
budget, since about half of the north pins now stand over the SRAM blocks.

==============  ==============  ==============  ==============  ==============
Ports           Setup SS,       Change          Hold FF         Change
                1,000 MHz
==============  ==============  ==============  ==============  ==============
``ha_*`` in     +51.9 ps        -18.7 ps        +10.4 ps        -2.9 ps
``ha_*`` out    +310.6 ps       +33.2 ps        +57.2 ps        +5.3 ps
``link_*`` in   +88.2 ps        +42.0 ps        +17.6 ps        -1.1 ps
``link_*`` out  +237.8 ps       +61.7 ps        +44.0 ps        -6.9 ps
Ring in         +4,458.4 ps     +12.4 ps        +41.2 ps        -32.0 ps
Ring out        +4,630.7 ps     +17.4 ps        +101.0 ps       -18.6 ps
==============  ==============  ==============  ==============  ==============

At 900 MHz the setup figures of the home-agent and link ports are 111 ps
larger, and the changes are the same. The port budgets themselves are the
strip's (section 3).

11.4 The derivative against the strip
-------------------------------------

The two parts are set side by side below, both from the release run of 1.7
(run record 23).

==========================  ===================  ===================  ==========================================
Figure                      Strip (4:1)          Derivative (2:1)     What the outline changed
==========================  ===================  ===================  ==========================================
Setup at SS, 900 MHz        +170.2 ps            +164.3 ps            worst path from ``ha_rsp_ready`` into
                                                                      the response count
Setup at SS, 1,000 MHz      +59.2 ps             +53.3 ps             the same path
Hold at FF                  +9.1 ps              +4.3 ps              into way 0's SRAMs, whose clock lead
                                                                      fell to 3.2 ps (section 11.2)
Skew, SS and FF             62.4 and 48.4 ps     68.1 and 47.8 ps     capture registers of two ways share a
                                                                      channel over both rows
Insertion delay, SS and FF  277.4 and 172.1 ps   292.7 and 173.5 ps   the root buffer stands 62 um below the
                                                                      clock pin, against 12 um (section 11.2)
Hold cells                  3,011, 214.6 um²,    2,903, 206.1 um²,    the same repair, with 108 cells fewer
                            2.84%                2.73%
IR drop, 900 MHz (est.)     0.99 / 0.96%         0.96 / 0.95%         the same grid over a squarer die
IR drop, 1,000 MHz (est.)   1.09 / 1.07%         1.07 / 1.06%         the same
Power, 900 / 1,000 MHz      63.5 / 70.3 mW       63.5 / 70.2 mW       the same logic and workload
(est.)
Total wire length           506,822 um           522,110 um           the way slices of the north row spread
                                                                      over both rows toward the column
Way results to decision     16,049 um, farthest  12,491 um, farthest  the channels fold around the column
(placed)                    channel 159.4 um     channel 124.6 um
==========================  ===================  ===================  ==========================================

The routed wire of the two parts is split below by the nets' place in the
hierarchy (``make wire-split`` on the DEFs of release 1.7). The wire between units falls, since the way results travel less
far, but the slices of ways 2, 3, 6 and 7 in the north row spread their
cells over both rows toward the pipeline column (a standard deviation of 15
to 22 um in y, against 9 to 11 um on the strip), and their own nets grow by
more than that gain.

===========================  ============  ============  ============
Nets                         Strip         Derivative    Change
===========================  ============  ============  ============
Inside the way slices        38,028 um     60,840 um     +22,811 um
Inside the tracker           70,051 um     78,816 um     +8,765 um
At SRAM pins                 25,397 um     32,482 um     +7,085 um
Inside other units and top   75,747 um     84,270 um     +8,523 um
Between units                256,707 um    229,552 um    -27,155 um
Clock                        40,891 um     36,151 um     -4,741 um
Total                        506,822 um    522,110 um    +15,288 um
===========================  ============  ============  ============

12. Release 1.10
================

Release 1.10 lays out both parts again from the present RTL, as the strip's
revision 4 and the derivative's revision 0x04. A response shown on
``ha_rsp`` now stays there unchanged until it is accepted, however long
``ha_rsp_ready`` stays low, and every response is sent exactly once. On
revisions 3 and 0x03 a completion and a replayed request could take the
last free response slot together, and with the port stalled a response
could be overwritten and lost. A home agent that drives ``ha_rsp_ready``
low should take the new revision. REVISION reads 0x0004 or 0x1004. The
outline, every signal pin (``flow/pins_frozen.txt``,
``flow/pins_2to1.txt``), the supply pins and the port budgets are those of
the earlier layouts of each part. Every cell has moved, so a chip built with
an earlier revision takes the new GDS, abstract, timing models, netlist, SPEF
and SDC of its part, and re-times its top with the new reference arrivals.

The figures that an integrator uses are given below, from the record run of
release 1.10 and the views of that run, against release 1.9.

===================================  ===============  ===============  ===============  ===============
Figure                               Strip, rev. 3    Strip, rev. 4    2:1, 0x03        2:1, 0x04
===================================  ===============  ===============  ===============  ===============
``ha_*`` input setup, SS, 1,000 MHz  +71.4 ps         +72.0 ps         +73.7 ps         +65.7 ps
``ha_*`` input hold, FF              +11.0 ps         +12.4 ps         +15.8 ps         +13.3 ps
``clk`` reference, SS late / FF      265.7 / 132.6    274.4 / 136.2    268.7 / 131.3    285.1 / 140.8
early                                ps               ps               ps               ps
Insertion delay, SS / FF             284.9 / 165.5    280.5 / 170.9    287.2 / 170.0    295.7 / 176.5
                                     ps               ps               ps               ps
Skew, SS / FF (est.)                 78.7 / 46.1 ps   64.1 / 47.3 ps   77.4 / 48.4 ps   71.3 / 48.9 ps
SRAM clock lead at SS (est.)         28 to 39 ps      28.9 to 38.2 ps  28.5 to 37.4 ps  32.9 to 39.8 ps
Setup at SS, 900 / 1,000 MHz (est.)  +164.9 / +53.9   +169.3 / +58.3   +138.0 / +27.0   +133.5 / +22.5
                                     ps               ps               ps               ps
Hold at FF (est.)                    +8.4 ps          +9.9 ps          +9.6 ps          +8.8 ps
Power, 900 / 1,000 MHz (est.)        62.0 / 68.7 mW   62.1 / 68.8 mW   62.1 / 68.8 mW   62.1 / 68.9 mW
IR drop VDD, 900 / 1,000 MHz (est.)  0.99 / 1.09%     0.99 / 1.09%     0.96 / 1.06%     1.00 / 1.11%
===================================  ===============  ===============  ===============  ===============

The port slacks are those of the flat layout, from the read-back of the
views. The derivative's views read each port group within 1.3 ps above its
flat slack, and up to 8.4 ps below it, which errs on the safe side. The
model reads worse by more than 5 ps in ``ha_*`` input setup at FF
(8.4 ps), ``ha_*`` input hold at SS (5.8 ps) and ``link_*`` input setup at
SS (5.3 ps). A top keeps 1.3 ps of margin on the derivative's output hold.

The derivative's static drop is 1.00% on ``VDD`` and 1.11% on ``VSS`` at
900 MHz (est.), worst at clock leaf buffers in the channel between way 1's
two SRAMs in the west block, within the 2% of the specification.

The skew over flops and SRAM clock pins at SS fell on both parts, to
64.1 ps on the strip and 71.3 ps on the derivative (est.). On the strip the
directory write data registers of bank 1 are clocked earliest (228.2 ps,
against a mean of 254.6 ps) and way 2's tag registers latest (280.5 ps).
