.. ===========================================================================
.. 17_eco_snoop_spacing.rst    Trial metal ECO: snoop spacing behind a strap
.. ===========================================================================

==========================================
Run 17: metal ECO trial ``snoop_spacing``
==========================================

1. Change
=========

The trial adds a spacing strap to ``bis_snoop_queue``: with the strap set,
a snoop leaves only when none has left in either of the two cycles before
(``eco/snoop_spacing/README.rst``). The strap is clear in the base metal,
so the block behaves as the interface specification states and the locked
bench passes. It is a fix in the ``clk`` domain, in another unit than the
trial ``configured``, made of one spare flop on a ``clk`` leaf and four
spare gates of group 35, which stands about 1 um from the head register of
the snoop queue. The trial is not released. The base is ``build/eco_base``,
a copy of the 1.4 build whose DEF equals that of the recording and release
runs (``d434abef102e...``), and the stage ran as::

    make eco-metal ECO_TRIAL=snoop_spacing ECO_BASE=build/eco_base THREADS=4

The cells are listed below.

======================  ==========================================================================
Cell                    Connections after the change
======================  ==========================================================================
``spare_g35_dff_0``     CLK ``clknet_leaf_38_clk``, D the QN net of
                        ``u_snoop_queue.link_snp_valid_q``, QN ``u_snoop_queue.sent_before_q``
``spare_g35_inv_0``     A the same QN net, Y ``u_snoop_queue.snoop_valid``
``spare_g35_oai21_0``   A1 ``snoop_valid``, A2 ``sent_before_q``, B the group's tie-low
                        ``spare_g35_low_1`` (the strap), Y ``u_snoop_queue.spacing_allow``
``spare_g35_nand2_0``   A ``u_snoop_queue._0290_`` (high while no barrier holds the head),
                        B ``spacing_allow``, Y ``u_snoop_queue.send_wait``
``spare_g35_inv_1``     A ``send_wait``, Y ``u_snoop_queue.barrier_clear``
``_0755_``, ``_0746_``  A and A2 moved from ``_0290_`` to ``barrier_clear``
======================  ==========================================================================

Ten nets were touched and rerouted, in 1.3 to 3.0 s over two runs: the
five new nets, the QN net of the valid register and the barrier net, which
changed loads, the clock
leaf and the group's two tie-low nets. No cell was added, removed or moved.
The list names its four base nets as follows: two by the valid register's
pin (RTL names), the clock leaf (a layout name) and ``u_snoop_queue._0290_``
(a name that synthesis made inside the unit). The two cells whose pins
move, ``_0755_`` and ``_0746_``, are synthesis names of the unit too.

2. First list: one copy of the send condition
=============================================

The first list gated the not-sent gate of the snoop queue alone. The
directed test (section 5) then failed on the ECO'd netlist with the strap
set: 11 of 32 snoops left and 21 CPU_WRITEs never got RECALL_DONE. The
netlist holds the send condition twice, once for ``sent`` and once for the
head's next state and the queue's read enable, and only the first saw the
spacing, so a held snoop was dropped from the head. Sign-off equiv passed
that list, because it compares at the strap's base value. The list now
joins the spacing wait to the barrier wait, which the RTL reads only in the
send condition, at the two loads of its net, so every copy sees it.

3. Clock leaf and clock figures
===============================

