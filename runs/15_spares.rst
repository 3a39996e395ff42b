.. ===========================================================================
.. 15_spares.rst    Spare cells and metal revision, rebuilt and closed
.. ===========================================================================

==============================================
Run 15: spare cells and metal revision, closed
==============================================

Release 1.2 (commit ``3aa5227``) had no spare cells and no field that a
metal-only change could set, so any fix after tape-out would have needed new
base layers. This run adds both and rebuilds the layout from an empty build
folder at the same locked limits and the same outline.

* RTL: ``REVISION`` at ring address 0x07, eight tie-low and tie-high pairs
  behind ``bis_revision`` (plan, section 13.3). Its read value is 0, as
  address 0x07 read before, so no port behaviour changes.
* Layout: 56 spare groups of 23 cells, inserted after the global placement,
  fixed and dont_touch (plan, sections 13.1 and 13.2).

Sign-off figures name their run: "1.2" is the release run of ``3aa5227``
(run record 14, class reports in ``runs/13_classes.txt``), and "1.3" is the
recording run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of ``d9e556b``. Figures at SS and FF that pass through an SRAM rest on its
typical-only view and are estimates.

1. Faults met on the way
========================

Three faults of the plan showed while it was built, and each is fixed and
listed in the design review (U1 to U3).

* The scan stitch removed every tie cell without a load, and the revision's
  tie-high cells have open outputs by design. The stitch now leaves
  dont_touch cells, and the place stage stops when a tie pair is missing.
* The core was sized from the netlist's cell area, so the ties could move
  the snapped outline. The flow settings now give the frozen core size.
* Without dont_touch, synthesis folds the tie-low into the read multiplexer.
  With it, each ``u_config.revision[i]`` net reaches the multiplexer as a
  plain input, and the equivalence checks read it as the constant of its
  tie cell.

The router does not take FIXED as a placement status, so the spares and
the revision ties are placed FIRM, which the DEF writes as FIXED.

2. Spares
=========

``scripts/spare_cells.tcl`` on the final layout of the recording run:

.. code-block:: text

   SPARE groups 56 cells 1288
   SPARE area_um2 159.2 cell_area_um2 7376.0 share_pct 2.16 limits 1.5 3.0 (standard cells without fill, decap, tap or spares)
   SPARE worst_distance_um 32.13 cell input4056 limit 40.0
   SPARE record 1288 layout 1288

Every spare input is on its group's tie-low nets and every spare output is
open. The groups' cells fill three rows of about 4.3 um each.

3. Before and after
===================

The table below gives release 1.2 against 1.3 (sign-off and the project's
scripts on each run's final layout). The hold-buffer and SLVT shares leave
the spares out of their denominators.

==================================  ====================  ====================
Figure                              1.2                   1.3
==================================  ====================  ====================
Cells synthesized                   38,756                38,633
Logic cells placed                  45,939                45,788
Spare cells                         none                  1,288
Standard-cell area                  7,447.3 um2           7,376.0 um2 logic, 159.2 um2 spares
Utilization, routed                 58.8%                 59.1%
Setup at SS, worst                  +129.2 ps (port)      +103.5 ps (flop to flop)
Setup at SS, flop to flop           +146.1 ps             +103.5 ps
Setup at SS, port                   +129.1 ps             +118.3 ps
Setup at SS, into an SRAM           +157.0 ps             +136.3 ps
Setup at SS, from an SRAM           +194.0 ps             +183.1 ps
Setup at SS, scan shift             +261.8 ps             +299.5 ps
Setup at SS, way capture            +528.4 ps             +597.8 ps
Hold at FF, worst                   +8.8 ps (scan shift)  +8.6 ps (into an SRAM)
Hold at FF, flop to flop            +12.6 ps              +10.5 ps
Hold at FF, port                    +13.8 ps              +12.9 ps
Hold at FF, into an SRAM            +10.2 ps              +8.6 ps
Hold at FF, scan shift              +8.8 ps               +10.0 ps
Hold at FF, way capture             +22.9 ps              +44.4 ps
Skew at SS / FF                     71.3 / 52.8 ps        62.4 / 44.4 ps
Insertion at SS / FF                297.8 / 178.5 ps      288.6 / 172.9 ps
Hold cells                          3,106, 228.0 um2      2,745, 190.5 um2
Hold-buffer share                   3.06%                 2.58%
SLVT share                          0.95%                 0.78%
Static IR drop, VDD / VSS           0.99 / 0.96%          0.99 / 0.96%
Power on the workload, SS           63.42 mW              63.29 mW
Wire length                         506,176 um            500,850 um
==================================  ====================  ====================

Setup at SS and hold at FF are sign-off's, and the classes come from
``make timing-paths`` on sign-off's parasitics. Skew, insertion, hold cells,
SLVT and utilization come from ``make clock-report`` and ``make
layout-figures``.

4. What moved and why
=====================

Setup fell by 25.7 ps and the worst path moved from a port to a select of
the response buffer: ``u_tracker.gen_entry[29].pending_q[12]`` to
``u_response.buffer_q[603]``, through the wide enable that writes one of the
buffer's entries. Two causes add up. The netlist changed with the revision
register (123 fewer synthesized cells, from other choices of the synthesis),
so the placement started elsewhere: a build with the revision RTL and no
spares read +93.2 ps in the flow's final timing, against +126.7 ps for 1.2.
The spares then took 2.2% of the standard-cell area on a grid, and the
detailed placement moved the logic that stood on their sites (at most
24.7 um, 0.2 um on average): the same build with spares read +80.4 ps in the
flow and +103.5 ps at sign-off. Every class keeps at least 100 ps.

The skew fell back inside the plan's 70 ps budget (62.4 ps at SS), and the
insertion fell by 9 ps, because the new placement's tree came out with its
leaves closer to the mean. The hold repair added 361 fewer cells, and the
worst into-SRAM setup path carries no hold cell any more (it carried 21 ps
of hold delay beyond the margin on 1.2). The worst scan-shift setup path
still carries two cells, 20.5 ps beyond the margin.

5. Not changed
==============

The constraints, the clock tree settings, the hold repair and the
ECO stage's settings are those of release 1.2, and no setting was swept.
The spare mix and grid follow from the area share and the distance bound
(plan, section 13.1). The metal-only ECO stage and its two trials have run
records of their own, "metal ECO trial revision" and "metal ECO trial
configured".
