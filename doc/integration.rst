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
``bis_func.sdc``         constraints with propagated clocks                    SS, functional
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
``clk``         239.6 ps        285.4 ps        142.4 ps        164.3 ps
``ring_clk``    124.5 ps        146.1 ps        80.3 ps         92.9 ps
==============  ==============  ==============  ==============  ==============

The timing models hold the 5% on-chip variation of the block in their setup
and hold checks, but not in their delay arcs (clock to output and the clock
tree paths). The top must therefore derate the models' delays by
``set_timing_derate -early 0.95`` and ``-late 1.05``, which leaves the checks
alone, and not with ``-cell_check``. With that derate the views give the port
slacks of the flat layout within 2.3 ps at both corners, except hold into the
home-agent inputs at SS, which the model reads 8.3 ps worse than sign-off
(run record of the hand-off views read back). Every path through an SRAM rests on its
typical-only view with a 10% derate, so the views are estimates there.

The kit has a single set of extraction rules, so the maximum and the minimum
RC are one model. The two SPEF files give every net the same capacitance
(one net differs by 0.00001 fF) and differ in the resistance of 18 of 48,312
nets, by at most 0.74 ohm in 4.2 kohm. Each corner repeats its own file
exactly, so the difference follows the libraries loaded with the extractor,
not the rules. The clock report reads the SS file at both corners.

The source constraints are ``constraints/bis_func.sdc`` and
``constraints/bis_shift.sdc``. ``make views-readback`` reads the views into a
small top as described above and checks them against the flat layout.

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
