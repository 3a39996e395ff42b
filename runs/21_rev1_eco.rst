.. ===========================================================================
.. 21_rev1_eco.rst    Revision 1: metal ECO under held masks
.. ===========================================================================

==================================================
Run 21: revision 1 by a metal ECO under held masks
==================================================

1. Change
=========

Revision 1 adds the CONFIGURED flag (REVISION bit 8, set by a write to
SCRATCH and cleared by the ring reset) and raises REVISION bits 7:0 to 0x01,
on the routed layout of release 1.5, whose base layers the part keeps. The
two ECO trials of run record 20 (``configured`` and ``revision``) are joined
into one change list, ``eco/rev1/changes.txt``, with the RTL patch
``eco/rev1/rtl.patch`` and the bench patch ``eco/rev1/tb.patch``. The stage
ran as::

    make rev1 THREADS=4

The base was built again from the checkout into ``build/flow``, with the
DEF (MD5 4fd59f91) and GDS (MD5 0145d166) of the release 1.5 run.

2. Masks of the trial route
===========================

A metal respin is priced by the masks it changes. The trial ``configured``
of run 20, routed the way the trials were, was compared with the GDS of
release 1.5 layer by layer. It changed every metal and via mask from V1 to
M7, as given below (area of the exclusive-or of the two layouts).

=====  ===========  =====  ===========  =====  ===========
Layer  Area (um2)   Layer  Area (um2)   Layer  Area (um2)
=====  ===========  =====  ===========  =====  ===========
M2     8.46         M4     39.90        M6     23.80
V1     0.24         V4     0.30         V6     0.10
V2     0.61         M5     4.32         M7     0.41
M3     10.37        V5     0.12         V7     none
V3     0.35
=====  ===========  =====  ===========  =====  ===========

There were two causes. The stage routes each touched net again whole, and two
of them reach high: the ring-clock leaf ``clknet_leaf_4_ring_clk`` (up to
M5) and the ring reset net ``net995`` (up to M6). The detailed router also
moves neighbours and clock trunks in its repair passes, whatever their wire
type or marks, which accounts for the M7 change.

3. Fix
======

