.. ===========================================================================
.. integration.rst    Hand-off of bis to the home-agent integrator
.. ===========================================================================

==================================
Chenzhouli-BIS integration notes
==================================

The block ``bis`` is handed to the home-agent integrator as a hard macro:
its GDS, abstract, timing views, netlist, parasitics and constraints, and a
clock report with the arrival at every SRAM clock pin. This note gives what
the integrator needs beyond the interface specification. Figures come from
the signed-off layout of commit ``7679a81``.

1. Views
========

``make views`` writes the hand-off views into ``build/flow/views``. They are
listed below.

==================  =================================================================
File                Content
==================  =================================================================
``bis.gds``         layout; the SRAM cells are empty, since their views ship no layout
``bis.lef``         abstract, pins and obstructions
``bis_slow.lib``    timing at SS 0.63 V 100 C, functional mode, written in its own session
``bis_fast.lib``    timing at FF, functional mode, written in its own session
``bis.v``           final netlist, with scan
``bis.spef``        extracted parasitics
``bis_func.sdc``    functional-mode constraints as read by the timer
``bis_shift.sdc``   scan-shift constraints as read by the timer
==================  =================================================================

The source constraints are ``constraints/bis_func.sdc`` and
``constraints/bis_shift.sdc``. The timing views leave the ports' driving
cells out, since a timing model would otherwise count the clock driver into
every arc. Every path through an SRAM rests on its typical-only view with a
10% derate, so the views are estimates there.

2. Outline and pins
===================

The outline is frozen. Its figures are given below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        366.34 x 95.04 um (34,817 um²)
Core                       362.02 x 90.72 um, 2.16 um inside the die
North edge                 ``ha_*`` and ``rst_n`` over the centre, ``clk`` at mid-north
South edge                 ``link_*`` over the centre
West edge                  ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in``,
                           ``scan_en``, ``test_mode``, beside the north band
East edge                  ``ring_out_*``, ``scan_out``, beside the north band
Supply pins                ``VDD`` and ``VSS``, 34 shapes each on M9
Routing inside the block   signals on M1 to M7, supply mesh on M8 and M9
=========================  ==================================================

3. Clock
========

The main clock tree is built from the ``clk`` pin. The integrator balances
the block against its neighbours by the insertion delay below, and the SRAM
clock pins lead the mean flop arrival on purpose, to give the SRAM inputs
their hold time. ``make clock-report`` writes the arrival at every SRAM
clock pin, and the run record of the clock tree keeps a copy.

=====================================  ===========  ===========
Figure                                 SS           FF
=====================================  ===========  ===========
Mean flop arrival                      262.5 ps     153.4 ps
Insertion delay (latest arrival)       287.8 ps     167.2 ps
Skew over flops and SRAM clock pins    74.0 ps      39.8 ps
SRAM clock lead on the mean            24 to 49 ps  18 to 26 ps
=====================================  ===========  ===========

Port budgets count from the mean clock arrival at the port registers, as the
constraints state. ``ring_clk`` has its own small tree from the west edge.

4. Power
========

Sign-off read 63.6 mW at SS on the sustained workload and a static drop of
0.99% on VDD and 0.96% on VSS, fed over the block's M9 pins (est.). The
chip's own grid adds its drop to the block's, so the integrator's share of
the 2% limit is what remains above the block's 1%. The macros' power from
that run stands against the figures that the requirements take below.

=======================  ========  ====================  =======================
Macro                    Count     Power each (est.)     Required figure
=======================  ========  ====================  =======================
fakeram_256x64           16        2.56 mW               2.5 mW at full rate
fakeregfile_64x64        2         4.97 mW               1.5 mW at full rate
=======================  ========  ====================  =======================

The Liberty power of every macro is above the figure that the requirements
take, so no power was added to them.

5. System rules
===============

The block depends on the system for the rules below. Each is stated in the
interface specification, in the section named.

* Both resets are asserted together at power-up (section 1.1).
* The main reset also resets the link layer's credit state and every GPU L2
  copy of a CPU line, and every snoop and acknowledgement in flight on the
  GPU path is drained or discarded before ``ha_req_ready`` first rises
  (section 1.1). The block cannot tell a stale acknowledgement from a new one
  once the tracker index has been reused.
* The link layer leaves reset no earlier than the block and sends its snoop
  credits only after leaving reset (section 1.3).
* The home agent and the GPU link deliver a granted fill to the GPU slice
  before any later snoop of that line reaches it (section 4.1).
* ``scan_en`` and ``test_mode`` are held low in functional use (section 2).