The flop's clock pin was tied low and moved to ``clknet_leaf_38_clk``,
whose sinks stand about 3 um from the group. The figures of the leaf (base
parasitics against the extracted trial, from the stage's log) and of the
main clock over flops and SRAM pins (``scripts/clock_report.sh`` on the
base and on the trial) are given below.

===============================================  ===============  ===============
Figure                                           Base             Trial
===============================================  ===============  ===============
Sinks of the leaf                                25               26
Leaf load at SS (fF)                             13.66 to 16.77   14.20 to 17.44
Leaf load at FF (fF)                             16.06 to 18.71   16.70 to 19.45
Mean sink arrival at SS (ps)                     263.2            263.7
Mean sink arrival at FF (ps)                     150.6            150.9
``clk`` flop clock pins                          10,183           10,184
``clk`` skew over flops and SRAM pins, SS / FF   63.1 / 41.2 ps   63.1 / 41.2 ps
``clk`` insertion delay, SS / FF                 283.7 / 169.1    283.7 / 169.1
===============================================  ===============  ===============

The new sink adds 0.5 to 0.7 fF and about 0.4 ps to its leaf, and the
main domain's skew and insertion do not move at 0.1 ps.

4. Timing of the changed paths
==============================

The worst paths through the changed cells are given below, on extracted
wires with the flow constraints, setup at SS and hold at FF, in ps. With
the strap clear, the tie holds the OAI21's output high, so the timer finds
no path through the flop and the OAI21's A inputs. A scratch run of the
stage with the OAI21's B pin on the group's tie-high, the strap set, timed
those paths too; it is not committed.

=========================================================  =============  =============
Path                                                       Strap clear    Strap set
=========================================================  =============  =============
Setup through the barrier gate into ``read_pointer_q[5]``  +189.8         +189.7
Setup through ``_0755_`` into the tracker                  +216.8         n/a
Hold through the barrier gate into ``link_snp_valid_q``    +84.9          n/a
Hold into the new flop (valid register to D)               +17.2          +17.2
=========================================================  =============  =============

Every changed path meets setup at SS at 1.111 ns and hold at FF above the
flow's 12 ps margin.

5. Directed test
================

``tests/cases/snoop_spacing_tb.sv`` installs 32 lines with one to three
sharers each and then sends 32 CPU_WRITEs back to back, acting as the link
layer with snoop and acknowledgement credits as the interface
specification gives them. It checks every response, RECALL_DONE after all
acknowledgements, no snoop without a credit or twice, and the smallest gap
between snoops. ``make eco-directed`` runs it on the patched RTL and on the
ECO'd netlist, with the strap forced set and left clear::

    SNOOPS strap=0: 32 snoops, smallest gap 1 cycles, 31 back to back
    RESULT snoop_spacing strap=0 PASS        (RTL and netlist)
    SNOOPS strap=1: 32 snoops, smallest gap 3 cycles, 0 back to back
    RESULT snoop_spacing strap=1 PASS        (RTL and netlist)

With the force left out the RTL run with the strap set failed on two
snoops one cycle apart, and the base RTL does not elaborate with it. The
test does not cover the response barrier, replay, back-pressure on the
response port, resets in mid-traffic or the ring.

6. Unit comparison
==================

``make unit-compare`` on the patched RTL against the base:

.. code-block:: text

   bis_snoop_queue          607     615     930    229    230    152 patched
   PASS no cell or register cone differs outside the patched modules

Every other module, the top among them, came out with the base's cells.
The patched unit was built anew, and the layout keeps the base's form of
it.

7. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=snoop_spacing \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_snoop_spacing

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  rtl          7 of 7 items passed, 279 s
           note: not a full proof: 96 of 32625 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 300 s
   PASS  drc          3 of 3 items passed, 407 s
   figures: wire_length_um=5.0937e+05 period_ns=1.111 setup_slack_ns=0.086521 hold_slack_ns=0.007577
   SIGNOFF PARTIAL bis-snoop_spacing (not signed off): 7 passed

8. Whole sign-off of the ECO'd layout
=====================================

Every check of ``signoff/bis_eco.toml`` ran on the ECO'd layout of the
release base (DEF ``d434abef102e...``)::

    signoff run signoff/bis_eco.toml -D trial=snoop_spacing --out build/signoff/eco_full_snoop_spacing

.. code-block:: text

   PASS  lock, placement, size, grid, structure, crossings, bench, macros, equiv, design,
         coverage, frozen, parasitics, electrical, slack, corners, lvs, routing, rtl,
         gatesim, power, drc, mutants, ir, clocks, constrained, exceptions, sdc, goals
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bis-snoop_spacing: run once with --record, and commit it
   figures: ... cell_area_um2=7686.2 wire_length_um=5.0937e+05 power_mw=63.408
            setup_slack_ns=0.086521 hold_slack_ns=0.007577
   SIGNOFF FAIL bis-snoop_spacing (not signed off): 29 passed; failed: record

Every check passed but ``record``, which fails because the trial's
configuration has no row of recorded figures: the trial is not released,
and a row for it would stand in the release's record. A production fix
would run this configuration once with ``--record`` on its final layout,
commit that row with the change list, and run again. The bench passes on
the patched RTL because the strap is clear, and the spare flop, which is on
no scan chain, fails no check: the scan shift of ``make signoff`` covers the
base's chains, and the flop is observable only with the strap set. A
production fix would stitch such a flop into a chain by metal, or list it
as untested in the test plan.

Not run: equivalence and the RTL comparison at the strap's set value,
which only the directed test covers, and the project's own eqcheck proof
(``make eco-equivalence``), which sign-off equiv makes unnecessary here.