* **Held wires.** Under ``ECO_TOP_LAYER`` the stage makes every other net
  a special net of its own shapes (48,347 nets), which both routers take as
  fixed, and routes the touched nets alone on M2 to M4. The first session
  writes the edited DEF and the routed touched nets, ``flow/eco_splice.py``
  puts the new wires into the edited DEF (it refuses a DEF whose cells,
  pins, grid or vias differ from the base's), and a second session reads the
  result for extraction and the path reports.
* **Nets that stay low.** The stage refuses a list that would reroute a net
  with base wires above the top layer. The flop therefore takes the leaf
  ``clknet_leaf_5_ring_clk`` (M1 to M4, 24 sinks about 10 um from group 34),
  and the reset comes from ``net3480`` (M1 to M3, low during the ring
  reset), through the spare inverter ``spare_g34_inv_1``. Every other net
  of the list already lay on M1 to M4.

The 13 touched nets routed in 4 to 5 s with one violation in the first pass
and none after it. ``make eco-metal-faults`` shows the stage refusing the
reset net ``net995`` under a top layer of M4 (``net net995 has base wires
up to level 6, above M4, which is held``) and the splice refusing an edited
DEF with one cell moved.

4. Masks of revision 1
======================

``make rev1-masks`` compares the two GDS files layer by layer, over the whole
hierarchy, with the area added and removed. The metal and via layers are
given below. Every other layer of the GDS, the base layers among them, is
unchanged.

===========  ===========  ==============  ==========  ============
Layer        Base shapes  Revised shapes  Added um2   Removed um2
===========  ===========  ==============  ==========  ============
M1           988,156      988,161         0.000       0.000
V1           2,431,584    2,431,589       0.017       0.016
M2           698,331      698,364         0.380       0.488
V2           303,759      303,780         0.032       0.025
M3           529,640      529,744         0.697       0.360
V3           140,563      140,612         0.024       0.003
M4           255,038      255,120         1.399       0.114
V4           86,114       86,114          0.000       0.000
M5           159,650      159,650         0.000       0.000
V5 to M9     unchanged    unchanged       0.000       0.000
===========  ===========  ==============  ==========  ============

Revision 1 changes six masks, V1, M2, V2, M3, V3 and M4, and reuses the
other metal and via masks of release 1.5 whole. The five new M1 shapes are
the bottom plates of new V1 vias, which lie inside the cells' M1 pins, so
the M1 drawing is unchanged.

M4 is the top changed layer because two nets that the change must load
carry M4 wires in revision 0 and are routed again whole: the SCRATCH write
term ``u_config._0425_`` and the ring-clock leaf. Every ring-clock leaf but
one reaches M4 or more, and that one (``clknet_leaf_0_ring_clk``, three
sinks) stands 202 um from group 34. Holding M4 as well would need the
branch of such a net routed onto its existing wires, which the stage does
not do.

5. Sign-off
===========

``signoff/bis_rev1.toml`` holds the base layers, the pins, the outline and
the masks from V4 up. The first run held M1 as well and failed there:

.. code-block:: text

   FAIL  frozen       13 of 14 items passed, 256 s
           fail layer/M1: 13 changes: clknet_leaf_5_ring_clk (VIA12 new at
           204.687 66.843), net3480 (VIA12 new at 189.999 62.055), ...

The check counts the landing of each new or removed VIA12 as a change of
M1, though the drawing of M1 stays the same (section 4). M1 was taken out
of the frozen layers and is held by the mask comparison instead. Every
other check of that run passed, the two planted flag faults among them,
apart from ``record``, which had no row of ``bis_rev1`` yet. The same run of
``signoff/bis_rev1_1000.toml``, started beside it, was stopped by the
machine's memory limit after the frozen check, because both runs and
their fault copies together exceeded 47 GB. The two configurations were
then recorded one after the other (``--record``), and both gave SIGNOFF
PASS (section 8).

Sign-off's figure ``cells_removed`` reads 1, although the start and final
netlists of the frozen check hold the same 133,520 instances and the
placement and base-layer items read no change. Its cause was not found.

6. Changed paths
================

``make eco-paths ECO_TRIAL=rev1`` timed the worst path through each changed
pin with the sign-off parasitics and the functional constraints, setup at
SS at each grade and hold at FF, in ps.

=========================  ============  ============  ============
Pin                        Setup, 1000   Setup, 1111   Hold, FF
=========================  ============  ============  ============
``spare_g34_dff_0/D``      +9,505.4      +9,505.4      +21.5
``spare_g34_aoi21_0/A2``   +9,505.4      +9,505.4      +76.9
``spare_g34_aoi21_0/B``    +9,591.4      +9,591.4      +142.0
``spare_g34_inv_1/A``      +9,591.4      +9,591.4      +142.0
``spare_g34_oai21_0/A1``   +9,526.1      +9,526.1      +100.7
``spare_g34_oai21_0/B``    +9,548.5      +9,548.5      +91.6
``remap5751/C``            +9,526.1      +9,526.1      +62.9
=========================  ============  ============  ============

Every changed path lies in the ``ring_clk`` domain (10 ns), so the main
clock's grade does not move it. The worst hold, the flag's own loop, lies
above the flow's 12 ps margin. The tie of REVISION bit 0 has no timed
path. The clock leaf gained one sink, as given below (the stage's log, base
parasitics against the extracted revision 1).

===================================  ===============  ===============
Figure                               Revision 0       Revision 1
===================================  ===============  ===============
Sinks of ``clknet_leaf_5_ring_clk``  24               25
Load at SS (fF)                      14.81 to 17.79   15.52 to 18.63
Mean sink arrival at SS / FF (ps)    143.9 / 96.8     143.9 / 96.6
``ring_clk`` setup skew, SS / FF     45.6 / 43.4      46.5 / 44.1
===================================  ===============  ===============

7. Scan
=======

``spare_g34_dff_0`` is no scan flop and stands on no chain, so its state can
be neither loaded nor observed by scan. The six changed cells carry 34
stuck-at faults on their pins (the tie's output counted, its stuck-at-1
being redundant). By reasoning over the cells, with no ATPG run, 22 of them
cannot be tested by full-scan patterns: the flop's D, CLK and QN (6), the
next-state AOI21 (8), the reset inverter, whose only load is that AOI21 (4),
and the OAI21's inputs A1 and A2 (4), since A2 carries the flop's unknown
state. The OAI21's B and Y, the inverter behind it, the reconnected pin of
``remap5751`` and the tie remain testable through the ring's read data
register. The 22 faults are 0.006% of the block's 392,598 (two for each of
196,299 connected cell pins). This is a known limit of revision 1. The scan
shift through every chain of the final netlist passed (``make rev1-checks``).

8. Results
==========

The layout's own scripts ran on ``build/rev1`` (``make rev1``). The clock
report, hold buffers, SLVT share, utilization and spare spread equal
revision 0's, since the main clock and the cells are unchanged. The spare
check counts 5 spares in use. The reset windows and the four-state reset
run of the final netlist passed. The views read back at both grades, and
``make views-compare`` finds the outline, the 334 pins and the 612 arcs of
the timing models of revision 0 in those of revision 1. The arcs that moved
are all in the ``ring_clk`` domain, the largest being the ``ring_clk``
minimum period (+44.8 ps at SS, to 633.5 ps against 10,000 ps). The
integration notes, section 10, give them.

The recording runs (``signoff run signoff/bis_rev1.toml --record`` and the
same of ``bis_rev1_1000.toml``, one after the other) ended as given below.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 182 s
   PASS  faults       2 of 2 items passed, 140 s
   figures: ... power_mw=63.499 period_ns=1.111 setup_slack_ns=0.17017 hold_slack_ns=0.009122
   SIGNOFF PASS bis_rev1: 30 passed; not applicable: antenna, rebuilt, levels, record

   figures: ... power_mw=70.272 period_ns=1 setup_slack_ns=0.059165 hold_slack_ns=0.009122
   SIGNOFF PASS bis_rev1_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of revision 1 against revision 0 are given below (sign-off of
each configuration, IR drop at the worst point, at the snoop queue SRAM).

===============================  ===============  ===============  ===============  ===============
Figure                           Rev. 0, 900 MHz  Rev. 1, 900 MHz  Rev. 0, 1 GHz    Rev. 1, 1 GHz
===============================  ===============  ===============  ===============  ===============
Setup at SS                      +170.2 ps        +170.2 ps        +59.2 ps         +59.2 ps
Hold at FF                       +9.1 ps          +9.1 ps          +9.1 ps          +9.1 ps
Power, SS workload (est.)        63.50 mW         63.50 mW         70.27 mW         70.27 mW
IR drop VDD / VSS (est.)         0.99 / 0.96%     0.99 / 0.96%     1.09 / 1.07%     1.09 / 1.07%
Wire length                      506,822 um       506,886 um       506,822 um       506,886 um
Nets rerouted                    none             13               none             13
===============================  ===============  ===============  ===============  ===============

The planted faults of ``signoff/bis_rev1.toml`` (the flag cleared by the
main reset, and set by a write to INJECT as well) each failed the bench:
``test=reset_main: BENCH FAIL ring_out_data 0001, expected 0101`` and
``test=directed: BENCH FAIL ring_out_data 0101, expected 0001``. The locked
bench, run unpatched on revision 1, fails in ``directed`` on a read
of REVISION (``ring_out_data 0101, expected 0000``), which is why revision 1
carries a bench patch.

Not run: an ATPG of the ECO cells (section 7 is by reasoning), and a
re-route that keeps M4 (section 4).
